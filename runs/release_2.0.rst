Release 2.0
===========

Release 2.0 of Worsted-OMB is the next base layout. Its layout inputs are those of commit 63aad31, and run
signoff-11 built it from a clean checkout of that commit and signed it off. The commits after it change only the
pictures, the triage target and the records. Releases 1.0 (commit 78e36e2) and 1.1 (commit 6d8d9a7) are rebuilt
from their own commits, as the README says.

What changed against release 1.1
--------------------------------

* The RTL, model, testbench and cases carry ECO 1 (commit d790528, runs/rtl_freeze.rst), so trailer bits
  [119:112] are defined as in release 1.1. Tile control holds the assertion ``full_refusals_reset``, which checks
  that the count of splits refused for want of a block is 0 in the first cycle after a core reset
  (runs/reset_count_assertion.rst). The ECO 1 patches, make rules and scripts and its sign-off configuration
  left the repository.
* The block was placed and routed afresh, keeping the outline, the pins and their order, the macro places, the
  clocks, the modes, the constraints, the scan architecture and the locked limits. Every pin stands where the
  release 1.1 abstract has it, and the new abstract is byte for byte release 1.1's.
* 55 spare islands of 11 cells stand on a grid from the floorplan generator (Worsted-OMB specification,
  Floorplan, Spare cells), placed fixed in a step of their own (``make spares``).
* The registers behind the ports are locked beside their pins for global placement, which brings ingest to the
  ``pt_`` pins and lays the units out in the order of the data.
* The lane region was tried and left out (runs/placement_regions.rst). The region step still lists the lanes and
  the crossbar for the floorplan check.
* CI runs release 2.0 alone: 11 steps passed in 17.3 minutes in a fresh clone with an empty HOME (run ci-clean-7).

Spares
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Islands
     - 55: 37 in the band, 18 on the centre lines of the six moment channels
   * - Cells
     - 605, 11 an island, all LVT, placed fixed
   * - Area
     - 70.6 um^2, 0.72% of the 9,823 um^2 of the design's own cells
   * - Flops
     - 51 on the ungated clk_core tree, 4 on hclk (the islands by the AHB pins), none on a chain
   * - Reach
     - every row point within 19.11 um of an island centre (limit 20 um)

The map is in the integration notes (Worsted-OMB integration, Floorplan, Spare cells). The floorplan check finds
every island by name and held its place, mix, tied inputs, open outputs, flop clock and reach on the layout of
signoff-11; with island 7 removed it fails (runs/own_checks.rst). Placement warned once that the 110 tie outputs
of the islands were left as they are (RSZ-9918), which is the intent, and no repair touched a spare.

Sign-off
--------

``make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` in a fresh clone at commit 63aad31, with an
empty build folder (run signoff-11, 33 minutes), rebuilt the layout and its views and ran the whole sign-off and
the project's checks:

.. code-block:: text

   SIGNOFF PASS worsted_omb: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   check_floorplan: 0 failed
   vt_mix: SLVT 12.86% of 70123 cells, limit 28.0%: PASS
   clock_report: 6 results, 0 failures
   scan_flush: 16 passed, 0 failed
   rc_correlation: delay error median 15.7% (limit 5%) FAIL
   rc_correlation: delay error 95th percentile 54.2% (limit 15%) FAIL
   stage_margin: routed minus global route -2.90 ps (limit 25 ps) PASS
   XPROP PASS

The clone stood where no locked limits lie beside it, so sign-off's lock check had nothing to compare (``there is
no ../shared/lock``). The lock check passed in the working checkout on the same commit (run lock-2.0), and CI runs
it in a fresh clone beside the locked limits, where it passed (run ci-clean-7). ``--record`` rewrote the release's rows of
``runs/signoff.csv``, and the rows of the ECO 1 configuration, which release 2.0 no longer has, were taken out.
The layout of signoff-11 is identical to that of run place-free-1 (the same final DEF), and the views it built
equal the committed ones, which the rebuilt check confirmed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-9)
     - Release 2.0 (signoff-11)
   * - clk_core setup at SS, func and capture
     - +45.9 ps
     - +48.0 ps (``pt_data`` into ingest)
   * - Hold at FF, every mode
     - +9.8 ps
     - +14.3 ps
   * - Scan shift setup at SS
     - +646.5 ps
     - +496.4 ps
   * - Hold at FF on the flow's extraction, post-route stage
     - +10.06 ps
     - +14.35 ps (837 cells added, 66 resized)
   * - Setup at SS on the flow's extraction, post-route stage
     - +37.3 ps
     - +17.75 ps
   * - Insertion and skew, clk_core at SS (clock report)
     - 298.2 ps, 42.7 ps
     - 321.8 ps, 46.1 ps over 10,490 sinks
   * - SLVT share
     - 7.35%
     - 12.86%
   * - Static IR drop
     - 1.64% VSS, 1.12% VDD
     - 1.75% VSS, 1.19% VDD
   * - Power at TT, workload
     - 134.86 mW
     - 135.13 mW (114.19 mW in the SRAM models)
   * - Routed wire
     - 631,400 um
     - 700,474 um
   * - Cell area (sign-off)
     - 9,516 um^2 (release 1.0's row)
     - 9,893 um^2 with the spares
   * - Placed instances after detailed placement, as the placement report counts them
     - 70,948 (release 1.0) and 113 more
     - 73,483, of them 605 spares
   * - Layer RC correlation, median and 95th percentile
     - 16.2%, 54.7%
     - 15.7%, 54.2%
   * - Stage margin
     - -3.58 ps
     - -2.90 ps
   * - DRC, LVS, router violations
     - 0, 0, 0
     - 0, 0, 0

The worst setup path moved from the moment slices to the point stream's input registers, whose 375 ps external
delay now meets ingest at the pins. The flow's own extraction reads setup 30 ps below sign-off's (17.75 against
48.0 ps), against 10 ps in release 1.1, so the post-route stage's setup figure is the pessimistic one. Timing and
power through the SRAMs rest on their typical-only views and are estimates. The insertion delay grew by 24 ps with
the trunk's root further west (136.8, 57.4 um) and 51 more sinks, within the 380 ps target.

Timing views
------------

``make model-check`` on the release 2.0 layout compared the Liberty views with flat timing at SS and FF. Four
figures differ by more than 1 ps, of the kinds that runs/views.rst explains: ``rst_core_n`` setup (its arc counts
the clock latency, -277.2 ps at SS) and ``pt_data[48]`` setup, where the model is 10.2 ps (SS) and 4.2 ps (FF)
more pessimistic than flat timing. Every other setup, hold and clock-to-output figure agrees within 1 ps.

Not run
-------

* No ATPG was run. The scan flush shifts a pattern through every chain of the routed netlist.
* No metal-only ECO has been made, so the frozen check with ``base_layers`` has not been run.
* The reset assertion's script (``tests/assertions/run_reset_count.sh``) is not part of CI or ``make signoff``.
* The layer RC correlation stays open (signoff/pending).
