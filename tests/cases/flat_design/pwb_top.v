// ============================================================================
// pwb_top.v : two partitions between top flops for the flat checks
// ============================================================================
module pwb_top (clk_core, rst_core_n, data_in, data_out);
  input clk_core;
  input rst_core_n;
  input data_in;
  output data_out;
  wire clk_trunk;
  wire clk_top_leaf;
  wire to_zone0;
  wire to_zone1;
  wire to_capture;

  sg13g2_buf_4 clock_root (.A(clk_core), .X(clk_trunk));
  sg13g2_buf_4 clock_leaf (.A(clk_trunk), .X(clk_top_leaf));
  sg13g2_dfrbpq_1 launch (.D(data_in), .CLK(clk_top_leaf), .RESET_B(rst_core_n), .Q(to_zone0));
  pwb_zone u_zone0 (.clk_core(clk_trunk), .rst_core_n(rst_core_n), .zone_in(to_zone0), .zone_out(to_zone1));
  pwb_zone u_zone1 (.clk_core(clk_trunk), .rst_core_n(rst_core_n), .zone_in(to_zone1), .zone_out(to_capture));
  sg13g2_dfrbpq_1 capture (.D(to_capture), .CLK(clk_top_leaf), .RESET_B(rst_core_n), .Q(data_out));
endmodule
