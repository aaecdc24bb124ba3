// Pointer bank SRAM, 128 x 64

module omb_ptr_ram
  import omb_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [PTR_ROW_W-1:0] addr,
  input  logic [PTR_DATA_W-1:0] wdata,
  output logic [PTR_DATA_W-1:0] rdata
);

  fakeram7_128x64 u_macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
