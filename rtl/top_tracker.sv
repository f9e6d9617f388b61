// ============================================================================
// top_tracker.sv : outstanding fabric writes and the B input
// ============================================================================
module top_tracker #(
  parameter int LINES = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  // allocation events
  input  logic [3:0]       alloc_valid,
  input  logic [3:0][5:0]  alloc_line,
  input  logic [3:0][3:0]  alloc_id,
  input  logic [3:0][1:0]  alloc_epoch,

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
  // B port registers
  // --------------------------------------------------------------------------
  // The ID is also registered decoded, port and line one-hot, so that the
  // entry read is an AND-OR of registers. A line of LINES or above decodes
  // to no line.
  logic              b_valid_q;
  logic [7:0]        b_id_q;
  logic [1:0]        b_resp_q;
  logic [3:0]        b_port_hot_q;
  logic [LINES-1:0]  b_line_hot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_bready   <= 1'b0;
      b_valid_q    <= 1'b0;
      b_id_q       <= '0;
      b_resp_q     <= '0;
      b_port_hot_q <= '0;
      b_line_hot_q <= '0;
    end else begin
      fab_bready   <= 1'b1;
      b_valid_q    <= fab_bvalid & fab_bready;
      b_id_q       <= fab_bid;
      b_resp_q     <= fab_bresp;
      b_port_hot_q <= 4'b0001 << fab_bid[7:6];
      for (int l = 0; l < LINES; l++) begin
        b_line_hot_q[l] <= (fab_bid[5:0] == 6'(l));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries, indexed by port and line
  // --------------------------------------------------------------------------
  // The entry of a response is cleared at the edge that registers its read,
  // so a repeated response in the next cycle finds it empty. A response whose
  // line is LINES or above has no entry and reads as nothing outstanding.
  logic [3:0][LINES-1:0]       entry_valid;
  logic [3:0][LINES-1:0][3:0]  entry_id;
  logic [3:0][LINES-1:0][1:0]  entry_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_id    <= '0;
      entry_epoch <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int l = 0; l < LINES; l++) begin
          if (b_valid_q && b_port_hot_q[p] && b_line_hot_q[l]) begin
            entry_valid[p][l] <= 1'b0;
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (alloc_valid[p]) begin
          entry_valid[p][alloc_line[p]] <= 1'b1;
          entry_id[p][alloc_line[p]]    <= alloc_id[p];
          entry_epoch[p][alloc_line[p]] <= alloc_epoch[p];
        end
      end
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
        if (b_line_hot_q[l]) begin
          read_valid[p] = read_valid[p] | entry_valid[p][l];
          read_id[p]    = read_id[p]    | entry_id[p][l];
          read_epoch[p] = read_epoch[p] | entry_epoch[p][l];
        end
      end
      read_done[p] = b_valid_q & b_port_hot_q[p] & read_valid[p];
    end
  end

  logic [5:0]  done_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid     <= '0;
      done_line      <= '0;
      done_id        <= '0;
      done_epoch     <= '0;
      done_id_hot    <= '0;
      done_epoch_hot <= '0;
      error_resp     <= 1'b0;
      error_unknown  <= 1'b0;
      error_id       <= '0;
    end else begin
      done_valid    <= read_done;
      done_line     <= b_id_q[5:0];
      done_id       <= read_id;
      done_epoch    <= read_epoch;
      error_resp    <= b_valid_q & (b_resp_q != 2'b00);
      error_unknown <= b_valid_q & ((b_port_hot_q & read_valid) == 4'd0);
      error_id      <= b_id_q;
      for (int p = 0; p < 4; p++) begin
        done_id_hot[p]    <= {16{read_done[p]}} & (16'h0001 << read_id[p]);
        done_epoch_hot[p] <= {4{read_done[p]}} & (4'b0001 << read_epoch[p]);
      end
    end
  end

  // The barrier's release is the longest path of the loop, so it takes its
  // own copy of the completion, of low fanout, kept apart in synthesis so
  // that it can be placed beside the held reads.
  for (genvar p = 0; p < 4; p++) begin : g_slot_done
    logic        valid_q;
    logic [3:0]  id_q;
    logic [3:0]  epoch_hot_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q     <= 1'b0;
        id_q        <= '0;
        epoch_hot_q <= '0;
      end else begin
        valid_q     <= read_done[p];
        id_q        <= read_id[p];
        epoch_hot_q <= {4{read_done[p]}} & (4'b0001 << read_epoch[p]);
      end
    end

    assign slot_done_valid[p]     = valid_q;
    assign slot_done_id[p]        = id_q;
    assign slot_done_epoch_hot[p] = epoch_hot_q;
  end

  // --------------------------------------------------------------------------
  // Line-free events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_valid <= '0;
      cpl_line  <= '0;
    end else begin
      cpl_valid <= done_valid;
      cpl_line  <= done_line;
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
