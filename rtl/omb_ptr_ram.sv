// Pointer bank SRAM, 128 x 64

module omb_ptr_ram
  import omb_pkg::*;
#(
  parameter int GATE_DRIVE = 5
)(
  input  logic clk,
  input  logic scan_en,
  input  logic gate_enable,
  input  logic ce,
  input  logic we,
  input  logic [PTR_ROW_W-1:0] addr,
  input  logic [PTR_DATA_W-1:0] wdata,
  output logic [PTR_DATA_W-1:0] rdata
);

  logic gclk;

  // The crossbar forms ce too late for the gate, so the gate opens on gate_enable, a superset of ce formed
  // from flops. An edge with ce low is harmless.
  omb_clock_gate #(
    .DRIVE(GATE_DRIVE)
  ) u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  fakeram7_128x64 u_macro (
    .clk(gclk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
