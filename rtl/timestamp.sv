// Time stamp counter

module timestamp (
  input  logic        clk,
  input  logic        rst_n,

  // Station 1PPS, raw pin
  input  logic        pps_in,

  // Pair captured at the next edge gets C = 0
  output logic        pps_start,

  // C of the pair at stage 5, for the decision at stage 6
  output logic [31:0] stamp,
  output logic        pps_seen
);

  logic        pps_sync;
  logic        pps_last;
  logic [4:0]  pps_delay;
  logic [5:0]  startup;
  logic [30:0] count;

  // Synchronize 1PPS
  sync_2ff u_pps_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (pps_in),
    .q    (pps_sync)
  );

  // Detect rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_last <= 1'b0;
    end else begin
      pps_last <= pps_sync;
    end
  end

  // Ignore the first compare after reset, whose previous value is the reset value and not a sample
  // of the pin, so that a pin already high at the release gives no edge.
  assign pps_start = pps_sync & ~pps_last & ~startup[2];

  // Follow the zero pair to stage 5
  // The pulse travels instead of the count, so one 31-bit counter serves stage 6 directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_delay <= 5'b0;
    end else begin
      pps_delay <= {pps_delay[3:0], pps_start};
    end
  end

  // Hold the count at 0 until the first pair after reset reaches stage 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= 6'b111111;
    end else begin
      startup <= {startup[4:0], 1'b0};
    end
  end

  // Count pairs, saturating
  // Bit 0 of C is always 0 for sample0, so only bits 31:1 are counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 31'h0;
    end else if (pps_delay[4] || startup[5]) begin
      count <= 31'h0;
    end else if (count != 31'h7FFFFFFF) begin
      count <= count + 31'd1;
    end
  end

  assign stamp = {count, 1'b0};

  // Flag the first 1PPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_seen <= 1'b0;
    end else if (pps_delay[4]) begin
      pps_seen <= 1'b1;
    end
  end

endmodule
