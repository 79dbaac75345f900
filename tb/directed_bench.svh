// Directed bench support

  // Reporting
  // The including bench names itself in BENCH ahead of this file.
  int error_count = 0;
  int log_file = 0;
  int driven_file = 0;

  task automatic note(input string message);
    $display("[%0t] %s: %s", $time, BENCH, message);
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("[%0t] %s: BENCH FAIL %s", $time, BENCH, message);
  endtask

  // The bridge takes apb_sel at the rising apb_clk edge after the setup phase starts, and the
  // request then passes two synchronizer stages, so the registers load at the third sample edge
  // after that apb_clk edge.
  localparam longint APB_PERIOD_PS = 20000;
  localparam longint APB_SETUP_PS = 10000;
  localparam int ACCESS_EDGES = 3;

  // Both clocks have edges on the picosecond grid and drift by a few picoseconds every 100 ns, so an
  // APB edge this close to a sample edge is never used for a write.
  localparam longint RACE_PS = 300;

  localparam int TRACED_WORDS = 2050;
  localparam int QUIET_CLOCKS = 32;

  // Take $realtime at the caller, since inside a function it reads whole nanoseconds
  function automatic longint picoseconds(input real nanoseconds);
    return longint'(nanoseconds * 1000.0);
  endfunction

  // Clock edges
  longint edge_count = 0;
  longint rise_ps = 0;
  longint period_ps = 0;
  longint apb_fall_ps = 0;

  always @(posedge sample_clk) begin
    if (rise_ps != 0) period_ps = picoseconds($realtime) - rise_ps;
    rise_ps = picoseconds($realtime);
    edge_count <= edge_count + 1;
  end

  always @(negedge apb_clk) begin
    apb_fall_ps = picoseconds($realtime);
  end

  // Find the sample edge at which a transfer started at start_ps loads the registers
  // Call it at a falling sample edge, so that rise_ps and edge_count belong to the same edge. phase
  // is the time from the last sample edge to the bridge's apb_clk edge.
  function automatic longint arrival_edge(input longint start_ps, output longint phase);
    longint since;
    since = start_ps + APB_SETUP_PS - rise_ps;
    phase = since % period_ps;
    return edge_count + since / period_ps + ACCESS_EDGES;
  endfunction

  // Stop at a bad input
  // A Verilator run ends at $finish only once the process waits, so each caller returns after it.
  task automatic give_up(input string message);
    fail(message);
    $display("%s: BENCH FAIL", BENCH);
    $finish;
  endtask

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Find the run folder of +run=DIR and every input that the bench lists in files
  task automatic find_run(output bit found);
    found = 0;
    if (!$value$plusargs("run=%s", run_dir)) begin
      give_up("no +run=DIR given");
      return;
    end
    foreach (files[i]) begin
      if (!readable({run_dir, "/", files[i]})) begin
        give_up($sformatf("cannot open %s/%s", run_dir, files[i]));
        return;
      end
    end
    found = 1;
  endtask

  // Reset both domains, then write the configuration words of run_config with CTRL last
  task automatic reset_and_configure(input logic [31:0] ctrl);
    @(negedge apb_clk);
    sample_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #200;
    sample_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (20) @(negedge sample_clk);
    apb_write_register(REG_DELAY, run_config[0]);
    apb_write_register(REG_MU, run_config[1]);
    apb_write_register(REG_SETTLE, run_config[2]);
    apb_write_register(REG_PFLOOR, run_config[3]);
    apb_write_register(REG_MFLOOR, run_config[4]);
    apb_write_register(REG_THRESH, run_config[5]);
    apb_write_register(REG_WINDOW, run_config[6]);
    apb_write_register(REG_DEADTIME, run_config[7]);
    apb_write_register(REG_PRETRIG, run_config[8]);
    apb_write_register(REG_CTRL, ctrl);
  endtask

  // Readout state
  int trigger_count = 0;
  int events_read = 0;
  int traced_read = 0;
  int word_index = 0;
  int event_words = 2;
  logic [31:0] event_stamp;

  // Log the readout word that the next edge takes, if any, and tell whether it ends an event
  // Called at the falling sample edge, after readout_ready is set for the next edge.
  task automatic take_readout_word(output bit ended);
    ended = 0;
    if (!readout_valid || !readout_ready) return;
    if (word_index == 0) begin
      event_stamp = readout_data;
      if (readout_last) fail("readout_last on header word 0");
      word_index = 1;
      return;
    end
    if (word_index == 1) begin
      event_words = readout_data[12] ? TRACED_WORDS : 2;
      $fdisplay(log_file, "EVENT %08h %08h", event_stamp, readout_data);
      events_read++;
      if (readout_data[12]) traced_read++;
    end
    if (word_index >= 2) $fdisplay(log_file, "TRACE %08h", readout_data);
    if (readout_last != (word_index == event_words - 1)) begin
      fail($sformatf("readout_last %0d on word %0d of %0d", readout_last, word_index, event_words));
    end
    ended = word_index == event_words - 1;
    word_index = ended ? 0 : word_index + 1;
  endtask

  // Wait until every event that trig_out announced has been read
  task automatic drain_readout(input int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < QUIET_CLOCKS && waited < limit) begin
      @(negedge sample_clk);
      waited++;
      if (events_read == trigger_count && word_index == 0 && !readout_valid) quiet++;
      else quiet = 0;
    end
    if (quiet < QUIET_CLOCKS) fail($sformatf("readout did not drain: %0d of %0d events read", events_read,
                                             trigger_count));
  endtask
