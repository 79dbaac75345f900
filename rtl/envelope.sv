// Residual envelope and threshold

module envelope (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] residual0,
  input  logic [11:0] residual1,
  input  logic        valid3,
  input  logic        valid4,
  input  logic        armed,
  input  logic [7:0]  threshold,
  input  logic [25:0] mean_floor,
  output logic [25:0] envelope0,
  output logic [25:0] envelope1,
  output logic [25:0] noise,
  output logic [1:0]  crossing
);

  import arithmetic_pkg::*;

  logic [22:0]        square0;
  logic [22:0]        square1;
  logic [22:0]        history [1:7];
  logic [25:0]        sum0;
  logic [25:0]        sum1;
  logic [25:0]        mean;
  logic signed [27:0] mean_difference;
  logic [25:0]        mean_next;
  logic [1:0][39:0]   limit;
  logic [1:0]         above;

  // Square one residual
  function automatic logic [22:0] square(input logic [11:0] value);
    logic [MAX_ROWS-1:0][39:0] rows;
    logic [1:0][39:0]          reduced;
    logic [2:0]                digit;
    rows = '0;
    for (int i = 0; i < 6; i++) begin
      digit   = booth_digit((i == 0) ? {value[1:0], 1'b0} : value[2 * i + 1 -: 3]);
      rows[i] = booth_row(digit, value, 2 * i);
      rows[6] = rows[6] | (40'(digit[2]) << (2 * i));
      rows[7] = rows[7] - (40'd1 << (2 * i + 12));
    end
    reduced = compress(rows, 8);
    return 23'(reduced[0] + reduced[1]);
  endfunction

  // Square the residuals
  always_ff @(posedge clk) begin
    square0 <= square(residual0);
    square1 <= square(residual1);
  end

  // Keep seven older squares, zero before the start
  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 1; i <= 7; i++) begin
        history[i] <= 23'd0;
      end
    end else begin
      history[1] <= valid3 ? square1 : 23'd0;
      history[2] <= valid3 ? square0 : 23'd0;
      for (int i = 3; i <= 7; i++) begin
        history[i] <= history[i - 2];
      end
    end
  end

  // Sum eight squares for each sample
  always_ff @(posedge clk) begin
    logic [MAX_ROWS-1:0][39:0] rows0;
    logic [MAX_ROWS-1:0][39:0] rows1;
    logic [1:0][39:0]          reduced0;
    logic [1:0][39:0]          reduced1;
    rows0 = '0;
    rows1 = '0;
    for (int i = 1; i <= 6; i++) begin
      rows0[i - 1] = 40'(history[i]);
      rows1[i - 1] = 40'(history[i]);
    end
    rows0[6] = 40'(square0);
    rows0[7] = 40'(history[7]);
    rows1[6] = 40'(square0);
    rows1[7] = 40'(square1);
    reduced0 = compress(rows0, 8);
    reduced1 = compress(rows1, 8);
    sum0 <= 26'(reduced0[0] + reduced0[1]);
    sum1 <= 26'(reduced1[0] + reduced1[1]);
  end

  // Update the mean with a 1/1024 step, as M + ((E0 + E1 - 2 M) >> 11)
  always_comb begin
    logic [27:0] twice;
    logic [27:0] sum;
    logic [27:0] carry;
    twice           = ~{1'b0, mean, 1'b0};
    sum             = 28'(sum0) ^ 28'(sum1) ^ twice;
    carry           = {27'((28'(sum0) & 28'(sum1)) | (28'(sum0) & twice) | (28'(sum1) & twice)), 1'b1};
    mean_difference = sum + carry;
    mean_next       = 26'($signed({1'b0, mean}) + (mean_difference >>> 11));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean <= 26'd0;
    end else if (start) begin
      mean <= mean_floor;
    end else if (valid4) begin
      mean <= mean_next;
    end
  end

  assign noise = mean;

  // Form -K M - 1 in carry-save form, shared by both samples
  always_comb begin
    logic [MAX_ROWS-1:0][39:0] rows;
    rows = '0;
    for (int i = 0; i < 8; i++) begin
      rows[i] = ~(threshold[i] ? (40'(mean) << i) : 40'd0);
    end
    rows[8] = 40'd7;
    limit   = compress(rows, 9);
  end

  // Cross when 16 E - K M - 1 is not negative
  always_comb begin
    logic [MAX_ROWS-1:0][39:0] rows;
    logic [1:0][39:0]          reduced;
    logic [39:0]               total;
    for (int n = 0; n < 2; n++) begin
      rows    = '0;
      rows[0] = limit[0];
      rows[1] = limit[1];
      rows[2] = 40'((n == 0) ? sum0 : sum1) << 4;
      reduced = compress(rows, 3);
      total   = reduced[0] + reduced[1];
      above[n] = ($signed(total) >= 40'sd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing  <= 2'b00;
      envelope0 <= 26'd0;
      envelope1 <= 26'd0;
    end else begin
      crossing[0] <= valid4 && armed && above[0];
      crossing[1] <= valid4 && armed && above[1];
      if (valid4) begin
        envelope0 <= sum0;
        envelope1 <= sum1;
      end
    end
  end

endmodule
