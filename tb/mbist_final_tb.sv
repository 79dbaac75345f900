// Memory BIST on the final netlist

`timescale 1ns/1ps

module mbist_final_tb;

  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_MBIST = 12'h030;
  localparam int STATUS_MBIST_BUSY = 2;
  localparam int STATUS_MBIST_DONE = 3;
  localparam int STATUS_MBIST_FAIL = 4;
  localparam int APB_TIMEOUT = 40;
  localparam int RUN_LIMIT = 12000;

  logic        sample_clk = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        trig_out;
  logic [31:0] readout_data;
  logic        readout_valid;
  logic        readout_last;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [3:0]  test_scan_out;
  logic        test_mbist_en = 1'b0;
  logic        test_mbist_done;
  logic        test_mbist_fail;

  radio_trigger dut (
    .sample_clk      (sample_clk),
    .sample_rst_n    (sample_rst_n),
    .adc_a_sample0   (12'h000),
    .adc_a_sample1   (12'h000),
    .adc_b_sample0   (12'h000),
    .adc_b_sample1   (12'h000),
    .trig_out        (trig_out),
    .readout_data    (readout_data),
    .readout_valid   (readout_valid),
    .readout_last    (readout_last),
    .readout_ready   (1'b1),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .pps_in          (1'b0),
    .test_mode       (1'b0),
    .test_scan_en    (1'b0),
    .test_scan_in    (4'h0),
    .test_scan_out   (test_scan_out),
    .test_mbist_en   (test_mbist_en),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail)
  );

  // Clocks
  initial begin
    forever #4.1665 sample_clk = ~sample_clk;
  end

  initial begin
    #3.1;
    forever #10.0 apb_clk = ~apb_clk;
  end

  // Stuck bit in one macro model
  // The script writes the force for the chosen instance, since a force needs a fixed path.
`ifdef MBIST_STUCK
  initial begin
    `include "mbist_stuck.svh"
  end
`endif

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("MBIST ERROR at %0t: %s", $time, message);
    end
  endtask

  // One APB transfer from a falling apb_clk edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    @(negedge apb_clk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    waited = 0;
    while (apb_ready !== 1'b1 && waited <= APB_TIMEOUT) begin
      @(negedge apb_clk);
      waited++;
    end
    check(apb_ready === 1'b1, $sformatf("apb_ready never rose for 0x%03h", address));
    check(apb_slverr === 1'b0, $sformatf("apb_slverr is %b for 0x%03h", apb_slverr, address));
    read_data = apb_rdata;
    @(negedge apb_clk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, '0, data);
  endtask

  logic [10:0] expected = '0;
  logic [31:0] status;
  logic [31:0] result;
  int clocks;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("expect=%h", expected));
    $display("MBIST expecting result 0x%03h", expected);

    // Reset both domains
    #200.0;
    sample_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (20) @(negedge sample_clk);
    $display("MBIST reset released at %0t", $time);

    // Check the idle state
    check(test_mbist_done === 1'b0 && test_mbist_fail === 1'b0,
          $sformatf("pins done %b fail %b before the run", test_mbist_done, test_mbist_fail));
    apb_read(REG_MBIST, result);
    check(result === 32'h0, $sformatf("MBIST register reads 0x%08h before the run", result));

    // Request a run on the test pin
    @(negedge sample_clk);
    test_mbist_en = 1'b1;
    $display("MBIST test_mbist_en raised at %0t", $time);
    clocks = 0;
    while (test_mbist_done !== 1'b1 && clocks < RUN_LIMIT) begin
      @(negedge sample_clk);
      clocks++;
      if (clocks % 1000 == 0) begin
        $display("MBIST %0d clocks, test_mbist_done %b", clocks, test_mbist_done);
      end
    end
    test_mbist_en = 1'b0;
    check(test_mbist_done === 1'b1, $sformatf("test_mbist_done did not rise within %0d clocks", RUN_LIMIT));
    $display("MBIST done after %0d clocks at %0t", clocks, $time);

    // Read the results
    apb_read(REG_STATUS, status);
    apb_read(REG_MBIST, result);
    $display("MBIST RESULT register 0x%03h fail_pin %b done_pin %b status 0x%08h", result[10:0], test_mbist_fail,
             test_mbist_done, status);

    // Compare with the expected result
    check(result === {21'h0, expected}, $sformatf("MBIST register 0x%08h, expected 0x%03h", result, expected));
    check(test_mbist_fail === |expected, $sformatf("test_mbist_fail is %b", test_mbist_fail));
    check(status[STATUS_MBIST_DONE] === 1'b1, "STATUS.MBIST_DONE is not 1");
    check(status[STATUS_MBIST_BUSY] === 1'b0, "STATUS.MBIST_BUSY is not 0");
    check(status[STATUS_MBIST_FAIL] === test_mbist_fail, "STATUS.MBIST_FAIL differs from test_mbist_fail");

    if (errors == 0) begin
      $display("MBIST CHECK PASS");
    end else begin
      $display("MBIST CHECK FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
