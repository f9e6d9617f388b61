// ============================================================================
// top_mbist.sv : memory test start and result collection
// ============================================================================
module top_mbist (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // register side
  input  logic         run,
  input  logic         bridge_idle,
  output logic         run_clear,
  output logic         hold,
  output logic         busy,
  output logic         done,
  output logic         refused,
  output logic [19:0]  fail,

  // partitions
  output logic         mbist_start,
  input  logic [3:0]   zone_done,
  input  logic [19:0]  zone_fail
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    RUN,
    COMPLETE,
    FINISH
  } state_t;

  // Cycles between closing the zone ports and sampling bridge_idle. They
  // cover the path from mbist_start to the partitions' ready flops and the
  // latency of bridge_idle, so that a transfer accepted just before the
  // ports closed is seen as busy.
  localparam logic [3:0] CHECK_CYCLES = 4'd12;

  state_t     state;
  logic [3:0] count;
  logic [3:0] zone_done_q;

  // The partitions' done flags are registered on arrival. Joined across the
  // strip and fanned out to the 20 fail registers' load enables in the cycle
  // of their arrival, they missed setup by 0.32 ns after extraction (run
  // top-route-12). zone_fail is held from the partition's done on, so it is
  // loaded one cycle later with the same value.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) zone_done_q <= 4'd0;
    else             zone_done_q <= zone_done;
  end

  // mbist_start follows the run request from its first cycle, so the zone
  // ports close at once. A refusal drops it before the sequencers start,
  // because each sequencer also waits for its own partition to be idle.
  // After done it stays high until the request is written 0, which keeps
  // the ports closed while the results are read.
  //
  // The reset state is FINISH, which clears a run request left over from
  // before a core reset instead of starting it again.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state       <= FINISH;
      count       <= 4'd0;
      run_clear   <= 1'b1;
      hold        <= 1'b0;
      busy        <= 1'b0;
      done        <= 1'b0;
      refused     <= 1'b0;
      fail        <= 20'd0;
      mbist_start <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (run) begin
            state       <= CHECK;
            count       <= 4'd0;
            mbist_start <= 1'b1;
            hold        <= 1'b1;
            busy        <= 1'b1;
            done        <= 1'b0;
            refused     <= 1'b0;
            fail        <= 20'd0;
          end
        end

        CHECK: begin
          count <= count + 4'd1;
          if (!run) begin
            state       <= IDLE;
            mbist_start <= 1'b0;
            hold        <= 1'b0;
            busy        <= 1'b0;
          end else if (count == CHECK_CYCLES) begin
            if (bridge_idle) begin
              state <= RUN;
            end else begin
              state       <= FINISH;
              mbist_start <= 1'b0;
              run_clear   <= 1'b1;
              hold        <= 1'b0;
              busy        <= 1'b0;
              refused     <= 1'b1;
            end
          end
        end

        RUN: begin
          if (!run) begin
            state       <= IDLE;
            mbist_start <= 1'b0;
            hold        <= 1'b0;
            busy        <= 1'b0;
          end else if (&zone_done_q) begin
            state <= COMPLETE;
            busy  <= 1'b0;
            done  <= 1'b1;
            fail  <= zone_fail;
          end
        end

        // results held, ports closed until the request is written 0
        COMPLETE: begin
          if (!run) begin
            state       <= IDLE;
            mbist_start <= 1'b0;
            hold        <= 1'b0;
          end
        end

        // wait for the register to drop the request
        default: begin
          if (!run) begin
            state     <= IDLE;
            run_clear <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
