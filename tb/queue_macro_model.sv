// Event queue macro with a stuck bit

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  wire         A_CLK,
  input  wire         A_MEN,
  input  wire         A_WEN,
  input  wire         A_REN,
  input  wire  [7:0]  A_ADDR,
  input  wire  [47:0] A_DIN,
  input  wire         A_DLY,
  output logic [47:0] A_DOUT,
  input  wire  [47:0] A_BM,
  input  wire         A_BIST_CLK,
  input  wire         A_BIST_EN,
  input  wire         A_BIST_MEN,
  input  wire         A_BIST_WEN,
  input  wire         A_BIST_REN,
  input  wire  [7:0]  A_BIST_ADDR,
  input  wire  [47:0] A_BIST_DIN,
  input  wire  [47:0] A_BIST_BM
);

  wire [47:0] core_dout;
  int         stuck_bit = -1;

  // Take the stuck bit from the run
  initial begin
    if ($value$plusargs("queue_stuck_bit=%d", stuck_bit)) begin
      $display("event queue macro: read data bit %0d stuck at 1", stuck_bit);
    end
  end

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(48),
    .P_ADDR_WIDTH(8)
  ) u_core (
    .A_ADDR     (A_ADDR),
    .A_DIN      (A_DIN),
    .A_BM       (A_BM),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_CLK      (A_CLK),
    .A_DLY      (A_DLY),
    .A_DOUT     (core_dout),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_CLK (A_BIST_CLK)
  );

  // Hold the stuck bit in BIST only
  // The functional path keeps the fault-free data, so only the BIST result can show the fault.
  always_comb begin
    A_DOUT = core_dout;
    if (A_BIST_EN && stuck_bit >= 0 && stuck_bit < 48) A_DOUT[stuck_bit] = 1'b1;
  end

endmodule
