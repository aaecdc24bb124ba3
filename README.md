# Worsted-OMB

Worsted-OMB is the octree NDT map builder of a lidar localization SoC. It takes map-frame points on a 64-bit
stream, quantizes them to 12-bit tile coordinates, walks them down an octree of up to eight levels held in eight
pointer SRAMs, and adds each point to the count and first and second moments of its leaf in twelve moment SRAMs.
A shared eigen unit analyzes leaves whose count reaches a threshold and splits the non-planar ones. Finished tiles
leave on a 128-bit stream to the SoC DMA, and software configures the block over AHB-Lite. The block runs on
clk_core at 1.0667 GHz (937.5 ps) and is hardened flat on ASAP7 as a 273.888 x 171.180 um block with five
descent lanes, 20 SRAM macros and about 71,000 placed instances.

![Routed layout](doc/layout.png)

The picture shows the release 1.0 layout (`make image`); ECO 1 adds 131 cells to it and removes 18, which do not
show at this scale.

The specification is [doc/plan.rst](doc/plan.rst), the port and register reference
[doc/interface.rst](doc/interface.rst), the design review table [doc/design_review.rst](doc/design_review.rst)
and the integration notes [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

**Release 1.1** is the layout of ECO 1 on release 1.0, built from the layout inputs of commit 722e3a1 and recorded
in [runs/release_1.1.rst](runs/release_1.1.rst) and [runs/eco_1.rst](runs/eco_1.rst). It adds trailer bits
[119:112] of the export stream, the splits refused because no block was free. Its views in
[views/release_1.1/](views/release_1.1/) are the **hand-off views**. ECO 1 keeps the outline, pins, pin order,
placement and clock tree of release 1.0: it added 131 cells (87 gates and 9 registers of the patch, 35 cells of
setup repair on the patch's own ends), removed the 18 gates of the old cones and moved none. The RTL, model and
testbench changes are patches in eco/ that make applies to a copy in the build folder, so rtl/, tb/, model/ and
the release flow stay as release 1.0 has them.

**Release 1.0** is commit 78e36e2, recorded in [runs/release_1.0.rst](runs/release_1.0.rst), with its views in
views/. The repository holds no tags: each release is named by its commit.

Run signoff-9, `make signoff` in a fresh clone at commit 722e3a1, rebuilt release 1.0 and the ECO from an empty
build folder and signed off both: **SIGNOFF PASS** for release 1.0 (29 checks, the figures of runs signoff-7 and
signoff-8, final DEF and views identical byte for byte) and **SIGNOFF PASS** for ECO 1 (30 checks, its frozen
check and goals among them). The project's checks passed on both layouts except the layer RC correlation, and
except the four-state reset simulation of the ECO's sources, which could not run there because the ECO's source
folder held no tool calls; after commit f455fc4 that step passed in the same clone (run signoff-9-xprop). Run
signoff-10 repeated `make signoff` in another fresh clone at commit 6d8d9a7: both configurations ended SIGNOFF PASS
with the same figures, the layouts and views came out identical, and every project check on both layouts passed,
the ECO's four-state reset simulation included, except the layer RC correlation. The
layer RC correlation missed its target in three attempts and stands open in `signoff/pending`, so neither release
is **signed off** to the statement of work, which requires both correlation figures.

The RTL was frozen at commit 48e4dc6 (runs/rtl_freeze.rst), and changed after that only for the design review
findings DR-15 to DR-18 (runs/review_cases.rst) and, as a patch, for ECO 1 (findings ER-1 to ER-5). The closure
record ([runs/closure.rst](runs/closure.rst)) covers the 1.6:1 die from the floorplan generator, the post-route ECO
stage and the last mutant survivors.

| Target | Limit | Release 1.0 (run signoff-9) | Release 1.1 (run signoff-9) | Source |
|---|---|---|---|---|
| clk_core setup, func and capture at SS, 5% OCV, 28 ps uncertainty | >= 0 | +47.5 ps | +45.9 ps | sign-off |
| Hold at FF, every mode | >= 0 | +9.8 ps | +9.8 ps | sign-off |
| Hold at FF on the flow's extraction, after the post-route stage | >= +10 ps slack (beyond the 8 ps uncertainty) | +10.06 ps | +10.06 ps | flow/eco.tcl |
| Scan shift at 100 MHz, setup at SS | >= 0 | +646.5 ps | +646.5 ps | sign-off |
| hclk 400 MHz, port budgets, crossings | met | passed | passed | sign-off |
| Clock insertion delay, clk_core at SS | <= 380 ps | 298.0 ps | 298.2 ps | scripts/clock_report.tcl |
| Clock skew, clk_core at SS | <= 60 ps | 42.5 ps (sign-off's 25.1 ps) | 42.7 ps (sign-off's 25.3 ps) | scripts/clock_report.tcl |
| SLVT share of cells | <= 28% | 7.26% | 7.35% | scripts/vt_mix.py |
| Static IR drop per rail | <= 2% | 1.64% (VSS), 1.12% (VDD) | 1.64% (VSS), 1.12% (VDD) | sign-off |
| Power at TT, workload activity | estimate | 134.84 mW, 114.2 mW of it in the SRAM models | 134.86 mW | sign-off |
| Die, 1.6:1 east-west, locked goal | <= 46,900 um2 | 273.888 x 171.180 um, 46,884 um2, 1.600:1 | unchanged | sign-off goals, scripts/check_floorplan.py |
| Utilization at the floorplan, cells, taps and macros over the core | 62% | 61.9% of 270.108 x 167.400 um | unchanged (ECO after routing) | scripts/check_floorplan.py |
| ECO: start cells moved, cells removed, added, nets rerouted | goals 0, 18, 145, 360 | | 0, 18, 131, 327 | sign-off frozen and goals |
| Routing layers | M1 to M7 signals | M2 to M7 used, M8 and M9 supply only | the same | sign-off routing |
| DRC, LVS, router violations | 0 | 0, 0, 0 | 0, 0, 0 | sign-off |
| Throughput per lane at eight levels | >= 125 points / 1,000 cycles | 131.3 (656.6 at five lanes) | 131.3 | sign-off bench |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95% | 96.7%, 95% | sign-off |
| Coverage, lines and branches | >= 90% | 99.2%, 98.3% | 99.2%, 98.3% | sign-off |
| Stage margin, routed extracted WNS against global route | within 25 ps | -3.58 ps | -3.58 ps | scripts/stage_margin.py |
| Layer RC, global-route wire delay against OpenRCX, nets over 20 um | 5% median, 15% p95 | **16.2%, 54.7% (open)** | **16.2%, 54.7% (open)** | scripts/rc_correlation.*, runs/rc_correlation.rst |
| Placed instances | about 80,000 planned, corrected to about 71,000 | 70,948 after detailed placement, 73,932 routed | 113 more (131 added, 18 removed) | flow |

The run names refer to rows of [runs/runs.csv](runs/runs.csv). Timing and power figures rest on the typical-only
SRAM views and are estimates for paths through the macros. The planned size was corrected after the first
synthesis to about 71,000 placed instances at LANES = 5, the top of its range (runs/first_synthesis.rst), and the
layout has 70,948. Nothing was added to reach the first plan's 80,000.

Open items:

- Layer RC correlation: 16.2% at the median and 54.7% at the 95th percentile, against 5% and 15%, on both layouts.
  Coupling makes the extracted capacitance of one layer vary from 0.13 to 0.23 fF/um, which a per-layer table
  cannot follow.
- Mutant 109 is not caught by a test. It is reachable and not equivalent, and `tests/mutants/prove_split_zero.sh`
  proves it safe under stated limits; sign-off still counts it as a survivor. Mutant 11 is proved equivalent at its
  module by `tests/mutants/prove_mac.sh`, while sign-off's own proof of it stays undecided.
- That a core reset clears the new count of release 1.1 cannot be seen at the ports, because the next tile start
  clears it too.
- The SRAM views are typical only, so every figure through a macro is an estimate.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the eigen unit test, the four-state reset simulation, the configuration crossing bench,
the two mutant proofs, sign-off's lock, design, bench (the testbench runs), coverage and mutant checks, the flow from RTL
through detailed routing, the post-route stage and fill, the floorplan check, the early sign-off, the equivalence
check of the final netlist against the RTL and the flow gate, and then for ECO 1 sign-off's front checks on the
patched RTL, the ECO layout on the release database and the equivalence proof of the ECO's final netlist against
the patched RTL. It ends with a line `N passed, M failed`. In a fresh clone with an empty HOME, alone on the machine on 4 cores, it took
31.4 minutes (1,884 s, run ci-clean-6 at commit 6d8d9a7), 1.4 minutes over the aim of 30. The steps that grew are
those of ECO 1, above all its front checks (505 s: sign-off builds the testbench again for the patched RTL and
runs its mutants), and the front checks of release 1.0 (433 s) and the early sign-off (409 s) are the other large
ones. What was done: the testbench ran twice, once in sign-off's bench check and again through the bench script,
and the second run (495 s of 2,160 s in run ci-clean-5) was left out. The steps that both runs have took 8 to 29% longer in
ci-clean-6 than in ci-clean-5 (the mutant proofs 8% less), so the time varies by minutes from run to run. The 47 minutes of ci-clean-4
had a sign-off running beside it.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco` (post-route repair, which changes
nothing when its targets are met), `final`, `views` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode in
build/views/), `views-commit` (copies the LEF and Liberty views into views/), `model-check` (the Liberty views
against flat timing of the routed layout), `floorplan-power` (writes the IR feed points of the generated
floorplan into the sign-off configuration), `triage` (worst paths grouped by unit), `image`, `floorplan-image`,
`correlation`. For ECO 1: `eco-src` (the patched sources in build/eco1/src), `eco-bench` (the testbench on them),
`eco1` (the ECO layout, from the release 1.0 final database), `eco1-views` (the release 1.1 views in
build/eco1/views/), `eco1-views-commit` (copies its LEF and Liberty views into views/release_1.1/) and
`eco1-model-check`. `make signoff` rebuilds release 1.0 and ECO 1 to GDS and their views, runs the whole sign-off
of both configurations (signoff/worsted_omb.toml and signoff/worsted_omb_eco1.toml) one after the other, and the
project's own checks on both layouts. It ends in an error while the layer RC correlation stays open.

Make `build/` a link to a folder of your own outside the checkout if you want results kept between clones.

## What you need

- The machine's sign-off command, `signoff`, which judges every result; the project writes no checks of its own
  for what it measures.
- The synthesis, place-and-route, simulation and equivalence tools listed with their versions in
  [tools/README.rst](tools/README.rst), which also says which tool runs each step. Everything that names them is
  in tools/.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), KLayout, Verilator and Python 3 with
  pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `omb_pkg.sv` holds LANES |
| sim/ | simulation models of the SRAM macros and the clock-gate cell |
| tb/ | self-checking testbench |
| model/ | Python reference model, eigen algorithm and directed-case generator |
| tests/ | directed cases, eigen unit test, four-state reset run, mutant proofs, bench script |
| constraints/ | SDC by mode (func, capture, shift) and for the layout steps |
| flow/ | technology set-up, floorplan generator, power grid, scan, clock tree, routing, ECO and view scripts |
| signoff/ | sign-off configurations of release 1.0 and ECO 1, locked limits, open items |
| scripts/ | project checks: floorplan, Vt mix, clock report, scan flush, correlation, CI gate, timing triage, timing models |
| tools/ | tool calls, synthesis script, equivalence job |
| doc/ | specification, interface, design review, integration notes |
| eco/ | ECO 1: patches to the RTL, model, testbench and design file, cone matcher, placement and routing script, make rules |
| views/ | committed LEF and Liberty views of release 1.0, and in views/release_1.1/ those of release 1.1 (the hand-off views), which each sign-off compares with the ones built from its own layout |
| runs/ | run table and records |
