// ============================================================================
// scan_tb.sv : scan shift bench for a gate-level netlist
// ============================================================================
`timescale 1ns/1ps

module scan_tb;

`ifdef PWB_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 1 << 16;
  localparam real HALF_PERIOD = 25.0;

  logic              clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                cycles;
  int                out_fd;
  string             pattern_file;
  string             out_file;

  // Shift mode: functional inputs stay open, since scan_en selects SCD in
  // every scan flop.
`ifdef PWB_TOP
  pwb_top dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  pwb_zone dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("out=%s", out_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL missing +pattern, +out or +cycles");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    out_fd = $fopen(out_file, "w");

    // Sample i holds the chains after i rising edges, so a bit shifted in at
    // cycle i leaves a chain of n flops in sample i + n.
    for (int i = 0; i < cycles; i++) begin
      scan_in = pattern[i];
      #(HALF_PERIOD - 5.0);
      $fwrite(out_fd, "%h\n", scan_out);
      #5.0 clk_core = 1'b1;
      #HALF_PERIOD clk_core = 1'b0;
    end

    $fclose(out_fd);
    $display("SCAN SHIFTED %0d cycles", cycles);
    $finish;
  end

endmodule
