// Booth and carry-save arithmetic

package arithmetic_pkg;

  // Rows one carry-save reduction takes
  localparam int MAX_ROWS = 32;

  // Recode three multiplier bits into a Booth digit
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic negative;
    logic one;
    logic two;
    negative = bits[2];
    one      = bits[1] ^ bits[0];
    two      = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    return {negative, two, one};
  endfunction

  // Place digit times a 12-bit value at an even offset, sign handled by a constant
  function automatic logic [39:0] booth_row(input logic [2:0] digit, input logic [11:0] value, input int offset);
    logic [12:0] magnitude;
    logic [12:0] row;
    magnitude = ({13{digit[0]}} & {value[11], value}) | ({13{digit[1]}} & {value, 1'b0});
    row       = magnitude ^ {13{digit[2]}};
    return 40'({!row[12], row[11:0]}) << offset;
  endfunction

  // Reduce rows to a sum and a carry word with 3:2 counters
  function automatic logic [1:0][39:0] compress(input logic [MAX_ROWS-1:0][39:0] operands, input int count);
    logic [MAX_ROWS-1:0][39:0] current;
    logic [MAX_ROWS-1:0][39:0] next;
    int remaining;
    int produced;
    current   = operands;
    remaining = count;
    for (int level = 0; level < 10; level++) begin
      if (remaining > 2) begin
        next     = '0;
        produced = 0;
        for (int group = 0; group < MAX_ROWS / 3; group++) begin
          if (3 * group + 2 < remaining) begin
            next[produced]     = current[3 * group] ^ current[3 * group + 1] ^ current[3 * group + 2];
            next[produced + 1] = ((current[3 * group] & current[3 * group + 1])
                                 | (current[3 * group] & current[3 * group + 2])
                                 | (current[3 * group + 1] & current[3 * group + 2])) << 1;
            produced           = produced + 2;
          end
        end
        for (int i = 0; i < MAX_ROWS; i++) begin
          if (i >= 3 * (remaining / 3) && i < remaining) begin
            next[produced] = current[i];
            produced       = produced + 1;
          end
        end
        current   = next;
        remaining = produced;
      end
    end
    return current[1:0];
  endfunction

endpackage
