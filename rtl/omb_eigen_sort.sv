// Eigen unit rounding and sort

module omb_eigen_sort
  import omb_pkg::*;
#(
  parameter int ELEMENT_W = 22,
  parameter int FRACTION = 6
) (
  input  logic clk,
  input  logic [ELEMENT_W-1:0] diagonal [3],
  output logic [EIG_W-1:0] lambda_max,
  output logic [EIG_W-1:0] lambda_mid,
  output logic [EIG_W-1:0] lambda_min
);

  // Round half up to the output scale, into flops. The diagonal is final
  // many cycles before the results are taken.
  logic signed [EIG_W-1:0] rounded [3];

  for (genvar index = 0; index < 3; index++) begin : g_round
    always_ff @(posedge clk) begin
      rounded[index] <= diagonal[index][FRACTION+EIG_W-1:FRACTION] + EIG_W'(diagonal[index][FRACTION-1]);
    end
  end

  // compare every pair once
  logic greater_01;
  logic greater_02;
  logic greater_12;

  assign greater_01 = rounded[0] > rounded[1];
  assign greater_02 = rounded[0] > rounded[2];
  assign greater_12 = rounded[1] > rounded[2];

  always_comb begin
    if (greater_01 && greater_02) begin
      lambda_max = rounded[0];
      lambda_mid = greater_12 ? rounded[1] : rounded[2];
      lambda_min = greater_12 ? rounded[2] : rounded[1];
    end else if (!greater_01 && greater_12) begin
      lambda_max = rounded[1];
      lambda_mid = greater_02 ? rounded[0] : rounded[2];
      lambda_min = greater_02 ? rounded[2] : rounded[0];
    end else begin
      lambda_max = rounded[2];
      lambda_mid = greater_01 ? rounded[0] : rounded[1];
      lambda_min = greater_01 ? rounded[1] : rounded[0];
    end
  end

endmodule
