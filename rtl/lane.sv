// Signal path of one polarization

module lane #(
  parameter int ORDER = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_scan_en,
  input  logic [11:0]        adc_sample0,
  input  logic [11:0]        adc_sample1,
  input  logic               run,
  input  logic               start,
  input  logic               stop,
  input  logic               settled,
  input  logic [9:0]         cfg_delay,
  input  logic [3:0]         cfg_mu,
  input  logic [22:0]        cfg_pfloor,
  input  logic [25:0]        cfg_mfloor,
  input  logic [7:0]         cfg_thresh,
  input  logic               config_write,
  input  logic               cfg_adapt,
  input  logic               cfg_trig_en,
  output logic               pair_valid,
  output logic [1:0]         crossing,
  output logic [25:0]        env0,
  output logic [25:0]        env1,
  output logic [25:0]        noise,
  output logic [ORDER*16-1:0] coef,
  input  logic               rec_write,
  input  logic               rec_bank,
  input  logic [8:0]         rec_addr,
  input  logic               rd_en,
  input  logic               rd_bank,
  input  logic               rd_stream,
  input  logic [8:0]         rd_addr,
  output logic [31:0]        rd_data,
  input  logic [4:0]         bist_en,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [8:0]         bist_addr,
  input  logic [31:0]        bist_din,
  output logic [5*32-1:0]    bist_rdata
);

  logic [5:0]  valid;
  logic [3:0]  adapting;
  logic [4:0]  arming;
  logic [3:0]  step [2];
  logic [7:0]  threshold [5];
  logic [4:0]  threshold_pending;
  logic        threshold_clk;
  logic [11:0] sample0;
  logic [11:0] sample1;
  logic [11:0] delayed0;
  logic [11:0] delayed1;
  logic [11:0] residual0;
  logic [11:0] residual1;
  logic [3:0]  error_shift;
  logic [4:0]  update_shift;

  // Carry the pair qualifiers down the stages
  // A start drops the pairs still in flight, so that no older pair updates the state loaded at the
  // start. A stop drops the pairs behind the one after the stop pair. That pair is at stage 4, so it
  // still moves the mean, and it has moved the coefficients, while the pair at stage 3 is kept out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid    <= 6'd0;
      adapting <= 4'd0;
      arming   <= 5'd0;
      for (int s = 0; s < 2; s++) begin
        step[s] <= 4'd0;
      end
    end else begin
      valid    <= {valid[4:0] & {5{!(start || stop)}}, run};
      adapting <= {adapting[2:0], settled && cfg_adapt};
      arming   <= {arming[3:0], settled && cfg_trig_en};
      step[0]  <= cfg_mu;
      step[1]  <= step[0];
    end
  end

  // Move the threshold copies for five clocks after a configuration write
  // The copies reset to zero, below the reset value of cfg_thresh, so the pending bits reset to
  // ones and let the copies climb to it as they did on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_pending <= 5'h1F;
    end else begin
      threshold_pending <= {threshold_pending[3:0], config_write};
    end
  end

  clock_gate u_threshold_gate (
    .clk        (clk),
    .enable     (|threshold_pending),
    .test_enable(test_scan_en),
    .gated_clk  (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        threshold[s] <= 8'd0;
      end
    end else begin
      threshold[0] <= cfg_thresh;
      for (int s = 1; s < 5; s++) begin
        threshold[s] <= threshold[s - 1];
      end
    end
  end

  assign pair_valid = valid[5];

  adc_capture u_capture (
    .clk        (clk),
    .adc_sample0(adc_sample0),
    .adc_sample1(adc_sample1),
    .sample0    (sample0),
    .sample1    (sample1)
  );

  delay_line u_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_scan_en(test_scan_en),
    .adc_sample0(adc_sample0),
    .adc_sample1(adc_sample1),
    .sample0    (sample0),
    .sample1    (sample1),
    .run        (run),
    .start      (start),
    .captured   (valid[0]),
    .delay      (cfg_delay),
    .delayed0   (delayed0),
    .delayed1   (delayed1),
    .bist_en    (bist_en[0]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[7:0]),
    .bist_din   (bist_din),
    .bist_rdata (bist_rdata[31:0])
  );

  power_estimate u_power (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .valid       (valid[1]),
    .sample0     (sample0),
    .sample1     (sample1),
    .step        (step[1]),
    .power_floor (cfg_pfloor),
    .error_shift (error_shift),
    .update_shift(update_shift)
  );

  predictor #(
    .ORDER(ORDER)
  ) u_predictor (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_scan_en(test_scan_en),
    .start       (start),
    .update      (valid[3] && adapting[3] && !stop),
    .sample0     (sample0),
    .sample1     (sample1),
    .delayed0    (delayed0),
    .delayed1    (delayed1),
    .error_shift (error_shift),
    .update_shift(update_shift),
    .residual0   (residual0),
    .residual1   (residual1),
    .coefficients(coef)
  );

  envelope u_envelope (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .residual0 (residual0),
    .residual1 (residual1),
    .valid3    (valid[3]),
    .valid4    (valid[4]),
    .armed     (arming[4]),
    .threshold (threshold[4]),
    .mean_floor(cfg_mfloor),
    .envelope0 (env0),
    .envelope1 (env1),
    .noise     (noise),
    .crossing     (crossing)
  );

  trace_writer u_trace (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_scan_en(test_scan_en),
    .busy        (|valid),
    .sample0     (sample0),
    .sample1     (sample1),
    .residual0   (residual0),
    .residual1   (residual1),
    .rec_write   (rec_write),
    .rec_bank    (rec_bank),
    .rec_addr    (rec_addr),
    .rd_en       (rd_en),
    .rd_bank     (rd_bank),
    .rd_stream   (rd_stream),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .bist_en     (bist_en[4:1]),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_rdata  (bist_rdata[159:32])
  );

endmodule
