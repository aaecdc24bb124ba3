Release 5.2
===========

Release 5.2 is release 5.1 with one change in the AHB slave: a write of 1 to STATUS [0] in the first transfer
after hresetn now clears the bit after a core reset that ended while the AHB side was in reset. Everything else
is release 5.1's: outline, pins and pin order (the abstract is byte-equal), macros, five lanes, clocks, modes, scan
architecture and chains, clock gating, registers and ID (0x4F4D4202), and the flow. The layout was built anew
from the changed RTL. Release 5.1 stays buildable from commit 80c7a18.

The fault
---------

With clk_core at 0.75 ns and hclk at 2.5 ns: the block idle and STATUS [0] clear, hresetn asserted, rst_core_n
asserted three hclk cycles later and released 24.4 ns after that, hresetn held 9 hclk cycles more (or both
resets asserted together and rst_core_n released 24.5 ns later, hresetn 13 cycles more). The first transfer
after hresetn, whose address phase is on the first edge that sees hresetn high, writes 1 to STATUS. The read
right behind it returned 0x00000003 and one 12 hclk cycles later 0x00000001, and the bit stayed set until a
second write. The core had left reset about 9 hclk cycles before hresetn rose, so the write was not one made
while the core was still in reset, and the interface reference's rule (set until you write 1 to it) says the bit
reads 0 after it. Software that clears the bit at bring-up would find it set later and flush the export channel
for nothing.

The cause is in ``omb_ahb_slave``. Release 5.1's in-reset flag ``core_reset_in_hrst`` records the core reset
while ``hrst`` (hresetn registered once) is high and clears at the first edge with ``hrst`` low. That edge is
the one that takes the data phase of a write in the first transfer, and the flag was ORed into
``core_reset_seen_next`` ahead of the write-1-to-clear term:
``core_rst_sync || core_reset_in_hrst || (core_reset_seen && !(write_status && hwdata[0]))``. The recorded
event, older than the write, beat it.

The change
----------

The flag now counts as the sticky bit does:
``core_rst_sync || ((core_reset_seen || core_reset_in_hrst) && !(write_status && hwdata[0]))``. Only a core
reset that the AHB side still sees (the synchronized flag) beats a write. A read in the first transfer still
returns 1 after a core reset inside the AHB reset, since the flag is still set at that edge. No other event is
recorded during a reset and applied after it: ``write_q`` and the unmapped-access flag (STATUS [2]) reset from
the pin, and COMMIT [0] and STATUS [1] are not sticky. No flop was added or removed; the change is in the
bit's next-state logic.

Tests
-----

The configuration crossing bench (``tests/cdc``) has four new patterns of 320 trials per seed, each with a write
of 1 to STATUS as the first transfer after hresetn and STATUS read right behind it and 12 hclk cycles later:
the core reset nested in the AHB reset, begun 1 to 3 hclk cycles before hresetn falls and ending inside it, and
falling in the same hclk cycle as hresetn, in each of which the core leaves reset at least 5 hclk cycles before
hresetn rises (bit 0 must read 0 in both reads and after the trial); and the core still in reset at the write
(bit 0 must read 1 in both reads and after the trial). The patterns are described beside the bench.

Run cdc-r51 (seed 1, release 5.1's slave from git at 388271d with the new bench): 960 of 960 first writes of 1
left bit 0 set, STATUS read 0x00000003 right behind the write and 0x00000001 12 hclk cycles later, as described
above; the other checks passed (0 of 640 first reads missed, 0 of 320 writes in core reset cleared the bit).
Run cdc-52 (``tests/cdc/run.sh`` at commit 4298aee): the design passes five seeds of 2,884 trials; the four
copies made by script fail on every seed, among them release 5.1's term (960 of 960 first writes leave the bit
set) and a write that clears the bit while the core is in reset (320 of 320).

Run bench-r52: the locked testbench, 12 of 12 runs passed at 0.75 ns on the release 5.2 RTL
(``tests/run_bench.sh``). The four-state reset simulation passed (STATUS 0x00000001 after power-up). Run
ports-r52: the AHB port trace against release 4.0 differs in 6 of 6 runs, as for releases 5.0 and 5.1; the early
COMMIT copy differs in 6 of 6.

Layout
------

Run r52a, ``make final views NUM_CORES=8`` at commit 4298aee on a build folder whose layout stages the changed
RTL redid from synthesis, 6 minutes 45 seconds. The fresh clone of run signoff-19 rebuilt the same final DEF and
the same LEF and Liberty views byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.2 (r52a)
     - Release 5.1 (r51a)
   * - Setup at global route, flow's extraction
     - +39.93 ps
     - +38.56 ps
   * - Setup and hold after routing, flow's extraction
     - +38.10 ps, +13.76 ps
     - +38.42 ps, +13.68 ps
   * - Clock report, clk_core at SS (insertion, skew)
     - 363.4 ps, 55.2 ps
     - 313.8 ps, 50.4 ps
   * - SRAM clocks against their input registers at SS
     - -7.2 to +13.0 ps
     - -14.8 to +11.0 ps
   * - SLVT share
     - 9.46% of 91,339 cells
     - 3.14% of 89,876 cells

Two figures moved more than the change explains by itself, and both follow from the new placement, not from a
change to the flow:

- Insertion delay. The flow puts the clk_core root at the centroid of the root's sinks and reaches it with
  BUFx16f trunk buffers 60 um apart along the path from the pin. The centroid moved from (123.5, 38.0) um to
  (150.7, 37.9) um, which lengthened the trunk path from 153.5 um to 180.6 um and took a fourth trunk buffer
  (the clock tree step's log of r52a, and of a rebuild of release 5.1 at 388271d that was stopped after that
  step). The whole tree moved later: the earliest clk_core sink is at 308.2 ps at SS against 263.4 ps in r51a,
  the latest at 363.4 ps. The limit is 380 ps.
- SLVT share. The global-route repair runs first without SLVT cells and then with them. Here the first pass was
  taken back (it ended with a worse slack than it began, +33.83 against +35.85 ps), and the second pass, which
  sizes all cells together before detailed routing, changed 9,586 cells, 6,547 of them to another Vt, though no
  end missed the stage's 25 ps margin. The flow's intent is SLVT for failing ends only; restricting the second
  pass to failing paths would change the flow of every release and was not done for this fix. It is listed
  (Open items in the README).

Run model-check-5.2 compares the release's timing views with flat timing of the routed layout: 3 figures differ
by more than 1 ps, all three the setup arc of rst_core_n (known), 0 failures.

Sign-off
--------

Run signoff-19, ``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` in a fresh clone at commit
c8104db (54 minutes): **SIGNOFF PASS**, 29 checks passed (frozen, antenna, levels, faults and record not
applicable).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.2 (signoff-19)
     - Release 5.1 (signoff-18)
   * - clk_core setup at SS, func and capture
     - +43.09 ps (ex_ready to the export output register's gate)
     - +41.11 ps
   * - Hold at FF, every mode
     - +13.77 ps
     - +13.85 ps
   * - Scan shift setup at SS
     - +456.4 ps
     - +467.4 ps
   * - Power at TT over the replay window
     - 131.54 mW (macros 104.13, sequential 11.66, combinational 7.94, clock 7.81, leakage 2.78)
     - 131.04 mW
   * - Static IR drop
     - VSS 1.37% (9.6 mV), VDD 1.01% (7.1 mV)
     - VSS 1.68%, VDD 1.00%
   * - Clock latency and skew, sign-off's measure; clock-pin slew at TT
     - 345.6 ps, 38.4 ps; 32.0 ps
     - 307.4 ps, 34.9 ps; 28.9 ps
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - Mutants, all and control
     - 90.0%, 95.0% (survivors 3, 15, 21 and 107)
     - 90.0%, 95.0% (the same survivors)
   * - Coverage, lines and branches
     - 99.39%, 98.35%
     - 99.39%, 98.35%
   * - Throughput
     - 131.34 points per 1,000 cycles per lane (656.7 at five lanes)
     - 131.34
   * - Placed instances, registers, synthesized cells
     - 91,944, 17,019, 72,657
     - 90,481, 17,019, 72,449
   * - Routed wire length
     - 754,423 um
     - 731,647 um

The project's checks in the same run: floorplan check 0 failed, SLVT 9.46%, clock report 0 failures (363.4 ps and
55.2 ps at SS), scan flush 16 of 16 chains, stage margin -1.95 ps, four-state reset simulation PASS, unit benches
2 of 2 on the RTL and on the final netlist, and the layer RC correlation FAIL at 16.0% and 52.7% against 5% and
15%, so ``make signoff`` ends in an error, as in every release.

Synthesis of the changed RTL gave 208 more cells than release 5.1's, though the term itself is a few gates, and
the placement, tree and repair all moved with it: 1,463 more placed cells, 3.1% more wire and 0.5 mW more power
at TT. The later clock tree shows in sign-off's latency (345.6 ps against 307.4 ps); sign-off's skew and slew stay
within its limits.

What was not run
----------------

No ECO was made: the change went through a full layout run, and no ECO script was written. The scripts and
patches of the earlier ECOs (releases 1.1 and 2.1) are kept in ``eco/``, outside make and CI, with the commits
at which they run.
