// ============================================================================
// reset_tb.sv : four-state check of the top outputs through reset
// ============================================================================
`timescale 1ns/1ps

module reset_tb;

  // Ports of pwb_top, inputs held at 0, and the instance dut
  `include "dut_ports.vh"

  integer samples = 0;
  integer unknown = 0;

  always #3.571 clk_core = ~clk_core;

  task automatic report_unknown(input string port, input string phase);
    unknown = unknown + 1;
    if (unknown <= 20)
      $display("FAIL %0s unknown %0s, at %0.3f ns", port, phase, $realtime);
  endtask

  // check_outputs(phase): every control output, and each payload while its
  // valid is high
  `include "output_checks.vh"

  task automatic sample(input integer cycles, input string phase);
    repeat (cycles) begin
      @(negedge clk_core);
      check_outputs(phase);
    end
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    #1.0;
    check_outputs("with both resets asserted, before the first clock edge");
    sample(16, "with both resets asserted");

    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    sample(64, "after both resets");

    rst_core_n = 1'b0;
    sample(8, "with rst_core_n asserted alone");
    rst_core_n = 1'b1;
    sample(32, "after rst_core_n alone");

    rst_cfg_n = 1'b0;
    sample(8, "with rst_cfg_n asserted alone");
    rst_cfg_n = 1'b1;
    sample(32, "after rst_cfg_n alone");

    if (unknown == 0)
      $display("RESET PASS %0d samples of %0d output ports, no control output unknown", samples, OUTPUT_PORTS);
    else
      $display("RESET FAIL %0d unknown values in %0d samples", unknown, samples);
    $finish;
  end

endmodule
