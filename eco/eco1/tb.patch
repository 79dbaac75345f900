diff -ruN a/tb/radio_trigger_tb.sv b/tb/radio_trigger_tb.sv
--- a/tb/radio_trigger_tb.sv
+++ b/tb/radio_trigger_tb.sv
@@ -15,6 +15,7 @@
   localparam int EVENT_CLOCKS_GOAL = 2060;
   localparam int FILL_PAIRS = 320;
   localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
+  localparam int MEAN_TAIL = 1024;
 
   // A freed bank may start recording a few pairs either side of the taking edge, as the
   // readout and the recording pipeline see the free at different stages.
@@ -28,6 +29,10 @@
 
   `include "tb/radio_trigger_harness.svh"
 
+  // Envelope mean registers
+  localparam logic [11:0] REG_NOISE_A = 12'h034;
+  localparam logic [11:0] REG_NOISE_B = 12'h038;
+
   longint edge_count = 0;
 
   always @(posedge sample_clk) begin
@@ -78,7 +83,9 @@
   logic [47:0] case_adc [MAX_PAIRS];
   logic [47:0] case_residual [MAX_PAIRS];
   logic [63:0] case_trigger_words [MAX_TRIGGERS];
+  logic [63:0] case_mean [MAX_PAIRS + MEAN_TAIL];
   int case_pairs = 0;
+  int case_mean_lines = 0;
   int case_triggers = 0;
   int trigger_at [longint];
 
@@ -101,6 +108,7 @@
     require_file({base, ".adc"});
     require_file({base, ".res"});
     require_file({base, ".trg"});
+    require_file({base, ".mean"});
     $readmemh({base, ".cfg"}, case_config);
     case_name = name;
     case_pairs = int'(case_config[10]);
@@ -117,6 +125,8 @@
     $readmemh({base, ".adc"}, case_adc, 0, case_pairs - 1);
     $readmemh({base, ".res"}, case_residual, 0, case_pairs - 1);
     $readmemh({base, ".trg"}, case_trigger_words, 0, (case_triggers > 0 ? case_triggers : 1) - 1);
+    case_mean_lines = case_pairs + MEAN_TAIL;
+    $readmemh({base, ".mean"}, case_mean, 0, case_mean_lines - 1);
 
     // Index triggers by pair offset
     trigger_at.delete();
@@ -148,12 +158,13 @@
   endfunction
 
   // Input drive state
-  typedef enum int {DRIVE_ZERO, DRIVE_CASE, DRIVE_RANDOM, DRIVE_NOISE} drive_mode_t;
+  typedef enum int {DRIVE_ZERO, DRIVE_CASE, DRIVE_RANDOM, DRIVE_NOISE, DRIVE_LEVEL} drive_mode_t;
   typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_BURST, READY_AFTER_VALID} ready_mode_t;
 
   drive_mode_t drive_mode = DRIVE_ZERO;
   ready_mode_t ready_mode = READY_LOW;
   longint stream_base = 0;
+  logic [47:0] level_word = '0;
   logic [47:0] driven_history [HISTORY_MASK + 1];
   bit pps_request = 0;
   bit pps_request_start = 0;
@@ -657,6 +668,7 @@
         else word = '0;
       end
       DRIVE_RANDOM, DRIVE_NOISE: word = {16'($urandom), $urandom};
+      DRIVE_LEVEL: word = level_word;
       default: word = '0;
     endcase
     {adc_b_sample1, adc_b_sample0, adc_a_sample1, adc_a_sample0} = word;
@@ -888,6 +900,8 @@
     apb_expect(REG_STATUS, 32'h0, what);
     apb_expect(REG_LOST, 32'h0, what);
     apb_expect(REG_MBIST, 32'h0, what);
+    apb_expect(REG_NOISE_A, 32'h0, what);
+    apb_expect(REG_NOISE_B, 32'h0, what);
     for (int k = 0; k < ORDER; k++) begin
       apb_expect(REG_COEF_A + 12'(4 * k), 32'h0, what);
       apb_expect(REG_COEF_B + 12'(4 * k), 32'h0, what);
@@ -1754,7 +1768,7 @@
   // apb: registers, clamps, errors, LOST and coefficients
   task automatic test_apb();
     logic [31:0] patterns [4] = '{32'hFFFF_FEFF, 32'h0000_0000, 32'hA5A5_A4A5, 32'h5A5A_5A5A};
-    logic [11:0] unmapped [10] = '{12'h034, 12'h038, 12'h03C, 12'h050, 12'h05C, 12'h070, 12'h07C, 12'h100,
+    logic [11:0] unmapped [10] = '{12'h03C, 12'h04C, 12'h050, 12'h05C, 12'h06C, 12'h070, 12'h07C, 12'h100,
                                    12'h800, 12'hFFC};
     logic [11:0] read_only [3] = '{REG_STATUS, REG_MBIST, REG_COEF_A};
     logic [31:0] images [10];
@@ -1869,6 +1883,270 @@
     check_coefficients();
   endtask
 
+  // A read at edge e returns M(e - 3). The envelope of pair e - 4 is formed at edge e, and M after
+  // that pair is M(e - 3).
+  localparam int MEAN_LAG = 3;
+
+  // A stop lands at one sample edge w of its CTRL write, and the pairs already in the pipeline may
+  // or may not reach the mean, so the held value is M of a pair from w - 5 to w + 1.
+  localparam int STOP_EARLY = 5;
+  localparam int STOP_LATE = 1;
+
+  // MFLOOR values that a level of 12 holds
+  localparam logic [31:0] LEVEL_MFLOOR = 32'd200;
+  localparam logic [31:0] LEVEL_MFLOOR_AGAIN = 32'd150;
+
+  // Sample edges that bound each APB access
+  longint access_setup_edge = 0;
+  longint access_ready_edge = 0;
+  longint apb_edge_before = 0;
+
+  // The monitor sees apb_ready at the apb_clk edge after the one that raised it, so the edge count
+  // of that earlier edge is kept.
+  always @(posedge apb_clk) begin
+    if (apb_sel && !apb_enable) access_setup_edge = edge_count;
+    if (apb_ready) access_ready_edge = apb_edge_before;
+    apb_edge_before = edge_count;
+  end
+
+  function automatic logic [11:0] noise_address(input int lane);
+    return (lane == 0) ? REG_NOISE_A : REG_NOISE_B;
+  endfunction
+
+  function automatic string noise_name(input int lane);
+    return (lane == 0) ? "NOISE_A" : "NOISE_B";
+  endfunction
+
+  function automatic logic [31:0] model_mean(input int lane, input longint offset);
+    if (offset < 0) return '0;
+    return (lane == 0) ? case_mean[offset][31:0] : case_mean[offset][63:32];
+  endfunction
+
+  // Check a mean against the model over a window of pair offsets
+  // An offset before the start stands for the value held from the previous run.
+  task automatic check_noise_window(input int lane, input logic [31:0] data, input longint first, input longint last,
+                                    input logic [31:0] held, input string what, output int position);
+    position = -1;
+    if (last >= case_mean_lines) begin
+      fail($sformatf("%s: pair offset %0d lies beyond the means of case %s", what, last, case_name));
+      return;
+    end
+    for (longint k = last; k >= first; k--) begin
+      if (k < 0 && data === held) position = int'(k - first);
+      if (k >= 0 && data === model_mean(lane, k)) position = int'(k - first);
+    end
+    if (position < 0) begin
+      fail($sformatf("%s: %s reads 0x%08h, the model gives 0x%08h to 0x%08h over pair offsets %0d to %0d", what,
+                     noise_name(lane), data, (first < 0) ? held : model_mean(lane, first),
+                     (last < 0) ? held : model_mean(lane, last), first, last));
+    end
+  endtask
+
+  // Where running reads met the model
+  int window_shortest = 0;
+  int window_longest = 0;
+  int match_earliest = 0;
+  int match_latest = 0;
+
+  // Read a mean while the case runs
+  // The bench cannot see the sample edge at which the access reads, so it accepts M of every edge
+  // from the setup phase's apb_clk edge to the apb_clk edge that raises apb_ready.
+  task automatic check_noise_running(input int lane, input logic [31:0] held, input bit first_read);
+    logic [31:0] data;
+    longint first;
+    longint last;
+    int position;
+    apb_read_register(noise_address(lane), data);
+    first = access_setup_edge - MEAN_LAG - m0;
+    last = access_ready_edge - MEAN_LAG - m0;
+    check_noise_window(lane, data, first, last, held, $sformatf("case %s running", case_name), position);
+    if (position < 0) return;
+    if (first_read || last - first + 1 < window_shortest) window_shortest = int'(last - first + 1);
+    if (first_read || last - first + 1 > window_longest) window_longest = int'(last - first + 1);
+    if (first_read || position < match_earliest) match_earliest = position;
+    if (first_read || position > match_latest) match_latest = position;
+  endtask
+
+  task automatic expect_noise(input logic [31:0] expected_a, input logic [31:0] expected_b, input string what);
+    apb_expect(REG_NOISE_A, expected_a, what);
+    apb_expect(REG_NOISE_B, expected_b, what);
+  endtask
+
+  // Start on a constant level of 12 with adaptation and triggers off
+  // With W = 0 the residual is the input, the envelope rises to 1,152 over the first four pairs, and
+  // every step of the mean from an MFLOOR of 129 to 216 rounds to zero, so M stays at MFLOOR.
+  task automatic start_level();
+    level_word = {12'h00C, 12'hFF4, 12'hFF4, 12'h00C};
+    drive_mode = DRIVE_LEVEL;
+    apb_write_register(REG_CTRL, CTRL_ENABLE);
+    wait_sample(16);
+  endtask
+
+  // Clear ENABLE and wait until the path stops
+  task automatic stop_noise_path(input logic [31:0] control, output longint first_edge, output longint last_edge);
+    logic [31:0] status;
+    int polls;
+    apb_write_register(REG_CTRL, control & ~CTRL_ENABLE);
+    first_edge = access_setup_edge;
+    last_edge = access_ready_edge;
+    polls = 0;
+    do begin
+      apb_read_register(REG_STATUS, status);
+      polls++;
+    end while (status[STATUS_RUNNING] && polls < 100);
+    if (status[STATUS_RUNNING]) fail("path still running long after ENABLE was cleared");
+    drive_mode = DRIVE_NOISE;
+  endtask
+
+  // Reset one domain or both at a falling apb_clk edge and read a mean in the first cycle after
+  task automatic noise_after_reset(input int kind, input int lane, input logic [31:0] expected);
+    @(negedge apb_clk);
+    #0.5;
+    assert_resets(kind != 1, kind != 0);
+    #99.5;
+    release_resets();
+    first_access_read(noise_address(lane), expected, expected, kind != 1,
+                      $sformatf("%s in the first cycle after the %s reset", noise_name(lane), reset_name(kind)));
+  endtask
+
+  // noise: envelope means at reset, at a start, while running, while stopped and after resets
+  task automatic test_noise();
+    logic [11:0] unlisted [11] = '{12'h03C, 12'h03F, 12'h04C, 12'h050, 12'h05C, 12'h06C, 12'h070, 12'h07C,
+                                   12'h080, 12'h800, 12'hFFC};
+    logic [31:0] patterns [2] = '{32'hFFFF_FFFF, 32'h0000_0000};
+    logic [31:0] held [2];
+    logic [31:0] value;
+    longint first_edge;
+    longint last_edge;
+    longint next_note;
+    int reads;
+    int position;
+    bit error;
+    bit completed;
+    reset_both();
+    ready_mode = READY_HIGH;
+
+    // Reset values
+    expect_noise(32'h0, 32'h0, "after both resets");
+    apb_write_register(REG_MFLOOR, LEVEL_MFLOOR);
+    expect_noise(32'h0, 32'h0, "MFLOOR written before the first start");
+    note("NOISE_A and NOISE_B read 0 after reset and keep it when MFLOOR is written");
+
+    // First start on a level
+    start_level();
+    repeat (6) begin
+      expect_noise(LEVEL_MFLOOR, LEVEL_MFLOOR, "first start on a level");
+      wait_sample(20);
+    end
+    note($sformatf("both means hold MFLOOR %0d after the first start", LEVEL_MFLOOR));
+
+    // Hold after a stop
+    stop_noise_path(32'h0, first_edge, last_edge);
+    wait_sample(200);
+    expect_noise(LEVEL_MFLOOR, LEVEL_MFLOOR, "stopped on random data");
+
+    // Arm the case, which MFLOOR alone must not load
+    load_case("limit");
+    configure_case(-1);
+    expect_noise(LEVEL_MFLOOR, LEVEL_MFLOOR, "after the case configuration");
+    segment_model = 1;
+    bank_model_on = 1;
+    expect_pps = 1;
+    apb_write_register(REG_CTRL, case_config[9] | CTRL_ENABLE | CTRL_SYNC_START);
+    expect_noise(LEVEL_MFLOOR, LEVEL_MFLOOR, "armed for 1PPS");
+
+    // Run the case and compare every read with the model
+    send_pps(1);
+    note($sformatf("case %s started at edge %0d with MFLOOR 0x%07h", case_name, m0, case_config[4]));
+    reads = 0;
+    next_note = m0 + 1000;
+    while (edge_count < m0 + 4000) begin
+      check_noise_running(reads % 2, LEVEL_MFLOOR, reads == 0);
+      reads++;
+      if (edge_count >= next_note) begin
+        note($sformatf("%0d reads agree with the model up to pair offset %0d", reads, edge_count - m0));
+        next_note += 1000;
+      end
+    end
+    note($sformatf("windows of %0d to %0d pairs, the earliest matching pair %0d to %0d pairs into them",
+                   window_shortest, window_longest, match_earliest, match_latest));
+
+    // Stop while both means still fall
+    stop_noise_path(case_config[9], first_edge, last_edge);
+    for (int lane = 0; lane < 2; lane++) begin
+      apb_read_register(noise_address(lane), held[lane]);
+      check_noise_window(lane, held[lane], first_edge - STOP_EARLY - m0, last_edge + STOP_LATE - m0, LEVEL_MFLOOR,
+                         "after the stop", position);
+    end
+    abandon_segment();
+    drive_mode = DRIVE_NOISE;
+    note($sformatf("stopped at pair offset %0d to %0d, NOISE_A 0x%07h, NOISE_B 0x%07h", first_edge - m0,
+                   last_edge - m0, held[0], held[1]));
+    wait_sample(300);
+    expect_noise(held[0], held[1], "stopped on random data after the case");
+
+    // Hold through MBIST
+    apb_write_register(REG_CTRL, (case_config[9] & ~CTRL_ENABLE) | CTRL_MBIST_START);
+    wait_sample(100);
+    expect_noise(held[0], held[1], "in MBIST");
+    wait_mbist_done(12000, "MBIST with the path stopped");
+    expect_noise(held[0], held[1], "after MBIST");
+    note("both means held while stopped and through MBIST");
+
+    // Reload MFLOOR at the next start
+    apb_write_register(REG_MFLOOR, LEVEL_MFLOOR_AGAIN);
+    expect_noise(held[0], held[1], "MFLOOR written while stopped");
+    start_level();
+    expect_noise(LEVEL_MFLOOR_AGAIN, LEVEL_MFLOOR_AGAIN, "second start on a level");
+    note($sformatf("the next start loaded MFLOOR %0d", LEVEL_MFLOOR_AGAIN));
+
+    // Ignore writes, without apb_slverr
+    for (int lane = 0; lane < 2; lane++) begin
+      foreach (patterns[p]) begin
+        @(negedge apb_clk);
+        apb_transfer(1'b1, noise_address(lane), patterns[p], value, error, completed);
+        if (!completed || error) fail($sformatf("write of 0x%08h to %s: completed %0d slverr %0d", patterns[p],
+                                                noise_name(lane), completed, error));
+      end
+    end
+    expect_noise(LEVEL_MFLOOR_AGAIN, LEVEL_MFLOOR_AGAIN, "after writes");
+    apb_expect(REG_NOISE_A | 12'h1, LEVEL_MFLOOR_AGAIN, "NOISE_A through a byte address");
+    apb_expect(REG_NOISE_B | 12'h3, LEVEL_MFLOOR_AGAIN, "NOISE_B through a byte address");
+    note("writes to NOISE_A and NOISE_B are ignored without apb_slverr");
+
+    // Read in the first cycle after an APB reset
+    for (int lane = 0; lane < 2; lane++) noise_after_reset(1, lane, LEVEL_MFLOOR_AGAIN);
+    note("the first reads after APB resets return the running means");
+
+    // Read in the first cycle after a sample reset, then after both
+    noise_after_reset(0, 0, 32'h0);
+    wait_sample(8);
+    expect_noise(32'h0, 32'h0, "after the sample reset");
+    apb_write_register(REG_MFLOOR, LEVEL_MFLOOR);
+    apb_write_register(REG_CTRL, CTRL_ENABLE | CTRL_SYNC_START);
+    wait_sample(40);
+    expect_noise(32'h0, 32'h0, "armed for 1PPS after the sample reset");
+    start_level();
+    expect_noise(LEVEL_MFLOOR, LEVEL_MFLOOR, "start after the sample reset");
+    noise_after_reset(2, 1, 32'h0);
+    wait_sample(8);
+    expect_noise(32'h0, 32'h0, "after both resets");
+    note("the first reads after sample and both resets return 0");
+
+    // Keep apb_slverr on unlisted addresses
+    foreach (unlisted[i]) begin
+      @(negedge apb_clk);
+      apb_transfer(1'b0, unlisted[i], '0, value, error, completed);
+      if (!completed || !error || value != 0) fail($sformatf("read of unlisted 0x%03h: slverr %0d data 0x%08h",
+                                                          unlisted[i], error, value));
+      @(negedge apb_clk);
+      apb_transfer(1'b1, unlisted[i], 32'hFFFF_FFFF, value, error, completed);
+      if (!completed || !error) fail($sformatf("write of unlisted 0x%03h without slverr", unlisted[i]));
+    end
+    expect_noise(32'h0, 32'h0, "after unlisted writes");
+    note("unlisted addresses next to the means still answer with slverr");
+  endtask
+
   // Run selection
   initial begin
     string test;
@@ -1891,7 +2169,11 @@
       "mbist_stuck": test_mbist_stuck();
       "pps": test_pps();
       "settle": test_settle();
-      "apb": test_apb();
+      "apb": begin
+        test_apb();
+        test_noise();
+      end
+      "noise": test_noise();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
