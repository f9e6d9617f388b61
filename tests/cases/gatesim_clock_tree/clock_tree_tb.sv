// ============================================================================
// clock_tree_tb.sv : flop pair behind a clock tree, bare and delayed
// ============================================================================
// The capturing flop of each pair sits behind six clock buffers. With IHP's
// bare models it takes its neighbour's new value, and with the clock-to-Q
// delay of icarus_check.py it takes the old one.
`timescale 1ns/1ps

module clock_tree_tb;

  reg        clk  = 1'b0;
  reg        data = 1'b0;
  wire [6:0] tree;
  wire       bare_first, bare_second, delayed_first, delayed_second;
  integer    bare_errors    = 0;
  integer    delayed_errors = 0;
  reg        expected;

  assign tree[0] = clk;
  genvar i;
  for (i = 1; i < 7; i = i + 1) begin : g_tree
    sg13g2_buf_1 u_buffer (.A(tree[i-1]), .X(tree[i]));
  end

  sg13g2_dfrbpq_1 u_bare_first (.CLK(clk), .D(data), .RESET_B(1'b1), .Q(bare_first));
  sg13g2_dfrbpq_1 u_bare_second (.CLK(tree[6]), .D(bare_first), .RESET_B(1'b1), .Q(bare_second));
  gatesim_sg13g2_dfrbpq_1 u_delayed_first (.CLK(clk), .D(data), .RESET_B(1'b1), .Q(delayed_first));
  gatesim_sg13g2_dfrbpq_1 u_delayed_second (.CLK(tree[6]), .D(delayed_first), .RESET_B(1'b1), .Q(delayed_second));

  initial begin
    for (int cycle = 0; cycle < 16; cycle++) begin
      data = cycle % 3 == 0;
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      if (cycle > 1) begin
        expected = (cycle - 1) % 3 == 0;
        if (bare_second !== expected) bare_errors = bare_errors + 1;
        if (delayed_second !== expected) delayed_errors = delayed_errors + 1;
      end
    end
    $display("CLOCK_TREE bare %0d errors, delayed %0d errors", bare_errors, delayed_errors);
    $finish;
  end

endmodule
