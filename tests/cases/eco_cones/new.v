// Changed netlist of the cone test
// r1 now takes the AND of all twelve inputs, which differs from the release in one minterm of
// 4,096, and r2 takes the same AND of three inputs built the other way round.
module cone_test (clk, rst_n, a, q1, q2);
  input clk;
  input rst_n;
  input [11:0] a;
  output q1;
  output q2;
  wire low;
  wire mid;
  wire high;
  wire d1;
  wire d2;
  wire bc;
  sg13g2_and4_1 g1 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .X(low));
  sg13g2_and4_1 g2 (.A(a[4]), .B(a[5]), .C(a[6]), .D(a[7]), .X(mid));
  sg13g2_and4_1 g3 (.A(a[8]), .B(a[9]), .C(a[10]), .D(a[11]), .X(high));
  sg13g2_and3_1 g4 (.A(low), .B(mid), .C(high), .X(d1));
  sg13g2_and2_1 g5 (.A(a[1]), .B(a[2]), .X(bc));
  sg13g2_and2_1 g6 (.A(a[0]), .B(bc), .X(d2));
  sg13g2_dfrbpq_1 r1 (.CLK(clk), .D(d1), .RESET_B(rst_n), .Q(q1));
  sg13g2_dfrbpq_1 r2 (.CLK(clk), .D(d2), .RESET_B(rst_n), .Q(q2));
endmodule
