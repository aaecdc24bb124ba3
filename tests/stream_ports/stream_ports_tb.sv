// Stream port bench

`timescale 1ns/1ps

module stream_ports_tb;

  localparam string BENCH = "stream_ports";

  `include "omb_unit_env.svh"

  // count core resets that reach the export with both entries full and ex_ready low
  int full_resets = 0;

`ifndef NETLIST
  logic reset_before = 1'b0;

  always @(posedge clk_core) begin
    if (dut.u_control.u_export.rst && !reset_before && dut.u_control.u_export.held_valid && !ex_ready)
      full_resets++;
    reset_before = dut.u_control.u_export.rst;
  end
`endif

  initial begin
    automatic string stimulus = "tests/stream_ports/stimulus/stream_ports";
    void'($value$plusargs("stimulus=%s", stimulus));
    run_bench({stimulus, ".stim"}, {stimulus, ".expect"});
    $display("%s: %0d beats raised to a sink that waited for ex_valid, %0d core resets with ex_ready held low",
             BENCH, waited_beats, held_resets);
    $display("%s: %0d cycles of the port checked idle after them, %0d core resets with the second entry full",
             BENCH, idle_checks, full_resets);
    if (held_resets == 0 || waited_beats == 0)
      fail("no reset with ex_ready held low, or no beat raised to a sink that waited for ex_valid");
    finish_bench($sformatf({"%0d beats in, %0d tiles, %0d packets, %0d export beats checked, %0d discarded beats ",
                            "with bit 49, %0d core resets, %0d AHB resets"}, beats_taken, tiles_taken, packets_done,
                           beats_checked, discard_checks, core_resets, ahb_resets));
  end

endmodule
