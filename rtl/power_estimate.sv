// Input power estimate

module power_estimate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        valid,
  input  logic [11:0] sample0,
  input  logic [11:0] sample1,
  input  logic [3:0]  step,
  input  logic [22:0] power_floor,
  output logic [3:0]  error_shift,
  output logic [4:0]  update_shift
);

  import arithmetic_pkg::*;

  // Booth rows of both squares
  localparam int ENERGY_ROWS = 15;

  logic [1:0][39:0]   energy_next;
  logic [1:0][24:0]   energy;
  logic [22:0]        power;
  logic signed [24:0] difference;
  logic [22:0]        power_next;
  logic [4:0]         lead;
  logic [3:0]         error_shift_next;
  logic signed [6:0]  normal_shift;
  logic [4:0]         update_shift_next;
  logic [4:0]         update_shift_stage2;

  // Square both samples into one carry-save sum, exact modulo 2^25
  always_comb begin
    logic [MAX_ROWS-1:0][39:0] rows;
    logic [2:0]                digit0;
    logic [2:0]                digit1;
    rows = '0;
    for (int i = 0; i < 6; i++) begin
      digit0      = booth_digit((i == 0) ? {sample0[1:0], 1'b0} : sample0[2 * i + 1 -: 3]);
      digit1      = booth_digit((i == 0) ? {sample1[1:0], 1'b0} : sample1[2 * i + 1 -: 3]);
      rows[i]     = booth_row(digit0, sample0, 2 * i);
      rows[i + 6] = booth_row(digit1, sample1, 2 * i);
      rows[12]    = rows[12] | (40'(digit0[2]) << (2 * i));
      rows[13]    = rows[13] | (40'(digit1[2]) << (2 * i));
      rows[14]    = rows[14] - (40'd2 << (2 * i + 12));
    end
    energy_next = compress(rows, ENERGY_ROWS);
  end

  always_ff @(posedge clk) begin
    energy <= {energy_next[1][24:0], energy_next[0][24:0]};
  end

  // Track the power with a 1/256 step, as Q + ((E - 2 Q) >> 9)
  always_comb begin
    logic [24:0] twice;
    logic [24:0] sum;
    logic [24:0] carry;
    twice      = ~{1'b0, power, 1'b0};
    sum        = energy[0] ^ energy[1] ^ twice;
    carry      = {24'((energy[0] & energy[1]) | (energy[0] & twice) | (energy[1] & twice)), 1'b1};
    difference = sum + carry;
    power_next = 23'($signed({1'b0, power}) + (difference >>> 9));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= 23'd0;
    end else if (start) begin
      power <= power_floor;
    end else if (valid) begin
      power <= power_next;
    end
  end

  // Find the leading one of the power
  always_comb begin
    lead = 5'd0;
    for (int i = 1; i < 23; i++) begin
      if (power[i]) begin
        lead = 5'(i);
      end
    end
  end

  // Derive both shifts from the leading one
  assign error_shift_next  = (lead[4:1] > 4'd3) ? lead[4:1] - 4'd3 : 4'd0;
  assign normal_shift      = 7'(lead) - 7'(error_shift_next) + 7'(step) - 7'sd12;
  assign update_shift_next = (normal_shift < 7'sd0) ? 5'd0 : normal_shift[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_shift         <= 4'd0;
      update_shift_stage2 <= 5'd0;
      update_shift        <= 5'd0;
    end else begin
      error_shift         <= error_shift_next;
      update_shift_stage2 <= update_shift_next;
      update_shift        <= update_shift_stage2;
    end
  end

endmodule
