// ============================================================================
// clock_gates.v : clock gate models for Verilator
// ============================================================================
// Yosys's read_liberty leaves out cells described by a statetable, so the two
// integrated clock gates of the kit are modelled here from their Liberty
// tables. The enable latch is transparent while CLK is low.

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE, CLK, SCE;
  reg    enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE, CLK;
  reg    enable;

  always @*
    if (!CLK) enable = GATE;

  assign GCLK = CLK & enable;
endmodule
