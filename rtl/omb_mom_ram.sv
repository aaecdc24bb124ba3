// Moment slice SRAM, 256 x 128

module omb_mom_ram
  import omb_pkg::*;
#(
  parameter int GATE_DRIVE = 5
)(
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [MOM_ROW_W-1:0] addr,
  input  logic [MOM_DATA_W-1:0] wdata,
  output logic [MOM_DATA_W-1:0] rdata
);

  logic gclk;

  // Clock the macro only in cycles with an access, by the slice's ram_ce flop
  omb_clock_gate #(
    .DRIVE(GATE_DRIVE)
  ) u_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  fakeram_256x128 u_macro (
    .clk(gclk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
