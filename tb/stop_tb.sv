// Stopping the path while crossings arrive

`timescale 1ns/1ps

module stop_tb;

  // Limits
  localparam int MAX_PAIRS = 8192;
  localparam int MAX_ENTRIES = 32;
  localparam int DRAIN_LIMIT = 100000;
  localparam int PROGRESS_PAIRS = 200;
  localparam int START_SEARCH = 24;

  // Schedule modes
  localparam int MODE_EXACT = 0;
  localparam int MODE_AFTER = 1;
  localparam int MODE_READ = 2;
  localparam int MODE_READ_LAST = 3;

  // Two writes start at least this far apart, so that the bridge has dropped its handshake
  localparam longint BRIDGE_FREE_PS = 300000;

  // Resets and reader
  logic sample_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic readout_ready = 1'b1;

  `include "tb/radio_trigger_harness.svh"

  localparam string BENCH = "stop";
  `include "tb/directed_bench.svh"

  // Case inputs
  string run_dir = "";
  string files [3] = '{"config.hex", "stimulus.hex", "schedule.hex"};
  logic [31:0] run_config [16];
  logic [47:0] stimulus [MAX_PAIRS];
  logic [31:0] schedule [4 * MAX_ENTRIES];
  int pairs = 0;
  int entries = 0;
  longint first_pair = 0;
  longint hold_pair = 0;

  function automatic int mode_of(input int i);
    return int'(schedule[4 * i + 1]);
  endfunction

  function automatic bit is_write(input int i);
    return mode_of(i) == MODE_EXACT || mode_of(i) == MODE_AFTER;
  endfunction

  task automatic load_case(output bit loaded);
    find_run(loaded);
    if (!loaded) return;
    loaded = 0;

    // Mark every word, since a short file leaves the rest as it was
    foreach (run_config[i]) run_config[i] = '1;
    foreach (schedule[i]) schedule[i] = '1;
    $readmemh({run_dir, "/config.hex"}, run_config);
    if (run_config[15] == '1 || run_config[10] == 0 || run_config[10] > MAX_PAIRS || run_config[11] == 0
        || run_config[11] > MAX_ENTRIES) begin
      give_up("config.hex does not give the pair and entry counts within the bench limits");
      return;
    end
    pairs = int'(run_config[10]);
    entries = int'(run_config[11]);
    first_pair = longint'(run_config[12]);
    hold_pair = longint'(run_config[13]);
    $readmemh({run_dir, "/stimulus.hex"}, stimulus, 0, pairs - 1);
    $readmemh({run_dir, "/schedule.hex"}, schedule, 0, 4 * entries - 1);
    for (int i = 0; i < entries; i++) begin
      if (schedule[4 * i] < first_pair || mode_of(i) > MODE_READ_LAST || schedule[4 * i + 2] > 32'hFFF) begin
        give_up($sformatf("schedule.hex has no valid entry %0d", i));
        return;
      end
      if (is_write(i)) write_entry[write_total++] = i;
    end
    log_file = $fopen({run_dir, "/bench.txt"}, "w");
    driven_file = $fopen({run_dir, "/driven.hex"}, "w");
    if (log_file == 0 || driven_file == 0) begin
      give_up($sformatf("cannot write into %s", run_dir));
      return;
    end
    note($sformatf("%0d pairs and %0d schedule entries from %s", pairs, entries, run_dir));
    loaded = 1;
  endtask

  // Write plan
  longint m0 = 0;
  longint write_start_ps [MAX_ENTRIES];
  longint write_arrival [MAX_ENTRIES];
  longint write_phase [MAX_ENTRIES];

  // Plan every write for a start pair m0 that is delay edges later
  // An exact write needs an APB edge that lands on its edge, any other write takes the first that
  // lands on or after it.
  function automatic bit plan_writes(input int delay, input longint now_ps);
    longint earliest;
    longint start;
    longint arrival;
    longint phase;
    longint target;
    longint start_pair;
    bit found;
    start_pair = edge_count + longint'(delay) + 3;
    earliest = now_ps + longint'(delay + 2) * period_ps;
    for (int i = 0; i < entries; i++) begin
      if (!is_write(i)) continue;
      target = start_pair + longint'(schedule[4 * i]) - first_pair;
      start = apb_fall_ps;
      found = 0;
      while (!found) begin
        start += APB_PERIOD_PS;
        if (start < earliest) continue;
        arrival = arrival_edge(start, phase);
        if (arrival > target && (mode_of(i) == MODE_EXACT || arrival > target + 8)) return 0;
        if (arrival < target || phase < RACE_PS || phase > period_ps - RACE_PS) continue;
        found = 1;
      end
      write_start_ps[i] = start;
      write_arrival[i] = arrival - start_pair + first_pair;
      write_phase[i] = phase;
      earliest = start + BRIDGE_FREE_PS;
    end
    return 1;
  endfunction

  // Stream state
  bit streaming = 0;
  bit streamed = 0;
  bit scheduled = 0;
  longint pair_now = 0;
  longint next_line = 0;

  // Register accesses in schedule order
  int write_entry [MAX_ENTRIES];
  int write_total = 0;
  int write_seen = 0;
  int reads_done = 0;

  task automatic read_entry(input int i);
    logic [31:0] value;
    bit error;
    bit completed;
    longint pair;
    pair = pair_now;
    @(negedge apb_clk);
    apb_transfer(1'b0, schedule[4 * i + 2][11:0], '0, value, error, completed);
    if (!completed || error) fail($sformatf("read of 0x%03h did not complete cleanly", schedule[4 * i + 2]));
    $fdisplay(log_file, "READ %0d 0x%03h 0x%08h %0d", i, schedule[4 * i + 2], value, pair);
    note($sformatf("read 0x%08h from 0x%03h at pair %0d", value, schedule[4 * i + 2], pair));
    reads_done++;
  endtask

  initial begin : accesses
    logic [31:0] ignored;
    bit error;
    bit completed;
    wait (streaming);
    for (int i = 0; i < entries; i++) begin
      if (is_write(i)) begin
        while (picoseconds($realtime) < write_start_ps[i]) @(negedge apb_clk);
        if (picoseconds($realtime) != write_start_ps[i]) fail($sformatf("write %0d started late", i));
        apb_transfer(1'b1, schedule[4 * i + 2][11:0], schedule[4 * i + 3], ignored, error, completed);
        if (!completed || error) fail($sformatf("write %0d to 0x%03h did not complete cleanly", i,
                                                schedule[4 * i + 2]));
      end else if (mode_of(i) == MODE_READ) begin
        while (pair_now < longint'(schedule[4 * i])) @(negedge apb_clk);
        read_entry(i);
      end
    end
    scheduled = 1;
  end

  // Sample side: probes and monitors first, then the next pair
  always @(negedge sample_clk) begin
    logic [47:0] word;
    bit ended;
    pair_now = edge_count - m0 + first_pair;
    readout_ready = hold_pair == 0 || (m0 != 0 && pair_now + 1 >= hold_pair);

    // Write strobe of the register file, seen in the clock before the edge it loads at
    if (dut.u_register_file.write && m0 != 0) begin
      longint arrival;
      int i;
      arrival = pair_now + 1;
      i = (write_seen < write_total) ? write_entry[write_seen] : 0;
      if (write_seen >= write_total || {20'd0, dut.u_register_file.access_addr, 2'b00} != schedule[4 * i + 2]
          || dut.u_register_file.access_wdata != schedule[4 * i + 3]) begin
        fail($sformatf("unexpected write of 0x%08h to 0x%03h at edge %0d", dut.u_register_file.access_wdata,
                       {dut.u_register_file.access_addr, 2'b00}, arrival));
      end else begin
        $fdisplay(log_file, "WRITE %0d 0x%03h 0x%08h %0d %0d %0d %0d", i, schedule[4 * i + 2], schedule[4 * i + 3],
                  schedule[4 * i], write_arrival[i], arrival, write_phase[i]);
        note($sformatf("write %0d of 0x%08h to 0x%03h arrived at edge %0d, planned %0d, predicted %0d", i,
                       schedule[4 * i + 3], schedule[4 * i + 2], arrival, schedule[4 * i], write_arrival[i]));
        if (arrival != write_arrival[i]) fail($sformatf("write %0d arrived off its predicted edge", i));
      end
      write_seen++;
    end

    // Trigger output
    if (trig_out && m0 != 0) begin
      trigger_count++;
      $fdisplay(log_file, "TRIG %0d", pair_now - 8);
    end

    // Readout words, and the edge that takes the last word of each event and so frees its bank
    take_readout_word(ended);
    if (ended) $fdisplay(log_file, "LAST %0d", pair_now + 1);

    // Next pair
    word = '0;
    if (streaming && pair_now + 1 >= first_pair) begin
      if (next_line < pairs) word = stimulus[next_line];
      $fdisplay(driven_file, "%012h", word);
      next_line++;
      if (next_line % PROGRESS_PAIRS == 0) begin
        note($sformatf("pair %0d, %0d writes arrived, %0d reads, %0d triggers, %0d events read", pair_now + 1,
                       write_seen, reads_done, trigger_count, events_read));
      end
      if (next_line >= pairs) begin
        streaming = 0;
        streamed = 1;
      end
    end
    {adc_b_sample1, adc_b_sample0, adc_a_sample1, adc_a_sample0} = word;
  end

  // Watchdog
  initial begin
    #3_000_000;
    give_up("watchdog expired");
  end

  // Run
  initial begin
    int delay;
    bit loaded;
    load_case(loaded);
    if (!loaded) begin
      @(negedge sample_clk);
      $finish;
    end

    reset_and_configure(run_config[9]);
    repeat (4) @(negedge sample_clk);

    // Choose the 1PPS edge so that every exact write has an APB edge landing on it
    delay = -1;
    for (int d = 0; d < START_SEARCH && delay < 0; d++) begin
      if (plan_writes(d, picoseconds($realtime))) delay = d;
    end
    if (delay < 0) begin
      give_up("no 1PPS edge gives every exact write an APB edge");
      @(negedge sample_clk);
    end
    void'(plan_writes(delay, picoseconds($realtime)));
    repeat (delay) @(negedge sample_clk);
    pps_in = 1'b1;
    m0 = edge_count + 3;
    $fdisplay(log_file, "M0 %0d", m0);
    streaming = 1;
    note($sformatf("1PPS raised for edge %0d, start pair %0d at edge %0d of the run, after %0d edges of waiting",
                   first_pair - 2, first_pair, m0, delay));
    repeat (64) @(negedge sample_clk);
    pps_in = 1'b0;

    // Stream, then drain the readout
    wait (streamed && scheduled);
    drain_readout(DRAIN_LIMIT);

    // Registers once everything has left
    for (int i = 0; i < entries; i++) begin
      if (mode_of(i) == MODE_READ_LAST) read_entry(i);
    end
    note($sformatf("%0d writes arrived, %0d triggers, %0d events read, %0d traced, %0d reads", write_seen,
                   trigger_count, events_read, traced_read, reads_done));
    $fdisplay(log_file, "ERRORS %0d", error_count);
    $fdisplay(log_file, "DONE");
    $fclose(log_file);
    $fclose(driven_file);
    $display("%s: BENCH %s", BENCH, (error_count == 0) ? "DONE" : "FAIL");
    $finish;
  end

endmodule
