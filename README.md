# Worsted-OMB

Worsted-OMB is the octree NDT map builder of a lidar localization SoC. It takes map-frame points on a 64-bit
stream, quantizes them to 12-bit tile coordinates, walks them down an octree of up to eight levels held in eight
pointer SRAMs, and adds each point to the count and first and second moments of its leaf in twelve moment SRAMs.
A shared eigen unit analyzes leaves whose count reaches a threshold and splits the non-planar ones. Finished tiles
leave on a 128-bit stream to the SoC DMA, and software configures the block over AHB-Lite. The block runs on
clk_core at 1.0667 GHz (937.5 ps) and is hardened flat on ASAP7 with five descent lanes, 20 SRAM macros and
about 74,000 placed instances.

![Routed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register reference
[doc/interface.rst](doc/interface.rst), the design review table [doc/design_review.rst](doc/design_review.rst)
and the integration notes [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

The RTL was frozen at commit 48e4dc6 (runs/rtl_freeze.rst). Two changes came after the freeze, for the design
review findings DR-15 to DR-18 (runs/review_cases.rst): commits c0eb219 and 0c0f0ac. The whole sign-off of the
layout built by `make signoff --record` at commit 1be6548 with the flow of 7cfc9e6 (run signoff-6) ended
SIGNOFF PASS, with 28 checks passed. Every project check passed except the layer RC correlation. That figure
missed its target in three attempts and stands open in `signoff/pending`, so the block is **not signed off** to
the statement of work, which requires both correlation figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, func and capture at SS, 5% OCV, 28 ps uncertainty | >= 0 | +53.0 ps | sign-off, signoff-6 |
| Hold at FF (worst mode) | >= 0 | +4.5 ps (shift) | sign-off, signoff-6 |
| Scan shift at 100 MHz, setup at SS | >= 0 | +643.4 ps | sign-off, signoff-6 |
| hclk 400 MHz, port budgets, crossings | met | passed (sdc, constrained, clocks, crossings) | sign-off, signoff-6 |
| Clock insertion delay, clk_core at SS | <= 380 ps | 309.3 ps | scripts/clock_report.tcl, signoff-6 |
| Clock skew, clk_core at SS | <= 60 ps | 45.6 ps (sign-off's own figure 27 ps) | scripts/clock_report.tcl, signoff-6 |
| SLVT share of cells | <= 28% | 7.90% | scripts/vt_mix.py, signoff-6 |
| Static IR drop per rail | <= 2% | 1.45% | sign-off, signoff-6 |
| Outline 1.6:1, 62% at the floorplan | 1.6:1, 62% | 267.948 x 167.670 um core, 1.598:1, 61.9% | scripts/check_floorplan.py, signoff-6 |
| Routing layers | M1 to M7 signals | M2 to M7 used, M8 and M9 supply only | sign-off routing, signoff-6 |
| DRC, LVS, router violations | 0 | 0, 0, 0 | sign-off, signoff-6 |
| Throughput per lane at eight levels | >= 125 points / 1,000 cycles | 131.3 (656.6 at five lanes) | testbench test=workload |
| Mutants caught, all and control | >= 85%, >= 70% | 93.3%, 95% | sign-off, signoff-6 |
| Coverage, lines and branches | >= 90% | 99.2%, 98.3% | sign-off, signoff-6 |
| Stage margin, routed extracted WNS against global route | within 25 ps | -3.6 ps | scripts/stage_margin.py, signoff-6 |
| Layer RC, global-route wire delay against OpenRCX, nets over 20 um | 5% median, 15% p95 | **16.4%, 54.8% (open)** | scripts/rc_correlation.*, runs/rc_correlation.rst |
| Placed instances | about 80,000 | 70,837 after detailed placement (cells and taps), 73,981 routed | signoff-6 |

The run names refer to rows of [runs/runs.csv](runs/runs.csv). Timing and power figures rest on the typical-only
SRAM views and are estimates for paths through the macros. The placed count stays below the plan's 80,000 because
the units synthesized smaller than estimated, even with LANES at the top of its range (runs/first_synthesis.rst).
Nothing was added to close the gap. Hold margin is thin (+4.5 ps), and the flow has no repair stage after
detailed routing.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the eigen unit test, the four-state reset simulation, the configuration crossing bench,
sign-off's lock, design, bench,
coverage and mutant checks, the testbench, the flow from RTL through detailed routing and fill, the floorplan check, the early
sign-off, the equivalence check of the final netlist against the RTL, and the flow gate. It took 20 minutes
on 4 cores in a fresh clone and ends with a line `N passed, M failed`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `views` (GDS, LEF, Liberty per
corner, netlist, SPEF, SDC per mode in build/views/), `views-commit` (copies the LEF and Liberty views into views/),
`model-check` (the Liberty views against flat timing of the routed layout), `image`, `floorplan-image`,
`correlation`, and `make signoff`, which rebuilds every stage to GDS, runs the whole sign-off and then the project's
own checks.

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
| tests/ | directed cases, eigen unit test, four-state reset run, mutant proof, bench script |
| constraints/ | SDC by mode (func, capture, shift) and for the layout steps |
| flow/ | technology set-up, floorplan, power grid, scan, clock tree and routing scripts |
| signoff/ | sign-off configuration, locked limits, open items |
| scripts/ | project checks: floorplan, Vt mix, clock report, scan flush, correlation, CI gate, timing triage, timing models |
| tools/ | tool calls, synthesis script, equivalence job |
| doc/ | specification, interface, design review, integration notes |
| views/ | committed LEF and Liberty views of the block, which sign-off compares with the built ones |
| runs/ | run table and records |
