// Run control

module run_control (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration
  input  logic        cfg_enable,
  input  logic        cfg_sync_start,
  input  logic [15:0] cfg_settle,
  input  logic [9:0]  cfg_delay,
  input  logic [8:0]  cfg_pretrig,

  // Events that start and stop the path
  input  logic        pps_start,
  input  logic        mbist_start_hold,
  input  logic        mbist_active,
  input  logic        post_recording,

  // Qualifiers of the pair captured at the next edge
  output logic        run,
  output logic        start,
  output logic        settled,
  output logic [9:0]  delay,
  output logic [8:0]  pretrig,

  // Pair at stage 5
  input  logic        pair_valid,
  output logic        stage_valid,
  output logic        stop,

  // Status
  output logic        running,
  output logic        running_settled
);

  logic        settle_zero;
  logic [15:0] settle_left;
  logic [5:0]  start_stage;
  logic [5:0]  disabled_stage;
  logic        stop_request;

  // Start at the next pair
  assign settle_zero = (cfg_settle == 16'h0);
  assign start       = ~running & cfg_enable & ~mbist_start_hold & (~cfg_sync_start | pps_start);
  assign run         = (running & ~stop) | start;
  assign settled     = start ? settle_zero : (settle_left == 16'h0);

  // Count the settling pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_left <= 16'h0;
    end else if (start) begin
      settle_left <= settle_zero ? 16'h0 : cfg_settle - 16'd1;
    end else if (running && settle_left != 16'h0) begin
      settle_left <= settle_left - 16'd1;
    end
  end

  // Hold delay and pre-trigger length while running
  // The copies follow the registers while stopped and in the clock of a stop, so the lanes see the
  // start value in the clock before m0, also when ENABLE arrives at the edge at which the path stops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay   <= 10'd16;
      pretrig <= 9'd256;
    end else if (!run) begin
      delay   <= cfg_delay;
      pretrig <= cfg_pretrig;
    end
  end

  // Follow the start pair and the ENABLE of each pair to stage 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_stage    <= 6'h0;
      disabled_stage <= 6'h0;
    end else begin
      start_stage    <= {start_stage[4:0], start};
      disabled_stage <= {disabled_stage[4:0], ~cfg_enable};
    end
  end

  // Stop at stage 5
  // The decision waits for stage 5 because the trigger of the pair before is known only then. Only a
  // pair captured after ENABLE was cleared can be the stop pair, so every pair captured before the
  // write still gets its trigger decision. ENABLE set again before the decision cancels the stop.
  // The stop drops the pairs behind the stop pair from the lanes.
  assign stop_request = mbist_active | (disabled_stage[5] & ~cfg_enable & ~post_recording);
  assign stop         = pair_valid & ~start_stage[5] & stop_request;
  assign stage_valid  = pair_valid & ~stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (stop) begin
      running <= 1'b0;
    end
  end

  // Report settling
  assign running_settled = running & (settle_left == 16'h0);

endmodule
