// Clock gate
//
// A latch-based integrated clock gate from the kit's LVT library. DRIVE picks its size: 1 (ICGx1) for a
// register group of a few dozen flops behind its own subtree, 2, 3 or 4 where the gate drives a macro's
// clock pin or a large group directly. test_enable (scan_en) opens the gate during shift, so every
// register and macro behind it takes the shift clock.

module omb_clock_gate #(
  parameter int DRIVE = 1
)(
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk));
  end else if (DRIVE == 3) begin : g_x3
    ICGx3_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk));
  end else if (DRIVE == 2) begin : g_x2
    ICGx2_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk));
  end else begin : g_x1
    ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gclk));
  end

endmodule
