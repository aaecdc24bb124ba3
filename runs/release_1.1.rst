Release 1.1
===========

Release 1.1 of Worsted-OMB is the layout of ECO 1 on release 1.0 (ECO 1 record). Its layout inputs are those of
commit 722e3a1: release 1.0's RTL, constraints, flow and floorplan, and in eco/ the patches to the RTL, model and
testbench, the cone matcher, the ECO placement and routing script and its make rules; its sign-off configuration
is signoff/worsted_omb_eco1.toml, and its committed views are in views/release_1.1/. Commit f455fc4 then changed
only which files the ECO copies into its source folder, so that the four-state reset simulation runs there; the
ECO's layout inputs did not change. The commits after it add records. The repository holds no tags, so the
release is named by these commits.

What changed
------------

Trailer bits [119:112] of the export stream count the splits refused because no block was free, saturating at
255; bits [123:120] stay 0 and the refusals field [7:0] keeps its meaning. Worsted-OMB ports and registers
(sections Trailer beat, and Ordering and races) and Worsted-OMB specification give the definition. On the layout, ECO 1 added 131 cells, removed 18
and moved none, stitched its 9 new registers into clk_core chains 4, 5 and 6, and kept the outline, pins, pin
order, placement and clock tree of release 1.0.

The hand-off views of release 1.1 are views/release_1.1/worsted_omb.lef and worsted_omb_{ss,tt,ff}.lib, built by
``make eco1-views`` with the GDS, netlist, SPEF and SDC in build/eco1/views/. The LEF gives each supply as the 15
M9 straps under the bumps (50,377 bytes, against 5.6 MB for release 1.0's), checked against release 1.0's LEF by
``scripts/check_lef.py``.

Sign-off
--------

``make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` in a fresh clone at commit 722e3a1, with an
empty build folder and an empty HOME (run signoff-9, 81 minutes), rebuilt release 1.0 and the ECO and ran both
configurations' whole sign-off and the project's checks on both layouts:

.. code-block:: text

   SIGNOFF PASS worsted_omb: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS worsted_omb_eco1: 30 passed; not applicable: antenna, levels, faults, record

The ECO's frozen check (6 of 6 items) and its goals (6 of 6: 0 cells moved, 18 removed, 131 added, 327 nets
rerouted, against 0, 18, 145 and 360) passed. Release 1.0's final DEF and views came out identical byte for byte to
those of runs signoff-7 and signoff-8, and its record rows in ``runs/signoff.csv`` did not change; the ECO's 19
figures were added under worsted_omb_eco1.

Project checks on the ECO layout: floorplan and scan 0 failed, SLVT 7.35%, clock report 6 of 6 (clk_core at SS
298.2 ps insertion and 42.7 ps skew), scan flush 16 of 16 from the ECO's chain list, stage margin -3.58 ps, layer RC
correlation 16.2% and 54.7% (open). The four-state reset simulation of the ECO's sources could not run in that
clone, because the ECO's source folder held no tool calls, and ``make signoff`` failed on it. After commit f455fc4
the same step passed there (run signoff-9-xprop). On release 1.0 every project check but the layer RC correlation
passed, as before.

``make signoff`` with the same settings then ran again in another fresh clone at commit 6d8d9a7 (run signoff-10, 86
minutes). Both configurations ended SIGNOFF PASS with the same checks and figures, ``runs/signoff.csv`` did not
change, the final DEFs and the release 1.1 LEF and SS Liberty view were identical byte for byte to those of
signoff-9, and every project check on both layouts passed, the four-state reset simulation of the ECO's sources
included, except the layer RC correlation (16.2% and 54.7% on each). ``make signoff`` therefore still ends in an
error, on that item alone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1 (signoff-9)
   * - Setup, func and capture at SS
     - >= 0
     - +45.9 ps (ex_ready to ex_data[119])
   * - Setup, shift at SS
     - >= 0
     - +646.5 ps
   * - Hold at FF, every mode
     - >= 0
     - +9.8 ps
   * - Hold at FF on the flow's extraction
     - +10 ps (post-route stage target)
     - +10.06 ps
   * - clk_core insertion and skew at SS, TT, FF
     - 380 ps, 60 ps
     - 298.2 / 227.1 / 190.0 ps, 42.7 / 31.3 / 29.8 ps
   * - Static IR drop, VSS and VDD
     - 2%
     - 1.637%, 1.12%
   * - Power at TT, workload activity
     - estimate
     - 134.86 mW
   * - SLVT share of cells
     - 28%
     - 7.35% of 67,361
   * - Die, aspect, area
     - 1.6:1, 46,900 um2
     - 273.888 x 171.180 um, 1.600:1, 46,884 um2 (unchanged)
   * - ECO: cells moved, removed, added; nets rerouted
     - 0, 18, 145, 360 (goals)
     - 0, 18, 131, 327
   * - Mutants caught, all and control
     - 85%, 70%
     - 96.7%, 95%
   * - Coverage, lines and branches
     - 90%
     - 99.2%, 98.3%
   * - Stage margin
     - 25 ps
     - -3.58 ps
   * - Layer RC, median and 95th percentile
     - 5%, 15%
     - 16.2%, 54.7% (open)

Continuous integration
----------------------

``HOME=$(mktemp -d) .ci/run`` ran alone in a fresh clone on 4 cores at commit f455fc4 (run ci-clean-5) and ended
``15 passed, 0 failed`` in 2,160 s, with the ECO's front checks (432 s), layout (89 s) and equivalence proof of
its final netlist against the patched RTL (13 s) among them. Commit 6d8d9a7 left out the second run of the
testbench, which sign-off's bench check already makes, and run ci-clean-6 there ended ``14 passed, 0 failed`` in
1,884 s (31.4 minutes), 1.4 minutes over the aim of 30. The largest steps are the front checks of ECO 1 (505 s)
and release 1.0 (433 s) and the early sign-off (409 s). The flow's own final report gave +37.32 ps setup and
+10.06 ps hold for release 1.0.

Open items
----------

* Layer RC correlation: 16.2% and 54.7% against 5% and 15% on both layouts. Because the statement of work requires
  both correlation figures, neither release is signed off to it, although the sign-off command passed for both.
* Mutants 109 and 11 survive in the ECO configuration's mutant check as in release 1.0 (Release 1.0 record,
  Open items).
* rtl rests 419 of 34,399 compare points, the add_term registers of the moment slices, on random cycles, as in
  release 1.0; equiv and rtl compare only with scan_en at 0.
* That a core reset clears the new count cannot be seen at the ports (ECO 1 record, What was not run).
* The SRAM views are typical only, so every figure through a macro is an estimate.
