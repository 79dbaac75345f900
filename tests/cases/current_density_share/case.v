module stack_case (clock_in, clock_out);
  input clock_in;
  output clock_out;
  sg13g2_buf_16 driver (.A(clock_in), .X(clock_out));
  sg13g2_sdfrbpq_1 neighbour ();
  sg13g2_tiehi tie ();
endmodule
