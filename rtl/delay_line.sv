// Predictor delay line

module delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic [11:0] adc_sample0,
  input  logic [11:0] adc_sample1,
  input  logic [11:0] sample0,
  input  logic [11:0] sample1,
  input  logic        run,
  input  logic        start,
  input  logic        captured,
  input  logic [9:0]  delay,
  output logic [11:0] delayed0,
  output logic [11:0] delayed1,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_rdata
);

  logic [7:0]  pair_delay;
  logic        odd_delay;
  logic        use_memory;
  logic        pipeline_clock;
  logic        realign_clock;
  logic [11:0] older1_sample0;
  logic [11:0] older1_sample1;
  logic [11:0] older2_sample0;
  logic [11:0] older2_sample1;
  logic [11:0] older3_sample1;
  logic [8:0]  filled;
  logic [10:0] filled_samples;
  logic        ready0;
  logic        ready1;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [7:0]  read_offset;
  logic        memory_enable;
  logic [31:0] write_data;
  logic [31:0] stored;
  logic [11:0] earlier_sample1;
  logic [11:0] source0;
  logic [11:0] source1;

  // A delay of 512 reads 256 pairs back, which wraps to the same offset as 0
  assign pair_delay = delay[8:1];
  assign odd_delay  = delay[0];
  assign use_memory = (delay[9:3] != 7'd0);

  // Stop the short pipeline while the macro serves the delay. The delay holds its run
  // value from the start clock on and no tap reads a pair from before the start, so
  // neither enable needs a start term.
  clock_gate u_pipeline_gate (
    .clk        (clk),
    .enable     (!use_memory),
    .test_enable(test_scan_en),
    .gated_clk  (pipeline_clock)
  );

  // Stop the odd-delay register unless the macro serves an odd delay
  clock_gate u_realign_gate (
    .clk        (clk),
    .enable     (use_memory && odd_delay),
    .test_enable(test_scan_en),
    .gated_clk  (realign_clock)
  );

  // Keep older pairs for delays below 8
  always_ff @(posedge pipeline_clock) begin
    older1_sample0 <= sample0;
    older1_sample1 <= sample1;
    older2_sample0 <= older1_sample0;
    older2_sample1 <= older1_sample1;
    older3_sample1 <= older2_sample1;
  end

  // Count pairs written since the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 9'd0;
    end else if (start) begin
      filled <= 9'd0;
    end else if (run && !filled[8]) begin
      filled <= filled + 9'd1;
    end
  end

  // Open each tap once D samples are written
  assign filled_samples = {1'b0, filled, 1'b0} + 11'd2;
  assign ready0 = start ? (delay == 10'd0) : (filled_samples >= {1'b0, delay});
  assign ready1 = start ? (delay <= 10'd1) : (filled_samples + 11'd1 >= {1'b0, delay});

  // Advance the circular buffer addresses. The read at an edge fetches the pair
  // needed two clocks later, D/2 - 3 words behind the pair being written.
  assign read_offset = 8'd3 - pair_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 8'd0;
      read_address  <= 8'd0;
    end else if (start) begin
      write_address <= 8'd0;
      read_address  <= read_offset;
    end else begin
      write_address <= write_address + 8'd1;
      read_address  <= read_address + 8'd1;
    end
  end

  // Write each pair one clock after capture
  assign memory_enable = captured && use_memory;
  assign write_data    = {4'd0, sample1, 4'd0, sample0};

  sram_2p_256x32 u_memory (
    .clk       (clk),
    .write_en  (memory_enable),
    .write_addr(write_address),
    .write_data(write_data),
    .read_en   (memory_enable),
    .read_addr (read_address),
    .rdata     (stored),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  assign bist_rdata = stored;

  // Hold the previous word for odd delays
  always_ff @(posedge realign_clock) begin
    earlier_sample1 <= stored[27:16];
  end

  // Select the delayed pair
  always_comb begin
    source0 = stored[11:0];
    source1 = stored[27:16];
    if (use_memory) begin
      if (odd_delay) begin
        source0 = earlier_sample1;
        source1 = stored[11:0];
      end
    end else begin
      case (delay[2:0])
        3'd0: begin
          source0 = adc_sample0;
          source1 = adc_sample1;
        end
        3'd1: begin
          source0 = sample1;
          source1 = adc_sample0;
        end
        3'd2: begin
          source0 = sample0;
          source1 = sample1;
        end
        3'd3: begin
          source0 = older1_sample1;
          source1 = sample0;
        end
        3'd4: begin
          source0 = older1_sample0;
          source1 = older1_sample1;
        end
        3'd5: begin
          source0 = older2_sample1;
          source1 = older1_sample0;
        end
        3'd6: begin
          source0 = older2_sample0;
          source1 = older2_sample1;
        end
        default: begin
          source0 = older3_sample1;
          source1 = older2_sample0;
        end
      endcase
    end
  end

  // Register the taps, zero before they fill
  always_ff @(posedge clk) begin
    delayed0 <= (run && ready0) ? source0 : 12'd0;
    delayed1 <= (run && ready1) ? source1 : 12'd0;
  end

  // The macro has no same-address protection
  always_ff @(posedge clk) begin
    if (memory_enable) begin
      assert (write_address != read_address)
        else $error("delay line reads and writes address %0d in one clock", write_address);
    end
  end

endmodule
