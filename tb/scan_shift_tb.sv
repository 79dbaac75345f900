// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 4;
  localparam realtime HalfPeriod = 25.0ns;
  localparam realtime ApbLead = 5.0ns;

  logic              sample_clk;
  logic              apb_clk;
  logic              test_mode;
  logic              scan_enable;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;

  int length [Chains];
  int longest;
  int cycles;
  int seed;
  int checked [Chains];
  int errors [Chains];
  int first_error [Chains];
  int total_errors;
  bit sent [Chains][$];

  radio_trigger dut (
    .sample_clk     (sample_clk),
    .sample_rst_n   (1'b1),
    .adc_a_sample0  (12'h000),
    .adc_a_sample1  (12'h000),
    .adc_b_sample0  (12'h000),
    .adc_b_sample1  (12'h000),
    .trig_out       (),
    .readout_data   (),
    .readout_valid  (),
    .readout_last   (),
    .readout_ready  (1'b0),
    .apb_clk        (apb_clk),
    .apb_rst_n      (1'b1),
    .apb_sel        (1'b0),
    .apb_enable     (1'b0),
    .apb_write      (1'b0),
    .apb_addr       (12'h000),
    .apb_wdata      (32'h0000_0000),
    .apb_rdata      (),
    .apb_ready      (),
    .apb_slverr     (),
    .pps_in         (1'b0),
    .test_mode      (test_mode),
    .test_scan_en   (scan_enable),
    .test_scan_in   (scan_in),
    .test_scan_out  (scan_out),
    .test_mbist_en  (1'b0),
    .test_mbist_done(),
    .test_mbist_fail()
  );

  // Drive both clocks at the shift rate
  // apb_clk rises ahead of sample_clk, so a chain that crosses between the trees without its
  // lockup latch loses a bit.
  initial begin
    sample_clk = 1'b0;
    apb_clk = 1'b0;
    forever begin
      #(HalfPeriod - ApbLead);
      apb_clk = 1'b1;
      #(ApbLead);
      sample_clk = 1'b1;
      #(HalfPeriod - ApbLead);
      apb_clk = 1'b0;
      #(ApbLead);
      sample_clk = 1'b0;
    end
  end

  // Read chain lengths
  initial begin
    longest = 0;
    for (int i = 0; i < Chains; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
        $display("SCAN FAIL: no +length%0d", i);
        $finish;
      end
      longest = longest > length[i] ? longest : length[i];
      $display("chain %0d: %0d flops", i, length[i]);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycles = 2 * longest + 16;
  end

  // Shift and compare
  // Each bit is driven after the falling edge of sample_clk and must come out of its chain
  // after exactly as many rising edges as the chain has flops. The test pins are driven from
  // variables, so that the compiler keeps the functional logic.
  initial begin
    test_mode = 1'b1;
    scan_enable = 1'b1;
    scan_in = '0;
    for (int i = 0; i < Chains; i++) begin
      checked[i] = 0;
      errors[i] = 0;
      first_error[i] = -1;
    end
    #1ns;
    for (int k = 0; k <= cycles; k++) begin
      if (k > 0) begin
        @(negedge sample_clk);
      end
      for (int i = 0; i < Chains; i++) begin
        if (k >= length[i]) begin
          checked[i]++;
          if (scan_out[i] !== sent[i][k - length[i]]) begin
            errors[i]++;
            if (first_error[i] < 0) begin
              first_error[i] = k;
            end
          end
        end
        sent[i].push_back(1'($urandom));
        scan_in[i] = sent[i][k];
      end
      if (k % 500 == 0) begin
        $display("cycle %0d of %0d", k, cycles);
      end
    end

    // Report each chain
    total_errors = 0;
    for (int i = 0; i < Chains; i++) begin
      $display("chain %0d: %0d bits checked, %0d wrong, first wrong at cycle %0d",
               i, checked[i], errors[i], first_error[i]);
      total_errors += errors[i];
      if (checked[i] <= length[i]) begin
        $display("chain %0d: too few bits checked", i);
        total_errors++;
      end
    end
    if (total_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
