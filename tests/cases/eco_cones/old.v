// Release netlist of the cone test
module cone_test (clk, rst_n, a, q1, q2);
  input clk;
  input rst_n;
  input [11:0] a;
  output q1;
  output q2;
  wire zero;
  wire d2;
  wire ab;
  sg13g2_tielo tie (.L_LO(zero));
  sg13g2_and2_1 g1 (.A(a[0]), .B(a[1]), .X(ab));
  sg13g2_and2_1 g2 (.A(ab), .B(a[2]), .X(d2));
  sg13g2_dfrbpq_1 r1 (.CLK(clk), .D(zero), .RESET_B(rst_n), .Q(q1));
  sg13g2_dfrbpq_1 r2 (.CLK(clk), .D(d2), .RESET_B(rst_n), .Q(q2));
endmodule
