// ============================================================================
// top_tracker.sv : outstanding fabric writes and the B input
// ============================================================================
module top_tracker #(
  parameter int LINES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_sync_n,
  input  logic             test_mode,

  // allocation events
  input  logic [3:0]       alloc_valid,
  input  logic [3:0][5:0]  alloc_line,
  input  logic [3:0][3:0]  alloc_id,
  input  logic [3:0][1:0]  alloc_epoch,

  // fabric write address handshake
  input  logic             fab_awvalid,
  input  logic             fab_awready,
  input  logic [7:0]       fab_awid,

  // fabric write response
  input  logic             fab_bvalid,
  output logic             fab_bready,
  input  logic [7:0]       fab_bid,
  input  logic [1:0]       fab_bresp,

  // completed line, registered entry, one set per port
  output logic [3:0]        done_valid,
  output logic [3:0][3:0]   done_id,
  output logic [3:0][1:0]   done_epoch,
  output logic [3:0][15:0]  done_id_hot,
  output logic [3:0][3:0]   done_epoch_hot,

  // copies of the completion for the held reads in top_barrier
  output logic [3:0]        slot_done_valid,
  output logic [3:0][3:0]   slot_done_id,
  output logic [3:0][3:0]   slot_done_epoch_hot,

  // line freed, to the partitions
  output logic [3:0]       cpl_valid,
  output logic [5:0]       cpl_line,

  // response errors
  output logic             error_resp,
  output logic             error_unknown,
  output logic [7:0]       error_id,

  output logic             busy
);

  // --------------------------------------------------------------------------
  // Reset stages
  // --------------------------------------------------------------------------
  // The unit's own stage (rst_n) keeps the B port registers. Each half of a
  // port's entries and each port's completion registers take a copy of that
  // stage, asserted with the synchronizer and released one edge after it as
  // rst_n is, so that no reset register drives the whole tracker. The copies
  // are kept apart, because synthesis would merge them into one.
  localparam int ENTRY_STAGES = 8;
  localparam int RESET_STAGES = ENTRY_STAGES + 4;

  logic [RESET_STAGES-1:0] stage_rst_n;

  for (genvar s = 0; s < RESET_STAGES; s++) begin : g_reset_stage
    logic stage_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        stage_q <= 1'b0;
      end else begin
        stage_q <= 1'b1;
      end
    end

    // In test mode every flop takes its reset from the pin, through rst_n.
    assign stage_rst_n[s] = test_mode ? rst_n : stage_q;
  end

  // --------------------------------------------------------------------------
  // B port registers
  // --------------------------------------------------------------------------
  // The ID is also registered decoded, one-hot over port and line, so that
  // the entry read is an AND-OR of registers. Each port has its own line
  // bits, which load only that port's entries. A line of LINES or above
  // decodes to no line.
  logic              b_valid_q;
  logic [7:0]        b_id_q;
  logic [1:0]        b_resp_q;
  logic [3:0][LINES-1:0] b_line_hot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_bready   <= 1'b0;
      b_valid_q    <= 1'b0;
      b_id_q       <= '0;
      b_resp_q     <= '0;
      b_line_hot_q <= '0;
    end else begin
      fab_bready   <= 1'b1;
      b_valid_q    <= fab_bvalid & fab_bready;
      b_id_q       <= fab_bid;
      b_resp_q     <= fab_bresp;
      for (int p = 0; p < 4; p++) begin
        for (int l = 0; l < LINES; l++) begin
          b_line_hot_q[p][l] <= (fab_bid == {2'(p), 6'(l)});
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // AW handshake register
  // --------------------------------------------------------------------------
  logic        aw_sent_q;
  logic [7:0]  aw_id_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_sent_q <= 1'b0;
      aw_id_q   <= '0;
    end else begin
      aw_sent_q <= fab_awvalid & fab_awready;
      aw_id_q   <= fab_awid;
    end
  end

  // --------------------------------------------------------------------------
  // Entries, indexed by port and line
  // --------------------------------------------------------------------------
  // The allocation event writes an entry's ID and epoch, but the entry is
  // valid only from the edge after its fabric AW handshake until its B. A B
  // that names a line still open, closed, draining or waiting for its AW
  // then finds no entry and is dropped as unexpected, leaving the line alone.
  // A legal B is registered at that edge at the earliest, so it is read
  // after the entry is set.
  //
  // The entry of a response is cleared at the edge that registers its read,
  // so a repeated response in the next cycle finds it empty. A response whose
  // line is LINES or above has no entry and reads as nothing outstanding.
  logic [3:0][LINES-1:0]       entry_valid;
  logic [3:0][LINES-1:0][3:0]  entry_id;
  logic [3:0][LINES-1:0][1:0]  entry_epoch;

  for (genvar p = 0; p < 4; p++) begin : g_entry_port
    for (genvar l = 0; l < LINES; l++) begin : g_entry_line
      localparam int STAGE = 2 * p + (l >= LINES / 2 ? 1 : 0);

      logic        valid_q;
      logic [3:0]  id_q;
      logic [1:0]  epoch_q;

      always_ff @(posedge clk or negedge stage_rst_n[STAGE]) begin
        if (!stage_rst_n[STAGE]) begin
          valid_q <= 1'b0;
          id_q    <= '0;
          epoch_q <= '0;
        end else begin
          if (alloc_valid[p] && alloc_line[p] == 6'(l)) begin
            id_q    <= alloc_id[p];
            epoch_q <= alloc_epoch[p];
          end

          if (aw_sent_q && aw_id_q == {2'(p), 6'(l)}) begin
            valid_q <= 1'b1;
          end else if (b_valid_q && b_line_hot_q[p][l]) begin
            valid_q <= 1'b0;
          end
        end
      end

      assign entry_valid[p][l] = valid_q;
      assign entry_id[p][l]    = id_q;
      assign entry_epoch[p][l] = epoch_q;
    end
  end

  // --------------------------------------------------------------------------
  // Entry read
  // --------------------------------------------------------------------------
  // Each port's entry is read and registered apart, so that the completion
  // registers of a port can sit beside that port's epochs and held reads.
  // The one-hot forms are zero without a completion.
  logic [3:0]       read_valid;
  logic [3:0][3:0]  read_id;
  logic [3:0][1:0]  read_epoch;
  logic [3:0]       read_done;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      read_valid[p] = 1'b0;
      read_id[p]    = '0;
      read_epoch[p] = '0;
      for (int l = 0; l < LINES; l++) begin
        if (b_line_hot_q[p][l]) begin
          read_valid[p] = read_valid[p] | entry_valid[p][l];
          read_id[p]    = read_id[p]    | entry_id[p][l];
          read_epoch[p] = read_epoch[p] | entry_epoch[p][l];
        end
      end
      read_done[p] = b_valid_q & read_valid[p];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_done_port
    localparam int STAGE = ENTRY_STAGES + p;

    logic        valid_q;
    logic [3:0]  id_q;
    logic [1:0]  epoch_q;
    logic [15:0] id_hot_q;
    logic [3:0]  epoch_hot_q;
    logic        cpl_q;

    always_ff @(posedge clk or negedge stage_rst_n[STAGE]) begin
      if (!stage_rst_n[STAGE]) begin
        valid_q     <= 1'b0;
        id_q        <= '0;
        epoch_q     <= '0;
        id_hot_q    <= '0;
        epoch_hot_q <= '0;
        cpl_q       <= 1'b0;
      end else begin
        valid_q     <= read_done[p];
        id_q        <= read_id[p];
        epoch_q     <= read_epoch[p];
        id_hot_q    <= {16{read_done[p]}} & (16'h0001 << read_id[p]);
        epoch_hot_q <= {4{read_done[p]}} & (4'b0001 << read_epoch[p]);
        cpl_q       <= valid_q;
      end
    end

    assign done_valid[p]     = valid_q;
    assign done_id[p]        = id_q;
    assign done_epoch[p]     = epoch_q;
    assign done_id_hot[p]    = id_hot_q;
    assign done_epoch_hot[p] = epoch_hot_q;
    assign cpl_valid[p]      = cpl_q;

    // The barrier's release is the longest path of the loop, so it takes its
    // own copy of the completion, of low fanout, kept apart in synthesis so
    // that it can be placed beside the held reads.
    logic        slot_valid_q;
    logic [3:0]  slot_id_q;
    logic [3:0]  slot_epoch_hot_q;

    (* keep *)
    always_ff @(posedge clk or negedge stage_rst_n[STAGE]) begin
      if (!stage_rst_n[STAGE]) begin
        slot_valid_q     <= 1'b0;
        slot_id_q        <= '0;
        slot_epoch_hot_q <= '0;
      end else begin
        slot_valid_q     <= read_done[p];
        slot_id_q        <= read_id[p];
        slot_epoch_hot_q <= {4{read_done[p]}} & (4'b0001 << read_epoch[p]);
      end
    end

    assign slot_done_valid[p]     = slot_valid_q;
    assign slot_done_id[p]        = slot_id_q;
    assign slot_done_epoch_hot[p] = slot_epoch_hot_q;
  end

  // --------------------------------------------------------------------------
  // Line-free events and errors
  // --------------------------------------------------------------------------
  logic [5:0]  done_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_line     <= '0;
      cpl_line      <= '0;
      error_resp    <= 1'b0;
      error_unknown <= 1'b0;
      error_id      <= '0;
    end else begin
      done_line     <= b_id_q[5:0];
      cpl_line      <= done_line;
      error_resp    <= b_valid_q & (b_resp_q != 2'b00);
      error_unknown <= b_valid_q & (read_valid == 4'd0);
      error_id      <= b_id_q;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= |entry_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < 4; p++) begin : g_check
    alloc_line_range : assert property (@(posedge clk) disable iff (!rst_n)
      !alloc_valid[p] || alloc_line[p] < 6'(LINES));
  end

endmodule
