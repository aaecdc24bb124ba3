// Miter of the eigen unit's multiply-accumulate and a changed copy of it, for SymbiYosys

module omb_eigen_mac_miter (
  input logic clk,
  input logic load,
  input logic subtract,
  input logic [56:0] multiplicand,
  input logic [27:0] multiplier,
  input logic step,
  input logic first,
  input logic [56:0] base
);

  logic [56:0] acc_gold;
  logic [56:0] acc_changed;

  // the widths that the eigen unit gives its instance (MATRIX_W, S1_W)
  omb_eigen_mac_gold #(.WIDTH(57), .MULTIPLIER_W(28)) gold (
    .clk(clk), .load(load), .subtract(subtract), .multiplicand(multiplicand), .multiplier(multiplier),
    .step(step), .first(first), .base(base), .acc(acc_gold)
  );

  omb_eigen_mac_changed #(.WIDTH(57), .MULTIPLIER_W(28)) changed (
    .clk(clk), .load(load), .subtract(subtract), .multiplicand(multiplicand), .multiplier(multiplier),
    .step(step), .first(first), .base(base), .acc(acc_changed)
  );

  // Both copies start from one state, whatever it is. The module has no reset.
  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  always_comb begin
    if (init) begin
      assume (gold.digits == changed.digits);
      assume (gold.negate == changed.negate);
      assume (gold.one == changed.one);
      assume (gold.two == changed.two);
      assume (gold.digit_negative == changed.digit_negative);
      assume (gold.operand == changed.operand);
      assume (gold.acc == changed.acc);
      assume (gold.term == changed.term);
      assume (gold.carry == changed.carry);
      assume (gold.add == changed.add);
      assume (gold.add_first == changed.add_first);
      assume (gold.add_base == changed.add_base);
      assume (gold.low == changed.low);
      assume (gold.low_carry == changed.low_carry);
      assume (gold.high_add == changed.high_add);
      assume (gold.high_first == changed.high_first);
      assume (gold.high_term == changed.high_term);
      assume (gold.high_base == changed.high_base);
    end
  end

  // The output in every cycle.
  always_comb begin
    assert (acc_gold == acc_changed);
  end

  // Every register but two pairs with its copy. These are proved as well, and they are the induction's
  // hypothesis. two is left out: the change gives it another next state, and it counts only through the output.
  always_comb begin
    assert (gold.digits == changed.digits);
    assert (gold.negate == changed.negate);
    assert (gold.one == changed.one);
    assert (gold.digit_negative == changed.digit_negative);
    assert (gold.operand == changed.operand);
    assert (gold.term == changed.term);
    assert (gold.carry == changed.carry);
    assert (gold.add == changed.add);
    assert (gold.add_first == changed.add_first);
    assert (gold.add_base == changed.add_base);
    assert (gold.low == changed.low);
    assert (gold.low_carry == changed.low_carry);
    assert (gold.high_add == changed.high_add);
    assert (gold.high_first == changed.high_first);
    assert (gold.high_term == changed.high_term);
    assert (gold.high_base == changed.high_base);
  end

endmodule
