// Stream port bench

`timescale 1ns/1ps

module stream_ports_tb;

  localparam string BENCH = "stream_ports";

  `include "omb_unit_env.svh"

  initial begin
    automatic string stimulus = "tests/stream_ports/stimulus/stream_ports";
    void'($value$plusargs("stimulus=%s", stimulus));
    run_bench({stimulus, ".stim"}, {stimulus, ".expect"});
    finish_bench($sformatf({"%0d beats in, %0d tiles, %0d packets, %0d export beats checked, %0d discarded beats ",
                            "with bit 49, %0d core resets, %0d AHB resets"}, beats_taken, tiles_taken, packets_done,
                           beats_checked, discard_checks, core_resets, ahb_resets));
  end

endmodule
