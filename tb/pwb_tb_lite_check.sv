// ============================================================================
// pwb_tb_lite_check.sv : AXI4-Lite checker on the clk_cfg phase
// ============================================================================
module pwb_tb_lite_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        phase,

  input  logic        awvalid,
  input  logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [31:0] wdata,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [1:0]  bresp,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [11:0] araddr,
  input  logic        rvalid,
  input  logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import pwb_tb_pkg::*;

  bit          b_waiting;
  bit          r_waiting;
  logic [1:0]  b_held;
  logic [33:0] r_held;
  int          aw_count;
  int          w_count;
  int          b_count;
  int          ar_count;
  int          r_count;
  int          quiet_edges;
  logic        last_phase;
  bit          phase_reported;

  function automatic void clear();
    b_waiting = 0;
    r_waiting = 0;
    aw_count  = 0;
    w_count   = 0;
    b_count   = 0;
    ar_count  = 0;
    r_count   = 0;
  endfunction

  initial begin
    clear();
    quiet_edges    = 0;
    last_phase     = 1'b0;
    phase_reported = 0;
  end

  function automatic void check_reset(string when);
    if (awready || wready || bvalid || arready || rvalid)
      fail($sformatf("cfg: valid or ready high %s (awready %0d wready %0d bvalid %0d arready %0d rvalid %0d)",
                     when, awready, wready, bvalid, arready, rvalid));
  endfunction

  always @(negedge rst_n) begin
    #1;
    if (!rst_n)
      check_reset("1 ns after rst_cfg_n was asserted");
  end

  // Sampled at falling edges of clk_core, where every input is settled.
  always @(negedge clk) begin

    // clk_cfg_phase alternates once the register reset has settled, through
    // a core reset too, and is held high in test mode
    if (rst_n && !test_mode)
      quiet_edges++;
    else
      quiet_edges = 0;
    if (quiet_edges > 8 && phase == last_phase && !phase_reported) begin
      fail($sformatf("clk_cfg_phase stayed %0d for two cycles", phase));
      phase_reported = 1;
    end
    if (test_mode && !phase && !phase_reported) begin
      fail("clk_cfg_phase low in test mode");
      phase_reported = 1;
    end
    last_phase = phase;

    if (!rst_n) begin
      if (cycle > 2)
        check_reset("during rst_cfg_n");
      clear();
    end else if (phase) begin
      if (b_waiting && (!bvalid || b_held != bresp))
        fail("cfg: B changed or withdrawn before BREADY");
      if (r_waiting && (!rvalid || r_held != {rdata, rresp}))
        fail("cfg: R changed or withdrawn before RREADY");
      b_waiting = bvalid && !bready;
      r_waiting = rvalid && !rready;
      b_held    = bresp;
      r_held    = {rdata, rresp};

      if (bvalid && bready) begin
        if (b_count >= aw_count || b_count >= w_count)
          fail("cfg: B without an accepted AW and W");
        b_count++;
      end
      if (rvalid && rready) begin
        if (r_count >= ar_count)
          fail("cfg: R without an accepted AR");
        r_count++;
      end
      aw_count += int'(awvalid && awready);
      w_count  += int'(wvalid && wready);
      ar_count += int'(arvalid && arready);
    end
  end

endmodule
