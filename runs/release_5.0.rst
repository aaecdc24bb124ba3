Release 5.0
===========

Release 5.0 of Worsted-OMB is the 1.333 GHz grade within the SoC's power budget for sustained replay, 135 mW at
TT. The SoC replays stored scans from LPDDR5X at 10,667 MT/s, so clk_core is one eighth of that, 750 ps. It is a
drop-in for release 4.0: the same outline, pins and pin order, macros, five lanes, modes, scan architecture,
clock gating scheme and registers as software sees them (ID 0x4F4D4202). Release 4.0 stays buildable from commit
0ee9d4b.

Every power figure that passes through a macro is an estimate on the abstract SRAM view, whose Liberty charges
its clock-pin energy on every edge and to which the limits add each macro's full-activity figure (4.38 and 1.88
mW at 1.333 GHz).

Baseline: release 4.0 at 750 ps
-------------------------------

Release 4.0's routed layout (run r40-a) was first timed at 750 ps on its own extraction (``scripts/unit_paths.tcl``
on the final database and SPEF with the period changed in its SDC, run r40-at-750). Its unit groups moved by
83.3 ps each, as the plan expected: eight of the eleven clk_core groups fail, the worst being the moment products
(rd_carry to add_term, -49.4 ps) and the moment read (macro to write_data, -34.9 ps).

Release 4.0's RTL was then laid out at 750 ps with the flow as it stood (``make final BUILD=build/base50
NUM_CORES=8``, run base50, 9.5 minutes). The repair at each stage worked to the new period and closed every group
after routing, on the flow's extraction, at the cost of a larger SLVT share.

.. list-table::
   :header-rows: 1

   * - Unit group
     - 4.0 routed, 833.3 ps
     - 4.0 routed, 750 ps
     - Placement
     - Clock tree
     - Global route
     - Routed
   * - Ingest
     - 50.26
     - -33.0
     - 33.13
     - 37.95
     - 61.22
     - 71.77
   * - Export
     - 47.93
     - -35.4
     - 4.64
     - 30.84
     - 33.21
     - 4.24
   * - Lanes
     - 40.99
     - -42.3
     - -69.44
     - 25.76
     - 34.29
     - 32.80
   * - Crossbar grant
     - 78.73
     - -4.6
     - 29.70
     - 28.06
     - 55.74
     - 45.38
   * - Crossbar read
     - 171.13
     - 87.8
     - 163.37
     - 117.01
     - 116.35
     - 107.15
   * - Leaf router
     - 44.50
     - -38.8
     - 42.60
     - 78.02
     - 68.45
     - 57.22
   * - Moment slices, SRAM address
     - 369.15
     - 285.8
     - 432.84
     - 346.18
     - 319.52
     - 305.84
   * - Moment slices, products and read
     - 33.95
     - -49.4
     - -26.39
     - 19.02
     - 36.23
     - 32.47
   * - Eigen unit
     - 55.93
     - -27.4
     - 13.42
     - 35.14
     - 42.37
     - 35.47
   * - Split allocator
     - 133.26
     - 50.0
     - 171.25
     - 178.40
     - 179.62
     - 169.26
   * - Control
     - 62.55
     - -20.7
     - -16.27
     - 40.72
     - 86.56
     - 54.98
   * - AHB
     - 292.95
     - not timed
     - 361.55
     - 295.93
     - 254.21
     - 241.26

Setup slack by unit group (SS, the flow's constraints, ps). The first two columns are release 4.0's routed
layout, the others run base50: ``make unit-groups`` times placement on placement wires and the clock tree and
global route on a global route of their own, and the last column is the flow's extraction after the post-route
stage.

Failing ends at placement: 38 in the lanes (from the ingest queue's read pointer through its entry multiplexer to
the lanes' bank requests, -69.4 ps), 6 in the moment products (the partial-product reduction, factor_a to rd_sum,
-26.4 ps), 1 in the moment read (-6.4 ps) and 6 in control (pending vector's search, last_q to found_node, -16.3
ps). None after the clock tree, at global route or after routing. The worst path of each group after routing:

.. list-table::
   :header-rows: 1

   * - Unit group
     - Slack (ps)
     - Worst path
   * - Export
     - 4.2
     - ex_ready to ex_data[117], the output register's load enable
   * - Moment slices, read
     - 32.5
     - moment macro to write_data[110], through the forward multiplexer and the field add
   * - Lanes
     - 32.8
     - ingest queue entry to a lane's req_bank
   * - Eigen unit
     - 35.5
     - the CORDIC step, y[10] to x[16]
   * - Crossbar grant
     - 45.4
     - a lane's req_slot to a pointer macro's address
   * - Control
     - 55.0
     - a slice's mnt_done to the maintenance unit's row_a
   * - Leaf router
     - 57.2
     - a slice's add_row to a leaf-router queue entry
   * - Ingest
     - 71.8
     - quantization, beat_y to offset_y[15]; pt_valid to pt_ready is +56.8 ps at global route
   * - Crossbar read
     - 107.1
     - pointer macro to a lane's entry_child

Run base50 ends at +4.24 ps setup and +10.96 ps hold on the flow's extraction, with 85,309 cells, 13.67% of them
SLVT. Global route read +33.21 ps, so the stage margin is -28.97 ps, outside the 25 ps target: the export's
ex_ready tree lost 29 ps to the routed wires. Sign-off's power check on it reads 128.87 mW over the window
(macros 104.11, sequential 10.32, clock tree 6.28, combinational 8.16, leakage 2.78), against the plan's estimate
of 128.3 mW, and the static drop at the window's power is 1.57% (10.98 mV) on VSS and 0.99% (6.96 mV) on VDD
(``make power-split BUILD=build/base50``, run base50-power).

The locked testbench passed its twelve runs at 0.75 ns on release 4.0's RTL in 36 s of simulation (run
bench-base50, ``tests/run_bench.sh``).

The SRAM clocks after routing are 4.6 to 21.5 ps after their registers at SS (``scripts/clock_report.tcl`` on run
base50), except g_mom_bank[2].g_slice[2] at -1.1 ps.

Why release 4.0's SRAM clocks ended late
----------------------------------------

Release 4.0's clock tree stage (run r40-a's database after the tree, placement wires, SS) shows the cause. The
tree builder hung each SRAM gate's clock pin on a leaf buffer, 281.7 to 292.6 ps from the clock port, which is 32
to 43 ps before the ungated registers' mean of 324.5 ps. The gate's own delay into the macro's clock pin is 51.7
to 59.2 ps (ICGx5 into the macro's pin), so the builder counted less than the gate's delay and the macros came
out 14 to 26 ps late already at the tree stage. The flow's gate levelling could only add delay ahead of an early
gate, so its aim of 5 ps early was never reached for a late one, and routing kept the offset (up to 24.9 ps in the
release's clock report). Run base50 shows the same: gate clock pins at 279 to 299 ps against a mean of 333.1,
gate delays of 51 to 59 ps, macros 6 to 30 ps late at the tree stage.

The clock tree stage now hangs a late SRAM gate at the input of the buffer that drives it, one level higher in the
tree, and then adds delay buffers ahead of it, each kept only where it brings the macro nearer to its registers
(``flow/gate_levels.tcl``). On release 4.0's RTL at 750 ps (run cts-hoist, the base50 placement) the 20 SRAM
clocks moved from +6.1 to +30.1 ps to -12.8 to +11.0 ps at the tree stage, with a mean of -0.6 ps. A delay buffer
moves a macro by about 20 ps, which sets the spread. The groups at the tree stage and at global route were all at
+32 ps or more (crossbar grant +42.0 ps, down from +55.7 ps, and crossbar read +138.2 ps, up from +116.4 ps, at
global route).

What changed
------------

Each change was made for a path that a report of run base50 or of release 4.0 at 750 ps shows, and its cycle
effects are in the specification (Export output register, Moment slices).

.. list-table::
   :header-rows: 1

   * - Change
     - Path before
     - Path after
   * - Export output register through its own gate, u_control.u_export.u_gate_out, enabled by ex_ready OR NOT
       ex_valid OR the synchronized core reset, with no load multiplexer (SR-1); the gate and the flops that
       ex_ready loads are fixed beside the export pins for placement
     - ex_ready to ex_data[117], +4.2 ps after routing (base50), -35.4 ps on release 4.0's layout at 750 ps
     - ex_ready to u_gate_out's enable, +44.2 ps after routing in run r50b; in run r50c the export's worst is
       held_valid at +37.9 ps
   * - Moment slices: a fetch stage registers the SRAM row in add_rdata, behind a gate on the fetch_read flop,
       and slice C's saturation compare beside it (SR-2); no hit read in the cycle after another
     - moment macro to write_data[110], +32.5 ps after routing (base50), -34.9 ps on release 4.0's layout at
       750 ps
     - the macro's worst path (to the maintenance capture mnt_data) +111.9 ps after routing (r50c); the
       group's worst after routing +33.0 ps in run r50c (the forward select add_fwd to write_data[83],
       the add and forward loop from flops)
   * - Clock tree: late SRAM gates hung a level higher and trimmed with the clock buffer that brings each macro
       nearest its registers
     - SRAM clocks +4.6 to +21.5 ps after their input registers after routing (base50)
     - -12.8 to +10.0 ps (r50c)

The lanes, the crossbar, the ingest, the leaf router, the eigen unit and control are unchanged. Each group's
worst path after routing in run base50 had at least +32.8 ps (Baseline), so none needed a stage, and a level
stays at three cycles with the grant unregistered (SR-3). pt_valid to pt_ready had +56.8 ps at global route and
+128 ps at pt_ready's output, and quantization was the ingest's worst path after routing at +71.8 ps, so no
ingest stage was added (SR-5). The fetch stage adds 24 register gates (12 for the fetch registers and 12 for the
read data), which makes 209 gates: 20 at the SRAMs and 189 at register groups.

The first routed layout of the new RTL (run r50a) ended at +40.58 ps on the flow's extraction, with the SRAM
clocks trimmed by one BUFx4 each and -14.4 to +20.0 ps from their registers after routing. Run r50b chose the
delay cell by trial (BUFx6f at ten macros, BUFx12f at eight, none at two) and ended at +38.94 ps. Run r50c, the
release layout, repairs first without SLVT cells and then with them for what still misses (Threshold voltages,
below), and ends at +32.99 ps.

Setup slack by unit group at each stage (SS, the flow's constraints, ps), measured as in the baseline:

.. list-table::
   :header-rows: 1

   * - Unit group
     - 4.0 routed, 833.3 ps
     - base50 routed
     - r50b routed
     - r50c placement
     - r50c clock tree
     - r50c global route
     - r50c routed
   * - Ingest
     - 50.26
     - 71.77
     - 70.58
     - 46.81
     - 49.72
     - 55.67
     - 68.21
   * - Export
     - 47.93
     - 4.24
     - 44.22
     - 66.62
     - 45.69
     - 39.47
     - 37.86
   * - Lanes
     - 40.99
     - 32.80
     - 42.59
     - -45.77
     - 35.03
     - 41.50
     - 33.52
   * - Crossbar grant
     - 78.73
     - 45.38
     - 58.34
     - 24.02
     - 33.42
     - 61.72
     - 52.13
   * - Crossbar read
     - 171.13
     - 107.15
     - 149.64
     - 209.20
     - 151.75
     - 159.13
     - 145.72
   * - Leaf router
     - 44.50
     - 57.22
     - 78.13
     - 65.34
     - 58.94
     - 67.72
     - 68.84
   * - Moment slices, SRAM address
     - 369.15
     - 305.84
     - 329.68
     - 382.23
     - 357.63
     - 340.91
     - 329.32
   * - Moment slices, products and read
     - 33.95
     - 32.47
     - 45.92
     - 1.69
     - 38.00
     - 39.28
     - 32.99
   * - Eigen unit
     - 55.93
     - 35.47
     - 38.94
     - -57.28
     - 46.59
     - 46.25
     - 43.32
   * - Split allocator
     - 133.26
     - 169.26
     - 99.78
     - 82.09
     - 118.84
     - 117.60
     - 95.35
   * - Control
     - 62.55
     - 54.98
     - 58.54
     - 24.33
     - 42.33
     - 60.03
     - 41.07
   * - AHB
     - 292.95
     - 241.26
     - 255.85
     - 332.32
     - 298.29
     - 233.09
     - 231.17

Failing ends of runs r50b and r50c: 3 in the lanes and 7 in the eigen unit at placement, where the clocks are
still ideal, none from the clock tree on. Run r50c ends at +32.99 ps setup and +14.23 ps hold on the flow's
extraction after the post-route stage, with +36.99 ps at global route (the flow's own figure), a stage margin of
-4.0 ps. The moment products' worst path after routing is the add and forward loop from flops (add_fwd to write_data[83])
at +33.0 ps, and the moment macros' worst is their maintenance capture at +111.9 ps.

Threshold voltages
------------------

SLVT share and cell leakage at TT by stage (``make vt-stages``). The flow mixes LVT, RVT and SLVT from synthesis
on (8.4% SLVT in the synthesized netlist of run base50). In runs base50 and r50b the repair after the tree and at
global route could take any cell. In run r50c (``flow/repair.tcl``) it first repairs to the stage's margin without
the 218 SLVT cells of the libraries, and then with them for the ends that still miss, so SLVT is the last resort.

.. list-table::
   :header-rows: 1

   * - Stage
     - base50 SLVT
     - base50 leakage (uW)
     - r50b SLVT
     - r50b leakage (uW)
     - r50c SLVT
     - r50c leakage (uW)
   * - Placement
     - 6.53%
     - 91.1
     - 4.74%
     - 74.3
     - 4.74%
     - 74.3
   * - Clock tree
     - 11.14%
     - 218.1
     - 6.95%
     - 191.6
     - 5.99%
     - 177.3
   * - Global route
     - 14.58%
     - 265.0
     - 9.59%
     - 216.5
     - 5.29%
     - 174.7
   * - Final
     - 14.14%
     - 265.3
     - 9.30%
     - 216.9
     - 5.14%
     - 175.1

The registered moment read took most of the repair's SLVT cells off the moment products (14.1% to 9.3%), and the
last-resort order halved the rest (5.1%, below synthesis's own share), for 6 ps of final setup slack. The cells'
leakage is about 0.2 mW of the block's power at TT either way.

Power
-----

Sign-off's power check over the workload's replay window and, from a copy of the limits without the window,
over the whole run (``make power-split``), on run r50a, the first routed layout of the new RTL, against the 750 ps
baseline (run base50, release 4.0's RTL). Run r50a differs from the release layout only in the clock tree of the
SRAM gates and in the repair's threshold voltages; the release's own figure over the window comes from its
sign-off run (Sign-off, below). Macro figures are estimates on the abstract SRAM view.

.. list-table::
   :header-rows: 1

   * - Unit group (mW)
     - base50 window
     - r50a window
     - base50 whole run
     - r50a whole run
   * - Moment macros (12)
     - 68.97
     - 68.95
     - 56.66
     - 56.65
   * - Pointer macros (8)
     - 35.14
     - 35.14
     - 19.57
     - 19.57
   * - Moment slices, registers and gates
     - 3.85
     - 4.89
     - 1.24
     - 1.46
   * - Export, registers and gates
     - 0.09
     - 0.32
     - 0.12
     - 0.33
   * - Clock tree
     - 5.88
     - 6.97
     - 5.95
     - 5.61
   * - Everything else
     - 14.94
     - 14.48
     - 7.99
     - 7.96
   * - Total
     - 128.87
     - 130.75
     - 91.53
     - 91.58

The window's total rises by 1.88 mW: 1.04 mW in the moment slices (the fetch stage's flops, 2,216 more clk_core
sinks, each group behind its own gate), 0.23 mW at the export, whose output register now passes every edge
while ex_valid is low, and 1.09 mW in the clock tree, which drives the 24 new gated subtrees. The plan's estimate
was 128.3 mW before this release's additions, with 6.7 mW left for them. The moment macros' ce_in is high in
32.2 to 32.9% of the window's cycles and the pointer macros' in 65.4 to 66.4%, as in release 4.0.

IR drop
-------

The grid is release 4.0's. At the window's power of run r50a, with the locked macro figures of 1.333 GHz, the
static drop reads 1.61% (11.3 mV) on VSS and 1.00% (7.0 mV) on VDD, against 2% (14.0 mV), which leaves 2.7 and
7.0 mV. Release 4.0 read 1.48% and 0.90% at its window's power. The worst VSS drop stands in the south band, as
before, so the map gave no reason to change the grid.

Clock tree attempts
-------------------

Two wider schemes for the clock gates were tried on the export change's layout and withdrawn:

* Every late gate of the 185 hung a level higher in rounds (run hoist-all). The rounds loaded the nets above, the
  ungated registers' mean moved with them, and 153 and then 128 gates were hung higher. The routed tree read
  471.1 ps and 185.9 ps at SS, against 380 and 60.
* Register gates hung higher only when 12 ps late, and once (run hoist-late). The 32 word gates of the pending
  vector share their parent nets, and came out 27 to 37 ps late against 10 to 17 before.

The release keeps the register gates where the tree builder hangs them, with delay buffers ahead of the early
ones, and levels only the SRAM gates (What changed). Its clock report on the routed layout, with every gated
subtree (``scripts/clock_report.tcl``, run signoff-17):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core insertion (ps)
     - clk_core skew (ps)
     - Gated subtrees, latest and widest spread (ps)
     - hclk insertion and skew (ps)
   * - SS
     - 338.5
     - 58.0
     - 336.0, 25.1
     - 98.6, 13.4
   * - TT
     - 256.7
     - 42.2
     - 254.5, 20.9
     - 74.9, 11.1
   * - FF
     - 211.6
     - 35.3
     - 211.6, 19.0
     - 61.1, 9.3

The 207 gated subtrees of clk_core lie from -13.1 to +22.9 ps of the ungated registers' mean at SS. After
routing the SRAM clocks stand -12.8 to +10.0 ps from the registers that drive their inputs and -11.9 to +9.5 ps
from those that take their read data, at SS. The skew of 58.0 ps at SS runs from a moment slice's maintenance
register (280.4 ps) to the maintenance unit's row register (338.5 ps); sign-off's own clock check, which
measures the registers' arrivals by its own rule, reads 39.1 ps and passes.

Timing views
------------

``make model-check`` compared the release layout's Liberty views with flat timing of the routed layout at SS, TT
and FF (run model-check-5.0 on run r50c). Three figures differ by more than 1 ps, all the setup arc of
rst_core_n, which counts the clock latency where the block bounds the reset by a max delay of 750 ps from the pin
and ignores the latency; the integration notes tell the SoC to constrain it as an asynchronous input. The LEF
equals release 4.0's byte for byte (``cmp`` against commit 0ee9d4b).

What failed and what was not run
--------------------------------

* The AHB port trace against release 4.0 differs in all six runs (run ports-r50). The locked testbench polls
  CORE_STATUS, and the fetch stage moves the core's progress by a cycle, so the status words and the number of
  polls change. It stays a miss in signoff/pending, and CI's gates step passes over it only for that listing.
* The configuration crossing bench timed out at 750 ps on a signed-unsigned error of its own in the reset length
  of trials with both resets, which 833.3 ps had hidden. The bench was mended; the design did not change.
* Sign-off's mutant draw leaves survivors 3, 21 and 107. The lane check, the gate check and the moment-window
  bench catch them, and CI runs all three, but sign-off counts only the block's top benches.
* The layer RC correlation stays open (signoff/pending).
* The lanes and arbiters were not moved, since the grant cycle closed without it. The lanes did not change, and
  the lane cycle model's tests ran with the other model tests (``make ci-model``, pass).
* No silicon or vendor SRAM views exist, so every figure through a macro is an estimate.

Sign-off
--------

Run signoff-17, ``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` in a fresh clone at commit
b317f76, rebuilt release 5.0 from an empty build folder (its final DEF is run r50c's) and ended **SIGNOFF PASS**
with 29 checks passed and frozen, antenna, levels, faults and record not applicable, in 60 minutes. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0 (signoff-17)
     - Release 4.0 (signoff-15)
   * - clk_core setup at SS, func and capture
     - +38.60 ps at 750 ps (ex_ready to held_valid)
     - +41.85 ps at 833.3 ps
   * - Hold at FF, every mode
     - +14.06 ps
     - +13.42 ps
   * - Scan shift setup at SS
     - +472.3 ps
     - +563.7 ps
   * - Power at TT over the replay window
     - 130.55 mW (macros 104.13, sequential 11.57, clock 7.47, combinational 7.38, leakage 2.72)
     - 115.71 mW
   * - Static IR drop
     - VSS 1.59% (11.1 mV), VDD 1.00% (7.0 mV)
     - VSS 1.48%, VDD 0.90%
   * - Clock latency and skew, sign-off's measure; clock-pin slew at TT
     - 323.9 ps, 39.1 ps; 30.8 ps
     - 295.5 ps, 31.4 ps; 30.2 ps
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - Mutants, all and control
     - 93.3%, 95.0% (survivors 3, 21 and 107)
     - 90.0%, 100%
   * - Coverage, lines and branches
     - 99.39%, 98.35%
     - 99.4%, 98.5%
   * - Throughput
     - 131.34 points per 1,000 cycles per lane (656.7 at five lanes)
     - 131.3
   * - Placed instances, registers
     - 89,385, 17,018
     - 85,372, 14,858

The project's checks in the same run: floorplan check 0 failed, SLVT 5.14%, clock report 0 failures (338.5 ps and
58.0 ps at SS), scan flush 16 of 16 chains, stage margin -3.86 ps, four-state reset simulation PASS, unit benches
2 of 2 on the RTL and on the final netlist, and the layer RC correlation FAIL at 13.4% and 48.8% against 5% and
15%, so ``make signoff`` ends in an error. Run signoff-16, the same command at commit 8e6399c on run r50b's
layout, also ended SIGNOFF PASS (+44.14 ps, 130.4 mW, RC 16.0% and 51.5%).
