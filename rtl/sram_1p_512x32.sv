// Trace bank memory, 512 x 32

module sram_1p_512x32 (
  input  logic        clk,
  input  logic        test_scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic [31:0] dout;
  logic        read_issued;
  logic        capture_clk;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (men),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  ({32{1'b1}})
  );

  // Gate the capture register between reads
  // A_DOUT holds between reads, so the register loads only in the clock after a functional or
  // BIST read. Its D input stays wired straight to the macro pins.
  always_ff @(posedge clk) begin
    read_issued <= (men & ren) | (bist_men & bist_ren);
  end

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_issued),
    .test_enable(test_scan_en),
    .gated_clk  (capture_clk)
  );

  // Capture read data at the macro pins
  always_ff @(posedge capture_clk) begin
    rdata <= dout;
  end

  // Check the enable rule around BIST_EN changes
  logic bist_en_d1;
  logic bist_en_d2;
  logic functional_d1;
  logic functional_d2;
  logic bist_men_d1;

  always_ff @(posedge clk) begin
    bist_en_d1    <= bist_en;
    bist_en_d2    <= bist_en_d1;
    functional_d1 <= men;
    functional_d2 <= functional_d1;
    bist_men_d1   <= bist_men;
  end

  always @(posedge clk) begin
    if (bist_en_d1 != bist_en_d2) begin
      assert (!men && !functional_d1 && !functional_d2 && !bist_men_d1)
        else $error("functional or BIST enable active around a BIST_EN change");
    end
  end

endmodule
