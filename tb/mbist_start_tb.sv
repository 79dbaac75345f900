// MBIST request and the next start

`timescale 1ns/1ps

module mbist_start_tb;

  // Stimulus
  // Both lanes carry noise of 30 LSB rms and one carrier. With THRESH at 1/16 the carriers cross on
  // every sample once SETTLE has passed, so the first trigger after a start falls exactly on pair
  // m0 + SETTLE. THRESH and TRIG_EN are written late in the MBIST run, after the reads that must
  // match, so that the start after the run can be seen.
  localparam real NOISE_RMS = 30.0;
  localparam real CARRIER_A = 900.0;
  localparam real STEP_A = 0.31;
  localparam real CARRIER_B = 700.0;
  localparam real STEP_B = 0.77;
  localparam logic [31:0] SETTLE = 20;
  localparam logic [31:0] MU = 3;
  localparam logic [31:0] MFLOOR = 20_000_000;
  localparam logic [31:0] LOW_THRESH = 1;

  // Schedule in sample clocks
  localparam int RUN_PAIRS = 500;
  localparam int STOP_WAIT = 40;
  localparam int PIN_CLOCKS = 64;
  localparam int MIDDLE_READS = 2500;
  localparam int LATE_WRITES = 3500;
  localparam int LATE_READS = 4400;
  localparam int DONE_LIMIT = 8000;
  localparam int RESTART_PPS = 64;
  localparam int TRIGGER_LIMIT = 600;
  localparam int EVENT_WAIT = 40;

  // A planned write starts at least this long after the last transfer, so that the bridge is idle
  localparam longint BRIDGE_FREE_PS = 300000;

  // Resets and reader
  logic sample_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic readout_ready = 1'b1;

  `include "tb/radio_trigger_harness.svh"

  localparam string BENCH = "mbist_start";
  `include "tb/directed_bench.svh"

  localparam logic [11:0] REG_NOISE_A = 12'h034;
  localparam logic [11:0] REG_NOISE_B = 12'h038;
  localparam logic [31:0] CTRL_TRIG_EN = 32'h0000_0008;
  localparam int ORDER = 3;

  // Run inputs
  string run_dir = "";
  string files [];
  logic [31:0] run_config [16];
  string case_name = "";

  // Noise from a xorshift generator and the Box-Muller transform
  logic [31:0] noise_state = 32'h2545_F491;

  function automatic real uniform();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return (real'(noise_state) + 1.0) / 4294967296.0;
  endfunction

  function automatic real gaussian();
    real radius;
    radius = $sqrt(-2.0 * $ln(uniform()));
    return radius * $cos(6.283185307179586 * uniform());
  endfunction

  function automatic logic [11:0] sample(input real amplitude, input real step, input longint n);
    int value;
    value = int'(amplitude * $cos(step * real'(n)) + NOISE_RMS * gaussian());
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return value[11:0];
  endfunction

  // Pins
  // Each pin is raised at the falling edge before the first edge that samples it high.
  longint mbist_rise = 0;
  longint pps_rise = 0;

  // Observations
  bit write_busy = 0;
  bit running_seen = 0;
  longint done_edge = 0;
  longint trigger_pair = 0;

  // Sample side: probes and monitors, then the pins and the next pair
  always @(negedge sample_clk) begin
    longint n;
    bit ended;

    // Write strobe of the register file, seen in the clock before the edge it loads at
    if (dut.u_register_file.write && log_file != 0) begin
      $fdisplay(log_file, "WRITE 0x%03h 0x%08h %0d", {dut.u_register_file.access_addr, 2'b00},
                dut.u_register_file.access_wdata, edge_count + 1);
    end

    // STATUS.RUNNING as the register file returns it, logged at each edge that changes it
    if (dut.u_register_file.running != running_seen && log_file != 0) begin
      running_seen = dut.u_register_file.running;
      $fdisplay(log_file, "RUNNING %0d %0d", running_seen, edge_count);
    end

    if (test_mbist_done && done_edge == 0 && log_file != 0) begin
      done_edge = edge_count;
      $fdisplay(log_file, "DONE %0d", done_edge);
      note($sformatf("test_mbist_done rose at edge %0d, test_mbist_fail %0d", done_edge, test_mbist_fail));
    end

    if (trig_out && log_file != 0) begin
      $fdisplay(log_file, "TRIG %0d", edge_count - 8);
      note($sformatf("trigger at pair %0d", edge_count - 8));
      if (trigger_pair == 0) trigger_pair = edge_count - 8;
    end

    take_readout_word(ended);

    if (edge_count + 1 == mbist_rise) test_mbist_en = 1'b1;
    if (edge_count + 1 == mbist_rise + PIN_CLOCKS) test_mbist_en = 1'b0;
    if (edge_count + 1 == pps_rise) pps_in = 1'b1;
    if (edge_count + 1 == pps_rise + PIN_CLOCKS) pps_in = 1'b0;

    n = 2 * (edge_count + 1);
    adc_a_sample0 = sample(CARRIER_A, STEP_A, n);
    adc_a_sample1 = sample(CARRIER_A, STEP_A, n + 1);
    adc_b_sample0 = sample(CARRIER_B, STEP_B, n);
    adc_b_sample1 = sample(CARRIER_B, STEP_B, n + 1);
  end

  task automatic wait_clocks(input int clocks);
    repeat (clocks) @(negedge sample_clk);
  endtask

  task automatic wait_edge(input longint edge_number);
    while (edge_count < edge_number) @(negedge sample_clk);
  endtask

  // Raise a pin for the edge given, at least two clocks ahead
  task automatic raise_mbist(input longint edge_number);
    mbist_rise = edge_number;
    $fdisplay(log_file, "PIN mbist %0d", edge_number);
    note($sformatf("test_mbist_en first high at edge %0d", edge_number));
  endtask

  task automatic raise_pps(input longint edge_number);
    pps_rise = edge_number;
    $fdisplay(log_file, "PIN pps %0d", edge_number);
    note($sformatf("pps_in first high at edge %0d", edge_number));
  endtask

  // Read one register and log it with the edges around the access
  task automatic read_logged(input string phase, input logic [11:0] address);
    logic [31:0] value;
    longint first;
    first = edge_count;
    apb_read_register(address, value);
    $fdisplay(log_file, "READ %s 0x%03h 0x%08h %0d %0d", phase, address, value, first, edge_count);
  endtask

  // Read STATUS, both envelope means and every coefficient
  task automatic read_state(input string phase);
    read_logged(phase, REG_NOISE_A);
    read_logged(phase, REG_STATUS);
    read_logged(phase, REG_NOISE_B);
    for (int k = 0; k < ORDER; k++) read_logged(phase, REG_COEF_A + 12'(4 * k));
    for (int k = 0; k < ORDER; k++) read_logged(phase, REG_COEF_B + 12'(4 * k));
    read_logged(phase, REG_STATUS);
    note($sformatf("%s: registers read up to edge %0d", phase, edge_count));
  endtask

  // Write at the first safe APB edge once the bridge is free, and return the planned arrival
  task automatic planned_write(input logic [11:0] address, input logic [31:0] data, output longint arrival);
    logic [31:0] ignored;
    bit error;
    bit completed;
    longint start_ps;
    longint phase;
    @(negedge sample_clk);
    start_ps = apb_fall_ps;
    do begin
      start_ps += APB_PERIOD_PS;
      arrival = arrival_edge(start_ps, phase);
    end while (start_ps < picoseconds($realtime) + BRIDGE_FREE_PS || phase < RACE_PS
               || phase > period_ps - RACE_PS);
    $fdisplay(log_file, "PLAN 0x%03h 0x%08h %0d", address, data, arrival);
    note($sformatf("write of 0x%08h to 0x%03h planned for edge %0d", data, address, arrival));
    write_busy = 1;
    fork
      begin
        while (picoseconds($realtime) < start_ps) @(negedge apb_clk);
        if (picoseconds($realtime) != start_ps) fail($sformatf("write to 0x%03h started late", address));
        apb_transfer(1'b1, address, data, ignored, error, completed);
        if (!completed || error) fail($sformatf("write to 0x%03h did not complete cleanly", address));
        write_busy = 0;
      end
    join_none
  endtask

  // Wait until the planned write has completed
  task automatic settle_bridge();
    wait (!write_busy);
  endtask

  // Cases

  // Start, run and stop the path, then read what the stop left
  task automatic start_and_stop();
    longint arrival;
    wait_clocks(4);
    raise_pps(edge_count + 4);
    wait_clocks(PIN_CLOCKS + 8);
    planned_write(REG_CTRL, CTRL_ENABLE | CTRL_ADAPT, arrival);
    settle_bridge();
    note($sformatf("started for pair %0d", arrival + 1));
    wait_edge(arrival + RUN_PAIRS);
    planned_write(REG_CTRL, CTRL_ADAPT, arrival);
    settle_bridge();
    wait_edge(arrival + STOP_WAIT);
    read_state("stopped");
  endtask

  // Reads and writes through the run, then the restart
  // THRESH and TRIG_EN act only once the path runs, so the late writes leave the run unchanged.
  task automatic through_run(input longint request, input logic [31:0] ctrl, input bit sync, input bit late);
    longint arrival;
    read_state("run");
    wait_edge(request + MIDDLE_READS);
    read_state("run");
    if (late) begin
      wait_edge(request + LATE_WRITES);
      planned_write(REG_THRESH, LOW_THRESH, arrival);
      settle_bridge();
      planned_write(REG_CTRL, ctrl | CTRL_TRIG_EN, arrival);
      settle_bridge();
    end
    wait_edge(request + LATE_READS);
    read_state("run");

    while (done_edge == 0 && edge_count < request + DONE_LIMIT) @(negedge sample_clk);
    if (done_edge == 0) begin
      give_up($sformatf("test_mbist_done did not rise within %0d clocks of the request", DONE_LIMIT));
      @(negedge sample_clk);
    end
    if (sync) begin
      wait_edge(done_edge + RESTART_PPS - 2);
      raise_pps(done_edge + RESTART_PPS);
    end
    restart(done_edge);
  endtask

  // Wait for the first trigger after an edge and its event, then read STATUS
  task automatic restart(input longint after);
    trigger_pair = 0;
    while (trigger_pair == 0 && edge_count < after + TRIGGER_LIMIT) @(negedge sample_clk);
    if (trigger_pair == 0) note($sformatf("no trigger within %0d clocks of edge %0d", TRIGGER_LIMIT, after));
    wait_clocks(EVENT_WAIT);
    read_logged("started", REG_STATUS);
    read_logged("started", REG_NOISE_A);
  endtask

  // One CTRL write with ENABLE, ADAPT and MBIST_START
  task automatic mbist_start_write(input bit late);
    longint arrival;
    planned_write(REG_CTRL, CTRL_ENABLE | CTRL_ADAPT | CTRL_MBIST_START, arrival);
    settle_bridge();
    through_run(arrival, CTRL_ENABLE | CTRL_ADAPT, 0, late);
  endtask

  // A write of ENABLE arriving offset edges after a test_mbist_en request is taken
  // The request is taken one edge after the pin is first high, so the pin leads the write by
  // offset + 1 edges.
  task automatic enable_near_request(input int offset);
    longint arrival;
    planned_write(REG_CTRL, CTRL_ENABLE | CTRL_ADAPT, arrival);
    raise_mbist(arrival - offset - 1);
    settle_bridge();
    through_run(arrival - offset, CTRL_ENABLE | CTRL_ADAPT, 0, 1);
  endtask

  // A 1PPS edge at the request edge plus offset, with SYNC_START set and the path waiting
  task automatic pps_near_request(input int offset);
    longint arrival;
    longint request;
    planned_write(REG_CTRL, CTRL_ENABLE | CTRL_SYNC_START | CTRL_ADAPT, arrival);
    settle_bridge();
    wait_edge(arrival + STOP_WAIT);
    read_logged("stopped", REG_STATUS);
    request = edge_count + 8;
    raise_mbist(request - 1);
    raise_pps(request + offset);
    wait_edge(request + 4);
    through_run(request, CTRL_ENABLE | CTRL_SYNC_START | CTRL_ADAPT, 1, 1);
  endtask

  // A start without MBIST, which shows that the first trigger marks m0
  task automatic plain_start();
    longint arrival;
    planned_write(REG_THRESH, LOW_THRESH, arrival);
    settle_bridge();
    planned_write(REG_CTRL, CTRL_ENABLE | CTRL_ADAPT | CTRL_TRIG_EN, arrival);
    settle_bridge();
    restart(arrival);
  endtask

  // Watchdog
  initial begin
    #200_000;
    give_up("watchdog expired");
  end

  // Run
  initial begin
    bit found;
    find_run(found);
    if (!found) begin
      @(negedge sample_clk);
      $finish;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      give_up("no +case=NAME given");
      @(negedge sample_clk);
    end
    log_file = $fopen({run_dir, "/bench.txt"}, "w");
    if (log_file == 0) begin
      give_up($sformatf("cannot write into %s", run_dir));
      @(negedge sample_clk);
    end
    $fdisplay(log_file, "CASE %s", case_name);
    $fdisplay(log_file, "CONFIG %0d %0d", SETTLE, MFLOOR);
    note($sformatf("case %s", case_name));

    // Reset values but for SETTLE, MU and MFLOOR, and the path stopped
    run_config = '{default: 0};
    run_config[0] = 16;
    run_config[1] = MU;
    run_config[2] = SETTLE;
    run_config[3] = 4096;
    run_config[4] = MFLOOR;
    run_config[5] = 32'h50;
    run_config[6] = 8;
    run_config[7] = 512;
    run_config[8] = 256;
    reset_and_configure(CTRL_ADAPT);
    start_and_stop();

    case (case_name)
      "mbist_start_write": mbist_start_write(1);
      "mbist_start_quiet": mbist_start_write(0);
      "enable_at_request": enable_near_request(0);
      "enable_after_request": enable_near_request(1);
      "pps_before_request": pps_near_request(-1);
      "pps_at_request": pps_near_request(0);
      "plain_start": plain_start();
      default: begin
        give_up($sformatf("no case %s", case_name));
        @(negedge sample_clk);
      end
    endcase

    $fdisplay(log_file, "ERRORS %0d", error_count);
    $fdisplay(log_file, "END");
    $fclose(log_file);
    $display("%s: BENCH %s", BENCH, (error_count == 0) ? "DONE" : "FAIL");
    $finish;
  end

endmodule
