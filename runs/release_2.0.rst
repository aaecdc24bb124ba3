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

The clone stood where no locked limits lie beside it, so sign-off's lock check had nothing to compare and said
so. The lock check passed in the working checkout on the same commit (run lock-2.0), and CI runs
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
* No metal-only ECO had been made at this release, so the frozen check with ``base_layers`` was not run here. ECO 2
  ran it on release 2.1 (ECO 2 record).
* The reset assertion's script (``tests/assertions/run_reset_count.sh``) is not part of CI or ``make signoff``.
* The layer RC correlation stays open (signoff/pending).

SLVT share and the flow's extraction gap
----------------------------------------

Two figures of this release moved against release 1.1 with no cause in the record: the SLVT share (7.35% to
12.86%) and the distance between the post-route stage's setup figure and sign-off's (10 ps to 30 ps). Both were
traced on the release 2.0 layout in build/worsted_omb, whose final DEF gives the figures of signoff-11. Nothing
in that folder was rebuilt or changed, and every output of the trace is in build/r20_trace.

Three files in build/worsted_omb do not describe this layout, and you should not use them. ``placed.def`` was
written half an hour before ``placed.odb`` and was never redone, because ``make final`` does not need it (5.03% SLVT
of 66,270 cells, against 5.28% of 66,194 in ``placed.odb``). No step of the current flow writes
``grt_endpoints.rpt`` or ``final_endpoints.rpt``, and their worst ends (+41.82 ps and +28.97 ps) are those of the
fenced layout of run place-fence-1. The trace writes its DEFs from the .odb files and times its own
endpoint lists.

Where the SLVT cells come in
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage database was written to DEF with the router as the Makefile calls it (``$(PNR)``) and counted with
``scripts/vt_mix.py`` (run r20-trace-defs). The floorplan and global placement databases come from the flow's
results folder, and the synthesis count from ``synth_cells.txt``.

.. code-block:: text

   for stage in placed cts grt routed eco final; do
     IN_DB=build/worsted_omb/$stage.odb OUT_DEF=build/r20_trace/def/$stage.def $PNR flow/write_def.tcl
     python3 scripts/vt_mix.py build/r20_trace/def/$stage.def
   done

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Cells counted
     - SLVT
     - Share
   * - Synthesis
     - ``synth.v``
     - 60,413
     - 6,011
     - 9.95%
   * - Floorplan, after its repair and the scan swap
     - ``2_floorplan.odb``
     - 60,773
     - 2,165
     - 3.56%
   * - Global placement
     - ``3_3_place_gp.odb``
     - 66,096
     - 3,468
     - 5.25%
   * - Detailed placement
     - ``placed.odb``
     - 66,194
     - 3,494
     - 5.28%
   * - Clock tree and its repair
     - ``cts.odb``
     - 67,966
     - 4,279
     - 6.30%
   * - Global route and its repair
     - ``grt.odb``
     - 69,286
     - 9,019
     - 13.02%
   * - Detailed route
     - ``routed.odb``
     - 69,286
     - 9,019
     - 13.02%
   * - Post-route stage
     - ``eco.odb``
     - 70,123
     - 9,019
     - 12.86%
   * - Final
     - ``final.odb``, ``final.def``
     - 70,123
     - 9,019
     - 12.86%

The SLVT cells of the release come in at the repair of the global-route stage, which doubled them. Detailed routing
and the final stage change no cell's flavour, and the post-route stage adds only RVT buffers, which dilute the
share to 12.86%. ``scripts/vt_stages.py`` compares two of the DEFs cell by cell:

.. code-block:: text

   $ python3 scripts/vt_stages.py build/r20_trace/def/cts.def build/r20_trace/def/grt.def --top 30
   vt_stages: before: 67966 cells, SLVT 4279 (6.30%), LVT 10469 (15.40%), RVT 53218 (78.30%)
   vt_stages: after: 69286 cells, SLVT 9019 (13.02%), LVT 7497 (10.82%), RVT 52770 (76.16%)
   vt_stages:   LVT  -> SLVT   3930
   vt_stages:   RVT  -> SLVT    871
   vt_stages:   SLVT -> LVT     179
   vt_stages:   SLVT -> RVT      57
   vt_stages: cells added 1618: RVT 1207, SLVT 384, LVT 27
   vt_stages: cells removed 298: SLVT 209, LVT 77, RVT 12

The stage's log (``grt.log``) counts 8,897 cells resized by the setup repair (2,950 up, 203 down and 5,744 to
another threshold voltage) and 250 cones of logic rebuilt, which gave the 384 new SLVT gates. Its hold repair added
1,127 buffers, all RVT. Before this stage the clock-tree repair had added 785 SLVT cells net, and global placement
1,303. The script gives every cell the unit whose registers or macros its output reaches, since synthesis keeps unit
names only on registers:

.. list-table::
   :header-rows: 1

   * - Unit reached
     - Cells made SLVT at global route
     - SLVT cells in the final layout
   * - Moment slices, with their SRAMs
     - 3,109
     - 5,042
   * - Lanes
     - 764
     - 1,142
   * - u_control.u_eigen
     - 495
     - 779
   * - u_control.u_export
     - 338
     - 470
   * - Several units
     - 407
     - 1,117
   * - u_ingest
     - 36
     - 146
   * - u_ahb
     - 8
     - 52
   * - Pending, tile control, maintenance, leaf router, split allocator, core reset
     - 28
     - 271
   * - All
     - 5,185
     - 9,019

The cells that became SLVT at global route are mostly the full adders, and-or gates and inverters of the datapaths
(AO32x1 788, INVx1 406, FAx1 394, AO21x1 309, AND2x2 226, OA332x1 155, AO331x1 140, AO332x1 134, and XOR2x2 made
XOR2x1 116).

The repair did not start from failing ends. Run r20-trace-grt-entry timed ``cts.odb`` with ``cts.sdc`` on a global
route and estimate of its own, saving nothing, and reproduced the first row of the repair's table: +32.53 ps at
g_mom_bank[1].g_slice[1].u_ram.u_macro/addr_in[4]. No end was under the 25 ps margin, and only that end and
add_term[21] of the same slice (+33.79 ps) were within the allowance for the wires to come. The router's repair
before detailed routing resizes cells on paths that meet, for slack and area, and it took every datapath group
far past its margin:

.. list-table::
   :header-rows: 1

   * - Group, worst SS setup
     - Entering the repair (r20-trace-grt-entry)
     - After the repair (``grt_units.rpt``)
   * - Moment slices
     - +32.5 ps
     - +81.0 ps
   * - Lanes
     - +50.6 ps
     - +86.7 ps
   * - u_control.u_export
     - +50.6 ps
     - +69.2 ps
   * - u_control.u_eigen
     - +52.5 ps
     - +113.6 ps
   * - u_ingest
     - +79.4 ps
     - +53.4 ps

u_ingest is the one group that lost slack. Its worst end after the repair, u_ingest.beat_y[13], entered with
+129.2 ps and lost 76 ps, 61.8 ps of them to the two hold buffers that the same repair put on it (hold12660 and
hold13389).

The new placement is not the direct cause. The port registers' own units gained few SLVT cells (u_ingest 36, u_ahb
8), and of the 636 buffers and inverters of the scan enable tree, whose layout-only path from ``scan_en`` (x 17.6 um)
to the AHB port registers (near x 200 um) heads the worst-end lists of the clock-tree repair, 65 are SLVT. The spare
islands are LVT, placed fixed, left out of the count and touched by no repair. What the placement does decide is
how much slack the datapaths hold when the global-route repair sizes every cell. The fenced placement of the same
netlist, with the same port registers and spares (run place-fence-1, whose final DEF is kept in
build/compare/fence), ended at 9.75% SLVT after 4,113 threshold swaps at global route, against 12.86% and 5,744
here. The margins, the global-route hook, the constraints and the router's version are those of release 1.1
(commit 6d8d9a7). Release 1.1's layout and logs were not kept, and its records give only the final share, so how
far its own global-route repair went cannot be compared.

The flow's extraction gap
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's timing of this layout came from one run, with no other sign-off beside it:

.. code-block:: text

   $ signoff run signoff/worsted_omb.toml --only slack -j 4 --out build/signoff_r20_slack
   PASS  slack        54 of 54 items passed, 536 s
   figures: period_ns=0.9375 setup_slack_ns=0.047955 hold_slack_ns=0.014295

Two timings of the flow were made on ``final.odb``, which has the same DEF as ``eco.odb``. Run r20-trace-eco-timing
read the libraries of each corner, the layout and the three mode constraints as ``flow/eco.tcl`` does, then the
stage's own extraction (``eco/after.spef``), and gave +17.75 ps in func_SS as the stage did. Run
r20-trace-final-timing read ``6_final.sdc`` and ``6_final.spef`` and gave +43.56 ps, as ``final_timing.rpt`` does.
The flow's extraction itself thus reads only 4.4 ps below sign-off. The rest lies in how the post-route stage
reads its constraints. The worst path of all three is the same:

.. list-table::
   :header-rows: 1

   * - pt_valid to u_ingest.beat_y[13] D, SS
     - Post-route stage
     - Final report
     - Sign-off
   * - Reference pin of the ``pt_`` budgets
     - g_ptr_bank[3].u_ram.u_macro/clk
     - g_mom_bank[1].g_slice[2].u_slice.thr_node[4]
     - g_mom_bank[2].g_slice[1].u_slice.mnt_data[43]
   * - Clock at the reference pin
     - 354.6 ps
     - 328.8 ps
     - 329.4 ps
   * - Input delay
     - 375.0 ps
     - 375.0 ps
     - 375.0 ps
   * - Data path, pt_valid to D
     - 433.3 ps
     - 433.3 ps
     - 425.4 ps
   * - Capture clock at u_ingest.beat_y[13]
     - 288.0 ps
     - 288.0 ps
     - 285.7 ps
   * - Uncertainty, reconvergence pessimism, setup time
     - 28.0, 0.0, 16.8 ps
     - 28.0, 0.0, 16.8 ps
     - 28.0, 0.0, 17.5 ps
   * - Slack
     - +17.75 ps
     - +43.56 ps
     - +47.96 ps

The port budgets count from the mean clock arrival at the registers, through the reference pin that the
constraints choose when they are read. The post-route stage reads them before it extracts, on a layout with no
wires, where the clock pin of g_ptr_bank[3]'s SRAM arrived 0.2 ps from the mean of the 10,490 sinks (118.8 against
118.6 ps, run r20-trace-reference-pin). The sign-off's mean-arrival function in the constraints leaves macros out, but the router does not mark the
SRAM instances as macros, so their 20 clock pins stay in the list. On the extracted wires that pin arrives 21 ps
after the mean at SS (330.3 against 309.4 ps, midway between early and late), so every ``pt_`` and ``ex_ready``
budget in the stage starts 25.8 ps late. The rest of the flow keeps the register that the clock-tree stage chose
on estimated wires, written into ``cts.sdc`` and every later .sdc, and sign-off chooses its own with the macros left
out. On this path those two differ by 0.6 ps.

Over the 2,000 worst clk_core ends, the post-route stage and the final report agree to 0.01 ps at every end fed by
registers, and differ by exactly 25.81 ps at every end fed by ``pt_`` or ``ex_ready`` (u_ingest and
u_control.u_export). The 25.8 ps are therefore neither wire RC, the clock uncertainty, reconvergence pessimism, the
SRAM models, a corner nor a mode, but the choice of an SRAM clock pin as the port reference. Against sign-off, the
final report reads the 16 port-fed ends under 60 ps 2.6 to 4.4 ps low (median 3.4 ps) and the 1,764 register-fed
ends 8.4 ps low at the median. On the path above, the flow's extraction puts 7.9 ps more on the data path, spread over
its eleven stages and largest where ``pt_valid`` fans out (30.7 against 29.7 fF on the 51-load net, 12.5 against
12.1 fF on the next), while its capture clock arrives 2.3 ps later than sign-off's.

Release 1.1's distance was 10 ps because its worst path on the flow's extraction ran from register to register in
the moment slices (+37.32 ps in the post-route stage and the final report alike), which carries only the
register-fed offset, 8.4 ps here. In release 2.0 the port registers stand beside the ``pt_`` pins, and the worst
path starts at ``pt_valid`` with its 375 ps budget and five hold buffers (176.9 ps, hold11492 to hold11494 from the
clock tree, hold12660 and hold13389 from global route). A port-fed path carries the reference error in full. Whether
release 1.1's post-route stage also chose a late reference cannot be seen, since its port paths were not its worst.
Its one recorded port figure, ex_data[119] at +45.35 ps on the flow's extraction against +45.9 ps at sign-off (ECO 1
record), is no sign of it.

What the post-route stage changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Count
     - Cells
     - Vt
   * - Added
     - 837
     - 836 BUFx2_ASAP7_75t_R, 1 BUFx4_ASAP7_75t_R
     - RVT
   * - Resized
     - 66
     - BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R, hold buffers of the clock tree (46) and of global route (20)
     - RVT

The stage repairs setup only when its worst setup is below 0, and +17.75 ps was not, so no setup repair ran. Every
change came from the hold repair, which started on shift_FF hold of +7.98 ps (u_ahb.cfg_data[67] SI) and func_FF
hold of +9.30 ps against the 10 ps target. Run r20-trace-eco-changes timed the worst hold and setup path through
each of the 903 changed cells in all six scenes. Their ends are 522 scan inputs, 364 SRAM write-data pins, 14 data
pins, 2 SRAM address pins and 1 write enable, and the worst setup slack through any of them is +111.1 ps (median
+703.6 ps). None of the 837 added cells or 66 resizes was made for a setup path, so the share made for setup paths
that sign-off would have passed is zero.

Only 20 changed cells stand on the 20 ends that were under the stage's 12 ps hold aim (5 under the 10 ps target).
The other 883 lengthened paths into ends that already had 12 to 33 ps of hold (median 20.6 ps), because the hold
repair also pads ends that meet. Hold does not show the gap. At the FF ends that the stage did not change,
sign-off reads 0.6 ps below the flow at the median (-2.2 to +6.7 ps from the 5th to the 95th percentile, -1.1 to
-0.1 ps for ends under 30 ps), so sign-off would very likely have found the same 5 ends under the 10 ps target.

The reference error reaches a repair decision only once a port path comes within 25.8 ps of zero at sign-off. The
stage would then repair setup on ``pt_`` or ``ex_ready`` paths that sign-off passes. Reading the extraction before
the mode constraints in ``flow/eco.tcl``, or giving the stage the reference pins of ``routed.sdc``, would remove it.
Neither was tried here.

Runs and files
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it did
     - Output in build/
   * - r20-trace-defs
     - DEFs of the floorplan, global placement and every stage from placement to final, ``vt_mix.py`` and
       ``vt_stages.py`` on them
     - r20_trace/def, r20_trace/vt_stages_*.txt
   * - r20-trace-grt-entry
     - ``cts.odb`` and ``cts.sdc`` at SS on a global route of its own, every setup end
     - r20_trace/grt_before_repair_ends.rpt
   * - r20-trace-eco-timing, r20-trace-reference-pin
     - ``final.odb`` read as ``flow/eco.tcl`` reads it, with ``eco/after.spef``, worst paths and ends of func_SS,
       and the reference pin with and without wires
     - r20_trace/eco_func_SS_*.rpt, r20_trace/reference_pin.log
   * - r20-trace-final-timing
     - ``final.odb`` with ``6_final.sdc`` and ``6_final.spef`` at SS, every setup end
     - r20_trace/final_SS_ends.rpt
   * - r20-trace-eco-changes
     - worst hold and setup path through each changed cell, and the FF hold ends of ``routed.odb`` and
       ``final.odb`` on the stage's two extractions
     - r20_trace/eco_change_paths.txt, r20_trace/{before,after}_*_FF_hold_ends.rpt
   * - signoff-r20-slack
     - sign-off's slack check of this layout
     - signoff_r20_slack

The timing runs are scripts of the router in build/r20_trace that read the flow's libraries and databases and write
nothing back. ``scripts/timing_triage.py --flow build/worsted_omb/final_paths.rpt --signoff
build/signoff_r20_slack/timing`` gave the groups behind the comparison (r20_trace/triage_r20.txt).
``scripts/vt_stages.py`` is new. It stops with exit 1 on a DEF whose NETS section is cut short
(build/checks_bad/truncated.def) and on two DEFs of different designs (tests/cases/vt_mix_over.def against
``grt.def``).

Not settled
~~~~~~~~~~~

* Release 1.1's stage databases and logs were not kept, so its SLVT count by stage and the size of its
  global-route repair are unknown.
* Sign-off details no register-to-register path, so the 8.4 ps register-fed offset was not split into wire, cell
  and clock parts.
* Sign-off did not time ``routed.odb``. That it would have read the 20 hold ends as the flow did rests on the ends
  that the post-route stage left unchanged.
* The fenced layout's stage databases were not kept, so its 9.75% was not traced by stage.
* No change to the flow was made or tried.
