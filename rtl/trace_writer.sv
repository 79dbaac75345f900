// Trace bank writer and reader

module trace_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,
  input  logic         busy,
  input  logic [11:0]  sample0,
  input  logic [11:0]  sample1,
  input  logic [11:0]  residual0,
  input  logic [11:0]  residual1,
  input  logic         rec_write,
  input  logic         rec_bank,
  input  logic [8:0]   rec_addr,
  input  logic         rd_en,
  input  logic         rd_bank,
  input  logic         rd_stream,
  input  logic [8:0]   rd_addr,
  output logic [31:0]  rd_data,
  input  logic [3:0]   bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [31:0]  bist_din,
  output logic [127:0] bist_rdata
);

  logic        delay_clock;
  logic [23:0] raw [1:6];
  logic [23:0] whitened [3:6];
  logic [31:0] words [2];
  logic [1:0]  read_select1;
  logic [1:0]  read_select2;
  logic        read_valid1;
  logic        read_valid2;
  logic [31:0] stored [4];

  // Stop the delay registers while no pair is in flight
  clock_gate u_delay_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(test_scan_en),
    .gated_clk  (delay_clock)
  );

  // Delay raw pairs from stage 0 and residuals from stage 2 to stage 6
  always_ff @(posedge delay_clock) begin
    raw[1]      <= {sample1, sample0};
    whitened[3] <= {residual1, residual0};
    for (int s = 2; s <= 6; s++) begin
      raw[s] <= raw[s - 1];
    end
    for (int s = 4; s <= 6; s++) begin
      whitened[s] <= whitened[s - 1];
    end
  end

  // Sign-extend each sample to 16 bits
  always_comb begin
    words[0] = {{4{raw[6][23]}}, raw[6][23:12], {4{raw[6][11]}}, raw[6][11:0]};
    words[1] = {{4{whitened[6][23]}}, whitened[6][23:12], {4{whitened[6][11]}}, whitened[6][11:0]};
  end

  // Drive the four bank macros
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar stream = 0; stream < 2; stream++) begin : g_stream
      localparam int INDEX = 2 * bank + stream;

      logic write_select;
      logic read_select;

      assign write_select = rec_write && (rec_bank == 1'(bank));
      assign read_select  = rd_en && (rd_bank == 1'(bank)) && (rd_stream == 1'(stream));

      sram_1p_512x32 u_memory (
        .clk         (clk),
        .test_scan_en(test_scan_en),
        .men         (write_select || read_select),
        .wen         (write_select),
        .ren         (read_select),
        .addr        (write_select ? rec_addr : rd_addr),
        .din         (words[stream]),
        .rdata       (stored[INDEX]),
        .bist_en     (bist_en[INDEX]),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_din    (bist_din)
      );

      assign bist_rdata[32 * INDEX +: 32] = stored[INDEX];
    end
  end

  // Follow the read two clocks to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select1 <= 2'd0;
      read_select2 <= 2'd0;
      read_valid1  <= 1'b0;
      read_valid2  <= 1'b0;
    end else begin
      read_select1 <= {rd_bank, rd_stream};
      read_select2 <= read_select1;
      read_valid1  <= rd_en;
      read_valid2  <= read_valid1;
    end
  end

  // Register the read data beside the banks
  // The word then crosses the die to the readout at the east end in a clock of its own. It is
  // zero unless this lane was read, so the readout merges both lanes without a select.
  always_ff @(posedge clk) begin
    rd_data <= read_valid2 ? stored[read_select2] : 32'h0;
  end

endmodule
