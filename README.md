# Worsted-OMB

Worsted-OMB is the octree NDT map builder of a lidar localization SoC. It takes map-frame points on a 64-bit
stream, quantizes them to 12-bit tile coordinates, walks them down an octree of up to eight levels held in eight
pointer SRAMs, and adds each point to the count and first and second moments of its leaf in twelve moment SRAMs.
A shared eigen unit analyzes leaves whose count reaches a threshold and splits the non-planar ones. Finished tiles
leave on a 128-bit stream to the SoC DMA, and software configures the block over AHB-Lite. The block runs on
clk_core at 1.0667 GHz (937.5 ps) and is hardened flat on ASAP7 as a 273.888 x 171.180 um block with five
descent lanes, 20 SRAM macros, about 73,000 placed instances and 55 islands of spare cells.

![Routed layout](doc/layout.png)

The picture shows the release 2.0 layout (`make image`), with the spare cells highlighted; the floorplan picture in
the integration notes shows the islands and where each unit was placed.

The specification is [doc/plan.rst](doc/plan.rst), the port and register reference
[doc/interface.rst](doc/interface.rst), the design review table [doc/design_review.rst](doc/design_review.rst)
and the integration notes [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

**Release 2.0** is the next base layout and holds the **hand-off views** in [views/](views/). Its layout inputs are
those of commit 63aad31, and it is recorded in [runs/release_2.0.rst](runs/release_2.0.rst). Its RTL carries
ECO 1 (trailer bits [119:112], the splits refused for want of a free block), 55 islands of spare cells stand on a
grid for later metal-only fixes, and the registers behind the ports stand by their pins. The outline, the pins and
their order, the macros, clocks, modes, constraints, scan architecture and locked limits are those of the earlier
releases, and the abstract equals release 1.1's byte for byte. Fencing the lanes and the crossbar into the pointer
cluster was tried and left out, because it lost on the moment slices and the leaf router
([runs/placement_regions.rst](runs/placement_regions.rst)).

Run signoff-11, `make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record` in a fresh clone at commit
63aad31, rebuilt release 2.0 from an empty build folder and ended **SIGNOFF PASS** (28 checks passed; the lock check
had nothing to compare in that clone's folder and passed in the working checkout on the same commit). Every project
check passed except the layer RC correlation, which missed its target in three attempts and stands open in
`signoff/pending`. The block is therefore not **signed off** to the statement of work, which requires both
correlation figures. The figures below come from that run; the commits after 63aad31 change only pictures, the
triage target and records.

| Release | Commit | Rebuild in a clean checkout of that commit |
|---|---|---|
| 1.0 | 78e36e2 | `make final views`; `make signoff` signs it off |
| 1.1 (ECO 1 on 1.0) | 6d8d9a7 | `make eco1 eco1-views`; `make signoff` rebuilds and signs off 1.0 and 1.1 (run signoff-10) |
| 2.0 | 63aad31 (records up to this README's commit) | `make final views`; `make signoff` (run signoff-11) |

The repository holds no tags: each release is named by its commit.

| Target | Limit | Release 1.1 (run signoff-9) | Release 2.0 (run signoff-11) | Source |
|---|---|---|---|---|
| clk_core setup, func and capture at SS, 5% OCV, 28 ps uncertainty | >= 0 | +45.9 ps | +48.0 ps | sign-off |
| Hold at FF, every mode | >= 0 | +9.8 ps | +14.3 ps | sign-off |
| Hold at FF on the flow's extraction, after the post-route stage | >= +10 ps slack (beyond the 8 ps uncertainty) | +10.06 ps | +14.35 ps | flow/eco.tcl |
| Scan shift at 100 MHz, setup at SS | >= 0 | +646.5 ps | +496.4 ps | sign-off |
| hclk 400 MHz, port budgets, crossings | met | passed | passed | sign-off |
| Clock insertion delay, clk_core at SS, spare flops among the sinks | <= 380 ps | 298.2 ps | 321.8 ps | scripts/clock_report.tcl |
| Clock skew, clk_core at SS | <= 60 ps | 42.7 ps | 46.1 ps (sign-off's 30.3 ps) | scripts/clock_report.tcl |
| SLVT share of cells | <= 28% | 7.35% | 12.86% | scripts/vt_mix.py |
| Static IR drop per rail | <= 2% | 1.64% (VSS), 1.12% (VDD) | 1.75% (VSS), 1.19% (VDD) | sign-off |
| Power at TT, workload activity | estimate | 134.86 mW | 135.13 mW, 114.19 mW of it in the SRAM models | sign-off |
| Die, 1.6:1 east-west, locked goal | <= 46,900 um2 | 273.888 x 171.180 um, 46,884 um2 | unchanged | sign-off goals, scripts/check_floorplan.py |
| Utilization at the floorplan, cells, taps and macros over the core | 62% | 61.9% | 62.1% | scripts/check_floorplan.py |
| Pins and pin order as released | unchanged | unchanged | 321 of 321 as in the release 1.1 abstract | scripts/check_floorplan.py |
| Registers behind the ports, worst distance to their pins | <= 40 um | not measured | 6.6 um (pt_), 9.6 um (ex_), 7.6 um (AHB) | scripts/check_floorplan.py |
| Spare islands: reach, area | every row point within 20 um, < 1% of cell area | none | 55 islands, 19.11 um, 70.6 um2 (0.72%) | scripts/check_floorplan.py |
| Routing layers | M1 to M7 signals | M2 to M7 used, M8 and M9 supply only | the same | sign-off routing |
| DRC, LVS, router violations | 0 | 0, 0, 0 | 0, 0, 0 | sign-off |
| Throughput per lane at eight levels | >= 125 points / 1,000 cycles | 131.3 (656.6 at five lanes) | 131.3 | sign-off bench |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95% | 96.7%, 95% | sign-off |
| Coverage, lines and branches | >= 90% | 99.2%, 98.3% | 99.2%, 98.3% | sign-off |
| Stage margin, routed extracted WNS against global route | within 25 ps | -3.58 ps | -2.90 ps | scripts/stage_margin.py |
| Layer RC, global-route wire delay against OpenRCX, nets over 20 um | 5% median, 15% p95 | **16.2%, 54.7% (open)** | **15.7%, 54.2% (open)** | scripts/rc_correlation.*, runs/rc_correlation.rst |
| Placed instances | about 80,000 planned, corrected to about 71,000 | 70,948 placed (release 1.0) and 113 more | 73,483 placed, 605 of them spares | flow |

The run names refer to rows of [runs/runs.csv](runs/runs.csv). Timing and power figures rest on the typical-only
SRAM views and are estimates for paths through the macros. The planned size was corrected after the first
synthesis to about 71,000 placed instances at LANES = 5, the top of its range (runs/first_synthesis.rst). Nothing
was added to reach the first plan's 80,000, and the spares are counted apart.

The RTL was frozen at commit 48e4dc6 (runs/rtl_freeze.rst), and changed after that for the design review findings
DR-15 to DR-18 (runs/review_cases.rst), for ECO 1 (findings ER-1 to ER-5), merged into the RTL at commit d790528,
and for the reset assertion of tile control (finding BR-2). The review of release 2.0 (BR-1 to BR-5) is in the
design review table.

Open items:

- Layer RC correlation: 15.7% at the median and 54.2% at the 95th percentile on release 2.0, against 5% and 15%.
  Coupling makes the extracted capacitance of one layer vary from 0.13 to 0.23 fF/um, which a per-layer table
  cannot follow.
- Mutant 109 is not caught by a test. It is reachable and not equivalent, and `tests/mutants/prove_split_zero.sh`
  proves it safe under stated limits; sign-off still counts it as a survivor. Mutant 11 is proved equivalent at its
  module by `tests/mutants/prove_mac.sh`, while sign-off's own proof of it stays undecided.
- That a core reset clears the count of splits refused for want of a block is seen only by the assertion in tile
  control, and only the directed case reset_refusals resets the core while the count is above 0; the ports cannot
  show it.
- No metal-only ECO has been made yet, so the frozen check that holds base_layers has not been run.
- The SRAM views are typical only, so every figure through a macro is an estimate.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the eigen unit test, the four-state reset simulation, the configuration crossing bench,
the two mutant proofs, sign-off's lock, design, bench (the testbench runs), coverage and mutant checks, the flow from RTL
through detailed routing, the post-route stage and fill, the floorplan check (with the spare islands, the port
registers and the lane region), the early sign-off, the equivalence check of the final netlist against the RTL and
the flow gate. It ends with a line `N passed, M failed`. In a fresh clone with an empty HOME, alone on
the machine on 4 cores, it took 17.3 minutes (1,039 s, run ci-clean-7 at commit eef71ec), within the aim of 30:
the front checks took 387 s, the early sign-off 316 s and the flow 236 s. The 31.4 minutes of release 1.1's CI
(run ci-clean-6) included 505 s of the ECO's front checks and its layout and proof, which release 2.0 no longer
has.

Other targets: `make synth`, `floorplan`, `spares` (the spare islands), `regions` (the lane region's members, and
with `LANE_REGION=1` the fence), `place`, `cts`, `grt`, `route`, `eco` (post-route repair, which changes nothing
when its targets are met), `final`, `views` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode in
build/views/), `views-commit` (copies the LEF and Liberty views into views/), `model-check` (the Liberty views
against flat timing of the routed layout), `floorplan-power` (writes the IR feed points of the generated
floorplan into the sign-off configuration), `triage` (worst paths grouped by unit, and the unit groups of the
descent loop at global route and after routing), `image`, `floorplan-image`, `correlation`. `make signoff`
rebuilds release 2.0 to GDS and its views, runs the whole sign-off of signoff/worsted_omb.toml and the project's
own checks. It ends in an error while the layer RC correlation stays open.

`tests/assertions/run_reset_count.sh` shows the reset assertion of tile control failing a bench run on a copy
whose core reset keeps the count (about 8 minutes, most of it the bench build). It is not part of CI.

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
| tests/ | directed cases, eigen unit test, four-state reset run, mutant proofs, bench script, reset assertion check |
| constraints/ | SDC by mode (func, capture, shift) and for the layout steps |
| flow/ | technology set-up, floorplan generator, spare islands, lane region, port registers, power grid, scan, clock tree, routing, post-route and view scripts |
| signoff/ | sign-off configuration, locked limits, IR feed points, open items |
| scripts/ | project checks: floorplan, spares and port registers, Vt mix, clock report, scan flush, correlation, CI gate, timing triage, wire lengths, timing models |
| tools/ | tool calls, synthesis script, equivalence job |
| doc/ | specification, interface, design review, integration notes |
| views/ | committed LEF and Liberty views of release 2.0 (the hand-off views), which sign-off compares with the ones built from the layout, and in views/release_1.1/ those of release 1.1, whose pins release 2.0 keeps |
| runs/ | run table and records |
