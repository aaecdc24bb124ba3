Release 3.0
===========

Release 3.0 of Worsted-OMB is the 1.2 GHz grade: clk_core at 0.8333 ns (833.3 ps) in func and capture, with
release 2.1's outline, pins and pin order, macros, five lanes, modes, scan architecture and registers as software
sees them (ID 0x4F4D4202). It is a new base layout that carries ECO 2 in the RTL. Release 2.1 stays the product at
1.0667 GHz and rebuilds from commit c0ff300.

What changed against release 2.1
--------------------------------

* The locked limits: clk_core 0.8333 ns, every set_max_delay at most 0.8333 ns, and 3.94 and 1.69 mW per moment and
  pointer macro for the IR analysis. The testbench of release 2.1 (ECO 2 applied) is locked, and each of its
  twelve runs carries ``+period_ns=0.8333``.
* ECO 2 is merged into the RTL, testbench, design file and bench script; its patches, scripts, configuration and
  CI steps left the repository.
* RTL, each change for a path of the baseline below, its cycle effects first written into the specification:
  ingest and export ports (FR-1, FR-2), descent lanes, pointer crossbar and leaf router (FR-5), moment slices
  (FR-3, FR-4) and the eigen unit (plan item 5, FR-8). The split allocator is unchanged.
* Flow: the layout mode bounds scan_en into the hclk registers by its multicycle path, the global-route stage
  recovers threshold voltages to its margin, the post-route stage reads its constraints after extraction, every
  stage removes its own and later outputs first, and the power grid has nine more M7 pairs (FR-11).
* Tests: unit benches of the stream ports and the moment-bank window (FR-7), a lane check against a reference
  lane, a test of the moment slices' forwarding, and the lane cycle model (``model/lane_cycle.py``).

Baseline: release 2.1's RTL at 0.8333 ns
----------------------------------------

Run r30-base built release 2.1's RTL at the new clock through global route (commit 1d5f631). ``make unit-groups``
times each saved stage by unit group: placement on placement wires, the clock tree on a global route of its own
(what the global-route repair starts from), and global route after its repair. Slacks are the worst SS setup
ends in ps, with the flow's constraints.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 18 22

   * - Unit group
     - Placement
     - Entering the global-route repair
     - After the repair
     - Worst end at placement
   * - Moment slices, products
     - -119.16
     - -10.76
     - -6.67
     - add_term[22]
   * - Moment slices, SRAM address
     - +66.90
     - +63.70
     - +50.37
     - u_ram addr_in[1]
   * - Lanes (grant return)
     - -30.49
     - +8.87
     - +41.53
     - req_bank[4]
   * - Crossbar grant (into the pointer macros)
     - +51.80
     - +51.96
     - +38.31
     - addr_in[2]
   * - Crossbar read (from the pointer macros)
     - +247.57
     - +205.49
     - +206.26
     - u_maintenance.entry[56]
   * - Leaf router
     - +85.23
     - +55.60
     - +100.84
     - g_bank[1] queue entry
   * - Export, with ex_ready
     - -90.23
     - -6.85
     - -4.65
     - ex_data[86]
   * - Eigen unit
     - -44.05
     - +1.06
     - +22.79
     - u_cordic.x[23]
   * - Ingest, with pt_valid
     - -7.95
     - +58.63
     - +47.52
     - pt_ready
   * - Split allocator
     - +74.37
     - +57.99
     - +159.32
     - ptr_entry[21]
   * - Tile control, pending vector, maintenance
     - -16.86
     - +37.57
     - +78.34
     - u_pending.choice_q[1]
   * - AHB
     - +0.18
     - -41.69
     - -38.02
     - cfg_data[22] SE

The AHB rows are the layout mode's path from scan_en into the hclk registers, which the crossing bound of one
core period held to 833.3 ps; the layout mode now gives it the ten core cycles of its multicycle path (scan_en
settles under the tester clock and is held by case analysis in every sign-off mode). The global route ended at
-39.29 ps on that path and -7.38 ps on clk_core (ex_data[15]); 437 ends failed entering the repair.

The same layout routed (run r30-base-route, the route floor set to -50 ps for it) gave the IR map from which the
grid was derived again (below), and the first locked-bench runs at the new period (front-base-3.0) passed 16 of
16 items at 656.6 points per 1,000 cycles. Both handshake runs printed "a configuration send takes about 6 hclk
cycles, core resets swept over 28 cycles": at 3:1 a send is about 18 core cycles, inside the sweep, so the sweep
leaves no core cycle of a send out (FR-10).

RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Unit
     - Change
     - Cycle effect
   * - Ingest
     - Every pt_data bit into a register by its pin with one load; pt_ready one gate of the pins' pt_valid and
       pt_data[49], pt_ready and registered state; quantization in two registered steps behind the port
       registers; a five-place queue
     - A point reaches a lane 2 cycles later; at most 8 points in ingest (4). A discarded last-beat beat between
       tiles lowers pt_ready for one cycle.
   * - Export
     - ex_ready loads the output register in the same cycle (131 loads); a two-entry buffer returns a registered
       ready to the state machine
     - done one cycle after the trailer is taken; one beat a cycle with ex_ready high, as before
   * - Lanes, crossbar, leaf router
     - Offers for the four grant outcomes formed ahead of the grants and picked at a final mux; slot states for a
       taken and a refused hit picked by hit_ready; router credit and each slot's next bank in registers; the
       crossbar's arbiters see the lanes' requests alone
     - none: three cycles a level, the same offers and grants
   * - Moment slices
     - Products over two stages (a sum and a carry row, then the add in the read stage); the port's choice a
       cycle ahead, so address, enable and write data of every macro come from registers; every same-row update
       in flight forwarded
     - One more cycle of hit latency; 52 points in flight between ingest and the add (limit 64); a zero write
       may wait 2 cycles; a maintenance read chosen by cycle 18 and at the macro by cycle 19
   * - Eigen unit
     - Controls and CORDIC table entries from registers a cycle ahead; the multiply-accumulate registers its
       partial product and adds in two halves; the rounded diagonal held in registers
     - 505 cycles an analysis (501; limit 700), results bit for bit as before

The unit groups of the integrated RTL (runs trial-t2 and r30-m8, the release's inputs):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Unit group (r30-m8)
     - Placement
     - Entering the global-route repair
     - After the recovery at global route
     - After routing (flow's extraction)
   * - Moment slices, products
     - +14.33
     - +48.32
     - +25.01
     - +2.75
   * - Moment slices, SRAM address
     - +503.48
     - +422.62
     - +342.04
     - +324.36
   * - Lanes (grant return)
     - +0.06
     - +38.89
     - +25.17
     - +6.66
   * - Crossbar grant
     - +75.21
     - +53.73
     - +25.10
     - +18.88
   * - Crossbar read
     - +212.05
     - +137.48
     - +120.54
     - +139.42
   * - Leaf router
     - +88.95
     - +90.28
     - +25.11
     - +16.69
   * - Export, with ex_ready
     - +20.69
     - +43.68
     - +25.23
     - +16.78
   * - Eigen unit
     - +25.60
     - +51.56
     - +25.12
     - +16.21
   * - Ingest, with pt_valid
     - +20.39
     - +43.07
     - +25.88
     - +45.59
   * - Split allocator
     - +120.19
     - +100.20
     - +43.34
     - +62.08
   * - Tile control, pending vector, maintenance
     - +42.65
     - +47.59
     - +25.07
     - +17.60
   * - AHB
     - +291.50
     - +264.41
     - +231.93
     - +225.62

Every group enters the global-route repair above its 25 ps margin, against 437 failing ends in the baseline, and
the placement stage is within 16 ps of met (-119 ps before). At global route every group stands at the margin,
because the recovery gives back the faster flavours down to it. The worst end after routing is the moment slices'
40-bit add (add_term, +2.75 ps on the flow's extraction), where the post-route stage only repaired hold.

The figures of each RTL change alone came from the synthesis estimate, which moves by 50 to 100 ps between small
edits of the RTL and is not repeated here; the first layout of three of the four changes together (run trial-t1)
placed at -16.81 ps against -125.27 ps.

Flow and closure
----------------

Global-route repair and threshold-voltage recovery. The repair works to the stage's 25 ps margin (it reached
+38.76 ps on the release inputs), and a recovery step (``flow/vt_recovery.tcl``) then puts each SLVT cell back to
RVT or LVT, and each LVT cell to RVT, wherever the worst path through the cell, its drivers and its loads keeps the
margin after the swap. A first version that checked only the cell's own output ended at 22.06 ps, because a slower
side input changes the slew of the gate it feeds; with the neighbours checked it ended at 25.01 ps (run
vt-recovery-test). On the release inputs it swapped 2,039 SLVT cells to RVT, 618 to LVT and 9,387 LVT cells to RVT.
SLVT share and leakage at TT of the standard cells by stage (``make vt-stages``, spares aside in the share and
included in the leakage, taps and fill aside):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Stage
     - Baseline, SLVT
     - Baseline, leakage
     - Release 3.0, SLVT
     - Release 3.0, leakage
   * - Placement
     - 5.46%
     - 69.7 uW
     - 4.98%
     - 71.2 uW
   * - Clock tree
     - 9.82%
     - 122.1 uW
     - 5.61%
     - 88.7 uW
   * - Global route
     - 11.52%
     - 142.9 uW
     - 2.34%
     - 49.8 uW
   * - Detailed route
     - 11.52%
     - 142.9 uW
     - 2.34%
     - 49.8 uW
   * - Final
     - 11.38%
     - 143.1 uW
     - 2.31%
     - 50.0 uW

The baseline is run r30-base, the release column run r30-m8. The leakage is the kit's TT Liberty averaged over
the states it lists, summed over the cells of the DEF (``scripts/leakage.py``); sign-off's power check gives the
leakage of the whole block with the macros (below).

Post-route stage. It now extracts first and reads the mode constraints after, so that the port budgets count from
the extracted tree's reference pin. On release 2.0's post-route database its worst setup reads +40.11 ps against
17.75 ps before, where sign-off read +47.96 ps (run eco-sdc-test). On release 2.1's RTL at the new clock with the
new flow, the stage ended at +5.79 ps and sign-off read +16.3 ps (run r30-flow).

Stage outputs. Each stage first removes what it and the later stages wrote in the build folder, so that no report
or DEF outlives the step that wrote it.

Lane region. The fence was tried again at this clock, on release 2.1's RTL (r30-region against r30-pdn) and on
the release RTL (r30-region-2 against trial-t2), and judged by unit group:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Release RTL
     - Fenced (r30-region-2)
     - Free (trial-t2)
   * - Placed WNS
     - -27.89 ps
     - -16.62 ps
   * - Entering the global-route repair: lanes, leaf router, export, worst
     - +46.75, +92.25, +35.33, +35.33 ps
     - +38.42, +77.86, +47.87, +38.42 ps
   * - SLVT after the repair at global route
     - 5.98%
     - 5.20%
   * - Post-route stage, worst setup on the flow's extraction
     - +11.10 ps (lanes)
     - +7.84 ps (lanes)

The fence helps the lanes and the leaf router by 8 to 14 ps entering the repair and 3 ps after routing, and costs
the export 12 ps, 11 ps at placement and more SLVT. On release 2.1's RTL it lost 50 ps in the pending vector
entering the repair. Release 3.0 places the lanes without the fence, as release 2.0 does; the region step still
lists the lanes and the crossbar for the floorplan check.

Power grid
----------

The first routed layout at the new clock (r30-base-route, release 2.1's RTL and grid) dropped 13.34 mV (1.91%) on
VSS and 8.84 mV (1.26%) on VDD (run ir-base), the worst south of the lowest VSS bump row, around the pointer
macros and the lanes, where the current runs along the top straps to the bumps 40 um away. Nine M7 strap pairs
were added halfway between the grid's own over the pointer columns (x 51.5 to 139.0 um). M8 straps of 2.0 um were
tried as well (run r30-pdn: 10.50 mV, 1.50%), but the M9 straps end at the outer M8 edges and are the abstract's
supply pins, so the wider M8 lengthened the pins by 0.2 um; M8 keeps its 1.6 um. ``scripts/ir_map.py`` draws both
rails from sign-off's per-pin voltages.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - VSS
     - VDD
     - Power at TT
   * - ir-base (release 2.1 RTL, old grid)
     - 13.34 mV (1.91%)
     - 8.84 mV (1.26%)
     - 152.08 mW
   * - ir-m8 (release 3.0 RTL and grid)
     - 11.07 mV (1.58%)
     - 9.04 mV (1.29%)
     - 159.89 mW

The maps are ``doc/ir_before.png`` and ``doc/ir_after.png`` (VDD above, VSS below, 2 um bins, red at the 14 mV
limit). Power at TT with the workload's activity is 159.9 mW against release 2.1's 135.13 mW: 128.2 mW of it is
the macros at the scaled figures of the limits (114.2 mW at 1.0667 GHz), and the rest rises with the clock and the
new registers (14,834 against 10,659 in synthesis).

Throughput
----------

The locked testbench's workload gives 656.3 points per 1,000 cycles at five lanes, 131.3 per lane against the
limit of 125 (656.6 in release 2.1). bank_rates: a same-leaf run 983.3 and alternating leaves 512.8 updates per
1,000 cycles. The lane cycle model gives 656.2 for the workload at five lanes and 623.1 for random octants, 0.3%
under the rating, which is stated for the workload region.

Sign-off
--------

``make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` in a fresh clone at commit 1c300d3 beside the
locked limits, with an empty build folder (run signoff-13, 3,071 s), rebuilt the layout and its views and ran the
whole sign-off, the project's checks and the unit benches:

.. code-block:: text

   SIGNOFF PASS worsted_omb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   check_floorplan: 0 failed
   vt_mix: SLVT 2.31% of 85026 cells, limit 28.0%: PASS
   clock_report: 6 results, 0 failures
   scan_flush: 16 passed, 0 failed
   rc_correlation: delay error median 17.3% (limit 5%) FAIL
   rc_correlation: delay error 95th percentile 60.0% (limit 15%) FAIL
   stage_margin: routed minus global route -21.43 ps (limit 25 ps) PASS
   XPROP PASS
   units: 2 passed, 0 failed
   units-netlist: 2 passed, 0 failed

``make signoff`` ends in an error because the layer RC correlation fails, as it has since release 1.0; every other
check passed. The final DEF and the views equal those of run r30-m8, built from the same inputs at the same thread
count, and the rebuilt check found the committed LEF and Liberty views equal to the built ones. The abstract is
release 2.1's byte for byte. ``--record`` wrote the release's figures into ``runs/signoff.csv``, and the rows of
the ECO 2 configuration, which release 3.0 no longer has, were taken out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 2.1 (signoff-12)
     - Release 3.0 (signoff-13)
   * - clk_core period
     - 0.8333 ns
     - 0.9375 ns
     - 0.8333 ns
   * - Setup at SS, func and capture
     - >= 0
     - +47.95 ps
     - +9.39 ps
   * - Hold at FF, every mode
     - >= 0
     - +14.28 ps
     - +12.91 ps
   * - Scan shift setup at SS
     - >= 0
     - +496.1 ps
     - +530.7 ps
   * - clk_core insertion and skew at SS (clock report)
     - 380 ps, 60 ps
     - 321.8 ps, 46.1 ps
     - 345.7 ps, 50.7 ps over 14,665 sinks
   * - SLVT share
     - <= 28%
     - 12.86%
     - 2.31%
   * - Static IR drop, worst rail
     - <= 2%
     - 1.75% (VSS)
     - 1.58% (VSS, 11.07 mV)
   * - Power at TT, workload
     - estimate
     - 135.13 mW
     - 159.89 mW (128.16 mW macros)
   * - Cell area (sign-off)
     - 
     - 9,893 um^2
     - 12,321 um^2
   * - Placed cells
     - about 80,000
     - 73,483
     - 85,631
   * - Routed wire
     - 
     - 701,089 um
     - 722,257 um
   * - Throughput per lane
     - >= 125
     - 131.3
     - 131.3 (656.3 at five lanes)
   * - Mutants caught, all and control
     - 85%, 70%
     - 96.7%, 95%
     - 93.3%, 90%
   * - Coverage, lines and branches
     - 90%
     - 99.2%, 98.3%
     - 99.4%, 98.7%
   * - Stage margin, routed against global route
     - within 25 ps
     - -2.90 ps
     - -21.43 ps
   * - Layer RC, median and 95th percentile
     - 5%, 15%
     - 15.8%, 54.4%
     - 17.3%, 60.0% (open)

The stage margin moved to -21.43 ps because the recovery leaves every path at the global-route margin of 25 ps,
so the routed worst (3.58 ps on the extraction of the correlation) is the margin less what routing takes; it stays
within the 25 ps target. The scan chains are 15 of 972 or 973 clk_core flops and one of 240 hclk flops, all
flushed, with the 55 spare flops off the chains and every spare unused.

CI
--

``.ci/run`` in a fresh clone with an empty HOME, alone on the machine on 4 cores (run ci-clean-11, commit 6a7abda):
15 passed, 0 failed in 29.1 minutes. Its first run (ci-clean-10) failed the units-broken step, because the
stream-port broken copies were written against release 2.1's ingest and export and found nothing to change.

What failed or was not run
--------------------------

* ``tests/mutants/prove_split_zero.sh`` no longer proves the change of release 2.1's mutant 109 safe against the
  moment slices' registered port (UNKNOWN at depth 14); the unchanged allocator is proved. It is listed in
  signoff/pending, and CI passes over it only because it is listed.
* Sign-off's mutant check leaves survivors 5, 30, 93 and 102 standing; the lane check and the forwarding test
  catch all four, but sign-off counts only benches of the block's top.
* The layer RC correlation stays open as listed.
* The RTL changes were judged one by one only by the synthesis estimate; the layouts were of the integrated RTL.
* The M8 widening and the lane region were tried and left out, as above.
