// Delay line memory, 256 x 32, two ports

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic [31:0] dout_b;

  // Write through port A and read through port B, in BIST as in use
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (write_en),
    .A_WEN      (write_en),
    .A_REN      (1'b0),
    .A_ADDR     (write_addr),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_men & bist_wen),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (read_en),
    .B_WEN      (1'b0),
    .B_REN      (read_en),
    .B_ADDR     (read_addr),
    .B_DIN      (32'h0),
    .B_DLY      (1'b1),
    .B_DOUT     (dout_b),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_en),
    .B_BIST_MEN (bist_men & bist_ren),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (bist_ren),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN (32'h0),
    .B_BIST_BM  ({32{1'b1}})
  );

  // Capture read data at the macro pins
  always_ff @(posedge clk) begin
    rdata <= dout_b;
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
    functional_d1 <= (write_en | read_en);
    functional_d2 <= functional_d1;
    bist_men_d1   <= bist_men;
  end

  always @(posedge clk) begin
    if (bist_en_d1 != bist_en_d2) begin
      assert (!(write_en | read_en) && !functional_d1 && !functional_d2 && !bist_men_d1)
        else $error("functional or BIST enable active around a BIST_EN change");
    end
  end

endmodule
