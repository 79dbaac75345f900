// Edge detectors after a sample reset

`timescale 1ns/1ps

module reset_edge_tb;

  // Stimulus
  // With adaptation off the residual is the input, so a burst of BURST_LEVEL on every sample crosses
  // THRESH (5.0 at reset) on both lanes within three samples, since the mean stays near MFLOOR. The
  // silence between bursts never crosses.
  localparam realtime RESET_NS = 100.0;
  localparam int APB_WAIT = 32;
  localparam logic [11:0] BURST_LEVEL = 12'd1500;
  localparam int BURST_PAIRS = 4;
  localparam int BURST_SPACING = 150;
  localparam int TRIGGER_SPAN = 12;
  localparam logic [31:0] SETTLE = 16;
  localparam logic [31:0] MFLOOR = 1_000_000;
  localparam logic [31:0] DEADTIME = 64;
  localparam logic [31:0] RUN_CTRL = CTRL_ENABLE | (CTRL_DEFAULT & ~CTRL_ADAPT);

  // Limits in sample clocks
  localparam int MBIST_LIMIT = 8000;
  localparam int QUIET_CLOCKS = 6500;
  localparam int POLL_CLOCKS = 250;
  localparam int DRAIN_LIMIT = 20000;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Resets and reader
  logic sample_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic readout_ready = 1'b1;

  `include "tb/radio_trigger_harness.svh"

  // Reporting
  string case_name = "power-on";
  int error_count = 0;
  int case_errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic note(input string message);
    $display("[%0t] reset_edge: %s", $time, message);
  endtask

  task automatic fail(input string message);
    error_count++;
    case_errors++;
    $display("[%0t] reset_edge: BENCH FAIL %s: %s", $time, case_name, message);
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    case_errors = 0;
    note($sformatf("case %s", name));
  endtask

  task automatic end_case();
    if (case_errors == 0) passed++;
    else failed++;
    note($sformatf("case %s: %s", case_name, (case_errors == 0) ? "PASS" : "FAIL"));
  endtask

  // Edges and pin schedule
  // Edge R is the first edge at which the sample domain runs after a release. Each pin is raised
  // at the falling edge before its scheduled edge, away from the edge that samples it.
  longint edge_count = 0;
  longint first_edge = 0;
  longint pps_rise = NEVER;
  longint mbist_rise = NEVER;
  longint burst_pair = NEVER;

  always @(posedge sample_clk) edge_count <= edge_count + 1;

  // Expected time stamps
  // C is 0 at pair expected_zero, and each trigger takes the expectation in force at its pulse.
  typedef struct {
    longint pair;
    longint zero;
    bit pps;
  } expectation_t;

  expectation_t pending [$];
  longint expected_zero = 0;
  bit expected_pps = 0;
  int trigger_count = 0;
  int events_read = 0;
  longint last_trigger = 0;
  int word_index = 0;
  logic [31:0] event_stamp;
  bit watch_done = 0;

  // Name an edge or pair from edge R
  function automatic string relative(input longint edge_number);
    return $sformatf("R%s%0d", (edge_number >= first_edge) ? "+" : "-",
                     (edge_number >= first_edge) ? edge_number - first_edge : first_edge - edge_number);
  endfunction

  // Check an event header against the trigger it belongs to
  task automatic check_event(input logic [31:0] stamp, input logic [31:0] info);
    expectation_t expected;
    longint zero;
    events_read++;
    if (pending.size() == 0) begin
      fail($sformatf("event with STAMP %0d has no trig_out pulse", stamp));
      return;
    end
    expected = pending.pop_front();
    zero = expected.pair - longint'(stamp[31:1]);
    note($sformatf("event of pair %s: STAMP %0d, PPS %0d, so C = 0 at pair %s", relative(expected.pair), stamp,
                   info[14], relative(zero)));
    if (zero != expected.zero) fail($sformatf("C = 0 at pair %s, expected %s", relative(zero),
                                              relative(expected.zero)));
    if (info[14] != expected.pps) fail($sformatf("event carries PPS %0d, expected %0d", info[14], expected.pps));
  endtask

  // Sample side: monitors, then the next inputs
  always @(negedge sample_clk) begin
    logic [11:0] level;

    // Bench calibration of edge R
    if (first_edge != 0 && edge_count == first_edge - 2 && dut.sample_reset_n !== 1'b0) begin
      fail("the synchronized sample reset rose before edge R - 1");
    end
    if (first_edge != 0 && edge_count == first_edge - 1 && dut.sample_reset_n !== 1'b1) begin
      fail("the synchronized sample reset was still low after edge R - 1");
    end

    // Triggers, each at pair j from edge j + 8
    if (trig_out) begin
      pending.push_back('{edge_count - 8, expected_zero, expected_pps});
      trigger_count++;
      last_trigger = edge_count - 8;
    end

    // Header words, taken at the next edge since readout_ready stays high
    if (readout_valid) begin
      if (word_index == 0) event_stamp = readout_data;
      if (word_index == 1) check_event(event_stamp, readout_data);
      word_index = readout_last ? 0 : word_index + 1;
    end

    if (watch_done && test_mbist_done) begin
      fail($sformatf("test_mbist_done rose %0d clocks after edge R", edge_count - first_edge));
      watch_done = 0;
    end

    // Pins and ADC words for the next edge
    if (edge_count + 1 == pps_rise) pps_in = 1'b1;
    if (edge_count + 1 == mbist_rise) test_mbist_en = 1'b1;
    level = (edge_count + 1 >= burst_pair && edge_count + 1 < burst_pair + BURST_PAIRS) ? BURST_LEVEL : 12'd0;
    {adc_b_sample1, adc_b_sample0, adc_a_sample1, adc_a_sample0} = {4{level}};
  end

  task automatic wait_clocks(input int clocks);
    repeat (clocks) @(negedge sample_clk);
  endtask

  // Reset the sample domain for its minimum low time
  // The release falls between edges, so edge R is the third rising edge after it.
  task automatic sample_reset();
    realtime asserted;
    @(negedge sample_clk);
    pps_rise = NEVER;
    mbist_rise = NEVER;
    sample_rst_n = 1'b0;
    asserted = $realtime;
    do @(negedge sample_clk); while ($realtime - asserted < RESET_NS);
    sample_rst_n = 1'b1;
    first_edge = edge_count + 3;
    expected_zero = first_edge;
    expected_pps = 0;
    note($sformatf("sample_rst_n low for %0.3f ns, released before edge %0d, edge R is %0d",
                   $realtime - asserted, edge_count + 1, first_edge));
  endtask

  // Read STATUS and check one bit
  task automatic expect_status(input int field, input bit value, input string what);
    logic [31:0] status;
    apb_read_register(REG_STATUS, status);
    note($sformatf("STATUS 0x%08h at %s", status, relative(edge_count)));
    if (status[field] !== value) fail($sformatf("STATUS bit %0d is %0d %s, expected %0d", field, status[field],
                                                what, value));
  endtask

  // Configure and start with SYNC_START = 0
  task automatic start_path();
    wait_clocks(APB_WAIT);
    apb_write_register(REG_SETTLE, SETTLE);
    apb_write_register(REG_MFLOOR, MFLOOR);
    apb_write_register(REG_DEADTIME, DEADTIME);
    apb_write_register(REG_CTRL, RUN_CTRL);
    expect_status(STATUS_RUNNING, 1'b1, "after the write that sets ENABLE");
  endtask

  // Drive bursts on both lanes, each of which must give exactly one trigger
  task automatic bursts(input int count);
    int earlier;
    for (int i = 0; i < count; i++) begin
      wait_clocks(BURST_SPACING);
      earlier = trigger_count;
      burst_pair = edge_count + 2;
      wait_clocks(TRIGGER_SPAN + 10);
      if (trigger_count != earlier + 1) begin
        fail($sformatf("the burst at pair %s gave %0d triggers", relative(burst_pair), trigger_count - earlier));
      end else if (last_trigger < burst_pair || last_trigger >= burst_pair + TRIGGER_SPAN) begin
        fail($sformatf("the burst at pair %s triggered at pair %s", relative(burst_pair), relative(last_trigger)));
      end
      burst_pair = NEVER;
    end
  endtask

  // Wait until every trigger's event has been read
  task automatic drain();
    int quiet = 0;
    int waited = 0;
    while (quiet < 32 && waited < DRAIN_LIMIT) begin
      @(negedge sample_clk);
      waited++;
      if (events_read == trigger_count && word_index == 0 && !readout_valid) quiet++;
      else quiet = 0;
    end
    if (quiet < 32) fail($sformatf("readout did not drain: %0d of %0d events read", events_read, trigger_count));
    if (pending.size() != 0) fail($sformatf("%0d triggers gave no event", pending.size()));
    pending.delete();
    events_read = trigger_count;
  endtask

  // Wait for the end of a run that must pass
  task automatic wait_mbist_done();
    int clocks = 0;
    while (!test_mbist_done && clocks < MBIST_LIMIT) begin
      @(negedge sample_clk);
      clocks++;
    end
    if (!test_mbist_done) fail($sformatf("test_mbist_done did not rise within %0d clocks", MBIST_LIMIT));
    else note($sformatf("test_mbist_done rose %0d clocks after the request, test_mbist_fail %0d", clocks,
                        test_mbist_fail));
    if (test_mbist_fail) fail("test_mbist_fail is high");
  endtask

  // Watch for an MBIST run from edge R on
  task automatic expect_no_run();
    logic [31:0] status;
    bit busy_seen = 0;
    watch_done = 1;
    wait_clocks(APB_WAIT);
    while (edge_count < first_edge + QUIET_CLOCKS) begin
      apb_read_register(REG_STATUS, status);
      if (status[STATUS_MBIST_BUSY] && !busy_seen) begin
        fail($sformatf("STATUS 0x%08h shows MBIST_BUSY at %s", status, relative(edge_count)));
        busy_seen = 1;
      end
      wait_clocks(POLL_CLOCKS);
    end
    watch_done = 0;
    apb_read_register(REG_STATUS, status);
    note($sformatf("STATUS 0x%08h at %s", status, relative(edge_count)));
    if (status !== 32'h0) fail($sformatf("STATUS reads 0x%08h, expected 0", status));
  endtask

  // 1PPS held high through a reset
  task automatic test_pps_held();
    begin_case("pps_in high through a sample reset");
    pps_rise = edge_count + 2;
    wait_clocks(16);
    expect_status(STATUS_PPS_SEEN, 1'b1, "after a 1PPS edge");
    sample_reset();
    start_path();
    expect_status(STATUS_PPS_SEEN, 1'b0, "with no 1PPS edge since reset");
    bursts(3);
    drain();

    // Next 1PPS pulse
    @(negedge sample_clk);
    pps_in = 1'b0;
    wait_clocks(40);
    pps_rise = edge_count + 2;
    expected_zero = pps_rise + 2;
    expected_pps = 1;
    note($sformatf("pps_in rises at edge %s", relative(pps_rise)));
    wait_clocks(16);
    expect_status(STATUS_PPS_SEEN, 1'b1, "after the next 1PPS edge");
    bursts(2);
    drain();
    end_case();
  endtask

  // Pins low for a few clocks ahead of the next reset
  task automatic lower_pins();
    @(negedge sample_clk);
    pps_in = 1'b0;
    test_mbist_en = 1'b0;
    wait_clocks(8);
  endtask

  // 1PPS rising at edge R + offset after a release, low before
  task automatic test_pps_rise(input int offset);
    begin_case($sformatf("pps_in first high at R%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset));
    lower_pins();
    sample_reset();
    pps_rise = first_edge + offset;
    if (offset > 0) begin
      expected_zero = pps_rise + 2;
      expected_pps = 1;
    end
    start_path();
    expect_status(STATUS_PPS_SEEN, expected_pps, "once the pin is high");
    bursts(2);
    drain();
    end_case();
  endtask

  // MBIST pin held high through a reset after a completed run
  task automatic test_mbist_held();
    begin_case("test_mbist_en high through a sample reset");
    lower_pins();
    sample_reset();
    mbist_rise = first_edge + 8;
    wait_clocks(12);
    wait_mbist_done();
    wait_clocks(8);
    sample_reset();
    expect_no_run();
    start_path();
    bursts(1);
    drain();
    end_case();
  endtask

  // MBIST pin rising at edge R + offset after a release, low before
  task automatic test_mbist_rise(input int offset);
    logic [31:0] result;
    begin_case($sformatf("test_mbist_en first high at R+%0d", offset));
    lower_pins();
    sample_reset();
    mbist_rise = first_edge + offset;
    if (offset == 0) begin
      expect_no_run();
    end else begin
      wait_clocks(APB_WAIT);
      expect_status(STATUS_MBIST_BUSY, 1'b1, "after the request");
      wait_mbist_done();
      expect_status(STATUS_MBIST_DONE, 1'b1, "after the run");
      apb_read_register(REG_MBIST, result);
      if (result !== 32'h0) fail($sformatf("MBIST reads 0x%08h after the run", result));
    end
    end_case();
  endtask

  // Watchdog
  initial begin
    #3_000_000;
    fail("watchdog expired");
    $display("reset_edge: BENCH FAIL");
    $finish;
  end

  // Run
  initial begin
    #200;
    sample_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait_clocks(20);

    test_pps_held();
    for (int offset = -1; offset <= 3; offset++) test_pps_rise(offset);
    test_mbist_held();
    test_mbist_rise(0);
    test_mbist_rise(1);

    $display("reset_edge: %0d passed, %0d failed", passed, failed);
    $display("reset_edge: BENCH %s", (error_count == 0 && failed == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
