# Worsted-OMB

Worsted-OMB is the octree NDT map builder of a lidar localization SoC. It takes map-frame points on a 64-bit
stream, quantizes them to 12-bit tile coordinates, walks them down an octree of up to eight levels held in eight
pointer SRAMs, and adds each point to the count and first and second moments of its leaf in twelve moment SRAMs.
A shared eigen unit analyzes leaves whose count reaches a threshold and splits the non-planar ones. Finished tiles
leave on a 128-bit stream to the SoC DMA, and software configures the block over AHB-Lite. The block runs on
clk_core at 1.0667 GHz (937.5 ps) and is hardened flat on ASAP7 as a 273.888 x 171.180 um block with five
descent lanes, 20 SRAM macros, about 73,000 placed instances and 55 islands of spare cells.

![Routed layout](doc/layout.png)

The picture shows the release 2.0 layout (`make image`), with the spare cells highlighted; release 2.1 differs from
it only in the 40 nets of ECO 2, which [doc/eco2.png](doc/eco2.png) shows over the cells of the AHB area
(`make eco2-image`). The floorplan picture in the integration notes shows the islands and where each unit was
placed.

The specification is [doc/plan.rst](doc/plan.rst), the port and register reference
[doc/interface.rst](doc/interface.rst), the design review table [doc/design_review.rst](doc/design_review.rst)
and the integration notes [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

**Release 2.1** is the current release and holds the **hand-off views** in [views/release_2.1/](views/release_2.1/).
It is release 2.0 with ECO 2 made in metal only: STATUS [2] records a transfer taken at an unmapped offset, and ID
[7:0] reads 0x02, the metal revision. 14 spare cells are wired up on M2 to M7; every cell, filler and base layer of
release 2.0 stays where it was, and the masks M2 to M7 and V1 to V6 change. Its records are
[runs/eco_2.rst](runs/eco_2.rst) and [runs/release_2.1.rst](runs/release_2.1.rst), and its view of the ECO area is
[doc/eco2.png](doc/eco2.png).

**Release 2.0** is the base layout, recorded in [runs/release_2.0.rst](runs/release_2.0.rst): ECO 1 in the RTL
(trailer bits [119:112], the splits refused for want of a free block), 55 islands of spare cells on a grid, and the
registers behind the ports by their pins. The outline, the pins and their order, the macros, clocks, modes,
constraints, scan architecture and locked limits are those of the earlier releases, and the abstract of releases
2.0 and 2.1 equals release 1.1's byte for byte. Its record also traces the SLVT share (the global-route repair) and
the post-route stage's setup gap to sign-off (its reference pin, taken before extraction).

Run signoff-12, `make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record` in a fresh clone at commit
c0ff300 beside the locked limits, rebuilt releases 2.0 and 2.1 from an empty build folder and ended **SIGNOFF PASS**
for both (29 checks for release 2.0, 30 for release 2.1, among them the frozen check against release 2.0's final
DEF: no cell added, removed, moved or resized, 40 nets rerouted, exactly the touched ones). Every project check
passed on both layouts except the layer RC correlation, which missed its target in three attempts and stands open
in `signoff/pending`, so `make signoff` ends in an error and the block is not **signed off** to the statement of
work, which requires both correlation figures. The figures below come from that run; the commits after c0ff300
add the ECO picture and records only.

| Release | Commit | Rebuild in a clean checkout of that commit |
|---|---|---|
| 1.0 | 78e36e2 | `make final views`; `make signoff` signs it off |
| 1.1 (ECO 1 on 1.0) | 6d8d9a7 | `make eco1 eco1-views`; `make signoff` rebuilds and signs off 1.0 and 1.1 (run signoff-10) |
| 2.0 | 63aad31, and unchanged at c0ff300 | `make final views`; at 63aad31 `make signoff` (run signoff-11) |
| 2.1 (ECO 2 on 2.0) | c0ff300 (records up to this README's commit) | `make eco2 eco2-views`; `make signoff` rebuilds and signs off 2.0 and 2.1 (run signoff-12) |

The repository holds no tags: each release is named by its commit.

| Target | Limit | Release 2.0 | Release 2.1 | Source |
|---|---|---|---|---|
| clk_core setup, func and capture at SS, 5% OCV, 28 ps uncertainty | >= 0 | +47.96 ps | +47.95 ps | sign-off |
| Hold at FF, every mode | >= 0 | +14.30 ps | +14.28 ps | sign-off |
| Hold at FF on the flow's extraction | >= +10 ps slack (beyond the 8 ps uncertainty) | +14.35 ps | +14.34 ps | flow/eco.tcl report step |
| Scan shift at 100 MHz, setup at SS | >= 0 | +496.4 ps | +496.1 ps | sign-off |
| hclk 400 MHz, port budgets, crossings | met | passed | passed | sign-off |
| Metal-only change: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; the touched nets | not applicable | 0, 0, 0, 0; 40 of 40 | sign-off frozen and goals |
| Base layers up to M1, V8, M8, M9 | unchanged | not applicable | unchanged; M2 to M7 and V1 to V6 changed | eco/gds_diff.py (`make eco2-masks`) |
| Clock insertion delay, clk_core at SS, spare flops among the sinks | <= 380 ps | 321.8 ps | 321.8 ps | scripts/clock_report.tcl |
| Clock skew, clk_core at SS | <= 60 ps | 46.1 ps | 46.1 ps | scripts/clock_report.tcl |
| SLVT share of cells | <= 28% | 12.86% | 12.86% | scripts/vt_mix.py |
| Static IR drop per rail | <= 2% | 1.75% (VSS), 1.19% (VDD) | 1.75% (VSS), 1.19% (VDD) | sign-off |
| Power at TT, workload activity | estimate | 135.13 mW, 114.19 mW of it in the SRAM models | 135.13 mW | sign-off |
| Die, 1.6:1 east-west, locked goal | <= 46,900 um2 | 273.888 x 171.180 um, 46,884 um2 | unchanged | sign-off goals, scripts/check_floorplan.py |
| Utilization at the floorplan, cells, taps and macros over the core | 62% | 62.1% | unchanged | scripts/check_floorplan.py |
| Pins and pin order as released | unchanged | 321 of 321 as in the release 1.1 abstract | unchanged | scripts/check_floorplan.py |
| Registers behind the ports, worst distance to their pins | <= 40 um | 6.6 um (pt_), 9.6 um (ex_), 7.6 um (AHB) | 14.9 um (AHB, the new register) | scripts/check_floorplan.py |
| Spare islands: reach, area | every row point within 20 um, < 1% of cell area | 55 islands, 19.11 um, 70.6 um2 (0.72%) | the same; 14 of 605 spares used | scripts/check_floorplan.py |
| Scan chains | traced and flushed | 16, chain 15 of 239 flops | 16, chain 15 of 240 flops, uninverted | scripts/check_floorplan.py, scripts/scan_flush.py |
| Routing layers | M1 to M7 signals | M2 to M7 used, M8 and M9 supply only | the same | sign-off routing |
| DRC, LVS, router violations | 0 | 0, 0, 0 | 0, 0, 0 | sign-off |
| Throughput per lane at eight levels | >= 125 points / 1,000 cycles | 131.3 (656.6 at five lanes) | 131.3 | sign-off bench |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95% | 96.7%, 95% | sign-off |
| Coverage, lines and branches | >= 90% | 99.2%, 98.3% | 99.2%, 98.3% | sign-off |
| Stage margin, routed extracted WNS against global route | within 25 ps | -2.90 ps | -2.90 ps | scripts/stage_margin.py |
| Layer RC, global-route wire delay against OpenRCX, nets over 20 um | 5% median, 15% p95 | **15.7%, 54.2% (open)** | **15.8%, 54.4% (open)** | scripts/rc_correlation.*, runs/rc_correlation.rst |
| Placed instances | about 80,000 planned, corrected to about 71,000 | 73,483 placed, 605 of them spares | unchanged | flow |

The run names refer to rows of [runs/runs.csv](runs/runs.csv). Timing and power figures rest on the typical-only
SRAM views and are estimates for paths through the macros. The planned size was corrected after the first
synthesis to about 71,000 placed instances at LANES = 5, the top of its range (runs/first_synthesis.rst). Nothing
was added to reach the first plan's 80,000, and the spares are counted apart.

The RTL was frozen at commit 48e4dc6 (runs/rtl_freeze.rst), and changed after that for the design review findings
DR-15 to DR-18 (runs/review_cases.rst), for ECO 1 (findings ER-1 to ER-5), merged into the RTL at commit d790528,
for the reset assertion of tile control (finding BR-2), and for ECO 2 as a patch in eco/ (findings EM-1 to EM-8).
The design review table holds every finding.

Open items:

- Layer RC correlation: 15.7% and 54.2% on release 2.0 and 15.8% and 54.4% on release 2.1, at the median and the
  95th percentile, against 5% and 15%. Coupling makes the extracted capacitance of one layer vary from 0.13 to
  0.23 fF/um, which a per-layer table cannot follow.
- Sign-off's frozen check counts a via on every layer that it touches, and every cell pin of the kit is on M1, so
  the 39 touched nets whose new VIA12 stand on M1 pins are listed under `except` in the ECO 2 configuration, with
  the reason. The M1 mask and every layer below it are held by the project's GDS comparison, which finds them
  unchanged.
- Mutant 109 is not caught by a test. It is reachable and not equivalent, and `tests/mutants/prove_split_zero.sh`
  proves it safe under stated limits; sign-off still counts it as a survivor. Mutant 11 is proved equivalent at its
  module by `tests/mutants/prove_mac.sh`, while sign-off's own proof of it stays undecided.
- No mutant of sign-off's draw fell in the new STATUS [2] logic; 17 hand-made mutants of it were caught by the
  ECO 2 tests, which are not kept in the repository (runs/eco_2.rst gives the weak points found).
- That a core reset clears the count of splits refused for want of a block is seen only by the assertion in tile
  control, and only the directed case reset_refusals resets the core while the count is above 0; the ports cannot
  show it.
- The post-route stage reads its mode constraints before it extracts, so it measures the pt_ and ex_ready inputs
  from a late SRAM clock pin and reads setup 25.8 ps low there (runs/release_2.0.rst); it is left as it is, since
  changing it changes release 2.0's layout.
- The SRAM views are typical only, so every figure through a macro is an estimate.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the eigen unit test, the four-state reset simulation, the configuration crossing bench,
the two mutant proofs, sign-off's lock, design, bench (the testbench runs), coverage and mutant checks, the flow from RTL
through detailed routing, the post-route stage and fill, the floorplan check (with the spare islands, the port
registers and the lane region), the early sign-off, the equivalence check of the final netlist against the RTL and
the flow gate for release 2.0; then for ECO 2 sign-off's front checks on the patched sources, the metal-only layout
with its list of changed masks, the floorplan and scan check on it and on a copy with the new chain hop cut (which
must fail), and the equivalence proof of its netlist against the patched RTL. It ends with a line
`N passed, M failed`. In a fresh clone with an empty HOME, alone on the machine on 4 cores, it took 26.3 minutes
(1,576 s, run ci-clean-8 at commit 40e35ce, 15 passed), within the aim of 30: the front checks of release 2.0
took 354 s and those of ECO 2 418 s, the early sign-off 277 s, the flow 246 s, and ECO 2's layout 91 s, its
floorplan checks 27 s and its proof 64 s. At commit b00a295, after the records, it passed again in 26.8 minutes
(run ci-clean-9).

Other targets: Other targets: `make synth`, `floorplan`, `spares` (the spare islands), `regions` (the lane region's members, and
with `LANE_REGION=1` the fence), `place`, `cts`, `grt`, `route`, `eco` (post-route repair, which changes nothing
when its targets are met), `final`, `views` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode in
build/views/), `views-commit` (copies the LEF and Liberty views into views/), `model-check` (the Liberty views
against flat timing of the routed layout), `floorplan-power` (writes the IR feed points of the generated
floorplan into the sign-off configuration), `triage` (worst paths grouped by unit, and the unit groups of the
descent loop at global route and after routing), `image`, `floorplan-image`, `correlation`. For ECO 2:
`eco2-src` (the patched copy in build/eco2/src), `eco2-bench`, `eco2-synth`, `eco2-layout` (mapping onto the
spares, edit, routing of the touched nets and the splice), `eco2` (with timing, GDS), `eco2-views`,
`eco2-views-commit`, `eco2-model-check`, `eco2-masks` (changed and frozen GDS layers), `eco2-ends` (slack at the
touched ends before and after), `eco2-cut-hop` and `eco2-image`. `make signoff` rebuilds releases 2.0 and 2.1 to
GDS and their views, runs the whole sign-off of signoff/worsted_omb.toml and signoff/worsted_omb_eco2.toml and the
project's own checks on both layouts. It ends in an error while the layer RC correlation stays open.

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
| tests/ | directed cases, eigen unit test, four-state reset run, mutant proofs, bench script, reset assertion check, the cut-hop test of the floorplan check |
| constraints/ | SDC by mode (func, capture, shift) and for the layout steps |
| flow/ | technology set-up, floorplan generator, spare islands, lane region, port registers, power grid, scan, clock tree, routing, post-route and view scripts |
| signoff/ | sign-off configuration, locked limits, IR feed points, open items |
| scripts/ | project checks: floorplan, spares (used ones from an ECO's list) and port registers, Vt mix, clock report, scan flush, correlation, CI gate, timing triage, wire lengths, timing models |
| tools/ | tool calls, synthesis script, equivalence job |
| doc/ | specification, interface, design review, integration notes |
| views/ | committed LEF and Liberty views of release 2.0, which sign-off compares with the ones built from the layout; in views/release_2.1/ those of release 2.1 (the hand-off views), and in views/release_1.1/ those of release 1.1, whose pins releases 2.0 and 2.1 keep |
| eco/ | ECO 2: patches of the RTL, bench and design file, the gate-level patch on spare functions, and the mapping, edit, routing, splice, mask comparison and timing scripts |
| runs/ | run table and records |
