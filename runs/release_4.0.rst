Release 4.0
===========

Release 4.0 of Worsted-OMB is the 1.2 GHz grade within the SoC's power budget for sustained replay, 135 mW at TT.
It is a drop-in for release 3.0: the same outline, pins and pin order, macros, five lanes, modes, scan architecture,
registers as software sees them (ID 0x4F4D4202), cycle behaviour at the ports and throughput. The saving comes from
clock gating the SRAM macros and register groups. Release 3.0 stays buildable from commit f4e0d73.

Every power figure that passes through a macro is an estimate on the abstract SRAM view. Its Liberty charges
1.345 pJ of clock-pin energy on every edge, whether ce_in is high or not, and the limits add each macro's
full-activity figure (3.94 and 1.69 mW). A real macro with ce_in low draws less on an idle edge than the view
charges, so the saving of a macro gate on silicon is smaller than these figures.

Baseline: release 3.0
---------------------

Release 3.0 was rebuilt from commit f4e0d73 on 4 cores (run r30-rebuild). Its final unit-group slacks equal the
release record's, so the layout is the one that was signed off in signoff-13. Sign-off's power and IR checks ran
on it with the release 4.0 limits, over the workload's replay window (49,909.5 to 60,319.5 ns of 69,524.3) and,
from a copy of the limits without the window, over the whole run (``make power-split``, runs base40-window and
base40-whole).

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Window
     - Whole run
   * - Total
     - 168.65
     - 159.89
   * - Macros
     - 129.44
     - 128.16
   * - Sequential
     - 22.81
     - 20.93
   * - Clock tree
     - 9.40
     - 9.39
   * - Combinational
     - 7.00
     - 1.41
   * - Leakage, all (cells alone 0.04)
     - 2.62
     - 2.62

The power of each instance (power/instances.tsv), summed by unit group with ``scripts/power_groups.py``. Register
power is the flops' own; the cells that synthesis flattened without a unit name and the repair buffers are shown
apart.

.. list-table::
   :header-rows: 1

   * - Unit group (mW)
     - Window
     - Whole run
   * - Moment macros (12)
     - 88.72
     - 87.75
   * - Pointer macros (8)
     - 40.72
     - 40.42
   * - Moment slices, registers
     - 12.48
     - 11.32
   * - Clock tree
     - 9.39
     - 9.39
   * - Logic without a unit name
     - 5.24
     - 1.02
   * - Lanes, registers
     - 2.80
     - 2.42
   * - Repair buffers
     - 1.76
     - 0.39
   * - Pending analyses, registers
     - 1.71
     - 1.71
   * - Leaf router, registers
     - 1.43
     - 1.32
   * - Eigen unit, registers
     - 1.39
     - 1.36
   * - Ingest, registers
     - 0.67
     - 0.54
   * - Maintenance, registers
     - 0.57
     - 0.57
   * - Export, registers
     - 0.45
     - 0.45
   * - Tile control, registers
     - 0.36
     - 0.36
   * - Crossbar, split allocator, AHB, configuration, spares
     - 0.95
     - 0.88

Each SRAM's ce_in is high in the share of cycles below (``scripts/macro_duty.py``), and every macro takes every
clk_core edge.

.. list-table::
   :header-rows: 1

   * - Macros
     - ce_in high, window
     - ce_in high, whole run
   * - Moment macros
     - 32.2 to 33.0%
     - 5.5 to 5.7%
   * - Pointer macros
     - 64.9 to 66.2%
     - 10.8 to 11.0%

IR drop at the window's power, with the locked full-activity macro figures: VDD 9.26 mV (1.32%), VSS 11.96 mV
(1.71%), against the limit of 2% (14.0 mV), which leaves 4.7 and 2.0 mV.

Setup slack by unit group at each stage of r30-rebuild (SS, the flow's constraints, ps). ``make unit-groups``
times placement on placement wires, the clock tree on a global route of its own and global route after its
repair and the threshold-voltage recovery; the last column is the flow's own extraction after routing.

.. list-table::
   :header-rows: 1

   * - Unit group
     - Placement
     - Clock tree
     - Global route
     - Routed
   * - Moment slices, products
     - +14.33
     - +48.32
     - +15.85
     - +2.75
   * - Moment slices, SRAM address
     - +503.48
     - +422.62
     - +333.41
     - +324.36
   * - Lanes
     - +0.06
     - +38.89
     - +17.71
     - +6.66
   * - Crossbar grant
     - +75.21
     - +53.73
     - +14.55
     - +18.88
   * - Crossbar read
     - +212.05
     - +137.48
     - +125.18
     - +139.42
   * - Leaf router
     - +88.95
     - +90.28
     - +25.55
     - +16.69
   * - Ingest
     - +20.39
     - +43.07
     - +30.17
     - +45.59
   * - Export
     - +20.69
     - +43.68
     - +25.75
     - +16.78
   * - Eigen unit
     - +25.60
     - +51.56
     - +23.94
     - +16.21
   * - Split allocator
     - +120.19
     - +100.20
     - +52.24
     - +62.08
   * - Control
     - +42.65
     - +47.59
     - +17.54
     - +17.60
   * - AHB and configuration
     - +291.50
     - +264.41
     - +227.38
     - +225.62

What changed against release 3.0
--------------------------------

* The locked limits take power and the IR drop over the workload's replay window, and a goal holds power at
  most 135.0 mW. The testbench is unchanged.
* RTL: every SRAM macro clocks through its own gate (the moment macros on ram_ce, the pointer macros on a
  superset formed from the lanes' registered bank masks and the maintenance sources' valid flags), and 165
  register groups load through gates of their own, with their hold multiplexers gone. The specification
  (Clock gating) lists every gate, its enable, reset term and duty. Assertions at the SRAM consumers check that
  read data is used only in the cycle after its read.
* Flow: the gates stay sinks of their clock's tree, the trees behind them are built first and lean, SRAM gates
  stand beside their macros' clock pins, and the threshold-voltage recovery at global route is gone.
* Tests: broken copies of the gate enables (a moment macro gated on reads only, a pointer macro without its
  maintenance term, a register group without its reset term, read data used a cycle late in the moment slice,
  the lane and the maintenance unit), a port trace against release 3.0 over six testbench runs, test enables
  held low outside shift, the directed case config_bits, and the split-zero proof decided.

Clock tree with 185 gates
-------------------------

Release 3.0 took every gate off the tree, hung it on the root and added delay buffers ahead of it. With 185
gates and four fifths of the registers behind them that scheme fails: the ungated tree shrinks to a fifth of the
sinks, and every gate hangs on a long wire from the few nets early enough for it. These runs built the clock
tree on the gated RTL (SS arrival of each gated subtree's mean against the ungated registers' mean, at the clock
tree stage):

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Scheme
     - Gated subtrees against the ungated mean
   * - exp-c
     - Gates off the tree, each hung on the ungated tree net whose arrival fits, 64 gates
     - -11.5 to +76.1 ps; the ingest gates 185 um from their nets
   * - exp-f
     - Gates left on the tree, their nets built in the same call, 113 gates
     - +56.4 to +151.4 ps, every gated subtree late
   * - exp-g
     - As exp-c, 113 gates
     - -20.4 to +242.5 ps; 28 gates on one net made it late
   * - exp-h
     - Gates left on the tree, no trees behind them, 185 gates
     - ungated mean 2,827 ps: the tree builder matched unbuffered gated nets
   * - exp-i
     - As exp-c with lean gated trees, a reach limit and at most three gates a net
     - -173.4 to +66.3 ps; 379 delay buffers
   * - exp-j, exp-k
     - Lean gated trees built first (no root buffer, clusters of 40 within 40 um), gates left on the tree,
       SRAM gates beside their pins (exp-k)
     - -8.0 to +23.2 ps; 9 delay buffers (exp-k)

The tree builder counts the delay behind a gate when the trees behind the gates exist before it builds the
clock's own tree, and then hangs each gate at the level that fits, near its registers. The first trees behind
the register gates had a root buffer each and two levels of cluster buffers for 36 flops, about 100 to 125 ps,
which no nearby net could offset. The routed layout of run r40-a (the release's inputs) gives, at the
sign-off corners on the extracted views (``scripts/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core insertion
     - clk_core skew
     - Gated subtrees, latest
     - Gated subtrees, widest spread
   * - SS
     - 305.9 ps
     - 50.7 ps
     - 305.9 ps
     - 24.7 ps
   * - TT
     - 232.3 ps
     - 37.8 ps
     - 232.3 ps
     - 19.7 ps
   * - FF
     - 194.1 ps
     - 34.7 ps
     - 194.1 ps
     - 17.9 ps

Release 3.0 read 345.7 and 50.7 ps at SS. The gated subtrees' means lie from -7.1 to +24.9 ps from the ungated
registers' at SS, and the SRAM gates are the latest of them, where the flow aimed them 5 ps early at placement.
The moment read therefore starts later than planned, and its group still ends with +33.95 ps on the flow's
extraction. Sign-off's clocks check passed with a clock-pin slew of 30.2 ps at TT (limit 60); the SRAM gates are
ICGx5, because ICGx4 gave 55.5 ps at TT at global route.

Threshold voltages
------------------

The recovery at global route saved 0.09 mW of cell leakage at TT on release 3.0, while the power check puts the
leakage of every cell together at 0.04 mW in the window (the macros' 2.58 mW is their view's). It gave every path
above the 25 ps stage margin back to that margin, and routing took about 22 ps of it. Release 4.0 leaves it out.

Power before and after
----------------------

Sign-off's power check on the release 4.0 layout (run r40-a, whose final DEF equals the release run's), over the
window and, from a copy of the limits without the window, over the whole run (``make power-split``), against
release 3.0 (runs base40-window and base40-whole). Macro figures are estimates on the abstract SRAM view.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - 3.0, window
     - 4.0, window
     - 3.0, whole run
     - 4.0, whole run
   * - Total
     - 168.65
     - 115.71
     - 159.89
     - 81.85
   * - Macros
     - 129.44
     - 93.95
     - 128.16
     - 68.83
   * - Sequential
     - 22.81
     - 9.25
     - 20.93
     - 6.62
   * - Clock tree
     - 9.40
     - 5.42
     - 9.39
     - 4.96
   * - Combinational
     - 7.00
     - 7.09
     - 1.41
     - 1.45
   * - Leakage, all
     - 2.62
     - 2.71
     - 2.62
     - 2.72

The window's 115.71 mW meets the 135.0 mW goal by 19.3 mW. The plan expected 122 to 126 mW. The macro gates gave
35.5 mW (26.0 on the moment macros alone in run r40-m1, which gated only those), and the register gates took
sequential power from 22.81 to 9.25 mW and the clock tree from 9.40 to 5.42 mW.

By unit group over the window (``scripts/power_groups.py``; clock gates are counted with their unit):

.. list-table::
   :header-rows: 1

   * - Unit group (mW)
     - Release 3.0
     - Release 4.0
   * - Moment macros and their gates
     - 88.72
     - 62.30
   * - Pointer macros and their gates
     - 40.72
     - 31.83
   * - Moment slices
     - 12.48
     - 3.44
   * - Clock tree
     - 9.39
     - 5.07
   * - Logic without a unit name
     - 5.24
     - 5.38
   * - Lanes
     - 2.80
     - 1.92
   * - Repair buffers
     - 1.76
     - 1.71
   * - Pending analyses
     - 1.71
     - 0.24
   * - Leaf router
     - 1.43
     - 0.53
   * - Eigen unit
     - 1.39
     - 1.38
   * - Ingest
     - 0.67
     - 0.43
   * - Maintenance
     - 0.57
     - 0.57
   * - Export
     - 0.45
     - 0.07
   * - Tile control
     - 0.36
     - 0.12
   * - Crossbar, split allocator, AHB, configuration, spares
     - 0.95
     - 0.74

Each SRAM's enable and the share of clk_core edges that reach its clock pin (``scripts/macro_duty.py``):

.. list-table::
   :header-rows: 1

   * - Macros
     - ce_in high, window
     - Edges reaching the macro, window
     - ce_in high, whole run
     - Edges reaching the macro, whole run
   * - Moment, release 3.0
     - 32.2 to 33.0%
     - 100%
     - 5.5 to 5.7%
     - 100%
   * - Moment, release 4.0
     - 32.2 to 33.0%
     - the same as ce_in
     - 5.5 to 5.7%
     - the same as ce_in
   * - Pointer, release 3.0
     - 64.9 to 66.2%
     - 100%
     - 10.8 to 11.0%
     - 100%
   * - Pointer, release 4.0
     - 64.9 to 66.2%
     - 65.0 to 66.3%
     - 10.8 to 11.0%
     - about 12%

The pointer gates' superset costs 0.1 points of duty in the window and about 1.2 over the whole run, where the
maintenance term opens all eight banks for each pointer write of a split.

Power grid
----------

The grid is release 3.0's. The first routed IR map at the window's power (``scripts/ir_map.py``, doc/ir_4.0.png)
reads VDD 6.27 mV (0.90%) and VSS 10.34 mV (1.48%) against 14.0 mV (2%), which leaves 7.7 and 3.7 mV. The worst
VSS drop stands where release 3.0's did, in the south band below the lowest VSS bump row, and is 1.6 mV lower. The
map gives no reason to change the grid. Release 3.0 read 9.26 mV (VDD) and 11.96 mV (VSS) at the window's power.

Setup slack by unit group
-------------------------

The same stages of r30-rebuild and r40-a, release 3.0 first (SS, the flow's constraints, ps). Without the
recovery every group keeps what the repair leaves, and no group of release 4.0 ends below +33.95 ps after
routing. The moment products, the worst group of both releases, gain 31.2 ps after routing: the hold multiplexer
of the write-back register is gone, and the recovery no longer takes the path to the margin.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit group
     - Placement
     - Clock tree
     - Global route
     - Routed
   * - Moment slices, products
     - +14.33 / +32.12
     - +48.32 / +47.97
     - +15.85 / +43.65
     - +2.75 / +33.95
   * - Moment slices, SRAM address
     - +503.48 / +510.26
     - +422.62 / +425.03
     - +333.41 / +385.86
     - +324.36 / +369.15
   * - Lanes
     - +0.06 / +23.98
     - +38.89 / +48.09
     - +17.71 / +47.96
     - +6.66 / +40.99
   * - Crossbar grant
     - +75.21 / +90.86
     - +53.73 / +76.52
     - +14.55 / +76.50
     - +18.88 / +78.73
   * - Crossbar read
     - +212.05 / +241.81
     - +137.48 / +174.58
     - +125.18 / +198.56
     - +139.42 / +171.13
   * - Leaf router
     - +88.95 / +83.77
     - +90.28 / +51.31
     - +25.55 / +53.45
     - +16.69 / +44.50
   * - Ingest
     - +20.39 / +80.64
     - +43.07 / +61.71
     - +30.17 / +64.92
     - +45.59 / +50.26
   * - Export
     - +20.69 / +90.89
     - +43.68 / +46.92
     - +25.75 / +49.19
     - +16.78 / +47.93
   * - Eigen unit
     - +25.60 / +61.73
     - +51.56 / +59.34
     - +23.94 / +60.15
     - +16.21 / +55.93
   * - Split allocator
     - +120.19 / +137.81
     - +100.20 / +150.61
     - +52.24 / +153.05
     - +62.08 / +133.26
   * - Control
     - +42.65 / +47.85
     - +47.59 / +66.50
     - +17.54 / +66.46
     - +17.60 / +62.55
   * - AHB and configuration
     - +291.50 / +421.68
     - +264.41 / +369.49
     - +227.38 / +312.84
     - +225.62 / +292.95

SLVT share and cell leakage at TT by stage of r40-a (``make vt-stages``): placement 5.90% and 78.3 uW, clock
tree 6.99% and 161.8 uW, global route 6.80% and 162.2 uW, final 6.59% and 162.6 uW. The clock tree's LVT
buffers double the cells' leakage, which stays 0.1% of the block's power.

Sign-off
--------

Run signoff-15, ``make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` in a fresh clone at commit
0ee9d4b beside the locked limits, rebuilt release 4.0 from an empty build folder in 2,899 s and ended SIGNOFF PASS
(29 checks passed; frozen, antenna, levels, faults and record not applicable). Its final DEF equals r40-a's.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS worsted_omb: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (signoff-13)
     - Release 4.0 (signoff-15)
   * - Power over the replay window, goal at most 135.0 mW
     - 168.65 mW (measured later, base40-window)
     - 115.71 mW
   * - SS setup, func and capture
     - +9.39 ps
     - +41.85 ps
   * - FF hold
     - +12.91 ps
     - +13.42 ps
   * - Shift setup at SS
     - +530.7 ps
     - +563.7 ps
   * - IR drop, worst rail
     - 1.58% whole run (1.71% in the window)
     - 1.48% (10.34 mV) in the window
   * - Clock latency and skew (sign-off's figures)
     - 345.7 and 50.7 ps (clock report)
     - 295.5 and 31.4 ps; clock-pin slew 30.2 ps at TT
   * - Mutants, all and control
     - 93.3%, 90%
     - 90.0%, 100%
   * - Coverage, lines and branches
     - 99.4%, 98.7%
     - 99.4%, 98.5%
   * - Placed cells
     - 85,631
     - 85,372
   * - Throughput
     - 656.3 points per 1,000 cycles
     - 656.3 (131.26 per lane)

The project's checks in the same run: floorplan check 0 failed, SLVT 6.59%, clock report 0 failures (305.9 ps and
50.7 ps at SS, every gated subtree within both), scan flush 16 of 16, stage margin -13.35 ps (limit 25),
four-state reset simulation PASS, unit benches 2 of 2 on the RTL and on the final netlist, and the layer RC
correlation 16.3% and 52.6% (open, listed), which makes ``make signoff`` end in an error.

Run signoff-14, the same command at commit d521452, failed rebuilt, because views/ still held release 3.0's
Liberty, and mutants at 83.3%. The views were committed and the directed case config_bits added (runs/mutants.rst)
before signoff-15.

The enables of the 185 gates, timed at SS on the release layout's extraction (``scripts/gate_enables.tcl``,
run gate-enables-4.0), keep at least +165.0 ps: +234.2 ps at the pointer gates, whose enable is the OR of eight
flops, and +311.0 ps at the moment macro gates.

Views
-----

``make views`` writes GDS, LEF, Liberty at SS, TT and FF (each corner in a session of its own), the netlist, SPEF
at SS and FF and the SDC of each mode. The LEF equals release 3.0's byte for byte (``cmp`` against the committed
one). ``make model-check`` on the release layout (run model-check-4.0) found 3 figures more than 1 ps from flat
timing, all three the setup arc of rst_core_n, which counts the clock latency where the block bounds the reset by
a max delay, as in release 3.0; 0 failures.

What failed and what was not run
--------------------------------

* The layer RC correlation stays open (16.3% and 52.6% against 5% and 15%).
* Sign-off's mutant draw leaves survivors 3 and 21, caught by tests/lanes/run.sh and tests/gates/gates_closed.sh,
  which sign-off does not count.
* The SRAM gates end up to 24.9 ps later than the ungated registers at SS after routing, where the flow aimed them
  5 ps early. The moment read's OCV budget of the specification was not measured on its own; the group's slack
  (+33.95 ps on the flow's extraction) holds it.
* The power figures through the macros are estimates on the abstract SRAM view, and a real macro with ce_in low
  draws less on an idle edge than the view charges.
* The gates' capture behaviour was not simulated with scan patterns; the scan flush shifts every chain through the
  open gates, and the locked testbench never raises scan_en.
* The duty of the register gates in the specification was counted in simulation for the pointer, lane and queue
  gates (tests/gates/duty.sh) and for the moment slices (a monitor run that is not kept in the repository), and
  estimated from the enables for the control-side groups. None of it was read from the power run.
