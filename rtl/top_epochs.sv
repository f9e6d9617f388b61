// ============================================================================
// top_epochs.sv : per-port, per-ID write epochs and line counts
// ============================================================================
module top_epochs #(
  parameter int LINES = 32,
  parameter int SLOTS = 3
) (
  input  logic                   clk,
  input  logic [3:0]             rst_n,

  // order channels from the partitions
  input  logic [3:0]             ord_valid,
  input  logic [3:0]             ord_read,
  input  logic [3:0][5:0]        ord_line,
  input  logic [3:0][3:0]        ord_id,
  input  logic [3:0][31:0]       ord_addr,
  input  logic [3:0][7:0]        ord_len,
  input  logic [3:0][2:0]        ord_size,
  input  logic [3:0][1:0]        ord_burst,

  // tracker writes
  output logic [3:0]             alloc_valid,
  output logic [3:0][5:0]        alloc_line,
  output logic [3:0][3:0]        alloc_id,
  output logic [3:0][1:0]        alloc_epoch,

  // reads to the barrier
  output logic [3:0]             read_valid,
  output logic [3:0][3:0]        read_id,
  output logic [3:0][3:0]        read_wait,
  output logic [3:0][31:0]       read_addr,
  output logic [3:0][7:0]        read_len,
  output logic [3:0][2:0]        read_size,
  output logic [3:0][1:0]        read_burst,

  // completed lines from the tracker, per port
  input  logic [3:0]             done_valid,
  input  logic [3:0][3:0]        done_id,
  input  logic [3:0][1:0]        done_epoch,
  input  logic [3:0][15:0]       done_id_hot,
  input  logic [3:0][3:0]        done_epoch_hot,

  // epoch count reached zero, for the checks only
  output logic [3:0]             drain_valid,

  // count-is-one flags of the ID of each barrier slot
  input  logic [3:0][SLOTS-1:0]       slot_load,
  output logic [3:0][SLOTS-1:0][3:0]  slot_one,

  output logic                   busy
);

  // --------------------------------------------------------------------------
  // Order channel registers
  // --------------------------------------------------------------------------
  logic [3:0]        ord_valid_q;
  logic [3:0]        ord_read_q;
  logic [3:0][5:0]   ord_line_q;
  logic [3:0][3:0]   ord_id_q;
  logic [3:0][15:0]  ord_id_hot_q;
  logic [3:0][15:0]  alloc_hot;
  logic [3:0][31:0]  ord_addr_q;
  logic [3:0][7:0]   ord_len_q;
  logic [3:0][2:0]   ord_size_q;
  logic [3:0][1:0]   ord_burst_q;

  // Each port has its own reset stage, because the port's state spreads
  // along the strip towards its partition.
  for (genvar p = 0; p < 4; p++) begin : g_order
    logic         valid_q;
    logic         read_q;
    logic [5:0]   line_q;
    logic [3:0]   id_q;
    logic [15:0]  id_hot_q;
    logic [15:0]  alloc_hot_q;
    logic [31:0]  addr_q;
    logic [7:0]   len_q;
    logic [2:0]   size_q;
    logic [1:0]   burst_q;

    always_ff @(posedge clk or negedge rst_n[p]) begin
      if (!rst_n[p]) begin
        valid_q     <= 1'b0;
        read_q      <= 1'b0;
        line_q      <= '0;
        id_q        <= '0;
        id_hot_q    <= 16'h0001;
        alloc_hot_q <= '0;
        addr_q      <= '0;
        len_q       <= '0;
        size_q      <= '0;
        burst_q     <= '0;
      end else begin
        valid_q     <= ord_valid[p];
        read_q      <= ord_read[p];
        line_q      <= ord_line[p];
        id_q        <= ord_id[p];
        id_hot_q    <= 16'h0001 << ord_id[p];
        alloc_hot_q <= {16{ord_valid[p] & ~ord_read[p]}} & (16'h0001 << ord_id[p]);
        addr_q      <= ord_addr[p];
        len_q       <= ord_len[p];
        size_q      <= ord_size[p];
        burst_q     <= ord_burst[p];
      end
    end

    assign ord_valid_q[p]  = valid_q;
    assign ord_read_q[p]   = read_q;
    assign ord_line_q[p]   = line_q;
    assign ord_id_q[p]     = id_q;
    assign ord_id_hot_q[p] = id_hot_q;
    assign alloc_hot[p]    = alloc_hot_q;
    assign ord_addr_q[p]   = addr_q;
    assign ord_len_q[p]    = len_q;
    assign ord_size_q[p]   = size_q;
    assign ord_burst_q[p]  = burst_q;
  end

  // --------------------------------------------------------------------------
  // Epoch state
  // --------------------------------------------------------------------------
  // A count holds lines of one port that are not yet complete, so it never
  // exceeds LINES.
  localparam int WIDTH = (LINES < 64) ? 6 : 7;

  logic [3:0][15:0][1:0]             current;
  logic [3:0][15:0]                  allocated;
  logic [3:0][15:0][3:0][WIDTH-1:0]  count;
  logic [3:0][15:0][3:0]             count_one;
  logic [3:0][15:0][3:0]             count_zero;

  // The zero and one flags are decoded from the count itself.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 16; i++) begin
        for (int e = 0; e < 4; e++) begin
          count_zero[p][i][e] = (count[p][i][e] == '0);
          count_one[p][i][e]  = (count[p][i][e] == WIDTH'(1));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // State of the ordered ID
  // --------------------------------------------------------------------------
  // The current epoch, the allocation flag and the zero and one flags of the
  // ID on the order channel are selected one cycle ahead from the next state
  // and registered with it, so that no 16-way select by the registered ID is
  // left in the cycle that uses them.
  logic [3:0][1:0]   ord_current_q;
  logic [3:0][3:0]   ord_current_hot_q;
  logic [3:0]        ord_allocated_q;
  logic [3:0][3:0]   ord_zero_q;
  logic [3:0][3:0]   ord_one_q;

  logic [3:0][1:0]   current_sel;
  logic [3:0]        allocated_sel;
  logic [3:0][3:0]   current_hot;
  logic [3:0][15:0]  id_hot;
  logic [3:0]        is_alloc;
  logic [3:0]        is_read;
  logic [3:0]        advance;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      current_sel[p]   = ord_current_q[p];
      allocated_sel[p] = ord_allocated_q[p];
      current_hot[p]   = ord_current_hot_q[p];
      id_hot[p]        = ord_id_hot_q[p];
      is_alloc[p]      = ord_valid_q[p] & ~ord_read_q[p];
      is_read[p]       = ord_valid_q[p] & ord_read_q[p];
      advance[p]       = is_read[p] & allocated_sel[p];
    end
  end

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------
  // A read advances the epoch only after an allocation, so back-to-back reads
  // share one epoch and the advanced epoch is always free. Every count steps
  // up or down by one in place, so no count is selected and no shared sum is
  // fanned out to all of them.
  logic [3:0][15:0][3:0]  count_inc;
  logic [3:0][15:0][3:0]  count_dec;
  logic [3:0][15:0][3:0]  count_one_next;
  logic [3:0][15:0][3:0]  count_zero_next;
  logic [3:0][15:0][3:0][WIDTH-1:0]  count_next;
  logic [3:0][15:0][3:0][WIDTH-1:0]  count_step;
  logic [3:0][15:0][1:0]  current_next;
  logic [3:0][15:0]       allocated_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 16; i++) begin
        current_next[p][i]   = current[p][i];
        allocated_next[p][i] = allocated[p][i];
        if (alloc_hot[p][i]) begin
          allocated_next[p][i] = 1'b1;
        end
        if (advance[p] && id_hot[p][i]) begin
          current_next[p][i]   = current_sel[p] + 2'd1;
          allocated_next[p][i] = 1'b0;
        end
        for (int e = 0; e < 4; e++) begin
          count_inc[p][i][e]       = alloc_hot[p][i] & current_hot[p][e];
          count_dec[p][i][e]       = done_id_hot[p][i] & done_epoch_hot[p][e];
          count_next[p][i][e]      = count[p][i][e];
          count_one_next[p][i][e]  = count_one[p][i][e];
          count_zero_next[p][i][e] = count_zero[p][i][e];
          // Counting up, bit b toggles when every bit below it is set;
          // counting down, when every bit below it is clear.
          count_step[p][i][e][0] = 1'b1;
          for (int b = 1; b < WIDTH; b++) begin
            count_step[p][i][e][b] = count_step[p][i][e][b-1] & (count[p][i][e][b-1] ^ count_dec[p][i][e]);
          end
          if (count_inc[p][i][e] != count_dec[p][i][e]) begin
            count_next[p][i][e]      = count[p][i][e] ^ count_step[p][i][e];
            count_one_next[p][i][e]  = count_dec[p][i][e] ? (count[p][i][e] == WIDTH'(2)) : count_zero[p][i][e];
            count_zero_next[p][i][e] = count_dec[p][i][e] & count_one[p][i][e];
          end
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_state
    logic [15:0][3:0][WIDTH-1:0]  count_q;
    logic [15:0][1:0]             current_q;
    logic [15:0]                  allocated_q;
    logic [1:0]                   lookup_current_q;
    logic [3:0]                   lookup_current_hot_q;
    logic                         lookup_allocated_q;
    logic [3:0]                   lookup_zero_q;
    logic [3:0]                   lookup_one_q;

    always_ff @(posedge clk or negedge rst_n[p]) begin
      if (!rst_n[p]) begin
        count_q     <= '0;
        current_q   <= '0;
        allocated_q <= '0;
      end else begin
        count_q     <= count_next[p];
        current_q   <= current_next[p];
        allocated_q <= allocated_next[p];
      end
    end

    // lookup for the next ordered ID
    always_ff @(posedge clk or negedge rst_n[p]) begin
      if (!rst_n[p]) begin
        lookup_current_q     <= '0;
        lookup_current_hot_q <= 4'b0001;
        lookup_allocated_q   <= 1'b0;
        lookup_zero_q        <= '1;
        lookup_one_q         <= '0;
      end else begin
        lookup_current_q     <= current_next[p][ord_id[p]];
        lookup_current_hot_q <= 4'b0001 << current_next[p][ord_id[p]];
        lookup_allocated_q   <= allocated_next[p][ord_id[p]];
        lookup_zero_q        <= count_zero_next[p][ord_id[p]];
        lookup_one_q         <= count_one_next[p][ord_id[p]];
      end
    end

    assign count[p]             = count_q;
    assign current[p]           = current_q;
    assign allocated[p]         = allocated_q;
    assign ord_current_q[p]     = lookup_current_q;
    assign ord_current_hot_q[p] = lookup_current_hot_q;
    assign ord_allocated_q[p]   = lookup_allocated_q;
    assign ord_zero_q[p]        = lookup_zero_q;
    assign ord_one_q[p]         = lookup_one_q;
  end

  // --------------------------------------------------------------------------
  // Count-is-one flags of the barrier slots
  // --------------------------------------------------------------------------
  // Each slot keeps its ID here in one-hot form. The flags of that ID are
  // selected from the next state and registered, so that the release in the
  // barrier needs no 16-way select by the slot's ID in its own cycle.
  logic [3:0][SLOTS-1:0][15:0]  slot_hot;
  logic [3:0][SLOTS-1:0][15:0]  slot_hot_next;
  logic [3:0][SLOTS-1:0][3:0]   slot_one_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < SLOTS; k++) begin
        slot_hot_next[p][k] = slot_load[p][k] ? id_hot[p] : slot_hot[p][k];
        slot_one_next[p][k] = '0;
        for (int i = 0; i < 16; i++) begin
          if (slot_hot_next[p][k][i]) begin
            slot_one_next[p][k] = slot_one_next[p][k] | count_one_next[p][i];
          end
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_slot
    logic [SLOTS-1:0][15:0]  hot_q;
    logic [SLOTS-1:0][3:0]   one_q;

    always_ff @(posedge clk or negedge rst_n[p]) begin
      if (!rst_n[p]) begin
        hot_q <= {SLOTS{16'h0001}};
        one_q <= '0;
      end else begin
        hot_q <= slot_hot_next[p];
        one_q <= slot_one_next[p];
      end
    end

    assign slot_hot[p] = hot_q;
    assign slot_one[p] = one_q;
  end

  // --------------------------------------------------------------------------
  // Tracker writes
  // --------------------------------------------------------------------------
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      alloc_valid[p] = is_alloc[p];
      alloc_line[p]  = ord_line_q[p];
      alloc_id[p]    = ord_id_q[p];
      alloc_epoch[p] = current_sel[p];
    end
  end

  // --------------------------------------------------------------------------
  // Reads to the barrier
  // --------------------------------------------------------------------------
  // A read waits for every busy epoch of its port and ID except the current
  // one after it. An epoch that drains in this cycle is left out, because its
  // drain event is not seen again. A read on the order channel means no
  // allocation on that port in the same cycle, so such a drain is never
  // cancelled.
  logic [3:0][3:0]  current_after_hot;
  logic [3:0][3:0]  drain_now;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      current_after_hot[p] = allocated_sel[p] ? {current_hot[p][2:0], current_hot[p][3]} : current_hot[p];
      drain_now[p]         = {4{done_valid[p] & (done_id[p] == ord_id_q[p])}} & done_epoch_hot[p] & ord_one_q[p];
      read_valid[p]        = is_read[p];
      read_id[p]           = ord_id_q[p];
      read_addr[p]         = ord_addr_q[p];
      read_len[p]          = ord_len_q[p];
      read_size[p]         = ord_size_q[p];
      read_burst[p]        = ord_burst_q[p];
      read_wait[p]         = ~ord_zero_q[p] & ~current_after_hot[p] & ~drain_now[p];
    end
  end

  // --------------------------------------------------------------------------
  // Drain events
  // --------------------------------------------------------------------------
  // A count reaches zero when its one flag is set and the completion is not
  // matched by an allocation into the same epoch in the same cycle. The
  // event is the reference for the checks of the lookups above.
  logic [3:0]  one_selected;
  logic [3:0]  inc_same;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      one_selected[p] = (count_one[p][done_id[p]] & done_epoch_hot[p]) != 4'd0;
      inc_same[p]     = is_alloc[p] & (ord_id_q[p] == done_id[p]) & (current_sel[p] == done_epoch[p]);
      drain_valid[p]  = done_valid[p] & ~inc_same[p] & one_selected[p];
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic [3:0]  port_busy;

  for (genvar p = 0; p < 4; p++) begin : g_busy
    logic  busy_q;

    always_ff @(posedge clk or negedge rst_n[p]) begin
      if (!rst_n[p]) begin
        busy_q <= 1'b0;
      end else begin
        busy_q <= ord_valid_q[p];
      end
    end

    assign port_busy[p] = busy_q;
  end

  assign busy = |port_busy;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < 4; p++) begin : g_check
    count_underflow : assert property (@(posedge clk) disable iff (!rst_n[p])
      !done_valid[p] || !count_zero[p][done_id[p]][done_epoch[p]]);
    completion_hot : assert property (@(posedge clk) disable iff (!rst_n[p])
      done_id_hot[p] == ({16{done_valid[p]}} & (16'h0001 << done_id[p]))
      && done_epoch_hot[p] == ({4{done_valid[p]}} & (4'b0001 << done_epoch[p])));
    ord_lookup : assert property (@(posedge clk) disable iff (!rst_n[p])
      ord_current_q[p] == current[p][ord_id_q[p]] && ord_allocated_q[p] == allocated[p][ord_id_q[p]]
      && ord_zero_q[p] == count_zero[p][ord_id_q[p]] && ord_one_q[p] == count_one[p][ord_id_q[p]]
      && ord_current_hot_q[p] == 4'b0001 << ord_current_q[p] && ord_id_hot_q[p] == 16'h0001 << ord_id_q[p]
      && alloc_hot[p] == ({16{is_alloc[p]}} & ord_id_hot_q[p]));
    read_drain : assert property (@(posedge clk) disable iff (!rst_n[p])
      !is_read[p] || drain_now[p] == ({4{drain_valid[p] && done_id[p] == ord_id_q[p]}} & done_epoch_hot[p]));
  end

endmodule
