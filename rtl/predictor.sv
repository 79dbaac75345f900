// Linear predictor with NLMS update

module predictor #(
  parameter int ORDER = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_scan_en,
  input  logic                start,
  input  logic                update,
  input  logic [11:0]         sample0,
  input  logic [11:0]         sample1,
  input  logic [11:0]         delayed0,
  input  logic [11:0]         delayed1,
  input  logic [3:0]          error_shift,
  input  logic [4:0]          update_shift,
  output logic [11:0]         residual0,
  output logic [11:0]         residual1,
  output logic [ORDER*16-1:0] coefficients
);

  import arithmetic_pkg::*;

  // Tap p holds y[2j + 1 - p] of the pair j at stage 0
  localparam int TAPS = ORDER + 6;

  // Booth rows per sample sum and per gradient
  localparam int PRODUCT_ROWS  = 6 * ORDER + 1;
  localparam int GRADIENT_ROWS = 9;

  logic signed [11:0] taps [TAPS];
  logic signed [11:0] history [2:TAPS-1];
  logic signed [15:0] weights [ORDER];
  logic [2:0]         weight_digits [ORDER][5];
  logic [1:0][39:0]   partial0;
  logic [1:0][39:0]   partial1;
  logic [1:0][23:0]   prediction0;
  logic [1:0][23:0]   prediction1;
  logic [11:0]        sample0_stage1;
  logic [11:0]        sample1_stage1;
  logic signed [5:0]  error0;
  logic signed [5:0]  error1;
  logic [2:0]         error0_digits [3];
  logic [2:0]         error1_digits [3];
  logic [1:0][19:0]   gradient_next [ORDER];
  logic [1:0][19:0]   gradients [ORDER];
  logic signed [15:0] weights_next [ORDER];
  logic               coefficient_clock;

  // Saturate to 12 bits
  function automatic logic [11:0] saturate12(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'h7ff;
    end
    if (value < -16'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // Round by a shift, then saturate to 6 bits. Seven bits of ((2 v >> s) + 1) >> 1
  // are enough, because every value outside them saturates.
  function automatic logic signed [5:0] quantize(input logic [11:0] value, input logic [3:0] shift);
    logic signed [12:0] scaled;
    logic [6:0]         rounded;
    scaled  = $signed({value, 1'b0}) >>> shift;
    rounded = scaled[6:0] + 7'd1;
    if (scaled > 13'sd62) begin
      return 6'sd31;
    end
    if (scaled < -13'sd65) begin
      return -6'sd32;
    end
    return 6'(rounded >> 1);
  endfunction

  // Add the rounded step to a weight and saturate to 16 bits.
  // (2 w + (2 g >> s) + 1) >> 1 equals w + rnd(g, s) with a single adder.
  function automatic logic signed [15:0] accumulate(input logic signed [15:0] weight,
                                                    input logic [1:0][19:0] gradient,
                                                    input logic [4:0] shift);
    logic signed [19:0] total_gradient;
    logic signed [20:0] scaled;
    logic signed [21:0] total;
    logic signed [20:0] result;
    total_gradient = gradient[0] + gradient[1];
    scaled         = $signed({total_gradient, 1'b0}) >>> shift;
    total          = 22'($signed({weight, 1'b1})) + 22'(scaled);
    result         = 21'(total >>> 1);
    if (result > 21'sd32767) begin
      return 16'sd32767;
    end
    if (result < -21'sd32768) begin
      return -16'sd32768;
    end
    return result[15:0];
  endfunction

  // Shift the tap history, clear it at the start
  always_ff @(posedge clk) begin
    history[2] <= start ? 12'sd0 : delayed1;
    history[3] <= start ? 12'sd0 : delayed0;
    for (int p = 4; p < TAPS; p++) begin
      history[p] <= start ? 12'sd0 : history[p - 2];
    end
  end

  always_comb begin
    taps[0] = delayed1;
    taps[1] = delayed0;
    for (int p = 2; p < TAPS; p++) begin
      taps[p] = history[p];
    end
  end

  // Recode the ten coefficient MSBs once for both samples
  always_comb begin
    for (int k = 0; k < ORDER; k++) begin
      weight_digits[k][0] = booth_digit({weights[k][7:6], 1'b0});
      for (int i = 1; i < 5; i++) begin
        weight_digits[k][i] = booth_digit(weights[k][2 * i + 7 -: 3]);
      end
    end
  end

  // Reduce the products of each sample to carry-save form
  always_comb begin
    logic [MAX_ROWS-1:0][39:0] rows0;
    logic [MAX_ROWS-1:0][39:0] rows1;
    logic [39:0]               offset;
    int                        count;
    rows0  = '0;
    rows1  = '0;
    offset = '0;
    count  = 0;
    for (int k = 1; k <= ORDER; k++) begin
      for (int i = 0; i < 5; i++) begin
        rows0[count] = booth_row(weight_digits[k - 1][i], taps[k + 1], 2 * i);
        rows1[count] = booth_row(weight_digits[k - 1][i], taps[k], 2 * i);
        rows0[5 * ORDER + k - 1] = rows0[5 * ORDER + k - 1] | (40'(weight_digits[k - 1][i][2]) << (2 * i));
        rows1[5 * ORDER + k - 1] = rows1[5 * ORDER + k - 1] | (40'(weight_digits[k - 1][i][2]) << (2 * i));
        offset = offset - (40'd1 << (2 * i + 12));
        count  = count + 1;
      end
    end
    rows0[PRODUCT_ROWS - 1] = offset;
    rows1[PRODUCT_ROWS - 1] = offset;
    partial0 = compress(rows0, PRODUCT_ROWS);
    partial1 = compress(rows1, PRODUCT_ROWS);
  end

  always_ff @(posedge clk) begin
    prediction0    <= {partial0[1][23:0], partial0[0][23:0]};
    prediction1    <= {partial1[1][23:0], partial1[0][23:0]};
    sample0_stage1 <= sample0;
    sample1_stage1 <= sample1;
  end

  // Form x - (sum >> 8) as (256 x + 255 - sum) >> 8, which needs one carry chain
  function automatic logic [11:0] residual(input logic [11:0] sample, input logic [1:0][23:0] prediction);
    logic [23:0] scaled;
    logic [23:0] sum;
    logic [23:0] carry;
    logic [23:0] difference;
    scaled     = {{4{sample[11]}}, sample, 8'hff};
    sum        = scaled ^ ~prediction[0] ^ ~prediction[1];
    carry      = {23'((scaled & ~prediction[0]) | (scaled & ~prediction[1]) | (~prediction[0] & ~prediction[1])), 1'b1};
    difference = sum + carry + 24'd1;
    return saturate12(16'(difference >> 8));
  endfunction

  always_ff @(posedge clk) begin
    residual0 <= residual(sample0_stage1, prediction0);
    residual1 <= residual(sample1_stage1, prediction1);
  end

  // Quantize the error and recode it once for every gradient
  assign error0 = quantize(residual0, error_shift);
  assign error1 = quantize(residual1, error_shift);

  always_comb begin
    error0_digits[0] = booth_digit({error0[1:0], 1'b0});
    error1_digits[0] = booth_digit({error1[1:0], 1'b0});
    for (int i = 1; i < 3; i++) begin
      error0_digits[i] = booth_digit(error0[2 * i + 1 -: 3]);
      error1_digits[i] = booth_digit(error1[2 * i + 1 -: 3]);
    end
  end

  // Sum the gradient over both samples in carry-save form. Keep 20 bits, because
  // two products of -32 and -2048 reach 2^17.
  always_comb begin
    logic [MAX_ROWS-1:0][39:0] rows;
    logic [1:0][39:0]          reduced;
    for (int k = 1; k <= ORDER; k++) begin
      rows = '0;
      for (int i = 0; i < 3; i++) begin
        rows[i]        = booth_row(error0_digits[i], taps[k + 5], 2 * i);
        rows[i + 3]    = booth_row(error1_digits[i], taps[k + 4], 2 * i);
        rows[6]        = rows[6] | (40'(error0_digits[i][2]) << (2 * i));
        rows[7]        = rows[7] | (40'(error1_digits[i][2]) << (2 * i));
      end
      rows[8] = -(40'd2 << 12) - (40'd2 << 14) - (40'd2 << 16);
      reduced = compress(rows, GRADIENT_ROWS);
      gradient_next[k - 1] = {reduced[1][19:0], reduced[0][19:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ORDER; k++) begin
      gradients[k] <= gradient_next[k];
    end
  end

  // Normalize and accumulate into the coefficients
  always_comb begin
    for (int k = 0; k < ORDER; k++) begin
      weights_next[k] = accumulate(weights[k], gradients[k], update_shift);
    end
  end

  clock_gate u_coefficient_gate (
    .clk        (clk),
    .enable     (update || start),
    .test_enable(test_scan_en),
    .gated_clk  (coefficient_clock)
  );

  always_ff @(posedge coefficient_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < ORDER; k++) begin
        weights[k] <= 16'sd0;
      end
    end else if (start) begin
      for (int k = 0; k < ORDER; k++) begin
        weights[k] <= 16'sd0;
      end
    end else begin
      for (int k = 0; k < ORDER; k++) begin
        weights[k] <= weights_next[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < ORDER; k++) begin
      coefficients[16 * k +: 16] = weights[k];
    end
  end

endmodule
