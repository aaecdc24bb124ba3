# Worsted-OMB

Worsted-OMB is the octree NDT map builder of a lidar localization SoC. It takes map-frame points on a 64-bit
stream, quantizes them to 12-bit tile coordinates, walks them down an octree of up to eight levels held in eight
pointer SRAMs, and adds each point to the count and first and second moments of its leaf in twelve moment SRAMs.
A shared eigen unit analyzes leaves whose count reaches a threshold and splits the non-planar ones. Finished tiles
leave on a 128-bit stream to the SoC DMA, and software configures the block over AHB-Lite. The block runs on
clk_core at 1.0667 GHz (937.5 ps) and is hardened flat on ASAP7 as a 273.888 x 171.180 um block with five
descent lanes, 20 SRAM macros and about 71,000 placed instances.

![Routed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register reference
[doc/interface.rst](doc/interface.rst), the design review table [doc/design_review.rst](doc/design_review.rst)
and the integration notes [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

Release 1.0 is commit 78e36e2, tagged `release-1.0` and recorded in [runs/release_1.0.rst](runs/release_1.0.rst). Its
figures come from run signoff-7: `make signoff --record` in a fresh clone at commit 14f2c5d rebuilt every stage
from synthesis to GDS and the hand-off views, and the whole sign-off ended **SIGNOFF PASS** with 29 checks
passed, the committed views under its rebuilt check among them. `signoff run --release` on the same build also
ended SIGNOFF PASS (run release-bars-1), and `make ci` passed in another fresh clone at the same commit (run
ci-clean-3). The commits after 14f2c5d change no input of the layout: they add a mutant proof to CI, a tool
note and the records. At the tagged commit 78e36e2, `make signoff --record` and `make ci` passed again in fresh
clones (runs signoff-8 and ci-clean-4) with the same figures, `--release` ended SIGNOFF PASS there too (run
release-bars-2), and the final DEF and the views were identical byte for byte. Every project check passed
except the layer RC correlation, which missed its target in three attempts and stands open in
`signoff/pending`. The block is therefore **not signed off** to the statement of work, which
requires both correlation figures.

The RTL was frozen at commit 48e4dc6 (runs/rtl_freeze.rst), and changed after that only for the design review
findings DR-15 to DR-18 (runs/review_cases.rst). The closure record ([runs/closure.rst](runs/closure.rst))
covers the 1.6:1 die from the floorplan generator, the post-route ECO stage and the last mutant survivors.

| Target | Limit | Measured (run signoff-7) | Source |
|---|---|---|---|
| clk_core setup, func and capture at SS, 5% OCV, 28 ps uncertainty | >= 0 | +47.5 ps | sign-off |
| Hold at FF, every mode | >= 0 | +9.8 ps | sign-off |
| Hold at FF on the flow's extraction, after the ECO stage | >= +10 ps slack (beyond the 8 ps uncertainty) | +10.06 ps | flow/eco.tcl |
| Scan shift at 100 MHz, setup at SS | >= 0 | +646.5 ps | sign-off |
| hclk 400 MHz, port budgets, crossings | met | passed (sdc, constrained, clocks, crossings) | sign-off |
| Clock insertion delay, clk_core at SS | <= 380 ps | 298.0 ps | scripts/clock_report.tcl |
| Clock skew, clk_core at SS | <= 60 ps | 42.5 ps (sign-off's own figure 25.1 ps) | scripts/clock_report.tcl |
| SLVT share of cells | <= 28% | 7.26% | scripts/vt_mix.py |
| Static IR drop per rail | <= 2% | 1.64% (VSS), 1.12% (VDD) | sign-off |
| Power at TT, workload activity | estimate | 134.8 mW, 114.2 mW of it in the SRAM models | sign-off |
| Die, 1.6:1 east-west, locked goal | <= 46,900 um2 | 273.888 x 171.180 um, 46,884 um2, 1.600:1 | sign-off goals, scripts/check_floorplan.py |
| Utilization at the floorplan, cells, taps and macros over the core | 62% | 61.9% of 270.108 x 167.400 um | scripts/check_floorplan.py |
| Routing layers | M1 to M7 signals | M2 to M7 used, M8 and M9 supply only | sign-off routing |
| DRC, LVS, router violations | 0 | 0, 0, 0 | sign-off |
| Throughput per lane at eight levels | >= 125 points / 1,000 cycles | 131.3 (656.6 at five lanes) | sign-off bench |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95% | sign-off |
| Coverage, lines and branches | >= 90% | 99.2%, 98.3% | sign-off |
| Stage margin, routed extracted WNS against global route | within 25 ps | -3.58 ps | scripts/stage_margin.py |
| Layer RC, global-route wire delay against OpenRCX, nets over 20 um | 5% median, 15% p95 | **16.2%, 54.7% (open)** | scripts/rc_correlation.*, runs/rc_correlation.rst |
| Placed instances | about 80,000 planned, corrected to about 71,000 | 70,948 after detailed placement, 73,932 routed | flow |

The run names refer to rows of [runs/runs.csv](runs/runs.csv). Timing and power figures rest on the typical-only
SRAM views and are estimates for paths through the macros. The planned size was corrected after the first
synthesis to about 71,000 placed instances at LANES = 5, the top of its range (runs/first_synthesis.rst), and the
layout has 70,948. Nothing was added to reach the first plan's 80,000.

Open items:

- Layer RC correlation: 16.2% at the median and 54.7% at the 95th percentile, against 5% and 15%. Coupling makes
  the extracted capacitance of one layer vary from 0.13 to 0.23 fF/um, which a per-layer table cannot follow.
- Mutant 109 is not caught by a test. It is reachable and not equivalent, and `tests/mutants/prove_split_zero.sh`
  proves it safe under stated limits; sign-off still counts it as a survivor. Mutant 11 is proved equivalent at its
  module by `tests/mutants/prove_mac.sh`, while sign-off's own proof of it stays undecided.
- The SRAM views are typical only, so every figure through a macro is an estimate.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the eigen unit test, the four-state reset simulation, the configuration crossing bench,
the two mutant proofs, sign-off's lock, design, bench, coverage and mutant checks, the testbench, the flow from RTL
through detailed routing, the ECO stage and fill, the floorplan check, the early sign-off, the equivalence check of
the final netlist against the RTL, and the flow gate. It ends with a line `N passed, M failed`. In a fresh clone on
4 cores it took 47 minutes at the release tag with a whole sign-off running beside it (run ci-clean-4), and 20
minutes alone before the ECO stage and the mutant proofs were added (run ci-clean-2).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco` (post-route repair, which changes
nothing when its targets are met), `final`, `views` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode in
build/views/), `views-commit` (copies the LEF and Liberty views into views/), `model-check` (the Liberty views
against flat timing of the routed layout), `floorplan-power` (writes the IR feed points of the generated
floorplan into the sign-off configuration), `triage` (worst paths grouped by unit), `image`, `floorplan-image`,
`correlation`, and `make signoff`, which rebuilds every stage to GDS, runs the whole sign-off and then the project's
own checks. `make signoff` ends in an error while the layer RC correlation stays open.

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
| signoff/ | sign-off configuration, locked limits, open items |
| scripts/ | project checks: floorplan, Vt mix, clock report, scan flush, correlation, CI gate, timing triage, timing models |
| tools/ | tool calls, synthesis script, equivalence job |
| doc/ | specification, interface, design review, integration notes |
| views/ | committed LEF and Liberty views of the block, which sign-off compares with the built ones |
| runs/ | run table and records |
