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
