// CORDIC rotator for the eigen unit

module omb_cordic
  import omb_pkg::*;
#(
  parameter int ELEMENT_W = 22,
  parameter int WIDTH = 24,
  parameter int ANGLE_W = 15
) (
  input  logic clk,

  // the operation of the next cycle, at most one of these high
  input  logic load,
  input  logic fold,
  input  logic vector,
  input  logic rotate,
  input  logic gain,
  input  logic start_rotate,
  input  logic [3:0] index,

  // matrix elements: a = M(p,p), b = M(q,q), c = M(p,q), u = M(k,p), v = M(k,q)
  input  logic [ELEMENT_W-1:0] a,
  input  logic [ELEMENT_W-1:0] b,
  input  logic [ELEMENT_W-1:0] c,
  input  logic [ELEMENT_W-1:0] u,
  input  logic [ELEMENT_W-1:0] v,

  output logic [WIDTH-1:0] x,
  output logic [ELEMENT_W-1:0] v_rotated
);

  logic [WIDTH-1:0] y;

  assign v_rotated = y[ELEMENT_W-1:0];

  logic [ANGLE_W-1:0] z;

  // widen the elements
  logic [WIDTH-1:0] a_wide;
  logic [WIDTH-1:0] b_wide;
  logic [WIDTH-1:0] c_double;
  logic [WIDTH-1:0] u_wide;
  logic [WIDTH-1:0] v_wide;

  assign a_wide = WIDTH'(signed'(a));
  assign b_wide = WIDTH'(signed'(b));
  assign c_double = WIDTH'(signed'({c, 1'b0}));
  assign u_wide = WIDTH'(signed'(u));
  assign v_wide = WIDTH'(signed'(v));

  // Arctangents of 2^-i in radians, scaled by 2^13 and rounded
  logic [ANGLE_W-1:0] arctangent_next;

  always_comb begin
    case (index)
      4'd0: arctangent_next = ANGLE_W'(6434);
      4'd1: arctangent_next = ANGLE_W'(3798);
      4'd2: arctangent_next = ANGLE_W'(2007);
      4'd3: arctangent_next = ANGLE_W'(1019);
      4'd4: arctangent_next = ANGLE_W'(511);
      4'd5: arctangent_next = ANGLE_W'(256);
      4'd6: arctangent_next = ANGLE_W'(128);
      4'd7: arctangent_next = ANGLE_W'(64);
      4'd8: arctangent_next = ANGLE_W'(32);
      4'd9: arctangent_next = ANGLE_W'(16);
      4'd10: arctangent_next = ANGLE_W'(8);
      4'd11: arctangent_next = ANGLE_W'(4);
      default: arctangent_next = '0;
    endcase
  end

  // The five steps (1 - 2^-1)(1 + 2^-2)(1 - 2^-5)(1 + 2^-9)(1 + 2^-10)
  // approximate 1/K = 0.6072529 of twelve iterations to 1.5e-5.
  logic [3:0] gain_shift;
  logic gain_negative;

  always_comb begin
    case (index)
      4'd0: gain_shift = 4'd1;
      4'd1: gain_shift = 4'd2;
      4'd2: gain_shift = 4'd5;
      4'd3: gain_shift = 4'd9;
      default: gain_shift = 4'd10;
    endcase
  end

  assign gain_negative = (index == 4'd0) || (index == 4'd2);

  // Register the operation and its table entries a cycle ahead, so that no
  // decode of the sequencer lies in front of the adders.
  logic load_q;
  logic fold_q;
  logic vector_q;
  logic rotate_q;
  logic gain_q;
  logic start_rotate_q;
  logic gain_negative_q;
  logic [3:0] shift;
  logic [ANGLE_W-1:0] arctangent;

  always_ff @(posedge clk) begin
    load_q <= load;
    fold_q <= fold;
    vector_q <= vector;
    rotate_q <= rotate;
    gain_q <= gain;
    start_rotate_q <= start_rotate;
    gain_negative_q <= gain_negative;
    shift <= gain ? gain_shift : index;
    arctangent <= arctangent_next;
  end

  // pick the direction of the micro-rotation
  logic toward;

  assign toward = vector_q ? ~y[WIDTH-1] : z[ANGLE_W-1];

  // shift the cross operand, or the own one for gain steps
  logic signed [WIDTH-1:0] x_source;
  logic signed [WIDTH-1:0] y_source;
  logic [WIDTH-1:0] x_shifted;
  logic [WIDTH-1:0] y_shifted;

  assign x_source = gain_q ? x : y;
  assign y_source = gain_q ? y : x;
  assign x_shifted = x_source >>> shift;
  assign y_shifted = y_source >>> shift;

  // x adder
  logic [WIDTH-1:0] x_first;
  logic [WIDTH-1:0] x_second;
  logic x_negative;

  always_comb begin
    x_first = x;
    x_second = x_shifted;
    x_negative = gain_q ? gain_negative_q : ~toward;
    if (load_q) begin
      x_first = a_wide;
      x_second = b_wide;
      x_negative = 1'b1;
    end else if (fold_q) begin
      x_first = '0;
      x_second = x;
      x_negative = 1'b1;
    end
  end

  // y adder
  logic [WIDTH-1:0] y_first;
  logic [WIDTH-1:0] y_second;
  logic y_negative;

  always_comb begin
    y_first = y;
    y_second = y_shifted;
    y_negative = gain_q ? gain_negative_q : toward;
    if (fold_q) begin
      y_first = '0;
      y_second = y;
      y_negative = 1'b1;
    end
  end

  logic [WIDTH-1:0] x_sum;
  logic [WIDTH-1:0] y_sum;

  assign x_sum = x_first + (x_negative ? ~x_second : x_second) + WIDTH'(x_negative);
  assign y_sum = y_first + (y_negative ? ~y_second : y_second) + WIDTH'(y_negative);

  // fold into the right half plane only when x is negative
  logic fold_now;

  assign fold_now = fold_q && x[WIDTH-1];

  always_ff @(posedge clk) begin
    if (load_q) begin
      x <= x_sum;
      y <= c_double;
    end else if (start_rotate_q) begin
      x <= u_wide;
      y <= v_wide;
    end else if (fold_now || vector_q || rotate_q || gain_q) begin
      x <= x_sum;
      y <= y_sum;
    end
  end

  // angle: accumulate in vectoring, start the rotation at minus half of it
  logic [ANGLE_W-1:0] z_step;
  logic [ANGLE_W-1:0] z_sum;
  logic [ANGLE_W-1:0] z_start;

  // subtract as the complement with a carry in, to keep a negation out of the loop
  assign z_step = toward ? arctangent : ~arctangent;
  assign z_sum = z + z_step + ANGLE_W'(!toward);

  // Form the start angle in flops of its own, so that it shares no adder with
  // the loop. z holds still through the radius gain steps before it is taken.
  always_ff @(posedge clk) begin
    z_start <= -{z[ANGLE_W-1], z[ANGLE_W-1:1]};
  end

  always_ff @(posedge clk) begin
    if (load_q) begin
      z <= '0;
    end else if (start_rotate_q) begin
      z <= z_start;
    end else if (vector_q || rotate_q) begin
      z <= z_sum;
    end
  end

endmodule
