// radio_trigger top-level bench

`timescale 1ns/1ps

module radio_trigger_tb;

  // Limits
  localparam int ORDER = 3;
  localparam int MAX_PAIRS = 65536;
  localparam int MAX_TRIGGERS = 8192;
  localparam int HISTORY_MASK = 65535;
  localparam int MAX_ERRORS = 10;
  localparam int TRACE_PAIRS = 512;
  localparam int TRACED_WORDS = 2050;
  localparam int EVENT_CLOCKS_GOAL = 2060;
  localparam int FILL_PAIRS = 320;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int MEAN_TAIL = 1024;

  // A freed bank may start recording a few pairs either side of the taking edge, as the
  // readout and the recording pipeline see the free at different stages.
  localparam int FREE_EARLY = 8;
  localparam int FREE_LATE = 8;

  // Resets and reader
  logic sample_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic readout_ready = 1'b0;

  `include "tb/radio_trigger_harness.svh"

  // Envelope mean registers
  localparam logic [11:0] REG_NOISE_A = 12'h034;
  localparam logic [11:0] REG_NOISE_B = 12'h038;

  longint edge_count = 0;

  always @(posedge sample_clk) begin
    edge_count <= edge_count + 1;
  end

  // Reporting
  string test_name = "none";
  int error_count = 0;

  task automatic note(input string message);
    $display("[%0d ns] %s: %s", $time, test_name, message);
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("[%0d ns] BENCH FAIL %s: %s", $time, test_name, message);
    if (error_count >= MAX_ERRORS) begin
      $display("[%0d ns] %s: stopped after %0d errors", $time, test_name, error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      note("all checks passed");
      $display("BENCH PASS");
    end else begin
      note($sformatf("%0d errors", error_count));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #1_500_000;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Case data
  string case_dir = "tests/cases";
  string case_name = "";
  logic [31:0] case_config [16];
  logic [47:0] case_adc [MAX_PAIRS];
  logic [47:0] case_residual [MAX_PAIRS];
  logic [63:0] case_trigger_words [MAX_TRIGGERS];
  logic [63:0] case_mean [MAX_PAIRS + MEAN_TAIL];
  int case_pairs = 0;
  int case_mean_lines = 0;
  int case_triggers = 0;
  int trigger_at [longint];

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string base;
    longint previous;
    base = {case_dir, "/", name};
    require_file({base, ".cfg"});
    require_file({base, ".adc"});
    require_file({base, ".res"});
    require_file({base, ".trg"});
    require_file({base, ".mean"});
    $readmemh({base, ".cfg"}, case_config);
    case_name = name;
    case_pairs = int'(case_config[10]);
    case_triggers = int'(case_config[11]);
    if (case_config[12] != ORDER) begin
      fail($sformatf("case %s was made for ORDER %0d", name, case_config[12]));
    end
    if (case_pairs < 1 || case_pairs > MAX_PAIRS || case_triggers > MAX_TRIGGERS) begin
      fail($sformatf("case %s has %0d pairs and %0d triggers, beyond the bench limits", name, case_pairs,
                     case_triggers));
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({base, ".adc"}, case_adc, 0, case_pairs - 1);
    $readmemh({base, ".res"}, case_residual, 0, case_pairs - 1);
    $readmemh({base, ".trg"}, case_trigger_words, 0, (case_triggers > 0 ? case_triggers : 1) - 1);
    case_mean_lines = case_pairs + MEAN_TAIL;
    $readmemh({base, ".mean"}, case_mean, 0, case_mean_lines - 1);

    // Index triggers by pair offset
    trigger_at.delete();
    previous = -1;
    for (int i = 0; i < case_triggers; i++) begin
      longint t;
      t = longint'(case_trigger_words[i][19:0]);
      if (t <= previous) fail($sformatf("case %s: trigger %0d is not after the one before", name, i));
      trigger_at[t] = i;
      previous = t;
    end
    note($sformatf("case %s: %0d pairs, %0d triggers, DELAY %0d, SETTLE %0d, WINDOW %0d, DEADTIME %0d, PRETRIG %0d",
                   name, case_pairs, case_triggers, case_config[0], case_config[2], case_config[6], case_config[7],
                   case_config[8]));
  endtask

  function automatic longint trigger_pair(input int index);
    return longint'(case_trigger_words[index][19:0]);
  endfunction

  function automatic string reset_name(input int kind);
    if (kind == 0) return "sample";
    if (kind == 1) return "APB";
    return "both";
  endfunction

  function automatic logic [31:0] trace_word(input logic [23:0] pair);
    return {{4{pair[23]}}, pair[23:12], {4{pair[11]}}, pair[11:0]};
  endfunction

  // Input drive state
  typedef enum int {DRIVE_ZERO, DRIVE_CASE, DRIVE_RANDOM, DRIVE_NOISE, DRIVE_LEVEL} drive_mode_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_BURST, READY_AFTER_VALID} ready_mode_t;

  drive_mode_t drive_mode = DRIVE_ZERO;
  ready_mode_t ready_mode = READY_LOW;
  longint stream_base = 0;
  logic [47:0] level_word = '0;
  logic [47:0] driven_history [HISTORY_MASK + 1];
  bit pps_request = 0;
  bit pps_request_start = 0;
  int pps_high_left = 0;
  int burst_left = 0;
  bit burst_state = 0;

  // Segment state
  longint m0 = 0;
  bit segment_model = 1;
  bit segment_trigger_open = 0;
  bit segment_events_open = 0;
  longint trigger_close_edge = NEVER;
  bit close_after_event = 0;
  bit allow_lost = 0;
  int pretrig_active = 256;
  bit expect_pps = 1;
  bit second_zero_on = 0;
  longint second_zero = 0;
  bit trigger_seen [MAX_TRIGGERS];
  bit event_seen [MAX_TRIGGERS];
  int trigger_count = 0;
  int events_read = 0;
  int traced_read = 0;
  int lost_flag_events = 0;
  int last_index = -1;
  longint trigger_edges [$];
  logic [31:0] rule_stamps [$];
  longint reset_release_edge = 0;

  // Readout state
  bit monitor_on = 0;
  int word_index = 0;
  int expected_words = 2;
  logic [31:0] event_stamp;
  bit event_matched = 0;
  bit event_traced = 0;
  bit event_bank = 0;
  int event_index = -1;
  longint event_t = 0;
  longint event_pair = 0;
  longint event_first_edge = 0;
  longint previous_word_edge = 0;
  bit event_steady = 0;
  int event_mismatches = 0;
  bit event_window_reported = 0;
  bit previous_valid = 0;
  bit previous_ready = 0;
  bit previous_reset = 0;
  logic [31:0] previous_data = '0;
  bit previous_last = 0;
  longint words_taken = 0;
  longint stall_count = 0;

  // Figure of merit
  bit figure_on = 0;
  longint figure_first_edge = 0;
  longint figure_last_edge = 0;
  int figure_events = 0;
  longint figure_idle_between = 0;
  longint figure_idle_within = 0;
  longint figure_short_words = 0;
  longint figure_previous_edge = 0;

  // Bank model
  typedef enum int {BANK_FREE, BANK_RECORD, BANK_POST, BANK_FROZEN} bank_state_t;
  bank_state_t bank_state [2];
  longint bank_start_early [2];
  longint bank_start_late [2];
  longint bank_end [2];
  bit bank_from_free [2];
  bit bank_model_on = 1;
  longint free_pair [$];
  int free_bank [$];
  int early_after_start = 0;
  int early_after_free = 0;
  int traced_after_free = 0;

  task automatic bank_reset();
    bank_state[0] = BANK_RECORD;
    bank_start_early[0] = 0;
    bank_start_late[0] = 0;
    bank_from_free[0] = 0;
    bank_state[1] = BANK_FREE;
    bank_from_free[1] = 0;
    free_pair.delete();
    free_bank.delete();
  endtask

  // Replay freezes and frees up to pair t
  task automatic bank_advance(input longint t);
    forever begin
      longint freeze_at;
      longint free_at;
      int freeze_bank;
      freeze_at = NEVER;
      free_at = NEVER;
      freeze_bank = -1;
      for (int b = 0; b < 2; b++) begin
        if (bank_state[b] == BANK_POST && bank_end[b] < t && bank_end[b] + 1 < freeze_at) begin
          freeze_at = bank_end[b] + 1;
          freeze_bank = b;
        end
      end
      if (free_pair.size() > 0 && free_pair[0] - FREE_EARLY <= t) free_at = free_pair[0] - FREE_EARLY;
      if (freeze_bank < 0 && free_at == NEVER) break;
      if (freeze_bank >= 0 && freeze_at <= free_at) begin
        bank_state[freeze_bank] = BANK_FROZEN;
        if (bank_state[1 - freeze_bank] == BANK_FREE) begin
          bank_state[1 - freeze_bank] = BANK_RECORD;
          bank_start_early[1 - freeze_bank] = freeze_at;
          bank_start_late[1 - freeze_bank] = freeze_at;
          bank_from_free[1 - freeze_bank] = 0;
        end
      end else begin
        longint pair;
        int b;
        pair = free_pair.pop_front();
        b = free_bank.pop_front();
        if (bank_state[b] != BANK_FROZEN) begin
          fail($sformatf("bank %0d was freed at pair offset %0d before it froze", b, pair));
        end
        bank_state[b] = BANK_FREE;
        if (bank_state[1 - b] != BANK_RECORD && bank_state[1 - b] != BANK_POST) begin
          bank_state[b] = BANK_RECORD;
          bank_start_early[b] = pair - FREE_EARLY;
          bank_start_late[b] = pair + FREE_LATE;
          bank_from_free[b] = 1;
        end
      end
    end
  endtask

  // Decide traces for the trigger at pair t
  task automatic bank_trigger(input longint t, input bit traced, input bit bank);
    int recording;
    int verdict;
    bank_advance(t);
    recording = -1;
    for (int b = 0; b < 2; b++) begin
      if (bank_state[b] == BANK_RECORD) recording = b;
    end

    // Verdict 0 untraced, 1 traced, 2 either
    if (recording < 0) begin
      verdict = 0;
    end else if (t - bank_start_late[recording] >= pretrig_active) begin
      verdict = 1;
    end else if (t - bank_start_early[recording] < pretrig_active) begin
      verdict = 0;
      if (bank_from_free[recording]) early_after_free++;
      else if (bank_start_late[recording] == 0) early_after_start++;
    end else begin
      verdict = 2;
    end

    if (traced && verdict == 0) begin
      if (recording < 0) fail($sformatf("trigger at pair offset %0d traced with no bank recording", t));
      else fail($sformatf("trigger at pair offset %0d traced in bank %0d, which recorded only from offset %0d",
                          t, bank, bank_start_early[recording]));
    end else if (!traced && verdict == 1) begin
      fail($sformatf("trigger at pair offset %0d untraced although bank %0d recorded from offset %0d", t,
                     recording, bank_start_late[recording]));
    end else if (traced && bank != recording[0]) begin
      fail($sformatf("trigger at pair offset %0d traced in bank %0d, expected bank %0d", t, bank, recording));
    end else if (traced) begin
      bank_state[recording] = BANK_POST;
      bank_end[recording] = t - pretrig_active + TRACE_PAIRS - 1;
      if (bank_from_free[recording]) traced_after_free++;
    end
  endtask

  // Segment bookkeeping
  task automatic begin_segment(input longint start_pair);
    m0 = start_pair;
    segment_trigger_open = 1;
    segment_events_open = 1;
    trigger_close_edge = NEVER;
    close_after_event = 0;
    second_zero_on = 0;
    for (int i = 0; i < MAX_TRIGGERS; i++) begin
      trigger_seen[i] = 0;
      event_seen[i] = 0;
    end
    trigger_count = 0;
    events_read = 0;
    traced_read = 0;
    last_index = -1;
    trigger_edges.delete();
    rule_stamps.delete();
    bank_reset();
  endtask

  task automatic abandon_segment();
    segment_trigger_open = 0;
    segment_events_open = 0;
    close_after_event = 0;
    word_index = 0;
    drive_mode = DRIVE_ZERO;
  endtask

  always @(negedge sample_rst_n) begin
    abandon_segment();
  end

  function automatic longint zero_of_pair(input longint pair);
    if (second_zero_on && pair >= second_zero) return second_zero;
    return m0;
  endfunction

  function automatic int lost_before(input longint decision_edge);
    int count;
    count = 0;
    for (int i = 0; i < case_triggers; i++) begin
      if (m0 + trigger_pair(i) + 6 < decision_edge && m0 + trigger_pair(i) + 9 < edge_count && !trigger_seen[i]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Trigger output check
  task automatic check_trigger_output();
    longint t;
    int i;
    if (!trig_out) return;
    if (!segment_trigger_open || edge_count >= trigger_close_edge) begin
      fail($sformatf("trig_out at edge %0d while no trigger may fire", edge_count));
      return;
    end
    trigger_count++;
    if (!segment_model) begin
      trigger_edges.push_back(edge_count);
      return;
    end
    t = edge_count - 8 - m0;
    if (!trigger_at.exists(t)) begin
      fail($sformatf("trig_out at edge %0d names pair offset %0d, which is no trigger of case %s", edge_count, t,
                     case_name));
      return;
    end
    i = trigger_at[t];
    trigger_seen[i] = 1;
  endtask

  // Header words
  task automatic check_header(input logic [31:0] info, input longint at_edge);
    bit [11:0] peak;
    bit pps;
    bit lost;
    int index;
    int skipped;
    peak = info[11:0];
    event_traced = info[12];
    event_bank = info[13];
    pps = info[14];
    lost = info[15];
    event_matched = 0;
    event_mismatches = 0;
    event_window_reported = 0;
    if (info[31:16] != 0) fail($sformatf("header word 1 has bits 31:16 set: 0x%08h", info));
    if (!event_traced && event_bank) fail("untraced event names bank 1");
    if (pps != expect_pps) fail($sformatf("event stamp 0x%08h has PPS flag %0d", event_stamp, pps));
    if (!segment_events_open) return;
    events_read++;

    // Rule mode
    if (!segment_model) begin
      if (lost) fail($sformatf("event stamp 0x%08h has the LOST flag with no trigger lost", event_stamp));
      rule_stamps.push_back(event_stamp);
      event_index = rule_stamps.size() - 1;
      event_matched = 1;
      if (event_traced) traced_read++;
      return;
    end

    // Match the stamp with the next triggers
    index = -1;
    for (int pass = 0; pass < 2; pass++) begin
      longint zero;
      longint pair;
      longint t;
      zero = (pass == 0) ? m0 : second_zero;
      if (pass == 1 && !second_zero_on) continue;
      pair = zero + longint'(event_stamp >> 1);
      t = pair - m0;
      if (zero_of_pair(pair) != zero || !trigger_at.exists(t)) continue;
      if (trigger_at[t] > last_index && (index < 0 || trigger_at[t] < index)) index = trigger_at[t];
    end
    if (index < 0) begin
      fail($sformatf("event stamp 0x%08h PEAK %0d TRACED %0d is no trigger after trigger %0d of case %s",
                     event_stamp, peak, event_traced, last_index, case_name));
      return;
    end

    event_index = index;
    event_t = trigger_pair(index);
    event_pair = m0 + event_t;
    if (event_stamp[0] != case_trigger_words[index][20]) begin
      fail($sformatf("event %0d: stamp 0x%08h names the wrong sample", index, event_stamp));
    end
    if (peak != case_trigger_words[index][43:32]) fail($sformatf("event %0d: PEAK %0d, expected %0d", index, peak,
                                                       case_trigger_words[index][43:32]));
    skipped = 0;
    for (int k = last_index + 1; k < index; k++) begin
      if (trigger_seen[k]) fail($sformatf("queued event %0d (trig_out seen) skipped at the readout", k));
      skipped++;
    end
    if (skipped > 0 && !allow_lost) fail($sformatf("triggers %0d to %0d have no event", last_index + 1, index - 1));
    if (lost) lost_flag_events++;
    if (lost != (skipped > 0)) fail($sformatf("event %0d: LOST flag %0d after %0d lost triggers", index, lost,
                                              skipped));
    if (!trigger_seen[index] && at_edge > event_pair + 9) fail($sformatf("event %0d read without its trig_out", index));
    if (bank_model_on) bank_trigger(event_t, event_traced, event_bank);
    event_seen[index] = 1;
    last_index = index;
    event_matched = 1;
    if (event_traced) traced_read++;
  endtask

  // Trace words
  task automatic check_trace_word(input logic [31:0] data);
    int position;
    int stream;
    longint pair;
    logic [47:0] source;
    logic [31:0] expected;
    if (!event_matched) return;
    stream = (word_index - 2) / TRACE_PAIRS;
    position = (word_index - 2) % TRACE_PAIRS;
    if (segment_model) begin
      pair = event_t - pretrig_active + position;
      if (pair < 0 || pair >= case_pairs) begin
        if (!event_window_reported) begin
          fail($sformatf("event %0d: trace pair offset %0d lies outside case %s", event_index, pair, case_name));
        end
        event_window_reported = 1;
        return;
      end
      source = stream[0] ? case_residual[pair] : case_adc[pair];
    end else begin
      if (stream[0]) return;
      if (event_index >= trigger_edges.size()) begin
        if (!event_window_reported) fail($sformatf("event %0d traces arrive with no trig_out", event_index));
        event_window_reported = 1;
        return;
      end
      pair = trigger_edges[event_index] - 8 - pretrig_active + position;
      source = driven_history[pair & HISTORY_MASK];
    end
    expected = trace_word(stream[1] ? source[47:24] : source[23:0]);
    if (data !== expected) begin
      if (event_mismatches == 0) begin
        fail($sformatf("event %0d word %0d (stream %0d, pair offset %0d): 0x%08h, expected 0x%08h", event_index,
                       word_index, stream, pair, data, expected));
      end
      event_mismatches++;
    end
  endtask

  task automatic finish_event(input longint at_edge);
    if (event_mismatches > 1) note($sformatf("event %0d: %0d trace words differ", event_index, event_mismatches));
    if (event_traced && event_matched && segment_model) begin
      longint frozen_edge;
      frozen_edge = event_pair - pretrig_active + TRACE_PAIRS - 1 + 16;
      if (event_steady && event_first_edge >= frozen_edge && at_edge - event_first_edge != TRACED_WORDS - 1) begin
        fail($sformatf("event %0d took %0d clocks with readout_ready high", event_index,
                       at_edge - event_first_edge + 1));
      end
      if (bank_model_on) begin
        free_pair.push_back(at_edge - m0);
        free_bank.push_back(event_bank);
      end
    end
    if (event_traced && figure_on) begin
      if (figure_events == 0) figure_first_edge = event_first_edge;
      figure_last_edge = at_edge;
      figure_events++;
      note($sformatf("event %0d traced in bank %0d, words at edges %0d to %0d", event_index, event_bank,
                     event_first_edge, at_edge));
    end
    if (!event_traced && figure_on && figure_events > 0) figure_short_words += 2;
    if (close_after_event) begin
      segment_events_open = 0;
      trigger_close_edge = at_edge + 12;
      close_after_event = 0;
    end
  endtask

  // One word taken at an edge
  task automatic take_word(input logic [31:0] data, input bit last, input longint at_edge);
    words_taken++;

    // Idle clocks inside the figure window
    if (figure_on && figure_events > 0) begin
      if (word_index == 0) figure_idle_between += at_edge - figure_previous_edge - 1;
      else figure_idle_within += at_edge - figure_previous_edge - 1;
    end
    figure_previous_edge = at_edge;
    if (word_index == 0) begin
      if (!segment_events_open) fail($sformatf("readout offers word 0x%08h with no event expected", data));
      event_stamp = data;
      event_first_edge = at_edge;
      event_steady = (ready_mode == READY_HIGH);
      event_matched = 0;
      if (last) begin
        fail("readout_last on header word 0");
        return;
      end
      word_index = 1;
      previous_word_edge = at_edge;
      return;
    end
    if (ready_mode != READY_HIGH) event_steady = 0;
    if (word_index == 1) begin
      check_header(data, at_edge);
      expected_words = event_traced ? TRACED_WORDS : 2;
    end else begin
      check_trace_word(data);
      if (event_steady && word_index >= 3 && at_edge != previous_word_edge + 1) begin
        fail($sformatf("event %0d: %0d idle clocks before trace word %0d with readout_ready high", event_index,
                       at_edge - previous_word_edge - 1, word_index));
        event_steady = 0;
      end
    end
    previous_word_edge = at_edge;
    if (word_index == expected_words - 1) begin
      if (!last) fail($sformatf("event %0d: readout_last missing on word %0d", event_index, word_index));
      finish_event(at_edge);
      word_index = 0;
    end else if (last) begin
      fail($sformatf("event %0d: readout_last on word %0d of %0d", event_index, word_index, expected_words));
      word_index = 0;
    end else begin
      word_index++;
    end
  endtask

  // Sample side: monitors first, then drive the next edge
  always @(negedge sample_clk) begin
    bit ready_next;
    logic [47:0] word;
    longint offset;

    // Outputs in sample reset
    if (monitor_on && !sample_rst_n) begin
      if (trig_out || readout_valid || test_mbist_done || test_mbist_fail) begin
        fail($sformatf("outputs in sample reset: trig_out %0d valid %0d done %0d fail %0d", trig_out,
                       readout_valid, test_mbist_done, test_mbist_fail));
      end
    end

    // Valid and ready rules
    if (monitor_on && sample_rst_n && previous_reset && previous_valid && !previous_ready) begin
      if (!readout_valid) fail("readout_valid fell before its word was taken");
      else if (readout_data !== previous_data || readout_last !== previous_last) begin
        fail($sformatf("readout word changed from 0x%08h to 0x%08h before it was taken", previous_data,
                       readout_data));
      end
    end

    if (monitor_on && sample_rst_n) check_trigger_output();

    // Ready for the next edge
    case (ready_mode)
      READY_HIGH: ready_next = 1'b1;
      READY_RANDOM: ready_next = 1'($urandom_range(0, 1));
      READY_BURST: begin
        if (burst_left == 0) begin
          burst_state = !burst_state;
          burst_left = burst_state ? int'($urandom_range(1, 40)) : int'($urandom_range(1, 300));
        end
        burst_left--;
        ready_next = burst_state;
      end
      READY_AFTER_VALID: ready_next = readout_valid && previous_valid && !previous_ready;
      default: ready_next = 1'b0;
    endcase
    readout_ready = ready_next;

    if (monitor_on && sample_rst_n && readout_valid) begin
      if (ready_next) begin
        take_word(readout_data, readout_last, edge_count + 1);
      end else begin
        stall_count++;
      end
    end

    previous_valid = readout_valid;
    previous_ready = ready_next;
    previous_data = readout_data;
    previous_last = readout_last;
    previous_reset = sample_rst_n;

    // ADC words for the next edge
    case (drive_mode)
      DRIVE_CASE: begin
        offset = edge_count + 1 - stream_base;
        if (offset < 0) word = {16'($urandom), $urandom};
        else if (offset < case_pairs) word = case_adc[offset];
        else word = '0;
      end
      DRIVE_RANDOM, DRIVE_NOISE: word = {16'($urandom), $urandom};
      DRIVE_LEVEL: word = level_word;
      default: word = '0;
    endcase
    {adc_b_sample1, adc_b_sample0, adc_a_sample1, adc_a_sample0} = word;
    driven_history[(edge_count + 1) & HISTORY_MASK] = word;

    // 1PPS, high at the next edge after a low edge
    if (drive_mode == DRIVE_RANDOM) begin
      pps_in = 1'($urandom_range(0, 1));
    end else if (pps_request && !pps_in) begin
      pps_in = 1'b1;
      pps_high_left = 64;
      pps_request = 0;
      if (pps_request_start) begin
        begin_segment(edge_count + 3);
        stream_base = m0;
        drive_mode = DRIVE_CASE;
      end else begin
        second_zero_on = 1;
        second_zero = edge_count + 3;
      end
    end else if (pps_high_left > 0) begin
      pps_high_left--;
      if (pps_high_left == 0) pps_in = 1'b0;
    end
  end

  // APB protocol monitor
  bit apb_monitor_on = 0;
  bit apb_ready_before = 0;

  always @(posedge apb_clk) begin
    if (apb_monitor_on) begin
      if (!apb_rst_n && (apb_ready || apb_slverr)) fail("apb_ready or apb_slverr high in APB reset");
      if (apb_ready && !(apb_sel && apb_enable)) fail("apb_ready high outside an access phase");
      if (apb_ready && apb_ready_before) fail("apb_ready high for two cycles");
    end
    apb_ready_before = apb_ready;
  end

  // Resets
  task automatic check_outputs_in_reset(input bit sample, input bit apb);
    if (sample && (trig_out || readout_valid || test_mbist_done || test_mbist_fail)) begin
      fail("sample outputs not low at once when sample_rst_n fell");
    end
    if (apb && (apb_ready || apb_slverr)) fail("apb_ready or apb_slverr not low at once when apb_rst_n fell");
  endtask

  task automatic assert_resets(input bit sample, input bit apb);
    if (apb) begin
      apb_rst_n = 1'b0;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end
    if (sample) sample_rst_n = 1'b0;
    #0.5;
    check_outputs_in_reset(sample, apb);
  endtask

  task automatic release_resets();
    if (!sample_rst_n) reset_release_edge = edge_count;
    sample_rst_n = 1'b1;
    apb_rst_n = 1'b1;
  endtask

  task automatic reset_both();
    @(negedge apb_clk);
    assert_resets(1, 1);
    #199.5;
    release_resets();
    monitor_on = 1;
    apb_monitor_on = 1;
    repeat (20) @(negedge sample_clk);
  endtask

  // Case configuration
  task automatic configure_case(input int pretrig);
    apb_write_register(REG_DELAY, case_config[0]);
    apb_write_register(REG_MU, case_config[1]);
    apb_write_register(REG_SETTLE, case_config[2]);
    apb_write_register(REG_PFLOOR, case_config[3]);
    apb_write_register(REG_MFLOOR, case_config[4]);
    apb_write_register(REG_THRESH, case_config[5]);
    apb_write_register(REG_WINDOW, case_config[6]);
    apb_write_register(REG_DEADTIME, case_config[7]);
    pretrig_active = (pretrig < 0) ? int'(case_config[8]) : pretrig;
    apb_write_register(REG_PRETRIG, pretrig_active);
  endtask

  task automatic send_pps(input bit start);
    @(negedge sample_clk);
    pps_request_start = start;
    pps_request = 1;
    while (pps_request) @(negedge sample_clk);
  endtask

  // Run on random data without triggers, so that a start must clear what the lanes hold.
  // DELAY 512 routes every pair through the delay line macro and fills all its words.
  task automatic fill_path();
    logic [31:0] status;
    int polls;
    drive_mode = DRIVE_NOISE;
    apb_write_register(REG_DELAY, 32'd512);
    apb_write_register(REG_CTRL, CTRL_ENABLE | CTRL_ADAPT);
    wait_sample(FILL_PAIRS);
    apb_write_register(REG_CTRL, CTRL_ADAPT);
    polls = 0;
    do begin
      apb_read_register(REG_STATUS, status);
      polls++;
    end while (status[STATUS_RUNNING] && polls < 100);
    if (status[STATUS_RUNNING]) fail("path still running after the random fill");
    note($sformatf("path ran %0d pairs of random data without triggers", FILL_PAIRS));
  endtask

  // Write CTRL last, then raise 1PPS so that its pair is m0
  task automatic start_case(input int pretrig);
    fill_path();
    configure_case(pretrig);
    segment_model = 1;
    bank_model_on = 1;
    expect_pps = 1;
    apb_write_register(REG_CTRL, case_config[9] | CTRL_ENABLE | CTRL_SYNC_START);
    repeat (4) @(negedge sample_clk);
    send_pps(1);
    note($sformatf("case %s started at edge %0d", case_name, m0));
  endtask

  // Stream the case and read every queued event
  task automatic run_to_end(input int limit);
    int waited;
    while (edge_count < m0 + case_pairs + 12) @(negedge sample_clk);
    waited = 0;
    while (!(events_read >= trigger_count && word_index == 0 && !readout_valid)) begin
      @(negedge sample_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("readout did not drain: %0d of %0d events read", events_read, trigger_count));
        return;
      end
    end
    repeat (4) @(negedge sample_clk);
  endtask

  task automatic finish_segment();
    int queued;
    int lost;
    queued = 0;
    lost = 0;
    for (int i = 0; i < case_triggers; i++) begin
      if (trigger_seen[i]) queued++;
      else lost++;
      if (trigger_seen[i] && !event_seen[i]) fail($sformatf("queued event %0d was never read", i));
      if (event_seen[i] && !trigger_seen[i]) fail($sformatf("event %0d was read without trig_out", i));
      if (!trigger_seen[i] && !allow_lost) begin
        fail($sformatf("no trig_out for trigger %0d at pair offset %0d", i, trigger_pair(i)));
      end
    end
    if (events_read != trigger_count) fail($sformatf("%0d events read for %0d trig_out pulses", events_read,
                                                 trigger_count));
    note($sformatf("case %s: %0d triggers, %0d queued, %0d lost, %0d events read, %0d traced", case_name,
                   case_triggers, queued, lost, events_read, traced_read));
    segment_trigger_open = 0;
    segment_events_open = 0;
    drive_mode = DRIVE_ZERO;
  endtask

  task automatic stop_path();
    logic [31:0] status;
    int polls;
    apb_write_register(REG_CTRL, case_config[9] & ~CTRL_ENABLE);
    polls = 0;
    do begin
      apb_read_register(REG_STATUS, status);
      polls++;
    end while (status[STATUS_RUNNING] && polls < 100);
    if (status[STATUS_RUNNING]) fail("path still running long after ENABLE was cleared");
    if (status[16:8] != 0 || status[STATUS_BANK0_FROZEN] || status[STATUS_BANK1_FROZEN]) begin
      fail($sformatf("after the drain STATUS is 0x%08h", status));
    end
    drive_mode = DRIVE_NOISE;
  endtask

  task automatic wait_sample(input int clocks);
    repeat (clocks) @(negedge sample_clk);
  endtask

  task automatic wait_edge(input longint at_edge);
    while (edge_count < at_edge) @(negedge sample_clk);
  endtask

  // Register images
  function automatic logic [31:0] register_image(input logic [11:0] address, input logic [31:0] value);
    case (address)
      REG_CTRL: return value & 32'h0000_000F;
      REG_DELAY: return (value[9:0] > 10'd512) ? 32'd512 : {22'd0, value[9:0]};
      REG_MU: return value & 32'h0000_000F;
      REG_SETTLE: return value & 32'h0000_FFFF;
      REG_PFLOOR: return value & 32'h007F_FFFF;
      REG_MFLOOR: return value & 32'h03FF_FFFF;
      REG_THRESH: return value & 32'h0000_00FF;
      REG_WINDOW: return value & 32'h0000_003F;
      REG_DEADTIME: return value & 32'h0000_FFFF;
      REG_PRETRIG: return value & 32'h0000_01FF;
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      REG_CTRL: return CTRL_DEFAULT;
      REG_DELAY: return 32'd16;
      REG_MU: return 32'd6;
      REG_SETTLE: return 32'd2048;
      REG_PFLOOR: return 32'd4096;
      REG_MFLOOR: return 32'd32768;
      REG_THRESH: return 32'h0000_0050;
      REG_WINDOW: return 32'd8;
      REG_DEADTIME: return 32'd512;
      REG_PRETRIG: return 32'd256;
      default: return '0;
    endcase
  endfunction

  logic [11:0] writable [10] = '{REG_CTRL, REG_DELAY, REG_MU, REG_SETTLE, REG_PFLOOR, REG_MFLOOR, REG_THRESH,
                                 REG_WINDOW, REG_DEADTIME, REG_PRETRIG};

  task automatic check_reset_values(input string what);
    foreach (writable[i]) apb_expect(writable[i], reset_value(writable[i]), what);
    apb_expect(REG_STATUS, 32'h0, what);
    apb_expect(REG_LOST, 32'h0, what);
    apb_expect(REG_MBIST, 32'h0, what);
    apb_expect(REG_NOISE_A, 32'h0, what);
    apb_expect(REG_NOISE_B, 32'h0, what);
    for (int k = 0; k < ORDER; k++) begin
      apb_expect(REG_COEF_A + 12'(4 * k), 32'h0, what);
      apb_expect(REG_COEF_B + 12'(4 * k), 32'h0, what);
    end
  endtask

  // Coefficient recurrence
  function automatic longint saturate(input longint value, input int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic longint round_shift(input longint value, input int shift);
    if (shift <= 0) return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int lead(input longint value);
    int position;
    position = 0;
    for (int b = 0; b < 63; b++) if (value[b]) position = b;
    return (value <= 1) ? 0 : position;
  endfunction

  function automatic longint case_sample(input int lane, input longint n, input bit residual);
    logic [47:0] source;
    logic [11:0] field;
    if (n < 0 || n / 2 >= case_pairs) return 0;
    source = residual ? case_residual[n / 2] : case_adc[n / 2];
    field = source[24 * lane + 12 * int'(n % 2) +: 12];
    return longint'(signed'(field));
  endfunction

  task automatic expected_coefficients(input int lane, input int total, output longint weights [ORDER]);
    longint delayed [];
    longint update_ring [4][ORDER];
    longint residual [2];
    longint q;
    int delay;
    int mu;
    int settle;
    bit adapt;
    int mismatches;
    delay = int'(register_image(REG_DELAY, case_config[0]));
    mu = int'(case_config[1][3:0]);
    settle = int'(case_config[2][15:0]);
    q = longint'(case_config[3][22:0]);
    adapt = case_config[9][2];
    mismatches = 0;
    delayed = new[2 * total + 8];
    for (int n = 0; n < 2 * total + 8; n++) delayed[n] = (n - delay >= 0) ? case_sample(lane, n - delay, 0) : 0;
    for (int k = 0; k < ORDER; k++) weights[k] = 0;

    for (int j = 0; j < total; j++) begin
      longint error [2];
      int level;
      int quantize;
      int normalize;
      // Predict with W(j)
      for (int s = 0; s < 2; s++) begin
        longint n;
        longint sum;
        n = 2 * j + s;
        sum = 0;
        for (int k = 1; k <= ORDER; k++) if (n - k >= 0) sum += (weights[k - 1] >>> 6) * delayed[n - k];
        residual[s] = saturate(case_sample(lane, n, 0) - (sum >>> 8), 12);
        if (j < case_pairs && residual[s] != case_sample(lane, n, 1)) begin
          if (mismatches == 0) fail($sformatf("coefficient model: lane %0d sample %0d residual %0d, case has %0d",
                                              lane, n, residual[s], case_sample(lane, n, 1)));
          mismatches++;
        end
      end

      // Form the update of pair j
      level = lead(q);
      quantize = (level / 2 - 3 > 0) ? level / 2 - 3 : 0;
      normalize = level - quantize + mu - 12;
      if (normalize < 0) normalize = 0;
      if (normalize > 31) normalize = 31;
      for (int s = 0; s < 2; s++) error[s] = saturate(round_shift(residual[s], quantize), 6);
      for (int k = 1; k <= ORDER; k++) begin
        longint gradient;
        longint tap;
        tap = 2 * j - k;
        gradient = error[0] * ((tap >= 0) ? delayed[tap] : 0) + error[1] * ((tap + 1 >= 0) ? delayed[tap + 1] : 0);
        update_ring[j % 4][k - 1] = round_shift(gradient, normalize);
      end

      // Update W(j + 1) from d(j - 3)
      if (j >= 3 && adapt && j - 3 >= settle) begin
        for (int k = 0; k < ORDER; k++) weights[k] = saturate(weights[k] + update_ring[(j - 3) % 4][k], 16);
      end

      // Update the power estimate
      begin
        longint x0;
        longint x1;
        x0 = case_sample(lane, 2 * j, 0);
        x1 = case_sample(lane, 2 * j + 1, 0);
        q = q + ((((x0 * x0 + x1 * x1) >>> 1) - q) >>> 8);
        if (q < 0) q = 0;
        if (q > 64'd8388607) q = 64'd8388607;
      end
    end
    if (mismatches > 0) note($sformatf("coefficient model: %0d residuals differ on lane %0d", mismatches, lane));
  endtask

  // Read the coefficients once the zero tail has frozen them
  task automatic check_coefficients();
    longint weights [ORDER];
    int total;
    string values;
    total = case_pairs + int'(register_image(REG_DELAY, case_config[0])) / 2 + 32;
    wait_edge(m0 + total + 16);
    for (int lane = 0; lane < 2; lane++) begin
      expected_coefficients(lane, total, weights);
      values = "";
      for (int k = 0; k < ORDER; k++) begin
        apb_expect((lane == 0 ? REG_COEF_A : REG_COEF_B) + 12'(4 * k), 32'(weights[k]),
                   $sformatf("case %s: coefficient w%0d of lane %s", case_name, k + 1, (lane == 0) ? "A" : "B"));
        values = {values, $sformatf(" %0d", weights[k])};
      end
      note($sformatf("case %s: lane %s coefficients%s", case_name, (lane == 0) ? "A" : "B", values));
    end
  endtask

  // MBIST flag of the event queue's macro
  localparam logic [31:0] MBIST_QUEUE_ONLY = 32'h0000_0400;

  // MBIST helpers
  task automatic wait_mbist_done(input int limit, input string what);
    int waited;
    waited = 0;
    while (!test_mbist_done) begin
      @(negedge sample_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: test_mbist_done did not rise within %0d clocks", what, limit));
        return;
      end
    end
    note($sformatf("%s: MBIST done after %0d clocks", what, waited));
  endtask

  task automatic check_mbist_pass(input string what);
    logic [31:0] status;
    if (!test_mbist_done || test_mbist_fail) fail($sformatf("%s: done %0d fail %0d", what, test_mbist_done,
                                                             test_mbist_fail));
    apb_expect(REG_MBIST, 32'h0, what);
    apb_read_register(REG_STATUS, status);
    if (status[STATUS_MBIST_BUSY] || !status[STATUS_MBIST_DONE] || status[STATUS_MBIST_FAIL]) begin
      fail($sformatf("%s: STATUS 0x%08h after MBIST", what, status));
    end
    if (status[16:8] != 0 || status[STATUS_BANK0_FROZEN] || status[STATUS_BANK1_FROZEN]) begin
      fail($sformatf("%s: queue or banks not discarded by MBIST, STATUS 0x%08h", what, status));
    end
  endtask

  // workload: sustained readout with ready held high
  task automatic test_workload();
    int clocks;
    reset_both();
    load_case("workload");
    ready_mode = READY_HIGH;
    figure_on = 1;
    start_case(-1);
    run_to_end(400000);
    finish_segment();
    if (figure_events < 2) begin
      fail($sformatf("only %0d traced events in the workload", figure_events));
      return;
    end
    clocks = int'((figure_last_edge - figure_first_edge + 1 + figure_events - 1) / figure_events);
    note($sformatf("%0d traced events from edge %0d to edge %0d", figure_events, figure_first_edge,
                   figure_last_edge));
    note($sformatf("in that span %0d idle clocks between events, %0d within events, %0d untraced words",
                   figure_idle_between, figure_idle_within, figure_short_words));
    $display("FIGURE event_clocks %0d", clocks);
    if (clocks > EVENT_CLOCKS_GOAL) fail($sformatf("%0d clocks per traced event, above %0d", clocks,
                                                   EVENT_CLOCKS_GOAL));
  endtask

  // backpressure: random, bursty and waiting readers
  task automatic test_backpressure();
    reset_both();
    load_case("workload");
    ready_mode = READY_RANDOM;
    start_case(-1);
    note("reader takes words at random");
    wait_edge(m0 + case_pairs / 3);
    ready_mode = READY_BURST;
    note("reader takes words in bursts");
    wait_edge(m0 + 2 * case_pairs / 3);
    ready_mode = READY_AFTER_VALID;
    note("reader raises ready only after it sees readout_valid");
    run_to_end(400000);
    finish_segment();
    note($sformatf("%0d words taken, %0d clocks with a word waiting", words_taken, stall_count));
    if (stall_count < 100) fail("readout was hardly held back");
    if (traced_read < 1) fail("no traced event under backpressure");
  endtask

  // delays: residual traces for short and long delays
  task automatic test_delays();
    int delays [12] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 510, 511, 512};
    reset_both();
    ready_mode = READY_HIGH;
    foreach (delays[i]) begin
      load_case($sformatf("delay_%0d", delays[i]));
      if (case_config[0] != delays[i]) fail($sformatf("case %s has DELAY %0d", case_name, case_config[0]));
      start_case(-1);
      run_to_end(100000);
      finish_segment();
      if (traced_read < 1) fail($sformatf("case %s gave no traced event, so no residual was compared", case_name));
      check_coefficients();
      stop_path();
    end
  endtask

  // ramp: power sweep, saturations and threshold corners
  task automatic test_ramp();
    string names [4] = '{"ramp", "saturate", "limit", "silent"};
    reset_both();
    ready_mode = READY_HIGH;
    foreach (names[i]) begin
      load_case(names[i]);
      start_case(-1);
      run_to_end(100000);
      finish_segment();
      if (case_triggers > 0 && traced_read < 1) fail($sformatf("case %s gave no traced event", case_name));
      check_coefficients();
      stop_path();
    end
  endtask

  // windows: coincidence window edges
  task automatic test_windows();
    string names [2] = '{"window_1", "window_32"};
    reset_both();
    ready_mode = READY_HIGH;
    foreach (names[i]) begin
      load_case(names[i]);
      start_case(-1);
      run_to_end(100000);
      finish_segment();
      stop_path();
    end
  endtask

  // Lost triggers seen so far, as bounds around an access
  task automatic lost_bounds(input longint from_edge, input longint to_edge, output int low, output int high);
    wait_sample(4);
    low = lost_before(from_edge - 4);
    high = lost_before(to_edge + 1);
  endtask

  // Start case full with the reader stalled
  task automatic start_stalled();
    load_case("full");
    allow_lost = 1;
    ready_mode = READY_LOW;
    start_case(-1);
  endtask

  // Stream the case until count triggers are lost
  task automatic wait_lost(input int count, output bit found);
    found = 0;
    while (lost_before(edge_count) < count) begin
      @(negedge sample_clk);
      if (edge_count > m0 + case_pairs) begin
        fail($sformatf("fewer than %0d triggers lost with the reader stalled", count));
        return;
      end
    end
    found = 1;
  endtask

  // full: stalled reader, full queue, lost triggers
  task automatic test_full();
    logic [31:0] status;
    logic [31:0] lost_value;
    longint first_edge;
    longint last_edge;
    longint clear_first;
    longint clear_last;
    int low;
    int high;
    int clear_low;
    int clear_high;
    int queued_at_stall;
    int first_lost;
    longint resume_edge;
    bit found;
    reset_both();
    start_stalled();

    // Stall until triggers are lost
    wait_lost(6, found);
    if (!found) return;
    queued_at_stall = trigger_count;
    note($sformatf("%0d events queued before the first lost trigger", queued_at_stall));
    if (queued_at_stall < 256 || queued_at_stall > 259) begin
      fail($sformatf("%0d events queued while stalled, expected 256 to 259", queued_at_stall));
    end
    apb_read_register(REG_STATUS, status);
    if (status[16:8] < 254 || status[16:8] > 256 || !status[STATUS_BANK0_FROZEN] || !status[STATUS_BANK1_FROZEN]) begin
      fail($sformatf("STATUS 0x%08h with the queue full and both banks frozen", status));
    end

    // Check LOST while stalled
    first_edge = edge_count;
    apb_read_register(REG_LOST, lost_value);
    last_edge = edge_count;
    lost_bounds(first_edge, last_edge, low, high);
    note($sformatf("LOST reads %0d, lost triggers %0d to %0d", lost_value, low, high));
    if (lost_value < low || lost_value > high) fail($sformatf("LOST reads %0d, expected %0d to %0d", lost_value,
                                                              low, high));

    // Clear LOST and count again
    clear_first = edge_count;
    apb_write_register(REG_LOST, 32'hFFFF_FFFF);
    clear_last = edge_count;
    lost_bounds(clear_first, clear_last, clear_low, clear_high);
    while (lost_before(edge_count) < clear_high + 4 && edge_count < m0 + case_pairs) @(negedge sample_clk);
    first_edge = edge_count;
    apb_read_register(REG_LOST, lost_value);
    last_edge = edge_count;
    lost_bounds(first_edge, last_edge, low, high);
    note($sformatf("LOST reads %0d after a clear", lost_value));
    if (lost_value < low - clear_high || lost_value > high - clear_low) begin
      fail($sformatf("LOST reads %0d after a clear, expected %0d to %0d", lost_value, low - clear_high,
                     high - clear_low));
    end
    if (high - clear_low < 1) fail("no trigger lost after the LOST clear");

    // Resume the reader
    resume_edge = edge_count;
    ready_mode = READY_HIGH;
    note("reader resumes");
    run_to_end(400000);

    // Check no push while the stalled queue was full
    first_lost = -1;
    for (int i = 0; i < case_triggers; i++) begin
      if (m0 + trigger_pair(i) + 8 >= resume_edge) break;
      if (!trigger_seen[i] && first_lost < 0) first_lost = i;
      if (trigger_seen[i] && first_lost >= 0) fail($sformatf("trigger %0d queued while the queue stayed full", i));
    end
    finish_segment();
    note($sformatf("after the resume %0d events took a freed bank, %0d triggers met a bank short of PRETRIG",
                   traced_after_free, early_after_free));
    if (traced_after_free < 2) fail("fewer than two traced events after the reader resumed");
    if (lost_flag_events < 1) fail("no event carried the LOST flag");
    stop_path();
    apb_read_register(REG_LOST, lost_value);
    low = lost_before(edge_count);
    note($sformatf("LOST reads %0d at the end, %0d triggers lost in all", lost_value, low));
    if (lost_value < low - clear_high || lost_value > low - clear_low) begin
      fail($sformatf("LOST reads %0d at the end, expected %0d to %0d", lost_value, low - clear_high, low - clear_low));
    end
    allow_lost = 0;
  endtask

  // Random inputs on every pin but the test pins
  task automatic randomize_inputs(input int clocks);
    logic [31:0] value;
    monitor_on = 0;
    apb_monitor_on = 0;
    drive_mode = DRIVE_RANDOM;
    ready_mode = READY_RANDOM;
    repeat (clocks / 2) begin
      @(negedge apb_clk);
      value = $urandom;
      apb_sel = value[0];
      apb_enable = value[1];
      apb_write = value[2];
      apb_addr = 12'($urandom);
      apb_wdata = $urandom;
      test_mbist_en = value[3];
    end
    @(negedge apb_clk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    test_mbist_en = 1'b0;
    drive_mode = DRIVE_ZERO;
    @(negedge sample_clk);
    pps_in = 1'b0;
    pps_high_left = 0;
  endtask

  // Access right after a reset, retried while the sample domain leaves reset
  task automatic first_access_read(input logic [11:0] address, input logic [31:0] expected,
                                   input logic [31:0] alternative, input bit retry, input string what);
    logic [31:0] data;
    bit error;
    bit completed;
    int attempts;
    attempts = 0;
    forever begin
      apb_transfer(1'b0, address, '0, data, error, completed);
      attempts++;
      if (!completed) begin
        fail($sformatf("%s: first access aborted", what));
        return;
      end
      if (!error) break;
      if (error && data != 0) fail($sformatf("%s: slverr read returned 0x%08h", what, data));
      if (!retry || attempts >= 3) begin
        fail($sformatf("%s: access after the reset ended with apb_slverr %0d times", what, attempts));
        return;
      end
    end
    if (data !== expected && data !== alternative) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // One reset at cycle `cycle` of a transfer
  task automatic reset_in_transfer(input int kind, input bit write, input int cycle);
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit completed;
    bit finished;
    bit sample;
    bit apb;
    string what;
    sample = (kind != 1);
    apb = (kind != 0);
    what = $sformatf("%s reset at cycle %0d of a %s", reset_name(kind), cycle, access_name(write));
    apb_write_register(REG_DELAY, 32'd100);
    apb_write_register(REG_MU, 32'd9);
    finished = 0;
    @(negedge apb_clk);
    fork
      begin
        apb_transfer(write, REG_DELAY, 32'd200, data, error, completed);
        finished = 1;
      end
      begin
        repeat (cycle) @(negedge apb_clk);
        #0.5;
        assert_resets(sample, apb);
        #99.5;
        release_resets();
        if (finished) begin
          first_access_read(REG_DELAY, sample ? 32'd16 : 32'd100, (sample || !write) ? 32'd16 : 32'd200, sample,
                            {what, ", first cycle"});
        end
      end
    join

    // Check the interrupted transfer
    if (completed && error && !write && data != 0) fail($sformatf("%s: slverr read returned 0x%08h", what, data));
    if (completed && !error && !write && data != 100) fail($sformatf("%s: read returned 0x%08h without slverr",
                                                                     what, data));
    if (!completed && !apb) fail($sformatf("%s: transfer never completed", what));
    wait_sample(8);
    apb_read_register(REG_DELAY, value);
    if (sample && value != 16) fail($sformatf("%s: DELAY 0x%08h after the sample reset", what, value));
    if (!sample && !write && value != 100) fail($sformatf("%s: DELAY 0x%08h after a read", what, value));
    if (!sample && write && value != 100 && value != 200) fail($sformatf("%s: DELAY 0x%08h", what, value));
    if (!sample && write && completed && !error && value != 200) fail($sformatf("%s: completed write lost", what));
    apb_expect(REG_MU, sample ? 32'd6 : 32'd9, what);
  endtask

  // Wait for a traced event to be half read
  task automatic wait_mid_event(input int limit, input string what, output bit found);
    int waited;
    waited = 0;
    found = 0;
    while (!(word_index > 600 && word_index < 1200 && event_traced)) begin
      @(negedge sample_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no traced event in progress", what));
        return;
      end
    end
    found = 1;
  endtask

  // resets: each reset alone and together, in traffic and in transfers
  task automatic test_resets();
    logic [31:0] value;
    bit found;
    int length;
    realtime start_time;
    bit error;
    bit completed;

    // Reset both domains from a random state
    randomize_inputs(80);
    note("both resets after random inputs");
    @(negedge apb_clk);
    #0.5;
    assert_resets(1, 1);
    monitor_on = 1;
    drive_mode = DRIVE_ZERO;
    ready_mode = READY_HIGH;
    #99.5;
    release_resets();
    apb_monitor_on = 1;
    first_access_read(REG_DELAY, 32'd16, 32'd16, 1, "first cycle after both resets");
    wait_sample(8);
    check_reset_values("after both resets");

    // Reset the APB domain alone
    randomize_inputs(80);
    note("APB reset alone after random inputs");
    @(negedge apb_clk);
    #0.5;
    assert_resets(0, 1);
    #99.5;
    release_resets();
    apb_monitor_on = 1;
    apb_transfer(1'b1, REG_MU, 32'd5, value, error, completed);
    if (!completed || error) fail("write in the first cycle after the APB reset failed");
    apb_expect(REG_MU, 32'd5, "after the APB reset");

    // Reset the sample domain alone, accessing it meanwhile
    randomize_inputs(80);
    repeat (40) @(negedge apb_clk);
    note("sample reset alone after random inputs");
    @(negedge apb_clk);
    #0.5;
    apb_monitor_on = 1;
    assert_resets(1, 0);
    monitor_on = 1;
    drive_mode = DRIVE_ZERO;
    ready_mode = READY_HIGH;
    repeat (3) @(negedge apb_clk);
    apb_transfer(1'b0, REG_CTRL, '0, value, error, completed);
    if (!completed || !error || value != 0) fail($sformatf("read in sample reset: completed %0d slverr %0d data 0x%08h",
                                                        completed, error, value));
    apb_transfer(1'b1, REG_MU, 32'd3, value, error, completed);
    if (!completed || !error) fail("write in sample reset completed without apb_slverr");
    wait_sample(20);
    @(negedge apb_clk);
    release_resets();
    first_access_read(REG_MU, 32'd6, 32'd6, 1, "first cycle after the sample reset");
    wait_sample(8);
    check_reset_values("after the sample reset");

    // Reset the sample domain in traffic
    load_case("short");
    ready_mode = READY_HIGH;
    start_case(-1);
    wait_mid_event(400000, "sample reset in traffic", found);
    if (!found) return;
    note($sformatf("sample reset at word %0d of event %0d", word_index, event_index));
    @(negedge apb_clk);
    #0.5;
    assert_resets(1, 0);
    #99.5;
    release_resets();
    first_access_read(REG_DELAY, 32'd16, 32'd16, 1, "first cycle after the sample reset in traffic");
    wait_sample(200);
    check_reset_values("after the sample reset in traffic");
    if (readout_valid) fail("readout offers a word after the sample reset");

    // Reset the APB domain in traffic, then finish the case
    start_case(-1);
    wait_mid_event(400000, "APB reset in traffic", found);
    if (!found) return;
    note($sformatf("APB reset at word %0d of event %0d", word_index, event_index));
    @(negedge apb_clk);
    #0.5;
    assert_resets(0, 1);
    #99.5;
    release_resets();
    value = (case_config[9] & 32'hF) | CTRL_ENABLE | CTRL_SYNC_START;
    first_access_read(REG_CTRL, value, value, 0, "first cycle after the APB reset in traffic");
    run_to_end(100000);
    finish_segment();
    stop_path();

    // Reset in each cycle of a transfer
    @(negedge apb_clk);
    start_time = $realtime;
    apb_transfer(1'b0, REG_DELAY, '0, value, error, completed);
    length = int'(($realtime - start_time) / 20.0);
    note($sformatf("a read takes %0d APB cycles", length));
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int cycle = 0; cycle <= length + 1; cycle++) begin
          reset_in_transfer(kind, write[0], cycle);
        end
      end
      note($sformatf("%s reset in every cycle of a write and a read done",
                     reset_name(kind)));
    end

    // Clear MBIST results by a sample reset
    apb_write_register(REG_CTRL, CTRL_DEFAULT | CTRL_MBIST_START);
    wait_mbist_done(20000, "MBIST before a reset");
    @(negedge apb_clk);
    #0.5;
    assert_resets(1, 0);
    #99.5;
    release_resets();
    wait_sample(20);
    check_reset_values("after MBIST and a sample reset");
  endtask

  // Request MBIST while a traced event is read and others wait
  task automatic mbist_mid_event(input string what, input bit pin, output bit found);
    int waited;
    waited = 0;
    found = 0;
    while (!(word_index > 600 && word_index < 1800 && event_traced && trigger_count > events_read)) begin
      @(negedge sample_clk);
      waited++;
      if (waited > 400000) begin
        fail($sformatf("%s: no traced event read while another waited", what));
        return;
      end
    end
    found = 1;
    note($sformatf("%s: MBIST requested at word %0d of event %0d, %0d events waiting", what, word_index,
                   event_index, trigger_count - events_read));
    close_after_event = 1;
    if (pin) begin
      #1.3;
      test_mbist_en = 1'b1;
    end else begin
      apb_write_register(REG_CTRL, case_config[9] | CTRL_ENABLE | CTRL_SYNC_START | CTRL_MBIST_START);

      // Repeat the start while it is pending; a second run would hold the restart below
      apb_write_register(REG_CTRL, case_config[9] | CTRL_ENABLE | CTRL_SYNC_START | CTRL_MBIST_START);
    end
  endtask

  // mbist: via APB and the pin, idle, in traffic and mid-event
  task automatic test_mbist();
    logic [31:0] status;
    logic [31:0] value;
    bit found;
    longint request_edge;
    reset_both();
    ready_mode = READY_HIGH;

    // Run MBIST idle, ignoring a second start
    note("MBIST via APB with the path idle");
    apb_write_register(REG_CTRL, CTRL_DEFAULT | CTRL_MBIST_START);
    wait_sample(40);
    apb_read_register(REG_STATUS, status);
    if (!status[STATUS_MBIST_BUSY] || status[STATUS_MBIST_DONE]) fail($sformatf("STATUS 0x%08h in MBIST", status));
    apb_expect(REG_CTRL, CTRL_DEFAULT, "CTRL in MBIST");
    apb_write_register(REG_CTRL, CTRL_DEFAULT | CTRL_MBIST_START);
    wait_mbist_done(12000, "idle MBIST");
    check_mbist_pass("idle MBIST");
    repeat (1000) begin
      @(negedge sample_clk);
      if (!test_mbist_done) begin
        fail("an MBIST_START during the run started a second run");
        break;
      end
    end

    // Request MBIST via APB mid-event
    load_case("workload");
    start_case(-1);
    mbist_mid_event("MBIST via APB", 0, found);
    if (!found) return;
    while (segment_events_open) @(negedge sample_clk);
    request_edge = edge_count;
    while (test_mbist_done && edge_count < request_edge + 40) @(negedge sample_clk);
    if (test_mbist_done) fail("test_mbist_done did not fall when the run started");

    // Access registers in the run, pulses still driven
    apb_write_register(REG_CTRL, case_config[9] | CTRL_ENABLE | CTRL_SYNC_START);
    apb_read_register(REG_STATUS, status);
    if (!status[STATUS_MBIST_BUSY] || status[STATUS_RUNNING]) fail($sformatf("STATUS 0x%08h in MBIST", status));
    wait_mbist_done(12000, "MBIST via APB");
    check_mbist_pass("MBIST via APB");
    if (readout_valid) fail("readout offers a word of a discarded event");
    drive_mode = DRIVE_NOISE;
    load_case("full");
    configure_case(-1);
    send_pps(1);
    note($sformatf("case %s restarted at edge %0d", case_name, m0));

    // Request MBIST via the pin in traffic
    wait_edge(m0 + 1500);
    mbist_mid_event("MBIST via test_mbist_en", 1, found);
    if (!found) return;
    while (segment_events_open) @(negedge sample_clk);
    request_edge = edge_count;
    while (test_mbist_done && edge_count < request_edge + 40) @(negedge sample_clk);
    if (test_mbist_done) fail("test_mbist_done did not fall when the pin run started");
    wait_mbist_done(12000, "MBIST via the pin");
    test_mbist_en = 1'b0;
    check_mbist_pass("MBIST via the pin");
    drive_mode = DRIVE_NOISE;
    load_case("short");
    configure_case(-1);
    if (readout_valid) fail("readout offers a word after the pin run");
    apb_read_register(REG_STATUS, status);
    if (status[STATUS_RUNNING]) fail("path running after MBIST before 1PPS");

    // Restart after MBIST
    send_pps(1);
    note($sformatf("case %s restarted at edge %0d", case_name, m0));
    run_to_end(100000);
    finish_segment();
    apb_read_register(REG_CTRL, value);
    if (value[8]) fail("CTRL.MBIST_START reads 1");
  endtask

  // Check a run that fails the event queue's macro alone
  task automatic check_mbist_queue_fail(input string what);
    logic [31:0] status;
    logic [31:0] result;
    if (!test_mbist_done || !test_mbist_fail) fail($sformatf("%s: done %0d fail %0d", what, test_mbist_done,
                                                             test_mbist_fail));
    apb_read_register(REG_MBIST, result);
    if (result !== MBIST_QUEUE_ONLY) fail($sformatf("%s: MBIST reads 0x%08h, expected 0x%08h", what, result,
                                                    MBIST_QUEUE_ONLY));
    apb_read_register(REG_STATUS, status);
    if (status[STATUS_MBIST_BUSY] || !status[STATUS_MBIST_DONE] || !status[STATUS_MBIST_FAIL]) begin
      fail($sformatf("%s: STATUS 0x%08h after MBIST", what, status));
    end
    note($sformatf("%s: MBIST 0x%03h, STATUS 0x%08h, test_mbist_fail %0d", what, result[10:0], status,
                   test_mbist_fail));
  endtask

  // mbist_stuck: a stuck read data bit fails the event queue's macro alone
  task automatic test_mbist_stuck();
    int stuck_bit;
    reset_both();
    ready_mode = READY_HIGH;

    // Find the stuck bit that the macro model applies in BIST
    if (!$value$plusargs("queue_stuck_bit=%d", stuck_bit)) begin
      fail("no +queue_stuck_bit for the event queue's macro model");
      return;
    end
    note($sformatf("event queue macro read data bit %0d stuck at 1 in BIST", stuck_bit));

    // Request MBIST via the pin
    @(negedge sample_clk);
    test_mbist_en = 1'b1;
    wait_mbist_done(12000, "MBIST via the pin");
    test_mbist_en = 1'b0;
    check_mbist_queue_fail("MBIST via the pin");

    // Repeat via APB
    apb_write_register(REG_CTRL, CTRL_DEFAULT | CTRL_MBIST_START);
    if (test_mbist_done) fail("test_mbist_done did not fall when the second run started");
    wait_mbist_done(12000, "MBIST via APB");
    check_mbist_queue_fail("MBIST via APB");
  endtask

  // pps: no 1PPS and an early second one
  task automatic test_pps();
    logic [31:0] status;
    longint zero;
    longint first_zero;
    reset_both();
    ready_mode = READY_HIGH;

    // Start without SYNC_START and 1PPS
    load_case("short");
    configure_case(-1);
    apb_expect(REG_STATUS, 32'h0, "STATUS before any 1PPS");
    segment_model = 0;
    bank_model_on = 0;
    expect_pps = 0;
    apb_write_register(REG_CTRL, (case_config[9] | CTRL_ENABLE) & ~CTRL_SYNC_START);
    @(negedge sample_clk);
    begin_segment(edge_count + 2);
    stream_base = m0;
    drive_mode = DRIVE_CASE;
    wait_sample(16);
    apb_read_register(REG_STATUS, status);
    if (!status[STATUS_RUNNING] || status[STATUS_PPS_SEEN]) fail($sformatf("STATUS 0x%08h without 1PPS", status));
    run_to_end(100000);
    if (rule_stamps.size() < 1) fail("no event without 1PPS");
    if (rule_stamps.size() != trigger_edges.size()) fail($sformatf("%0d events for %0d trig_out pulses",
                                                                rule_stamps.size(), trigger_edges.size()));
    first_zero = 0;
    foreach (rule_stamps[n]) begin
      if (n >= trigger_edges.size()) break;
      zero = trigger_edges[n] - 8 - longint'(rule_stamps[n] >> 1);
      if (n == 0) first_zero = zero;
      if (zero != first_zero) fail($sformatf("event %0d: stamp 0x%08h counts from edge %0d, event 0 from %0d", n,
                                             rule_stamps[n], zero, first_zero));
    end
    note($sformatf("%0d events without 1PPS, stamps count from edge %0d, reset ended at edge %0d",
                   rule_stamps.size(), first_zero, reset_release_edge));
    if (first_zero < reset_release_edge || first_zero > reset_release_edge + 8) begin
      fail("stamps do not count from the end of the reset");
    end
    apb_read_register(REG_STATUS, status);
    if (status[STATUS_PPS_SEEN]) fail("STATUS.PPS_SEEN set without 1PPS");
    segment_trigger_open = 0;
    segment_events_open = 0;

    // Send an early second 1PPS
    reset_both();
    apb_expect(REG_STATUS, 32'h0, "STATUS after reset");
    load_case("short");
    start_case(-1);
    wait_sample(20);
    apb_read_register(REG_STATUS, status);
    if (!status[STATUS_PPS_SEEN]) fail("STATUS.PPS_SEEN clear after 1PPS");
    if (case_triggers < 2) begin
      fail("case short has fewer than two triggers");
      return;
    end
    wait_edge(m0 + (trigger_pair(0) + trigger_pair(1)) / 2);
    send_pps(0);
    note($sformatf("second 1PPS: stamps restart at edge %0d", second_zero));
    run_to_end(100000);
    finish_segment();
  endtask

  // settle: no trigger in settling, no traces within PRETRIG of a start or a free
  task automatic test_settle();
    logic [31:0] status;
    reset_both();
    ready_mode = READY_HIGH;
    load_case("full");
    start_case(511);
    wait_edge(m0 + case_config[2] / 2);
    apb_read_register(REG_STATUS, status);
    if (!status[STATUS_RUNNING] || status[STATUS_SETTLED]) fail($sformatf("STATUS 0x%08h in settling", status));
    wait_edge(m0 + case_config[2] + 64);
    apb_read_register(REG_STATUS, status);
    if (!status[STATUS_SETTLED]) fail($sformatf("STATUS 0x%08h after settling", status));
    run_to_end(400000);
    finish_segment();

    // Restart after MBIST
    note("MBIST, then the case again");
    apb_write_register(REG_CTRL, case_config[9] | CTRL_ENABLE | CTRL_SYNC_START | CTRL_MBIST_START);
    wait_mbist_done(12000, "MBIST before the restart");
    check_mbist_pass("MBIST before the restart");
    send_pps(1);
    wait_edge(m0 + case_config[2] / 2);
    apb_read_register(REG_STATUS, status);
    if (status[STATUS_SETTLED]) fail($sformatf("STATUS 0x%08h in settling after MBIST", status));

    // Check the first 2500 pairs, then end with a sample reset
    wait_edge(m0 + 2500);
    for (int i = 0; i < case_triggers && trigger_pair(i) + 9 < 2500; i++) begin
      if (!trigger_seen[i]) fail($sformatf("no trig_out for trigger %0d at pair offset %0d", i, trigger_pair(i)));
    end
    note($sformatf("%0d events read in the first 2500 pairs after MBIST", events_read));
    @(negedge apb_clk);
    assert_resets(1, 0);
    #100;
    release_resets();
    note($sformatf("%0d triggers met a bank short of PRETRIG after the start, %0d after a free",
                   early_after_start, early_after_free));
    if (early_after_start < 1) fail("no trigger within PRETRIG pairs of a start");
    if (early_after_free < 1) fail("no trigger within PRETRIG pairs of a free");
  endtask

  // apb: registers, clamps, errors, LOST and coefficients
  task automatic test_apb();
    logic [31:0] patterns [4] = '{32'hFFFF_FEFF, 32'h0000_0000, 32'hA5A5_A4A5, 32'h5A5A_5A5A};
    logic [11:0] unmapped [10] = '{12'h03C, 12'h04C, 12'h050, 12'h05C, 12'h06C, 12'h070, 12'h07C, 12'h100,
                                   12'h800, 12'hFFC};
    logic [11:0] read_only [3] = '{REG_STATUS, REG_MBIST, REG_COEF_A};
    logic [31:0] images [10];
    logic [31:0] value;
    logic [31:0] previous_value;
    bit error;
    bit completed;
    bit found;
    int lost_index;
    reset_both();
    ready_mode = READY_HIGH;
    check_reset_values("reset values");

    // Write patterns to every register
    // CTRL gets the plain patterns, which keep MBIST_START clear, and every other register a
    // variant of its own, so that an alias between two registers shows.
    foreach (patterns[p]) begin
      foreach (writable[i]) apb_write_register(writable[i], patterns[p] ^ (32'h0101_0100 * i));
      foreach (writable[i]) apb_expect(writable[i], register_image(writable[i], patterns[p] ^ (32'h0101_0100 * i)),
                                       $sformatf("pattern %0d", p));
    end
    apb_write_register(REG_CTRL, CTRL_DEFAULT);
    note("every writable register holds its own patterns");

    // Clamp DELAY
    begin
      int delays [7] = '{0, 1, 511, 512, 513, 700, 1023};
      foreach (delays[i]) begin
        apb_write_register(REG_DELAY, delays[i]);
        apb_expect(REG_DELAY, (delays[i] > 512) ? 512 : delays[i], "DELAY clamp");
      end
    end

    // Ignore address bits 1:0
    apb_write_register(REG_DELAY | 12'h1, 32'd77);
    apb_expect(REG_DELAY | 12'h3, 32'd77, "DELAY through a byte address");

    // Read-only registers ignore writes
    foreach (read_only[i]) begin
      apb_read_register(read_only[i], previous_value);
      apb_write_register(read_only[i], 32'hFFFF_FFFF);
      apb_expect(read_only[i], previous_value, "read-only register after a write");
    end

    // Reject unmapped addresses
    foreach (writable[i]) apb_read_register(writable[i], images[i]);
    foreach (unmapped[i]) begin
      @(negedge apb_clk);
      apb_transfer(1'b0, unmapped[i], '0, value, error, completed);
      if (!completed || !error || value != 0) fail($sformatf("read of unmapped 0x%03h: slverr %0d data 0x%08h",
                                                          unmapped[i], error, value));
      @(negedge apb_clk);
      apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, value, error, completed);
      if (!completed || !error) fail($sformatf("write of unmapped 0x%03h without slverr", unmapped[i]));
    end
    foreach (writable[i]) apb_expect(writable[i], images[i], "after unmapped writes");
    note("unmapped addresses answer with slverr");

    // Count LOST, hold it after a stop, clear it
    start_stalled();
    wait_lost(3, found);
    if (!found) return;
    apb_write_register(REG_CTRL, case_config[9] & ~CTRL_ENABLE);
    wait_sample(20);
    apb_read_register(REG_STATUS, value);
    if (value[STATUS_RUNNING] || !value[STATUS_BANK0_FROZEN] || !value[STATUS_BANK1_FROZEN] || value[16:8] < 254) begin
      fail($sformatf("STATUS 0x%08h after a stop with the queue full", value));
    end
    apb_read_register(REG_LOST, previous_value);
    wait_sample(200);
    apb_expect(REG_LOST, previous_value, "LOST with the path stopped");
    if (previous_value < 3) fail($sformatf("LOST reads %0d with at least 3 lost triggers", previous_value));
    apb_write_register(REG_LOST, 32'h0000_1234);
    apb_expect(REG_LOST, 32'h0, "LOST after a write");
    note($sformatf("LOST counted %0d and cleared", previous_value));

    // Reset the sample domain between the loss of a trigger and its count
    // The case starts again with the reader still stalled, so every trigger after the first lost one
    // is lost too. A loss is decided at the push edge, six clocks after its pair, and counted one clock later.
    apb_write_register(REG_CTRL, case_config[9] | CTRL_ENABLE | CTRL_SYNC_START);
    send_pps(1);
    wait_lost(1, found);
    if (!found) return;
    lost_index = 0;
    while (lost_index < case_triggers && m0 + trigger_pair(lost_index) + 6 <= edge_count) lost_index++;
    if (lost_index >= case_triggers) begin
      fail("no trigger left to lose after the restart");
      return;
    end
    wait_edge(m0 + trigger_pair(lost_index) + 6);
    note($sformatf("sample reset as trigger %0d is lost at edge %0d", lost_index, edge_count));

    // Step off the falling edge, where the monitor judges the outputs in reset
    #1;
    assert_resets(1, 0);
    #99.5;
    release_resets();
    wait_sample(20);
    check_reset_values("after a sample reset at a lost trigger");
    allow_lost = 0;
    abandon_segment();

    // Compare coefficients after the short case
    reset_both();
    ready_mode = READY_HIGH;
    load_case("short");
    start_case(-1);
    wait_edge(m0 + 20);
    for (int k = 0; k < ORDER; k++) apb_expect(REG_COEF_A + 12'(4 * k), 32'h0, "COEF_A at the start");
    run_to_end(100000);
    finish_segment();
    check_coefficients();
  endtask

  // A read at edge e returns M(e - 3). The envelope of pair e - 4 is formed at edge e, and M after
  // that pair is M(e - 3).
  localparam int MEAN_LAG = 3;

  // A stop lands at one sample edge w of its CTRL write, and the pairs already in the pipeline may
  // or may not reach the mean, so the held value is M of a pair from w - 5 to w + 1.
  localparam int STOP_EARLY = 5;
  localparam int STOP_LATE = 1;

  // MFLOOR values that a level of 12 holds
  localparam logic [31:0] LEVEL_MFLOOR = 32'd200;
  localparam logic [31:0] LEVEL_MFLOOR_AGAIN = 32'd150;

  // Sample edges that bound each APB access
  longint access_setup_edge = 0;
  longint access_ready_edge = 0;
  longint apb_edge_before = 0;

  // The monitor sees apb_ready at the apb_clk edge after the one that raised it, so the edge count
  // of that earlier edge is kept.
  always @(posedge apb_clk) begin
    if (apb_sel && !apb_enable) access_setup_edge = edge_count;
    if (apb_ready) access_ready_edge = apb_edge_before;
    apb_edge_before = edge_count;
  end

  function automatic logic [11:0] noise_address(input int lane);
    return (lane == 0) ? REG_NOISE_A : REG_NOISE_B;
  endfunction

  function automatic string noise_name(input int lane);
    return (lane == 0) ? "NOISE_A" : "NOISE_B";
  endfunction

  function automatic logic [31:0] model_mean(input int lane, input longint offset);
    if (offset < 0) return '0;
    return (lane == 0) ? case_mean[offset][31:0] : case_mean[offset][63:32];
  endfunction

  // Check a mean against the model over a window of pair offsets
  // An offset before the start stands for the value held from the previous run.
  task automatic check_noise_window(input int lane, input logic [31:0] data, input longint first, input longint last,
                                    input logic [31:0] held, input string what, output int position);
    position = -1;
    if (last >= case_mean_lines) begin
      fail($sformatf("%s: pair offset %0d lies beyond the means of case %s", what, last, case_name));
      return;
    end
    for (longint k = last; k >= first; k--) begin
      if (k < 0 && data === held) position = int'(k - first);
      if (k >= 0 && data === model_mean(lane, k)) position = int'(k - first);
    end
    if (position < 0) begin
      fail($sformatf("%s: %s reads 0x%08h, the model gives 0x%08h to 0x%08h over pair offsets %0d to %0d", what,
                     noise_name(lane), data, (first < 0) ? held : model_mean(lane, first),
                     (last < 0) ? held : model_mean(lane, last), first, last));
    end
  endtask

  // Where running reads met the model
  int window_shortest = 0;
  int window_longest = 0;
  int match_earliest = 0;
  int match_latest = 0;

  // Read a mean while the case runs
  // The bench cannot see the sample edge at which the access reads, so it accepts M of every edge
  // from the setup phase's apb_clk edge to the apb_clk edge that raises apb_ready.
  task automatic check_noise_running(input int lane, input logic [31:0] held, input bit first_read);
    logic [31:0] data;
    longint first;
    longint last;
    int position;
    apb_read_register(noise_address(lane), data);
    first = access_setup_edge - MEAN_LAG - m0;
    last = access_ready_edge - MEAN_LAG - m0;
    check_noise_window(lane, data, first, last, held, $sformatf("case %s running", case_name), position);
    if (position < 0) return;
    if (first_read || last - first + 1 < window_shortest) window_shortest = int'(last - first + 1);
    if (first_read || last - first + 1 > window_longest) window_longest = int'(last - first + 1);
    if (first_read || position < match_earliest) match_earliest = position;
    if (first_read || position > match_latest) match_latest = position;
  endtask

  task automatic expect_noise(input logic [31:0] expected_a, input logic [31:0] expected_b, input string what);
    apb_expect(REG_NOISE_A, expected_a, what);
    apb_expect(REG_NOISE_B, expected_b, what);
  endtask

  // Start on a constant level of 12 with adaptation and triggers off
  // With W = 0 the residual is the input, the envelope rises to 1,152 over the first four pairs, and
  // every step of the mean from an MFLOOR of 129 to 216 rounds to zero, so M stays at MFLOOR.
  task automatic start_level();
    level_word = {12'h00C, 12'hFF4, 12'hFF4, 12'h00C};
    drive_mode = DRIVE_LEVEL;
    apb_write_register(REG_CTRL, CTRL_ENABLE);
    wait_sample(16);
  endtask

  // Clear ENABLE and wait until the path stops
  task automatic stop_noise_path(input logic [31:0] control, output longint first_edge, output longint last_edge);
    logic [31:0] status;
    int polls;
    apb_write_register(REG_CTRL, control & ~CTRL_ENABLE);
    first_edge = access_setup_edge;
    last_edge = access_ready_edge;
    polls = 0;
    do begin
      apb_read_register(REG_STATUS, status);
      polls++;
    end while (status[STATUS_RUNNING] && polls < 100);
    if (status[STATUS_RUNNING]) fail("path still running long after ENABLE was cleared");
    drive_mode = DRIVE_NOISE;
  endtask

  // Reset one domain or both at a falling apb_clk edge and read a mean in the first cycle after
  task automatic noise_after_reset(input int kind, input int lane, input logic [31:0] expected);
    @(negedge apb_clk);
    #0.5;
    assert_resets(kind != 1, kind != 0);
    #99.5;
    release_resets();
    first_access_read(noise_address(lane), expected, expected, kind != 1,
                      $sformatf("%s in the first cycle after the %s reset", noise_name(lane), reset_name(kind)));
  endtask

  // noise: envelope means at reset, at a start, while running, while stopped and after resets
  task automatic test_noise();
    logic [11:0] unlisted [11] = '{12'h03C, 12'h03F, 12'h04C, 12'h050, 12'h05C, 12'h06C, 12'h070, 12'h07C,
                                   12'h080, 12'h800, 12'hFFC};
    logic [31:0] patterns [2] = '{32'hFFFF_FFFF, 32'h0000_0000};
    logic [31:0] held [2];
    logic [31:0] value;
    longint first_edge;
    longint last_edge;
    longint next_note;
    int reads;
    int position;
    bit error;
    bit completed;
    reset_both();
    ready_mode = READY_HIGH;

    // Reset values
    expect_noise(32'h0, 32'h0, "after both resets");
    apb_write_register(REG_MFLOOR, LEVEL_MFLOOR);
    expect_noise(32'h0, 32'h0, "MFLOOR written before the first start");
    note("NOISE_A and NOISE_B read 0 after reset and keep it when MFLOOR is written");

    // First start on a level
    start_level();
    repeat (6) begin
      expect_noise(LEVEL_MFLOOR, LEVEL_MFLOOR, "first start on a level");
      wait_sample(20);
    end
    note($sformatf("both means hold MFLOOR %0d after the first start", LEVEL_MFLOOR));

    // Hold after a stop
    stop_noise_path(32'h0, first_edge, last_edge);
    wait_sample(200);
    expect_noise(LEVEL_MFLOOR, LEVEL_MFLOOR, "stopped on random data");

    // Arm the case, which MFLOOR alone must not load
    load_case("limit");
    configure_case(-1);
    expect_noise(LEVEL_MFLOOR, LEVEL_MFLOOR, "after the case configuration");
    segment_model = 1;
    bank_model_on = 1;
    expect_pps = 1;
    apb_write_register(REG_CTRL, case_config[9] | CTRL_ENABLE | CTRL_SYNC_START);
    expect_noise(LEVEL_MFLOOR, LEVEL_MFLOOR, "armed for 1PPS");

    // Run the case and compare every read with the model
    send_pps(1);
    note($sformatf("case %s started at edge %0d with MFLOOR 0x%07h", case_name, m0, case_config[4]));
    reads = 0;
    next_note = m0 + 1000;
    while (edge_count < m0 + 4000) begin
      check_noise_running(reads % 2, LEVEL_MFLOOR, reads == 0);
      reads++;
      if (edge_count >= next_note) begin
        note($sformatf("%0d reads agree with the model up to pair offset %0d", reads, edge_count - m0));
        next_note += 1000;
      end
    end
    note($sformatf("windows of %0d to %0d pairs, the earliest matching pair %0d to %0d pairs into them",
                   window_shortest, window_longest, match_earliest, match_latest));

    // Stop while both means still fall
    stop_noise_path(case_config[9], first_edge, last_edge);
    for (int lane = 0; lane < 2; lane++) begin
      apb_read_register(noise_address(lane), held[lane]);
      check_noise_window(lane, held[lane], first_edge - STOP_EARLY - m0, last_edge + STOP_LATE - m0, LEVEL_MFLOOR,
                         "after the stop", position);
    end
    abandon_segment();
    drive_mode = DRIVE_NOISE;
    note($sformatf("stopped at pair offset %0d to %0d, NOISE_A 0x%07h, NOISE_B 0x%07h", first_edge - m0,
                   last_edge - m0, held[0], held[1]));
    wait_sample(300);
    expect_noise(held[0], held[1], "stopped on random data after the case");

    // Hold through MBIST
    apb_write_register(REG_CTRL, (case_config[9] & ~CTRL_ENABLE) | CTRL_MBIST_START);
    wait_sample(100);
    expect_noise(held[0], held[1], "in MBIST");
    wait_mbist_done(12000, "MBIST with the path stopped");
    expect_noise(held[0], held[1], "after MBIST");
    note("both means held while stopped and through MBIST");

    // Reload MFLOOR at the next start
    apb_write_register(REG_MFLOOR, LEVEL_MFLOOR_AGAIN);
    expect_noise(held[0], held[1], "MFLOOR written while stopped");
    start_level();
    expect_noise(LEVEL_MFLOOR_AGAIN, LEVEL_MFLOOR_AGAIN, "second start on a level");
    note($sformatf("the next start loaded MFLOOR %0d", LEVEL_MFLOOR_AGAIN));

    // Ignore writes, without apb_slverr
    for (int lane = 0; lane < 2; lane++) begin
      foreach (patterns[p]) begin
        @(negedge apb_clk);
        apb_transfer(1'b1, noise_address(lane), patterns[p], value, error, completed);
        if (!completed || error) fail($sformatf("write of 0x%08h to %s: completed %0d slverr %0d", patterns[p],
                                                noise_name(lane), completed, error));
      end
    end
    expect_noise(LEVEL_MFLOOR_AGAIN, LEVEL_MFLOOR_AGAIN, "after writes");
    apb_expect(REG_NOISE_A | 12'h1, LEVEL_MFLOOR_AGAIN, "NOISE_A through a byte address");
    apb_expect(REG_NOISE_B | 12'h3, LEVEL_MFLOOR_AGAIN, "NOISE_B through a byte address");
    note("writes to NOISE_A and NOISE_B are ignored without apb_slverr");

    // Read in the first cycle after an APB reset
    for (int lane = 0; lane < 2; lane++) noise_after_reset(1, lane, LEVEL_MFLOOR_AGAIN);
    note("the first reads after APB resets return the running means");

    // Read in the first cycle after a sample reset, then after both
    noise_after_reset(0, 0, 32'h0);
    wait_sample(8);
    expect_noise(32'h0, 32'h0, "after the sample reset");
    apb_write_register(REG_MFLOOR, LEVEL_MFLOOR);
    apb_write_register(REG_CTRL, CTRL_ENABLE | CTRL_SYNC_START);
    wait_sample(40);
    expect_noise(32'h0, 32'h0, "armed for 1PPS after the sample reset");
    start_level();
    expect_noise(LEVEL_MFLOOR, LEVEL_MFLOOR, "start after the sample reset");
    noise_after_reset(2, 1, 32'h0);
    wait_sample(8);
    expect_noise(32'h0, 32'h0, "after both resets");
    note("the first reads after sample and both resets return 0");

    // Keep apb_slverr on unlisted addresses
    foreach (unlisted[i]) begin
      @(negedge apb_clk);
      apb_transfer(1'b0, unlisted[i], '0, value, error, completed);
      if (!completed || !error || value != 0) fail($sformatf("read of unlisted 0x%03h: slverr %0d data 0x%08h",
                                                          unlisted[i], error, value));
      @(negedge apb_clk);
      apb_transfer(1'b1, unlisted[i], 32'hFFFF_FFFF, value, error, completed);
      if (!completed || !error) fail($sformatf("write of unlisted 0x%03h without slverr", unlisted[i]));
    end
    expect_noise(32'h0, 32'h0, "after unlisted writes");
    note("unlisted addresses next to the means still answer with slverr");
  endtask

  // Run selection
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    test_name = test;
    #1;
    note($sformatf("sample clock %0.3f ns, cases from %s", sample_period, case_dir));
    case (test)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "delays": test_delays();
      "windows": test_windows();
      "ramp": test_ramp();
      "full": test_full();
      "resets": test_resets();
      "mbist": test_mbist();
      "mbist_stuck": test_mbist_stuck();
      "pps": test_pps();
      "settle": test_settle();
      "apb": begin
        test_apb();
        test_noise();
      end
      "noise": test_noise();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
