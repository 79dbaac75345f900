// Configuration writes while crossings arrive

`timescale 1ns/1ps

module config_write_tb;

  // Limits
  localparam int MAX_PAIRS = 32768;
  localparam int MAX_WRITES = 64;
  localparam int TAIL_PAIRS = 64;
  localparam int DRAIN_LIMIT = 400000;
  localparam int PROGRESS_PAIRS = 1000;

  // Resets and reader
  logic sample_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic readout_ready = 1'b1;

  `include "tb/radio_trigger_harness.svh"

  localparam string BENCH = "config_write";
  `include "tb/directed_bench.svh"

  // Run inputs
  string run_dir = "";
  string files [3] = '{"config.hex", "stimulus.hex", "schedule.hex"};
  logic [31:0] run_config [16];
  logic [47:0] stimulus [MAX_PAIRS];
  logic [31:0] schedule [4 * MAX_WRITES];
  int pairs = 0;
  int writes = 0;

  task automatic load_run(output bit loaded);
    find_run(loaded);
    if (!loaded) return;
    loaded = 0;

    // Mark every word, since a short file leaves the rest as it was and Verilator has no X
    foreach (run_config[i]) run_config[i] = '1;
    foreach (schedule[i]) schedule[i] = '1;
    $readmemh({run_dir, "/config.hex"}, run_config);
    if (run_config[12] == '1 || run_config[10] == 0 || run_config[10] > MAX_PAIRS - TAIL_PAIRS
        || run_config[11] == 0 || run_config[11] > MAX_WRITES) begin
      give_up("config.hex does not give the pair and write counts within the bench limits");
      return;
    end
    pairs = int'(run_config[10]);
    writes = int'(run_config[11]);
    $readmemh({run_dir, "/stimulus.hex"}, stimulus, 0, pairs - 1);
    $readmemh({run_dir, "/schedule.hex"}, schedule, 0, 4 * writes - 1);
    for (int i = 0; i < writes; i++) begin
      if (schedule[4 * i] >= MAX_PAIRS || schedule[4 * i + 1] >= MAX_PAIRS || schedule[4 * i + 2] > 32'hFFF) begin
        give_up($sformatf("schedule.hex has no entry for write %0d", i));
        return;
      end
    end
    log_file = $fopen({run_dir, "/bench.txt"}, "w");
    driven_file = $fopen({run_dir, "/driven.hex"}, "w");
    if (log_file == 0 || driven_file == 0) begin
      give_up($sformatf("cannot write into %s", run_dir));
      return;
    end
    note($sformatf("%0d pairs and %0d writes from %s", pairs, writes, run_dir));
    loaded = 1;
  endtask

  // Write timing
  typedef struct {
    longint start_ps;
    longint predicted;
    longint phase_ps;
  } timing_t;

  timing_t timing [MAX_WRITES];
  int timed = 0;
  int started = 0;
  int arrived = 0;

  // Stream state
  longint m0 = 0;
  bit streaming = 0;
  bit streamed = 0;
  int next_index = 0;
  int hold_left = 0;
  longint driven_pairs = 0;

  // Find the n-th edge of either clock later than a time
  // An edge within RACE_PS of the time is skipped, so that a result in doubt is the later one.
  function automatic longint sample_edge(input longint after_ps, input int n);
    return rise_ps + ((after_ps + RACE_PS - rise_ps) / period_ps + longint'(n)) * period_ps;
  endfunction

  function automatic longint apb_edge(input longint after_ps, input int n);
    longint rise;
    rise = apb_fall_ps + APB_SETUP_PS - APB_PERIOD_PS;
    while (rise <= after_ps + RACE_PS) rise += APB_PERIOD_PS;
    return rise + longint'(n - 1) * APB_PERIOD_PS;
  endfunction

  // Find the first APB edge at which the bridge takes a new request after write i
  // The request and acknowledge each cross both synchronizers twice, rising and falling, and the
  // bridge starts no transfer while either is still high.
  function automatic longint bridge_idle(input int i);
    longint taken;
    longint answered;
    longint released;
    taken = sample_edge(timing[i].start_ps + APB_SETUP_PS, ACCESS_EDGES);
    answered = apb_edge(taken, 3);
    released = sample_edge(answered, 3);
    return apb_edge(released, 3);
  endfunction

  // Choose the APB edge for write i
  // The write must arrive at the pair that carries stimulus line arrival[i]. The first usable APB
  // edge whose arrival is not earlier is taken, and the stream repeats its current line for the
  // pairs by which that arrival is late, so that the probe around the arrival stays aligned. A
  // write that closely follows the one before it takes the first edge at which the bridge is free.
  task automatic time_write(input int i);
    longint target;
    longint start;
    longint posedge_ps;
    longint since;
    longint arrival;
    longint phase;
    longint idle_ps;
    target = edge_count + 1 + longint'(schedule[4 * i]) - longint'(next_index);
    idle_ps = (i > 0) ? bridge_idle(i - 1) : 0;
    arrival = -1;
    for (int k = 1; k < 200; k++) begin
      start = apb_fall_ps + k * APB_PERIOD_PS;
      posedge_ps = start + APB_SETUP_PS;
      since = posedge_ps - rise_ps;
      phase = since % period_ps;
      if (start <= picoseconds($realtime) || posedge_ps < idle_ps || phase < RACE_PS
          || phase > period_ps - RACE_PS) continue;
      arrival = edge_count + since / period_ps + ACCESS_EDGES;
      if (arrival >= target) break;
    end
    if (arrival < target) begin
      fail($sformatf("no APB edge found for write %0d", i));
      arrival = target;
    end
    hold_left = int'(arrival - target);
    timing[i].start_ps = start;
    timing[i].predicted = arrival - m0;
    timing[i].phase_ps = phase;
    timed = i + 1;
  endtask

  // Make the writes at their APB edges
  initial begin : writer
    logic [31:0] ignored;
    bit error;
    bit completed;
    wait (streaming);
    while (started < writes) begin
      wait (timed > started);
      while (picoseconds($realtime) < timing[started].start_ps) @(negedge apb_clk);
      if (picoseconds($realtime) != timing[started].start_ps) fail($sformatf("write %0d started late", started));
      apb_transfer(1'b1, schedule[4 * started + 2][11:0], schedule[4 * started + 3], ignored, error, completed);
      if (!completed || error) fail($sformatf("write %0d to 0x%03h did not complete cleanly", started,
                                              schedule[4 * started + 2]));
      started++;
    end
  end

  // Sample side: probes and monitors first, then the next pair
  always @(negedge sample_clk) begin
    logic [47:0] word;
    bit ended;

    // Write strobe of the register file, before any gate's own enable
    // A strobe seen now loads the registers at the next edge, the pair the write arrives with.
    if (dut.u_register_file.write && streaming) begin
      longint arrival;
      arrival = edge_count + 1 - m0;
      if (arrived >= writes || {20'd0, dut.u_register_file.access_addr, 2'b00} != schedule[4 * arrived + 2]
          || dut.u_register_file.access_wdata != schedule[4 * arrived + 3]) begin
        fail($sformatf("unexpected write of 0x%08h to 0x%03h at pair %0d", dut.u_register_file.access_wdata,
                       {dut.u_register_file.access_addr, 2'b00}, arrival));
      end else begin
        $fdisplay(log_file, "WRITE %0d 0x%03h 0x%08h %0d %0d %0d %0d", arrived, schedule[4 * arrived + 2],
                  schedule[4 * arrived + 3], schedule[4 * arrived], timing[arrived].predicted, arrival,
                  timing[arrived].phase_ps);
        note($sformatf("write %0d of 0x%08h to 0x%03h arrived at pair %0d, planned %0d, predicted %0d",
                       arrived, schedule[4 * arrived + 3], schedule[4 * arrived + 2], arrival,
                       schedule[4 * arrived], timing[arrived].predicted));
        if (arrival != timing[arrived].predicted) fail($sformatf("write %0d arrived off its predicted pair",
                                                                 arrived));
        arrived++;
      end
    end

    // Trigger output
    if (trig_out) begin
      trigger_count++;
      $fdisplay(log_file, "TRIG %0d", edge_count - 8 - m0);
    end

    // Readout words, taken at the next edge since readout_ready stays high
    take_readout_word(ended);

    // Log the edge that takes the last word, which frees a traced event's bank
    if (ended) $fdisplay(log_file, "LAST %0d", edge_count + 1 - m0);

    // Next pair
    word = '0;
    if (streaming && edge_count + 1 >= m0) begin
      if (timed < writes && hold_left == 0 && next_index == int'(schedule[4 * timed + 1])) time_write(timed);
      if (next_index < pairs) word = stimulus[next_index];
      if (hold_left > 0) hold_left--;
      else next_index++;
      $fdisplay(driven_file, "%012h", word);
      driven_pairs++;
      if (driven_pairs % PROGRESS_PAIRS == 0) begin
        note($sformatf("pair %0d, line %0d of %0d, %0d writes arrived, %0d triggers, %0d events read",
                       driven_pairs, next_index, pairs, arrived, trigger_count, events_read));
      end
      if (next_index >= pairs + TAIL_PAIRS) begin
        streaming = 0;
        streamed = 1;
      end
    end
    {adc_b_sample1, adc_b_sample0, adc_a_sample1, adc_a_sample0} = word;
  end

  // Watchdog
  initial begin
    #5_000_000;
    give_up("watchdog expired");
  end

  // Run
  initial begin
    logic [31:0] lost;
    logic [31:0] status;
    bit loaded;
    load_run(loaded);
    if (!loaded) begin
      @(negedge sample_clk);
      $finish;
    end

    // Configure, then start at the pair that gets time stamp 0
    reset_and_configure(run_config[9] | CTRL_ENABLE | CTRL_SYNC_START);
    repeat (4) @(negedge sample_clk);
    pps_in = 1'b1;
    m0 = edge_count + 3;
    $fdisplay(log_file, "M0 %0d", m0);
    streaming = 1;
    note($sformatf("1PPS raised, stimulus starts at edge %0d", m0));
    repeat (64) @(negedge sample_clk);
    pps_in = 1'b0;

    // Stream, then drain the readout
    wait (streamed);
    drain_readout(DRAIN_LIMIT);
    if (arrived != writes) fail($sformatf("%0d of %0d writes arrived", arrived, writes));

    // Lost triggers and status
    apb_read_register(REG_LOST, lost);
    apb_read_register(REG_STATUS, status);
    $fdisplay(log_file, "LOST %08h", lost);
    note($sformatf("%0d triggers, %0d events read, %0d traced, LOST %0d, STATUS 0x%08h", trigger_count,
                   events_read, traced_read, lost, status));
    $fdisplay(log_file, "ERRORS %0d", error_count);
    $fdisplay(log_file, "DONE");
    $fclose(log_file);
    $fclose(driven_file);
    $display("config_write: BENCH %s", (error_count == 0) ? "DONE" : "FAIL");
    $finish;
  end

endmodule
