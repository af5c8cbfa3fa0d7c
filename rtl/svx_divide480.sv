module svx_divide480 #(
  parameter int OFFSET_WIDTH = 33,
  parameter int QUOTIENT_WIDTH = 24
) (
  input  logic                      clk,
  input  logic                      advance,
  input  logic [OFFSET_WIDTH-1:0]   offset,
  output logic [QUOTIENT_WIDTH-1:0] quotient,
  output logic [8:0]                remainder
);

  localparam int NIBBLES = (OFFSET_WIDTH - 2) / 4;
  localparam int DIGITS = (QUOTIENT_WIDTH + 3) / 4;

  // The divisor is 32 * 15. Because 16 is 1 modulo 15, the remainder of the
  // nibbles above digit i is their sum modulo 15, and quotient digit i then
  // needs only that remainder and nibble i, with no carry between digits.
  function automatic logic [3:0] add_mod15(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return sum[3:0] + {3'd0, sum[4]};
  endfunction

  // suffix sums modulo 15, in which 15 stands for 0
  logic [NIBBLES-1:0][3:0] nibble;
  logic [NIBBLES-1:0][3:0] suffix;

  assign nibble = (4 * NIBBLES)'(offset[OFFSET_WIDTH-1:5]);

  always_comb begin
    suffix = nibble;
    for (int span = 1; span < NIBBLES; span = span * 2) begin
      for (int i = 0; i + span < NIBBLES; i++) begin
        suffix[i] = add_mod15(suffix[i], suffix[i+span]);
      end
    end
  end

  // stage register
  logic [DIGITS-1:0][3:0] above;
  logic [DIGITS-1:0][3:0] digit_nibble;
  logic [3:0]             total;
  logic [4:0]             low_bits;

  always_ff @(posedge clk) begin
    if (advance) begin
      above <= suffix[DIGITS:1];
      digit_nibble <= nibble[DIGITS-1:0];
      total <= suffix[0];
      low_bits <= offset[4:0];
    end
  end

  // A remainder of 15 above a digit means 0. It is resolved after the stage
  // register rather than before it to balance the two stages.
  logic [3:0] digit;

  always_comb begin
    quotient = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (above[i] == 4'd15) begin
        digit = {3'd0, digit_nibble[i] == 4'd15};
      end else begin
        digit = above[i] + {3'd0, ({1'b0, above[i]} + {1'b0, digit_nibble[i]}) >= 5'd15};
      end
      for (int j = 0; j < 4 && 4 * i + j < QUOTIENT_WIDTH; j++) begin
        quotient[4*i+j] = digit[j];
      end
    end
  end

  assign remainder = {(total == 4'd15) ? 4'd0 : total, low_bits};

endmodule
