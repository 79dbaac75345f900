// Memory BIST on the final netlist

`timescale 1ns/1ps

module mbist_final_tb;

  localparam int RUN_LIMIT = 12000;

  // Resets and reader
  logic sample_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic readout_ready = 1'b1;

  `include "tb/radio_trigger_harness.svh"

  // Stuck bit in one macro model
  // The script writes the force for the chosen instance, since a force needs a fixed path.
`ifdef MBIST_STUCK
  initial begin
    `include "mbist_stuck.svh"
  end
`endif

  // Reporting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("MBIST ERROR at %0t: %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) fail(message);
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
    apb_read_register(REG_MBIST, result);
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
    apb_read_register(REG_STATUS, status);
    apb_read_register(REG_MBIST, result);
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
