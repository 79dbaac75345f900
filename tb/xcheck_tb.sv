// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  localparam real RESET_NS = 100.0;
  localparam int IDLE_CLOCKS = 64;
  localparam int ACTIVE_CLOCKS = 1000;
  localparam int BURST_EVERY = 300;
  localparam int MBIST_CLOCKS = 12000;
  localparam int MAX_ERRORS = 10;

  // Resets and reader
  // The resets start unknown, as at power-up, so that only their pulse brings the design out of X.
  logic sample_rst_n = 1'bx;
  logic apb_rst_n = 1'bx;
  logic readout_ready = 1'b1;

  `include "tb/radio_trigger_harness.svh"

  // Reporting
  int errors = 0;
  int checks = 0;
  string phase = "power-up";

  task automatic note(input string message);
    $display("[%0.1f ns] xcheck: %s", $realtime, message);
  endtask

  task automatic finish();
    note($sformatf("%0d checks, %0d errors", checks, errors));
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    note({"ERROR ", message});
  endtask

  // Control output check
  task automatic check_outputs();
    logic [10:0] outputs;
    outputs = {trig_out, readout_valid, readout_last, apb_ready, apb_slverr, test_mbist_done, test_mbist_fail,
               test_scan_out};
    checks++;
    if (^outputs === 1'bx) begin
      errors++;
      $display({"[%0.1f ns] xcheck: ERROR unknown control output in %s: trig_out %b readout_valid %b ",
                "readout_last %b apb_ready %b apb_slverr %b test_mbist_done %b test_mbist_fail %b test_scan_out %b"},
               $realtime, phase, trig_out, readout_valid, readout_last, apb_ready, apb_slverr, test_mbist_done,
               test_mbist_fail, test_scan_out);
      if (errors >= MAX_ERRORS) begin
        note("stopped at the error limit");
        finish();
      end
    end
  endtask

  // Check at every falling edge of either clock once the resets have been applied
  bit checking = 0;

  always @(negedge sample_clk or negedge apb_clk) begin
    if (checking) check_outputs();
  end

  // Output activity
  int trigger_count = 0;
  int word_count = 0;
  int last_count = 0;
  int ready_count = 0;
  int error_count = 0;
  int unknown_words = 0;

  always @(posedge sample_clk) begin
    if (checking) begin
      if (trig_out === 1'b1) trigger_count++;
      if (readout_valid === 1'b1 && readout_ready === 1'b1) word_count++;
      if (readout_valid === 1'b1 && ^readout_data === 1'bx) unknown_words++;
      if (readout_valid === 1'b1 && readout_ready === 1'b1 && readout_last === 1'b1) last_count++;
    end
  end

  always @(posedge apb_clk) begin
    if (checking && apb_ready === 1'b1) begin
      ready_count++;
      if (apb_slverr === 1'b1) error_count++;
      if (^apb_rdata === 1'bx) unknown_words++;
    end
  end

  // Unknown input for the failure demonstration
  string unknown_input = "";

  task automatic drive_unknown();
    if (unknown_input == "readout_ready") force readout_ready = 1'bx;
    else if (unknown_input == "apb_sel") force apb_sel = 1'bx;
    else if (unknown_input == "pps_in") force pps_in = 1'bx;
    else if (unknown_input == "test_mbist_en") force test_mbist_en = 1'bx;
    else if (unknown_input == "adc") force adc_a_sample0 = 'x;
    else if (unknown_input != "") begin
      note($sformatf("ERROR no input %s can be driven unknown", unknown_input));
      errors++;
      finish();
    end
    if (unknown_input != "") note($sformatf("%s driven unknown", unknown_input));
  endtask

  // ADC stimulus
  // Noise of a few LSB with a short burst on both polarizations every BURST_EVERY pairs, so
  // that the coincidence fires and events reach the readout.
  bit adc_running = 0;
  int pair = 0;

  function automatic logic [11:0] adc_value(input int amplitude);
    int value;
    value = int'($urandom_range(2 * amplitude, 0)) - amplitude;
    return value[11:0];
  endfunction

  always @(posedge sample_clk) begin
    if (adc_running) begin
      int amplitude;
      amplitude = (pair % BURST_EVERY) < 6 ? 1800 : 40;
      adc_a_sample0 <= #1 adc_value(amplitude);
      adc_a_sample1 <= #1 adc_value(amplitude);
      adc_b_sample0 <= #1 adc_value(amplitude);
      adc_b_sample1 <= #1 adc_value(amplitude);
      pair++;
    end
  end

  // Readout back-pressure
  bit ready_random = 0;

  always @(posedge sample_clk) begin
    if (ready_random) readout_ready <= #1 ($urandom_range(3, 0) != 0);
  end

  // Sequence
  string skip_reset = "";
  logic [31:0] status;
  bit apb_error;
  bit apb_completed;

  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    void'($value$plusargs("unknown_input=%s", unknown_input));
    if (skip_reset != "" && skip_reset != "sample" && skip_reset != "apb") begin
      note($sformatf("ERROR no reset named %s", skip_reset));
      errors++;
      finish();
    end

    // Apply both resets at their minimum length
    #5;
    if (skip_reset != "sample") sample_rst_n = 1'b0;
    if (skip_reset != "apb") apb_rst_n = 1'b0;
    note($sformatf("resets asserted for %0.1f ns", RESET_NS));
    if (skip_reset != "") note($sformatf("%s_rst_n left unapplied", skip_reset));
    #(RESET_NS);
    sample_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    phase = "idle";
    checking = 1;
    note("resets released");

    // Idle with known inputs
    repeat (IDLE_CLOCKS) @(posedge sample_clk);
    note($sformatf("%0d idle sample clocks checked", IDLE_CLOCKS));

    // Configure and start
    phase = "activity";
    drive_unknown();
    adc_running = 1;
    apb_write_register(REG_DELAY, 32'd16);
    apb_write_register(REG_SETTLE, 32'd32);
    apb_write_register(REG_THRESH, 32'h18);
    apb_write_register(REG_WINDOW, 32'd4);
    apb_write_register(REG_DEADTIME, 32'd64);
    apb_write_register(REG_PRETRIG, 32'd400);
    apb_write_register(REG_CTRL, CTRL_DEFAULT | CTRL_ENABLE);
    apb_read_register(REG_STATUS, status);
    note($sformatf("path enabled, STATUS 0x%08h", status));
    ready_random = 1;

    // Run with traffic on every port
    fork
      repeat (ACTIVE_CLOCKS) @(posedge sample_clk);
      begin
        repeat (200) @(posedge sample_clk);
        pps_in <= #2 1'b1;
        repeat (4) @(posedge sample_clk);
        pps_in <= #2 1'b0;
      end
      repeat (8) begin
        apb_read_register(REG_STATUS, status);

        // Read an unmapped address, answered with apb_slverr
        @(negedge apb_clk);
        apb_transfer(1'b0, 12'h0FC, '0, status, apb_error, apb_completed);

        apb_write_register(REG_LOST, 32'h0);
        repeat (40) @(negedge apb_clk);
      end
    join
    note($sformatf("%0d active sample clocks: %0d triggers, %0d readout words, %0d events read, %0d APB transfers, %0d with apb_slverr",
                   ACTIVE_CLOCKS, trigger_count, word_count, last_count, ready_count, error_count));
    note($sformatf("%0d readout or APB read words with unknown data, not judged", unknown_words));

    // MBIST run from the test pin
    // It waits for the readout to finish its event and then takes about 5,200 clocks, so it runs only on request.
    if ($test$plusargs("mbist")) begin
      phase = "mbist";
      ready_random = 0;
      readout_ready <= #1 1'b1;
      @(posedge sample_clk);
      test_mbist_en <= #2 1'b1;
      note("MBIST requested");
      fork
        wait (test_mbist_done === 1'b1);
        begin
          repeat (MBIST_CLOCKS) @(posedge sample_clk);
          errors++;
          note($sformatf("ERROR MBIST did not finish within %0d sample clocks", MBIST_CLOCKS));
        end
      join_any
      disable fork;
      test_mbist_en <= #2 1'b0;
      note($sformatf("MBIST finished, test_mbist_fail %b", test_mbist_fail));
    end
    repeat (16) @(posedge sample_clk);
    finish();
  end

endmodule
