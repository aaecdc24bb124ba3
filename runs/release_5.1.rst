Release 5.1
===========

Release 5.1 is release 5.0 with one change in the AHB slave: STATUS [0] now reports a core reset that begins and
ends while the AHB side is in reset. Everything else is release 5.0's: outline, pins and pin order (the abstract is
byte-equal), macros, five lanes, clocks, modes, scan architecture, clock gating, registers and ID (0x4F4D4202), and
the flow. The layout was built anew from the changed RTL, since no routed database of release 5.0 was kept on the
machine that made this release. Release 5.0 stays buildable from commit b317f76.

The fault
---------

With clk_core at 0.75 ns and hclk at 2.5 ns: an export under way, hresetn asserted, rst_core_n asserted two to
four hclk cycles later and held for 20 ns, hresetn held 8 to 15 hclk cycles more. The core cut the export packet
without ex_last, as documented, but STATUS [0] read 0 after hresetn, so software that follows the integration
notes would not flush the export channel.

The cause is in ``omb_ahb_slave``. The sticky bit ``core_reset_seen`` is held at 0 while ``hrst`` (hresetn
registered once) is high, and its only set term was the synchronized core reset flag. That synchronizer is kept
out of the AHB reset on purpose, but a core reset that rises and falls while ``hrst`` is high left nothing behind.
A core reset that was still on when the AHB side left reset was seen, so the fault needed the core reset to lie
wholly inside the AHB reset.

The change
----------

A flop without reset, ``core_reset_in_hrst``, takes ``hrst && (core_reset_in_hrst || core_rst_sync)``: it records
the synchronized flag while the AHB side is in reset and clears at the first edge out of it, and it is one more
set term of ``core_reset_seen``. The read of STATUS uses the next value, so a transfer whose address phase is
sampled on the first edge that sees hresetn high reads 1. Power-up asserts both resets, and the core reset flag
reaches the flop while ``hrst`` is high, so it leaves power-up set and STATUS [0] reads 1; the four-state reset
simulation now reads STATUS after power-up and checks that (run xprop-r51). It is an hclk flop, so chain 15 now
holds 241 flops and inverts end to end.

No other core event that the AHB side reports can fall inside an AHB reset: COMMIT [0] and STATUS [1] follow the
send, which the AHB reset restarts, STATUS [2] is the AHB side's own, and CORE_STATUS is a snapshot that restarts
after hresetn.

Tests
-----

Run cdc-r50 (the configuration crossing bench with its new trials, ``tests/cdc/omb_cfg_cdc_tb.sv``, seed 1, on
release 5.0's slave from git): 320 of 640 first reads of STATUS after hresetn missed the core reset, all of them in
the nested trials, and STATUS [0] read 0 after both resets in other trials; 757 errors in all. Run cdc-51
(``tests/cdc/run.sh`` at commit 4bc70b3): the design passes five seeds with 1,604 trials each and 0 of 640 first
reads missing; the held-set copy fails on every seed as before; the copy with the in-reset flag's set term held at
0 misses 320 of 640 on every seed. The bench's trials and checks are described beside it.

Run bench-r51: the locked testbench, 12 of 12 runs passed at 0.75 ns (``tests/run_bench.sh``). Run xprop-r51: the
four-state reset simulation with the STATUS read passed (3,527 cycles, 0 faults, STATUS 0x00000001 after power-up),
and failed on a copy of the slave whose core-reset bit has no set term (STATUS 0x00000000).

Layout
------

Run r51a, ``make final views NUM_CORES=8`` at commit af26a67 on an empty build folder, about 6 minutes from
synthesis to views. The fresh clone of run signoff-18 rebuilt the same final DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.1 (r51a)
     - Release 5.0 (r50c)
   * - Setup at global route, flow's extraction
     - +38.56 ps
     - +36.99 ps
   * - Setup and hold after routing, flow's extraction
     - +38.42 ps, +13.68 ps
     - +32.99 ps, +14.23 ps
   * - Clock report, clk_core at SS (insertion, skew)
     - 313.8 ps, 50.4 ps
     - 338.5 ps, 58.0 ps
   * - SRAM clocks against their input registers at SS
     - -14.8 to +11.0 ps
     - -12.8 to +10.0 ps
   * - SLVT share
     - 3.14% of 89,876 cells
     - 5.14%

The placement moved with the new flop and its gates, and every figure above moved with it. The skew fell by 7.6 ps
with no change to the clock tree step, only because the placement moved, so a later layout of other RTL can come
out nearer the 60 ps limit again.

Run model-check-5.1 compares the release's timing views with flat timing of the routed layout (recorded in the run
table).

Sign-off
--------

Run signoff-18, ``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` in a fresh clone at commit
80c7a18 (52 minutes): **SIGNOFF PASS**, 29 checks passed (frozen, antenna, levels, faults and record not
applicable).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.1 (signoff-18)
     - Release 5.0 (signoff-17)
   * - clk_core setup at SS, func and capture
     - +41.11 ps (ex_ready to held_valid)
     - +38.60 ps
   * - Hold at FF, every mode
     - +13.85 ps
     - +14.06 ps
   * - Scan shift setup at SS
     - +467.4 ps
     - +472.3 ps
   * - Power at TT over the replay window
     - 131.04 mW (macros 104.11, sequential 11.65, clock 7.69, combinational 7.60, leakage 2.71)
     - 130.55 mW
   * - Static IR drop
     - VSS 1.68% (11.7 mV), VDD 1.00% (7.0 mV)
     - VSS 1.59%, VDD 1.00%
   * - Clock latency and skew, sign-off's measure; clock-pin slew at TT
     - 307.4 ps, 34.9 ps; 28.9 ps
     - 323.9 ps, 39.1 ps; 30.8 ps
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - Mutants, all and control
     - 90.0%, 95.0% (survivors 3, 15, 21 and 107)
     - 93.3%, 95.0%
   * - Coverage, lines and branches
     - 99.39%, 98.35%
     - 99.39%, 98.35%
   * - Throughput
     - 131.34 points per 1,000 cycles per lane (656.7 at five lanes)
     - 131.34
   * - Placed instances, registers
     - 90,481, 17,019
     - 89,385, 17,018

The project's checks in the same run: floorplan check 0 failed, SLVT 3.14%, clock report 0 failures (313.8 ps and
50.4 ps at SS), scan flush 16 of 16 chains, stage margin -0.07 ps, four-state reset simulation PASS, unit benches
2 of 2 on the RTL and on the final netlist, and the layer RC correlation FAIL at 16.1% and 52.8% against 5% and
15%, so ``make signoff`` ends in an error, as in every release.

Survivor 15 is the new flop's set term held at 0. The locked testbench does not judge STATUS [0] after both resets,
so sign-off cannot catch it; the crossing bench does (Mutants, Release 5.1).

What was not run
----------------

No ECO was made: the change went through a full layout run. The AHB port trace against release 4.0 (run
ports-r51) is recorded in the run table; it stays a listed miss for the reason given for release 5.0.
