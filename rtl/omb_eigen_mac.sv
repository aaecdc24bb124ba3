// Eigen unit Booth multiply-accumulate

module omb_eigen_mac
  import omb_pkg::*;
#(
  parameter int WIDTH = 57,
  parameter int MULTIPLIER_W = 28
) (
  input  logic clk,

  // operands, taken when load is high
  input  logic load,
  input  logic subtract,
  input  logic [WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_W-1:0] multiplier,

  // One radix-4 digit per step, the first step adds to base. acc holds a
  // step's digit at the end of the second cycle after the step.
  input  logic step,
  input  logic first,
  input  logic [WIDTH-1:0] base,

  output logic [WIDTH-1:0] acc
);

  logic [WIDTH-1:0] operand;
  logic [MULTIPLIER_W:0] digits;
  logic negate;

  // The next digit is decoded a cycle early to keep the decode out of the
  // adder path.
  logic [MULTIPLIER_W:0] digits_next;
  logic negate_next;
  logic one;
  logic two;
  logic digit_negative;

  always_comb begin
    digits_next = digits;
    negate_next = negate;
    if (load) begin
      digits_next = {multiplier, 1'b0};
      negate_next = subtract;
    end else if (step) begin
      digits_next = {2'b00, digits[MULTIPLIER_W:2]};
    end
  end

  always_ff @(posedge clk) begin
    digits <= digits_next;
    negate <= negate_next;
    one <= digits_next[0] ^ digits_next[1];
    two <= (digits_next[2] & ~digits_next[1] & ~digits_next[0]) | (~digits_next[2] & digits_next[1] & digits_next[0]);
    digit_negative <= digits_next[2] ^ negate_next;
  end

  // shift the multiplicand two places per digit
  always_ff @(posedge clk) begin
    if (load) begin
      operand <= multiplicand;
    end else if (step) begin
      operand <= {operand[WIDTH-3:0], 2'b00};
    end
  end

  // select the partial product
  logic [WIDTH-1:0] magnitude;

  always_comb begin
    magnitude = '0;
    if (one) begin
      magnitude = operand;
    end else if (two) begin
      magnitude = {operand[WIDTH-2:0], 1'b0};
    end
  end

  // Register the partial product and the step's controls, which count only
  // in a cycle that adds. The digit select and the adder do not fit one
  // cycle together.
  logic [WIDTH-1:0] term;
  logic carry;
  logic add;
  logic add_first;
  logic [WIDTH-1:0] add_base;

  always_ff @(posedge clk) begin
    add <= step;
    term <= digit_negative ? ~magnitude : magnitude;
    carry <= digit_negative;
    add_first <= first;
    add_base <= base;
  end

  // Add the low half, then the high half a cycle later with the low half's
  // carry, so that no carry runs the full width in one cycle. acc takes the
  // low half of a sum with its high half.
  localparam int LOW_W = WIDTH / 2;

  logic [LOW_W-1:0] low;
  logic [LOW_W-1:0] low_addend;
  logic [LOW_W:0] low_sum;
  logic low_carry;
  logic high_add;
  logic high_first;
  logic [WIDTH-1:LOW_W] high_term;
  logic [WIDTH-1:LOW_W] high_base;
  logic [WIDTH-1:LOW_W] high_addend;

  assign low_addend = add_first ? add_base[LOW_W-1:0] : low;
  assign low_sum = {1'b0, low_addend} + {1'b0, term[LOW_W-1:0]} + (LOW_W + 1)'(carry);

  always_ff @(posedge clk) begin
    high_add <= add;
    low_carry <= low_sum[LOW_W];
    high_first <= add_first;
    high_term <= term[WIDTH-1:LOW_W];
    high_base <= add_base[WIDTH-1:LOW_W];
    if (add) begin
      low <= low_sum[LOW_W-1:0];
    end
  end

  assign high_addend = high_first ? high_base : acc[WIDTH-1:LOW_W];

  always_ff @(posedge clk) begin
    if (high_add) begin
      acc[LOW_W-1:0] <= low;
      acc[WIDTH-1:LOW_W] <= high_addend + high_term + (WIDTH - LOW_W)'(low_carry);
    end
  end

endmodule
