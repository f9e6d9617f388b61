// ============================================================================
// pwb_tb_probes.sv : internal clock and crossing checks, bound into pwb_top
// ============================================================================
module pwb_tb_probes (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        test_mode,

  // top_regs outputs into clk_core logic, the registers that its clk_core
  // flops sample, and the reset of those flops
  input  logic        core_reset_n,
  input  logic        reg_enable,
  input  logic [7:0]  reg_age_limit,
  input  logic        reg_flush,
  input  logic [2:0]  reg_error_clear,
  input  logic        ctl_enable,
  input  logic [7:0]  ctl_age_limit,
  input  logic        ctl_flush,
  input  logic [2:0]  error_clear,
  input  logic        mbist_run,

  // memory test state of the four partitions
  input  logic [3:0]  mbist_active,
  input  logic [3:0]  mbist_done
);

  import pwb_tb_pkg::*;

  localparam int      REPORTS  = 3;
  localparam realtime EPSILON  = 0.001;

  // ==========================================================================
  // Clock edges
  // ==========================================================================
  realtime core_rise   = -1.0;
  realtime core_period = 0.0;
  int      cfg_settled = 0;

  always @(posedge clk_core) begin
    if (core_rise >= 0.0)
      core_period = $realtime - core_rise;
    core_rise = $realtime;
  end

  // ==========================================================================
  // Register controls change only at clk_core rising edges
  // ==========================================================================
  // A change at any other time reaches clk_core flops between edges, which
  // zero-delay RTL hides. Changes by the receivers' own core reset, and in
  // test mode, where resets act straight from the pins, are left out.
  logic [13:0] outputs;
  logic [12:0] sources;
  int          output_reports = 0;
  int          source_reports = 0;

  assign outputs = {ctl_enable, ctl_age_limit, ctl_flush, error_clear, mbist_run};
  assign sources = {reg_enable, reg_age_limit, reg_flush, reg_error_clear};

  function automatic bit off_edge();
    return core_rise >= 0.0 && core_reset_n === 1'b1 && !test_mode && $realtime != core_rise;
  endfunction

  always @(outputs) begin
    if (off_edge() && output_reports < REPORTS) begin
      output_reports++;
      fail($sformatf("probe: top_regs output changed %0.3f ns after the clk_core edge (enable %0d age %02h flush %0d clear %0d run %0d, rst_cfg_n %0d)",
                     $realtime - core_rise, ctl_enable, ctl_age_limit, ctl_flush, error_clear, mbist_run, rst_cfg_n));
    end
  end

  always @(sources) begin
    if (off_edge() && source_reports < REPORTS) begin
      source_reports++;
      fail($sformatf("probe: register sampled by clk_core changed %0.3f ns after the clk_core edge (enable %0d age %02h flush %0d clear %0d, rst_cfg_n %0d)",
                     $realtime - core_rise, reg_enable, reg_age_limit, reg_flush, reg_error_clear, rst_cfg_n));
    end
  end

  // ==========================================================================
  // clk_cfg pulses
  // ==========================================================================
  // Every high and low phase lasts one clk_core period, and clk_cfg keeps
  // toggling while rst_cfg_n is high, core reset or not. A phase that began
  // or ended under a register reset or a test mode change is not judged.
  realtime cfg_change   = -1.0;
  bit      disturbed    = 1;
  int      width_reports = 0;
  int      stop_reports  = 0;

  always @(negedge rst_cfg_n or test_mode) begin
    disturbed = 1;
  end

  always @(clk_cfg) begin
    if (!disturbed && cfg_change >= 0.0 && core_period > 0.0 &&
        $realtime - cfg_change < core_period - EPSILON && width_reports < REPORTS) begin
      width_reports++;
      fail($sformatf("probe: clk_cfg %s for %0.3f ns, under the clk_core period of %0.3f ns",
                     clk_cfg ? "low" : "high", $realtime - cfg_change, core_period));
    end
    cfg_change = $realtime;
    disturbed  = !rst_cfg_n || test_mode;
  end

  // Checked half a period after each rising edge, when clk_cfg has moved.
  always @(negedge clk_core) begin
    if (rst_cfg_n && !test_mode)
      cfg_settled++;
    else
      cfg_settled = 0;
    if (cfg_settled > 6 && $realtime - cfg_change > core_period + EPSILON && stop_reports < REPORTS) begin
      stop_reports++;
      fail($sformatf("probe: clk_cfg has not toggled for %0.3f ns with rst_cfg_n high", $realtime - cfg_change));
    end
  end

  // ==========================================================================
  // Partitions in step
  // ==========================================================================
  int step_reports = 0;

  always @(negedge clk_core) begin
    if ((mbist_active != '0 && mbist_active != '1) || (mbist_done != '0 && mbist_done != '1)) begin
      if (step_reports < REPORTS) begin
        step_reports++;
        fail($sformatf("probe: partitions disagree on the memory test (active %04b done %04b)", mbist_active,
                       mbist_done));
      end
    end
  end

endmodule

bind pwb_top pwb_tb_probes u_probes (
  .clk_core        (clk_core),
  .clk_cfg         (u_clocks.clk_cfg),
  .rst_cfg_n       (rst_cfg_n),
  .test_mode       (test_mode),
  .core_reset_n    (u_regs.rst_core_n),
  .reg_enable      (u_regs.enable),
  .reg_age_limit   (u_regs.age_limit),
  .reg_flush       (u_regs.flush_request),
  .reg_error_clear (u_regs.error_clear_request),
  .ctl_enable      (u_regs.ctl_enable),
  .ctl_age_limit   (u_regs.ctl_age_limit),
  .ctl_flush       (u_regs.ctl_flush),
  .error_clear     (u_regs.error_clear),
  .mbist_run       (u_regs.mbist_run),
  .mbist_active    ({u_zone3.mbist_active, u_zone2.mbist_active, u_zone1.mbist_active, u_zone0.mbist_active}),
  .mbist_done      ({u_zone3.mbist_done, u_zone2.mbist_done, u_zone1.mbist_done, u_zone0.mbist_done})
);
