// Scan lockup latch

module lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Keep the kit latch so that simulation sees its real edge behaviour
  sg13g2_dllrq_1 u_cell (
    .D      (d),
    .GATE_N (clk),
    .RESET_B(1'b1),
    .Q      (q)
  );

endmodule
