// Clock gate test enable check

// Bound into every gate cell: outside shift the test enable must stay low, or the gate passes every edge.
module gate_check (
  input logic CLK,
  input logic SE
);

  test_enable_low : assert property (@(posedge CLK) disable iff ($root.closed_tb.bench.dut.scan_en !== 1'b0)
    SE === 1'b0);

endmodule

module closed_tb;

  worsted_omb_tb bench ();

endmodule

bind ICGx1_ASAP7_75t_L gate_check u_gate_check (.CLK(CLK), .SE(SE));
bind ICGx2_ASAP7_75t_L gate_check u_gate_check (.CLK(CLK), .SE(SE));
bind ICGx3_ASAP7_75t_L gate_check u_gate_check (.CLK(CLK), .SE(SE));
bind ICGx4_ASAP7_75t_L gate_check u_gate_check (.CLK(CLK), .SE(SE));
bind ICGx5_ASAP7_75t_L gate_check u_gate_check (.CLK(CLK), .SE(SE));
