// ============================================================================
// pwb_zone.v : two-flop partition netlist for the flat checks
// ============================================================================
module pwb_zone (clk_core, rst_core_n, zone_in, zone_out);
  input clk_core;
  input rst_core_n;
  input zone_in;
  output zone_out;
  wire clk_leaf;
  wire stage;

  sg13g2_buf_4 clock_buffer (.A(clk_core), .X(clk_leaf));
  sg13g2_dfrbpq_1 first (.D(zone_in), .CLK(clk_leaf), .RESET_B(rst_core_n), .Q(stage));
  sg13g2_dfrbpq_1 second (.D(stage), .CLK(clk_leaf), .RESET_B(rst_core_n), .Q(zone_out));
endmodule
