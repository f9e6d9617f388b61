// ============================================================================
// top_barrier.sv : held reads, in-order release and port heads
// ============================================================================
module top_barrier #(
  parameter int SLOTS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // reads from the order channels
  input  logic [3:0]             read_valid,
  input  logic [3:0][3:0]        read_id,
  input  logic [3:0][3:0]        read_wait,
  input  logic [3:0][31:0]       read_addr,
  input  logic [3:0][7:0]        read_len,
  input  logic [3:0][2:0]        read_size,
  input  logic [3:0][1:0]        read_burst,

  // completed lines and allocations of this cycle, per port
  input  logic [3:0]             done_valid,
  input  logic [3:0][3:0]        done_id,
  input  logic [3:0][3:0]        done_epoch_hot,
  input  logic [3:0]             alloc_valid,
  input  logic [3:0][3:0]        alloc_id,
  input  logic [3:0][1:0]        alloc_epoch,

  // count-is-one flags of each slot's ID, registered in top_epochs
  output logic [3:0][SLOTS-1:0]       slot_load,
  input  logic [3:0][SLOTS-1:0][3:0]  slot_one,

  // epoch count reached zero, for the checks only
  input  logic [3:0]             drain_valid,

  // queue heads to the AR issue
  output logic [3:0]             head_valid,
  output logic [3:0][3:0]        head_id,
  output logic [3:0][31:0]       head_addr,
  output logic [3:0][1:0]        head_size,
  output logic [3:0]             head_fixed,
  output logic [3:0][3:0]        head_beats,
  output logic [3:0][2:0]        head_len,
  output logic [3:0]             head_last,
  output logic [3:0]             head_ready,
  input  logic [3:0]             take,
  input  logic [3:0][3:0]        credit_sum,

  output logic                   busy
);

  // --------------------------------------------------------------------------
  // Held reads
  // --------------------------------------------------------------------------
  // A slot keeps the read and its first piece from arrival until its last
  // piece is taken. The piece being issued lives in the port's head.
  logic [3:0][SLOTS-1:0]             slot_busy;
  logic [3:0][SLOTS-1:0]             slot_released;
  logic [3:0][SLOTS-1:0]             slot_started;
  logic [3:0][SLOTS-1:0][3:0]        slot_id;
  logic [3:0][SLOTS-1:0][3:0]        slot_wait;
  logic [3:0][SLOTS-1:0][31:0]       slot_addr;
  logic [3:0][SLOTS-1:0][7:0]        slot_rest;
  logic [3:0][SLOTS-1:0][1:0]        slot_size;
  logic [3:0][SLOTS-1:0]             slot_fixed;
  logic [3:0][SLOTS-1:0]             slot_wrap;
  logic [3:0][SLOTS-1:0][6:0]        slot_wrap_mask;
  logic [3:0][SLOTS-1:0][2:0]        slot_len;
  logic [3:0][SLOTS-1:0]             slot_last;
  logic [3:0][SLOTS-1:0][SLOTS-1:0]  slot_older;

  // --------------------------------------------------------------------------
  // Arrival decode
  // --------------------------------------------------------------------------
  logic [3:0]             arrive_fixed;
  logic [3:0]             arrive_wrap;
  logic [3:0][6:0]        arrive_size_mask;
  logic [3:0][6:0]        arrive_wrap_mask;
  logic [3:0][2:0]        arrive_len;
  logic [3:0]             arrive_last;
  logic [3:0][SLOTS-1:0]  arrive_slot;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      arrive_fixed[p]     = (read_burst[p] == 2'b00);
      arrive_wrap[p]      = (read_burst[p] == 2'b10);
      arrive_size_mask[p] = (7'd1 << read_size[p][1:0]) - 7'd1;
      arrive_wrap_mask[p] = (7'(read_len[p][3:0]) << read_size[p][1:0]) | arrive_size_mask[p];
      arrive_slot[p]      = '0;
      for (int k = SLOTS - 1; k >= 0; k--) begin
        if (!slot_busy[p][k]) begin
          arrive_slot[p] = SLOTS'(1) << k;
        end
      end
    end
  end

  // arrivals, for the flag lookup in top_epochs
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      slot_load[p] = {SLOTS{read_valid[p]}} & arrive_slot[p];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_arrive_piece
    top_read_piece u_first_piece (
      .addr      (read_addr[p][6:0]),
      .rest      (read_len[p]),
      .size      (read_size[p][1:0]),
      .fixed     (arrive_fixed[p]),
      .wrap      (arrive_wrap[p]),
      .wrap_mask (arrive_wrap_mask[p]),
      .len       (arrive_len[p]),
      .last      (arrive_last[p])
    );
  end

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------
  // The head of an ID is the oldest held slot of that ID in its port. Its
  // wait mask loses an epoch in the cycle that epoch drains, and it is
  // released in that same cycle when nothing is left. The drain is found per
  // slot from registers only: the completion's ID against the slot's, and
  // the count-is-one flags that top_epochs has already selected by the
  // slot's ID. An allocation into the same port, ID and epoch in this cycle
  // cancels the drain.
  logic [3:0][3:0]              alloc_epoch_hot;
  logic [3:0][SLOTS-1:0]        held;
  logic [3:0][SLOTS-1:0]        id_head;
  logic [3:0][SLOTS-1:0]        refill;
  logic [3:0][SLOTS-1:0]        drain_hit;
  logic [3:0][SLOTS-1:0]        wait_zero;
  logic [3:0][SLOTS-1:0]        wait_last;
  logic [3:0][SLOTS-1:0][3:0]   wait_after;
  logic [3:0][SLOTS-1:0]        release_now;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      alloc_epoch_hot[p] = 4'b0001 << alloc_epoch[p];
      for (int k = 0; k < SLOTS; k++) begin
        held[p][k] = slot_busy[p][k] & ~slot_released[p][k];
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < SLOTS; k++) begin
        refill[p][k]    = alloc_valid[p] & (alloc_id[p] == slot_id[p][k]) & ((alloc_epoch_hot[p] & done_epoch_hot[p]) != 4'd0);
        drain_hit[p][k] = done_valid[p] & (done_id[p] == slot_id[p][k]) & ~refill[p][k]
                        & ((slot_one[p][k] & done_epoch_hot[p]) != 4'd0);
        wait_zero[p][k] = (slot_wait[p][k] == 4'd0);
        wait_last[p][k] = ((slot_wait[p][k] & ~done_epoch_hot[p]) == 4'd0);
        wait_after[p][k] = slot_wait[p][k];
        if (drain_hit[p][k]) begin
          wait_after[p][k] = slot_wait[p][k] & ~done_epoch_hot[p];
        end
        id_head[p][k] = 1'b1;
        for (int j = 0; j < SLOTS; j++) begin
          if (j != k && held[p][j] && slot_older[p][k][j] && slot_id[p][j] == slot_id[p][k]) begin
            id_head[p][k] = 1'b0;
          end
        end
        release_now[p][k] = held[p][k] & id_head[p][k] & (wait_zero[p][k] | (drain_hit[p][k] & wait_last[p][k]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port heads
  // --------------------------------------------------------------------------
  // A free head loads the oldest released slot that has not started, in the
  // same edge as the release, so the AR can leave in the next cycle. The
  // oldest ready slot starts first, which keeps the release order of every ID.
  logic [3:0]                   head_step;
  logic [3:0][SLOTS-1:0]        head_slot;
  logic [3:0][7:0]              head_rest;
  logic [3:0]                   head_wrap;
  logic [3:0][6:0]              head_wrap_mask;

  logic [3:0][SLOTS-1:0]        ready;
  logic [3:0][SLOTS-1:0]        pick;
  logic [3:0]                   load;
  logic [3:0][SLOTS-1:0]        slot_ready;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < SLOTS; k++) begin
        ready[p][k] = slot_busy[p][k] & ~slot_started[p][k] & (slot_released[p][k] | release_now[p][k]);
      end
      for (int k = 0; k < SLOTS; k++) begin
        pick[p][k] = ready[p][k];
        for (int j = 0; j < SLOTS; j++) begin
          if (j != k && ready[p][j] && slot_older[p][k][j]) begin
            pick[p][k] = 1'b0;
          end
        end
      end
      load[p] = ~head_valid[p] & ~head_step[p] & (|ready[p]);
      for (int k = 0; k < SLOTS; k++) begin
        slot_ready[p][k] = ~slot_fixed[p][k] & (credit_sum[p] > 4'(slot_len[p][k]));
      end
    end
  end

  logic [3:0][3:0]   pick_id;
  logic [3:0][31:0]  pick_addr;
  logic [3:0][7:0]   pick_rest;
  logic [3:0][1:0]   pick_size;
  logic [3:0]        pick_fixed;
  logic [3:0]        pick_wrap;
  logic [3:0][6:0]   pick_wrap_mask;
  logic [3:0][2:0]   pick_len;
  logic [3:0][3:0]   pick_beats;
  logic [3:0]        pick_last;
  logic [3:0]        pick_ready;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pick_id[p]        = '0;
      pick_addr[p]      = '0;
      pick_rest[p]      = '0;
      pick_size[p]      = '0;
      pick_fixed[p]     = 1'b0;
      pick_wrap[p]      = 1'b0;
      pick_wrap_mask[p] = '0;
      pick_len[p]       = '0;
      pick_beats[p]     = '0;
      pick_last[p]      = 1'b0;
      pick_ready[p]     = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        if (pick[p][k]) begin
          pick_id[p]        = pick_id[p]        | slot_id[p][k];
          pick_addr[p]      = pick_addr[p]      | slot_addr[p][k];
          pick_rest[p]      = pick_rest[p]      | slot_rest[p][k];
          pick_size[p]      = pick_size[p]      | slot_size[p][k];
          pick_fixed[p]     = pick_fixed[p]     | slot_fixed[p][k];
          pick_wrap[p]      = pick_wrap[p]      | slot_wrap[p][k];
          pick_wrap_mask[p] = pick_wrap_mask[p] | slot_wrap_mask[p][k];
          pick_len[p]       = pick_len[p]       | slot_len[p][k];
          pick_beats[p]     = pick_beats[p]     | (4'(slot_len[p][k]) + 4'd1);
          pick_last[p]      = pick_last[p]      | slot_last[p][k];
          pick_ready[p]     = pick_ready[p]     | slot_ready[p][k];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next piece of each head
  // --------------------------------------------------------------------------
  // A taken piece that is not the last moves the address in one cycle and
  // sizes the new piece in the next, so the head is idle for one cycle.
  logic [3:0][6:0]   head_size_mask;
  logic [3:0][11:0]  head_sum;
  logic [3:0][31:0]  next_addr;
  logic [3:0][7:0]   next_rest;
  logic [3:0][2:0]   step_len;
  logic [3:0]        step_last;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_size_mask[p] = (7'd1 << head_size[p]) - 7'd1;
      head_sum[p]       = (head_addr[p][11:0] & ~12'(head_size_mask[p])) + (12'(head_beats[p]) << head_size[p]);
      next_addr[p]      = {head_addr[p][31:12], head_sum[p]};
      if (head_fixed[p]) begin
        next_addr[p] = head_addr[p];
      end else if (head_wrap[p]) begin
        next_addr[p][6:0]  = (head_addr[p][6:0] & ~head_wrap_mask[p]) | (head_sum[p][6:0] & head_wrap_mask[p]);
        next_addr[p][11:7] = head_addr[p][11:7];
      end
      next_rest[p] = head_rest[p] - 8'(head_beats[p]);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_next_piece
    top_read_piece u_next_piece (
      .addr      (head_addr[p][6:0]),
      .rest      (head_rest[p]),
      .size      (head_size[p]),
      .fixed     (head_fixed[p]),
      .wrap      (head_wrap[p]),
      .wrap_mask (head_wrap_mask[p]),
      .len       (step_len[p]),
      .last      (step_last[p])
    );
  end

  // --------------------------------------------------------------------------
  // Head update
  // --------------------------------------------------------------------------
  // head_ready is the AR arbiter's piece request, registered one cycle early
  // to keep the credit compare out of the AR output path. credit_sum equals
  // the next cycle's credits of every port whose head is not taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid     <= '0;
      head_step      <= '0;
      head_slot      <= '0;
      head_id        <= '0;
      head_addr      <= '0;
      head_rest      <= '0;
      head_size      <= '0;
      head_fixed     <= '0;
      head_wrap      <= '0;
      head_wrap_mask <= '0;
      head_len       <= '0;
      head_beats     <= '0;
      head_last      <= '0;
      head_ready     <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (load[p]) begin
          head_valid[p]     <= 1'b1;
          head_slot[p]      <= pick[p];
          head_id[p]        <= pick_id[p];
          head_addr[p]      <= pick_addr[p];
          head_rest[p]      <= pick_rest[p];
          head_size[p]      <= pick_size[p];
          head_fixed[p]     <= pick_fixed[p];
          head_wrap[p]      <= pick_wrap[p];
          head_wrap_mask[p] <= pick_wrap_mask[p];
          head_len[p]       <= pick_len[p];
          head_beats[p]     <= pick_beats[p];
          head_last[p]      <= pick_last[p];
          head_ready[p]     <= pick_ready[p];
        end else if (take[p]) begin
          head_valid[p] <= 1'b0;
          head_step[p]  <= ~head_last[p];
          head_ready[p] <= 1'b0;
          head_addr[p]  <= next_addr[p];
          head_rest[p]  <= next_rest[p];
        end else if (head_step[p]) begin
          head_valid[p] <= 1'b1;
          head_step[p]  <= 1'b0;
          head_len[p]   <= step_len[p];
          head_beats[p] <= 4'(step_len[p]) + 4'd1;
          head_last[p]  <= step_last[p];
          head_ready[p] <= ~head_fixed[p] & (credit_sum[p] > 4'(step_len[p]));
        end else begin
          head_ready[p] <= head_valid[p] & ~head_fixed[p] & (credit_sum[p] > 4'(head_len[p]));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot update
  // --------------------------------------------------------------------------
  logic [3:0][SLOTS-1:0]  finish;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      finish[p] = {SLOTS{take[p] & head_last[p]}} & head_slot[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy      <= '0;
      slot_released  <= '0;
      slot_started   <= '0;
      slot_id        <= '0;
      slot_wait      <= '0;
      slot_addr      <= '0;
      slot_rest      <= '0;
      slot_size      <= '0;
      slot_fixed     <= '0;
      slot_wrap      <= '0;
      slot_wrap_mask <= '0;
      slot_len       <= '0;
      slot_last      <= '0;
      slot_older     <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < SLOTS; k++) begin
          slot_wait[p][k] <= wait_after[p][k];
          if (release_now[p][k]) begin
            slot_released[p][k] <= 1'b1;
          end
          if (load[p] && pick[p][k]) begin
            slot_started[p][k] <= 1'b1;
          end

          if (finish[p][k]) begin
            slot_busy[p][k]     <= 1'b0;
            slot_released[p][k] <= 1'b0;
            slot_started[p][k]  <= 1'b0;
          end

          if (slot_load[p][k]) begin
            slot_busy[p][k]      <= 1'b1;
            slot_released[p][k]  <= 1'b0;
            slot_started[p][k]   <= 1'b0;
            slot_id[p][k]        <= read_id[p];
            slot_wait[p][k]      <= read_wait[p];
            slot_addr[p][k]      <= read_addr[p];
            slot_rest[p][k]      <= read_len[p];
            slot_size[p][k]      <= read_size[p][1:0];
            slot_fixed[p][k]     <= arrive_fixed[p];
            slot_wrap[p][k]      <= arrive_wrap[p];
            slot_wrap_mask[p][k] <= arrive_wrap_mask[p];
            slot_len[p][k]       <= arrive_len[p];
            slot_last[p][k]      <= arrive_last[p];
            for (int j = 0; j < SLOTS; j++) begin
              slot_older[p][k][j] <= (j != k) && slot_busy[p][j] && !finish[p][j];
              if (j != k) begin
                slot_older[p][j][k] <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  // registered per unit, so that the bridge idle only gathers flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= |slot_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < 4; p++) begin : g_check
    slot_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      !read_valid[p] || arrive_slot[p] != '0);
    take_without_head : assert property (@(posedge clk) disable iff (!rst_n)
      !take[p] || head_valid[p]);
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      release_rule : assert property (@(posedge clk) disable iff (!rst_n)
        release_now[p][k] == (held[p][k] && id_head[p][k] && wait_after[p][k] == 4'd0));
      drain_lookup : assert property (@(posedge clk) disable iff (!rst_n)
        drain_hit[p][k] == (drain_valid[p] && done_id[p] == slot_id[p][k]));
    end
  end

endmodule
