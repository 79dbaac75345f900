// ADC input register

module adc_capture (
  input  logic        clk,
  input  logic [11:0] adc_sample0,
  input  logic [11:0] adc_sample1,
  output logic [11:0] sample0,
  output logic [11:0] sample1
);

  // Capture the pair at the west edge
  always_ff @(posedge clk) begin
    sample0 <= adc_sample0;
    sample1 <= adc_sample1;
  end

endmodule
