// Coincidence trigger and trace banks

module coincidence (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,

  // Pair at stage 5
  input  logic        stage_valid,
  input  logic [1:0]  cross_a,
  input  logic [1:0]  cross_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [25:0] env_a0,
  input  logic [25:0] env_a1,
  input  logic [25:0] env_b0,
  input  logic [25:0] env_b1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] stamp,
  input  logic        pps_seen,

  // Configuration
  input  logic [5:0]  cfg_window,
  input  logic [15:0] cfg_deadtime,
  input  logic [8:0]  pretrig,
  input  logic        config_write,

  // Event queue push, stage 6
  input  logic        queue_full,
  output logic        push,
  output logic [47:0] push_entry,

  // Trace write of the pair at stage 6
  output logic        rec_write,
  output logic        rec_bank,
  output logic [8:0]  rec_addr,

  // Trace banks
  output logic [1:0]  bank_frozen,
  output logic [8:0]  bank_base0,
  output logic [8:0]  bank_base1,
  input  logic [1:0]  bank_free,
  output logic        post_recording,
  input  logic        flush,

  // Trigger outputs
  output logic        trig_out,
  output logic        lost_pulse
);

  logic [5:0]  window_copy [5];
  logic [15:0] deadtime_copy [6];
  logic [5:0]  config_pending;
  logic        window_clk;
  logic [5:0]  window;
  logic [30:0] reach;
  logic        wide;
  logic [30:0] history_a;
  logic [30:0] history_b;
  logic        history_load;
  logic        history_clk;
  logic        near_a0;
  logic        near_b0;
  logic        near_a1;
  logic        near_b1;
  logic        fire0;
  logic        fire1;

  logic [15:0] dead_count;
  logic        live;
  logic        trigger;
  logic        accept;
  logic        lost;
  logic        lost_flag;

  logic [12:0] level_a;
  logic [12:0] level_b;
  logic [12:0] level;
  logic [11:0] peak;

  logic [1:0]  bank_held;
  logic        recording;
  logic        record_bank;
  logic [8:0]  recorded;
  logic        pretrig_reached;
  logic [8:0]  post_left;
  logic [8:0]  write_addr;
  logic        pair_bank;
  logic [8:0]  pair_recorded;
  logic        write_pair;
  logic        eligible;
  logic        capture;
  logic [8:0]  post_length;
  logic [8:0]  capture_base;
  logic [1:0]  freeze;
  logic        recording_next;
  logic        record_bank_next;
  logic        post_recording_next;
  logic [8:0]  recorded_next;
  logic [8:0]  post_left_next;

  logic        transport;

  // Move the window and dead time copies for six clocks after a configuration write
  // Pair j is decided between edges j + 5 and j + 6, so WINDOW passes five copies and the mask,
  // and DEADTIME six copies, to act from the pair after the write. Both registers change only at
  // a configuration write and the copies reset to their reset values, so no other clock is needed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_pending <= 6'h0;
    end else begin
      config_pending <= {config_pending[4:0], config_write};
    end
  end

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (|config_pending),
    .test_enable(test_scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++) begin
        window_copy[s] <= 6'd8;
      end
      for (int s = 0; s < 6; s++) begin
        deadtime_copy[s] <= 16'd512;
      end
    end else begin
      window_copy[0] <= cfg_window;
      for (int s = 1; s < 5; s++) begin
        window_copy[s] <= window_copy[s - 1];
      end
      deadtime_copy[0] <= cfg_deadtime;
      for (int s = 1; s < 6; s++) begin
        deadtime_copy[s] <= deadtime_copy[s - 1];
      end
    end
  end

  // Clamp the window to 1..32
  always_comb begin
    if (window_copy[4] == 6'd0) begin
      window = 6'd1;
    end else if (window_copy[4] > 6'd32) begin
      window = 6'd32;
    end else begin
      window = window_copy[4];
    end
  end

  // Mark history samples inside the window
  // Bit k of a history is sample 2j-1-k. For sample0 the window reaches back W-1 samples, so bit k
  // counts when k < W-1. For sample1 it reaches one sample less. The mask is the sixth register
  // behind cfg_window.
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      reach <= 31'h7F;
      wide  <= 1'b1;
    end else begin
      for (int k = 0; k < 31; k++) begin
        reach[k] <= (k < int'(window) - 1);
      end
      wide <= (window > 6'd1);
    end
  end

  // Find coincidences of both samples
  assign near_a0 = cross_a[0] | (|(history_a & reach));
  assign near_b0 = cross_b[0] | (|(history_b & reach));
  assign near_a1 = cross_a[1] | (cross_a[0] & wide) | (|(history_a & (reach >> 1)));
  assign near_b1 = cross_b[1] | (cross_b[0] & wide) | (|(history_b & (reach >> 1)));

  assign fire0 = (cross_a[0] & near_b0) | (cross_b[0] & near_a0);
  assign fire1 = (cross_a[1] & near_b1) | (cross_b[1] & near_a1);

  // Stop the histories while they are clear
  // A clear history stays clear until a valid pair brings a crossing, so it only has to load
  // while a bit is set or a crossing arrives.
  assign history_load = (|history_a) | (|history_b) | (stage_valid & ((|cross_a) | (|cross_b)));

  clock_gate u_history_gate (
    .clk        (clk),
    .enable     (history_load),
    .test_enable(test_scan_en),
    .gated_clk  (history_clk)
  );

  // Shift crossings into the histories
  // A pair outside the run clears them, so crossings before the start count as absent.
  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_a <= 31'h0;
      history_b <= 31'h0;
    end else if (stage_valid) begin
      history_a <= {history_a[28:0], cross_a[0], cross_a[1]};
      history_b <= {history_b[28:0], cross_b[0], cross_b[1]};
    end else begin
      history_a <= 31'h0;
      history_b <= 31'h0;
    end
  end

  // Decide the trigger
  assign trigger = stage_valid & (fire0 | fire1) & live;
  assign accept  = trigger & ~queue_full;
  assign lost    = trigger & queue_full;

  // Count the dead time in pairs
  // live is the registered form of dead_count == 0, to keep the compare off the decision path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dead_count <= 16'h0;
      live       <= 1'b1;
    end else if (trigger) begin
      dead_count <= deadtime_copy[5];
      live       <= (deadtime_copy[5] == 16'h0);
    end else if (dead_count != 16'h0) begin
      dead_count <= dead_count - 16'd1;
      live       <= (dead_count == 16'd1);
    end
  end

  // Take the peak at the trigger sample
  // E >> 13 keeps bits 25:13, so the larger envelope is found on those bits alone.
  assign level_a = fire0 ? env_a0[25:13] : env_a1[25:13];
  assign level_b = fire0 ? env_b0[25:13] : env_b1[25:13];
  assign level   = (level_a > level_b) ? level_a : level_b;
  assign peak    = level[12] ? 12'hFFF : level[11:0];

  // Choose the bank for this pair
  // Without a recording bank, bank 0 takes the pair if it is free, else bank 1. A bank freed by the
  // readout in this clock is already free here.
  assign bank_held     = bank_frozen & ~bank_free;
  assign pair_bank     = recording ? record_bank : bank_held[0];
  assign pair_recorded = recording ? recorded : 9'd0;
  assign write_pair    = stage_valid & (recording | ~bank_held[0] | ~bank_held[1]);
  assign eligible      = write_pair & ~post_recording & (recording ? pretrig_reached : (pretrig == 9'd0));
  assign capture       = accept & eligible;

  // Plan the frozen window
  // The bank holds pairs j-PRETRIG to j-PRETRIG+511, so 511-PRETRIG pairs follow the trigger.
  assign post_length  = ~pretrig;
  assign capture_base = write_addr - pretrig;

  // Step the recording bank
  always_comb begin
    freeze              = 2'b00;
    recording_next      = recording;
    record_bank_next    = record_bank;
    post_recording_next = post_recording;
    recorded_next       = recorded;
    post_left_next      = post_left;

    if (!write_pair) begin
      // A pair outside the run ends recording. A cut post-trigger trace is frozen as it stands, so
      // that its queued event still owns the bank.
      if (post_recording) begin
        freeze[record_bank] = 1'b1;
      end
      recording_next      = 1'b0;
      post_recording_next = 1'b0;
    end else if (capture && post_length == 9'd0) begin
      freeze[pair_bank]   = 1'b1;
      recording_next      = 1'b0;
      post_recording_next = 1'b0;
    end else if (capture) begin
      recording_next      = 1'b1;
      record_bank_next    = pair_bank;
      post_recording_next = 1'b1;
      post_left_next      = post_length;
    end else if (post_recording) begin
      post_left_next = post_left - 9'd1;
      if (post_left == 9'd1) begin
        freeze[record_bank] = 1'b1;
        recording_next      = 1'b0;
        post_recording_next = 1'b0;
      end
    end else begin
      recording_next   = 1'b1;
      record_bank_next = pair_bank;
      if (pair_recorded != 9'h1FF) begin
        recorded_next = pair_recorded + 9'd1;
      end else begin
        recorded_next = pair_recorded;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recording      <= 1'b0;
      record_bank    <= 1'b0;
      post_recording <= 1'b0;
      recorded       <= 9'd0;
      post_left      <= 9'd0;
    end else if (flush) begin
      recording      <= 1'b0;
      post_recording <= 1'b0;
    end else begin
      recording      <= recording_next;
      record_bank    <= record_bank_next;
      post_recording <= post_recording_next;
      recorded       <= recorded_next;
      post_left      <= post_left_next;
    end
  end

  // Compare the recorded length ahead of the next decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pretrig_reached <= 1'b0;
    end else begin
      pretrig_reached <= (recorded_next >= pretrig);
    end
  end

  // Freeze and free the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_frozen <= 2'b00;
    end else if (flush) begin
      bank_frozen <= 2'b00;
    end else begin
      bank_frozen <= (bank_frozen & ~bank_free) | freeze;
    end
  end

  // Keep the oldest address of each captured bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_base0 <= 9'd0;
      bank_base1 <= 9'd0;
    end else if (capture && !pair_bank) begin
      bank_base0 <= capture_base;
    end else if (capture && pair_bank) begin
      bank_base1 <= capture_base;
    end
  end

  // Register the trace write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_write  <= 1'b0;
      rec_bank   <= 1'b0;
      rec_addr   <= 9'd0;
      write_addr <= 9'd0;
    end else begin
      rec_write <= write_pair & ~flush;
      if (write_pair) begin
        rec_bank   <= pair_bank;
        rec_addr   <= write_addr;
        write_addr <= write_addr + 9'd1;
      end
    end
  end

  // Push the event
  // C is even, so the stamp of sample1 is C with bit 0 set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push       <= 1'b0;
      push_entry <= 48'h0;
    end else begin
      push              <= accept;
      push_entry[31:0]  <= stamp | {31'h0, ~fire0};
      push_entry[43:32] <= peak;
      push_entry[44]    <= capture;
      push_entry[45]    <= capture & pair_bank;
      push_entry[46]    <= pps_seen;
      push_entry[47]    <= lost_flag;
    end
  end

  // Count lost triggers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pulse <= 1'b0;
      lost_flag  <= 1'b0;
    end else begin
      lost_pulse <= lost;
      if (lost) begin
        lost_flag <= 1'b1;
      end else if (accept) begin
        lost_flag <= 1'b0;
      end
    end
  end

  // Carry the trigger to the east edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport <= 1'b0;
      trig_out  <= 1'b0;
    end else begin
      transport <= push;
      trig_out  <= transport;
    end
  end

endmodule
