Closure of the 1.6:1 outline
============================

The frozen design passed the whole sign-off in run signoff-6, but its die was 272.268 x 171.990 um (1.583:1),
since only the core had been drawn at 1.6:1, and its hold slack was +4.5 ps in shift at FF with no repair after
detailed routing. This record covers the changes made for hand-off: the die at 1.6:1 from a Python floorplan
generator, a post-route ECO stage with a hold target, the last mutant survivors, a timing triage script and the
whole sign-off of the new layout. The RTL was not changed.

Outline from the generator
--------------------------

``flow/floorplan.py`` derives every floorplan number at build time and writes
``build/worsted_omb/floorplan_settings.tcl``, which the outline, macro, pin and power-grid hooks read. The die is
sized from the frozen cell area (8,071.4 um2), the macro area (19,743 um2) and the tap share (0.427%) at 62% of
the core, with a margin of seven rows on every side, and snapped to the site width and the row height at 1.6:1
east-west. The generator also places the moment macro row and its channels, the pointer cluster, the pin regions
by interface and the 135 bump feed points of each rail, which it writes to ``signoff/worsted_omb.power.toml``.
That file is committed and names its generator on its first line. The build fails when the committed copy
differs from a fresh one, and ``make floorplan-power`` writes it again. ``scripts/check_floorplan.py`` compares
the placed layout with the generator. It was seen to fail on the old outline (aspect 1.583:1) before it passed
on the new one.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (1.583:1 die)
     - signoff-7 (1.6:1 die)
   * - Die (um)
     - 272.268 x 171.990
     - 273.888 x 171.180
   * - Die area (um2, goal at most 46,900)
     - 46,827.4
     - 46,884.1
   * - Core (um)
     - 267.948 x 167.670
     - 270.108 x 167.400
   * - Utilization at the floorplan, with taps
     - 61.9%
     - 61.9%
   * - Setup, func and capture at SS (ps)
     - +53.0
     - +47.5
   * - Hold, worst mode at FF (ps)
     - +4.5 (shift)
     - +9.8 (every mode)
   * - Setup, shift at SS (ps)
     - +643.4
     - +646.5
   * - Static IR drop, worst rail
     - 1.45%
     - 1.64% (VSS; VDD 1.12%)
   * - clk_core insertion and skew at SS (ps)
     - 309.3, 45.6
     - 298.0, 42.5
   * - SLVT share of cells
     - 7.90%
     - 7.26%
   * - Placed instances, routed instances
     - 70,837, 73,981
     - 70,948, 73,932
   * - Power at TT (mW)
     - 134.68
     - 134.84

Setup lost 5.5 ps, on the same moment-slice adder paths as before, and hold gained 5.3 ps. The IR drop rose by
0.19 points, with the feed points redrawn for the new die; the worst drop sits at the pointer macros (11.5 mV on
VSS at g_ptr_bank[2]). Its cause was not traced further, since it stays within the limit of 2%. The layout picture and the floorplan picture in doc/
were made from this layout.

Post-route ECO stage
--------------------

``make eco`` runs ``flow/eco.tcl`` on the routed database, between the route and final stages. It extracts the
wires with OpenRCX, times six scenes (func, shift and capture, each at SS and FF), and stops without a change
when setup is met and hold is at least its target in every scene. Otherwise it repairs setup and hold on all
scenes, legalizes the new cells with the others locked, removes the wires of every touched net, routes them
again incrementally, fills, extracts again and reports. A separate report step prints ``eco: PASS`` or fails the
target.

The hold target is +10 ps beyond the 8 ps uncertainty at FF on the flow's own extraction, in every mode, and the
repair aims at 12 ps. The reasons for the figure are in ``flow/platform/margins.tcl``: flat timing at an SoC top
read hold inside a block 4 to 6 ps worse than the block alone, and the flow's extraction and sign-off's differed
by up to 3 ps at the worst hold end in run signoff-6.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Target (ps)
     - Worst FF hold before and after (ps)
     - Worst SS setup before and after (ps)
     - Changes
   * - eco-trial-1
     - route of the 1.583:1 outline
     - 10
     - 7.39, 14.61
     - 44.17, 44.16
     - 874 hold buffers added, 58 cells resized, 0 router violations
   * - signoff-7
     - route of the 1.6:1 outline
     - 10
     - 10.06, 10.06
     - 37.32, 37.32
     - none: ``eco: targets met (setup 37.32 ps, hold 10.06 ps against 10.0 ps), no change``
   * - eco-trial-2
     - route of the 1.6:1 outline
     - 20 (repair at 22), in a scratch copy
     - 10.06, 23.48
     - 37.32, 37.28
     - 4,380 cells added, 118 resized, 8,897 nets routed again, 0 router violations, about 1.5 minutes

The hold repair that the new outline's flow does after the tree and at global route already left 10.06 ps, so
the stage passes the layout through unchanged. Run eco-trial-2 used the release layout with the target raised
to 20 ps in a scratch copy of ``flow/eco.tcl``, to show the stage repairing and routing on this layout:

.. code-block:: text

   eco: setup 37.32 ps, hold 10.06 ps against a target of 20.0 ps, repairing
   eco: 4380 cells added, 118 resized, 0 removed
   eco: 8897 nets to route again
   eco: after   shift_FF    setup   801.12 ps, hold    23.48 ps
   eco: worst setup 37.28 ps, worst hold 23.48 ps, hold target 20.0 ps met
   eco: PASS

The second 10 ps of hold cost 4,380 buffers, because thousands of scan shift hops sit within 20 ps of the
limit. That trial database was not signed off.

Stage margin
------------

The stage margin compares the worst SS setup slack of the global-route database (``grt.odb``, estimated
parasitics) with that of the final layout after the ECO stage (``final.def``, OpenRCX extraction), both with the
same constraints and libraries. On this layout the ECO stage changed nothing, so the routed database before the
stage and the final one are the same, and both figures are those of run signoff-7: global route +41.85 ps,
routed and extracted +38.27 ps, a margin of -3.58 ps against the limit of 25 ps. The stage margin of the
eco-trial-2 database was not measured.

Mutant survivors
----------------

The mutant record (Mutant check, sections on survivors 4, 11, 109 and 107) gives the detail.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - Now
   * - 4, a lane fault that costs only throughput
     - survivor
     - caught by ``test=lane_ports``, which measures each lane's own rate
   * - 11, apparently equivalent
     - survivor
     - proved equivalent at its module's ports by ``tests/mutants/prove_mac.sh`` (k-induction); the sign-off's
       own proof stays undecided, so its check still counts it
   * - 109, apparently unreachable
     - survivor
     - reachable and not equivalent; proved safe by ``tests/mutants/prove_split_zero.sh``, which shows on the
       original and the mutant that no child row is used before both its zero writes, under stated limits. It is
       not caught, and the sign-off still counts it.
   * - 107, caught only through a race
     - caught by timing
     - caught by ``test=reset_hold``, whose order does not depend on timing

The sign-off's mutant check in run signoff-7 caught 29 of 30 (96.7%) and 19 of 20 in control logic (95%). Its
notes list 11 and 109 as the survivors.

Timing triage
-------------

``make triage`` runs ``scripts/timing_triage.py`` on the flow's final path report and on the sign-off's timing
folder, and prints the worst paths of each mode and corner grouped by launching and capturing unit, with the clock,
cell and wire parts of the worst path of each group. It was seen to fail on a truncated report before it was
trusted. On run signoff-7 the top groups were:

.. code-block:: text

   sign-off func SS setup: 23651 paths in sta.tsv, worst 47.5 ps, 15 detailed in setup.rpt
   launch          capture           paths      <50    worst     cell     wire      ext    clk_l    clk_c     crpr     skew
   u_slice_2_1     u_slice_2_1         592        1     47.5    807.7        -      0.0    310.1    264.5     20.7    -24.9
   u_slice_1_1     u_slice_1_1         590        0     52.8    825.5        -      0.0    313.3    278.5     27.1     -7.7
   u_slice_0_1     u_slice_0_1         584        0     55.7        -        -        -        -        -        -        -
   u_pending       u_pending          1599        0     59.3        -        -        -        -        -        -        -
   u_ram_1_1       u_slice_1_1          90        0     59.5        -        -        -        -        -        -        -

   sign-off shift FF hold: 23537 paths in sta.tsv, worst 9.8 ps, 10 detailed in hold.rpt
   launch          capture           paths      <50    worst     cell     wire      ext    clk_l    clk_c     crpr     skew
   u_slice_3_0     u_slice_3_0         686      346      9.8     31.2        -      0.0    165.8    194.7    -22.0      6.9
   u_export        u_analysis            4        3      9.9     25.7        -      0.0    164.3    189.5    -25.2     -0.0
   u_slice_0_1     u_slice_0_1         707      350     10.0     43.9        -      0.0    168.2    203.9    -17.8     17.9
   u_leaf_router   u_leaf_router      1556     1463     10.0     39.2        -      0.0    166.7    201.6    -22.4     12.5

   flow final_paths.rpt slow setup: 300 paths, worst 37.3 ps
   launch          capture           paths      <50    worst     cell     wire      ext    clk_l    clk_c     crpr     skew
   u_slice_0_1     u_slice_0_1          14        5     37.3    821.0      6.6      0.0    304.3    264.7     28.1    -11.5
   u_slice_1_1     u_slice_1_1          14        6     38.5    833.8      5.2      0.0    314.2    270.8     41.6     -1.9

The setup groups are cell-bound: the moment slices' in_point to add_term paths spend about 810 to 830 ps in
cells and under 7 ps in wires, and their capturing flops see the clock 8 to 25 ps earlier than the launching ones.
The hold groups are scan shift hops from one flop's Q to the next flop's SI, about 25 to 45 ps of cell delay
against 8 ps of uncertainty and a capture clock up to 18 ps late. What to try next on them:

* Setup in the moment slices: give the add_term flops the clock a few picoseconds later (insert_buffer on their
  leaf nets, ahead of timing repair), or move the square and product terms one stage earlier in the RTL, which
  would need a reason written in runs/ since the RTL is frozen.
* u_pending: its choice_q path is the one non-slice group in the top five and has 59 ps; it needs no change now.
* Hold on the scan hops: stitch each chain so that neighbours share a leaf clock net, which removes the skew
  part, before adding buffers; the ECO stage can add hold margin, at a cost of about 330 buffers a picosecond on
  this layout (4,380 for 13.4 ps in run eco-trial-2).

Layer RC correlation
--------------------

Measured again on this layout by ``make correlation`` in run signoff-7: 16.2% at the median and 54.7% at the
95th percentile (limits 5% and 15%), against 16.4% and 54.8% in run signoff-6. The item stays open in
``signoff/pending``, with the cause given in the layer RC record. No change made here gives a new attempt a
different basis, since the same layer table and extraction rules were used.

Whole sign-off
--------------

``make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` ran in a fresh clone at commit 14f2c5d with
an empty build folder (run signoff-7). The layout and views took about 8 minutes, the sign-off 48 and the
project's checks 5.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        54 of 54 items passed, 1584 s
   PASS  ir           2 of 2 items passed, 1984 s
   PASS  drc          3 of 3 items passed, 2715 s
   PASS  mutants      2 of 2 items passed, 2873 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS worsted_omb: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's checks then passed but the layer RC correlation:

.. code-block:: text

   check_floorplan: 0 failed
   vt_mix: SLVT 7.26% of 67248 cells, limit 28.0%: PASS
   clock_report: 6 results, 0 failures
   scan_flush: 16 passed, 0 failed
   rc_correlation: delay error median 16.2% (limit 5%) FAIL
   rc_correlation: delay error 95th percentile 54.7% (limit 15%) FAIL
   stage_margin: routed minus global route -3.58 ps (limit 25 ps) PASS
   XPROP PASS

With ``--record`` the record check writes the figures to ``runs/signoff.csv`` and compares nothing. The figures rest on the typical-only SRAM views for paths through the macros, and on macro
power estimates for IR drop.
