# Worsted-OMB

Worsted-OMB is the octree NDT map builder of a lidar localization SoC. It takes map-frame points on a 64-bit
stream, quantizes them to 12-bit tile coordinates, walks them down an octree of up to eight levels held in eight
pointer SRAMs, and adds each point to the count and first and second moments of its leaf in twelve moment SRAMs.
A shared eigen unit analyzes leaves whose count reaches a threshold and splits the non-planar ones. Finished tiles
leave on a 128-bit stream to the SoC DMA, and software configures the block over AHB-Lite. The block runs on
clk_core at 1.2 GHz (833.3 ps) and is hardened flat on ASAP7 as a 273.888 x 171.180 um block with five descent
lanes, 20 SRAM macros, about 85,600 placed instances and 55 islands of spare cells.

![Routed layout](doc/layout.png)

The picture shows the release 3.0 layout (`make image`), with the spare cells highlighted. The floorplan picture in
the integration notes shows the islands and where each unit was placed.

The specification is [doc/plan.rst](doc/plan.rst), the port and register reference
[doc/interface.rst](doc/interface.rst), the design review table [doc/design_review.rst](doc/design_review.rst)
and the integration notes [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

**Release 3.0** is the current release and holds the **hand-off views** in [views/](views/). It is the 1.2 GHz
grade: clk_core at 0.8333 ns, on release 2.1's outline, pins and pin order, macros, lanes, modes, scan architecture
and registers (ID 0x4F4D4202), with ECO 2 in the RTL. The ingest and export ports, the descent lanes and crossbar,
the moment slices and the eigen unit were pipelined for the new clock, the global-route stage gives back threshold
voltages down to its margin, the post-route stage reads its constraints after extraction, and the power grid has
nine more M7 strap pairs over the pointer macros. Its record is [runs/release_3.0.rst](runs/release_3.0.rst), and
the IR maps before and after the grid change are [doc/ir_before.png](doc/ir_before.png) and
[doc/ir_after.png](doc/ir_after.png). The abstract equals release 2.1's byte for byte.

Run signoff-13, `make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record` in a fresh clone at commit 1c300d3
beside the locked limits, rebuilt release 3.0 from an empty build folder and ended **SIGNOFF PASS** (29 checks).
Every project check passed except the layer RC correlation, which missed its target in three attempts and stands
open in `signoff/pending`, so `make signoff` ends in an error and the block is not **signed off** to the statement
of work, which requires both correlation figures. The figures below come from that run; the commits after 1c300d3
add records and pictures only.

Releases 1.0 to 2.1 were signed off against the limits of their time (clk_core at 0.9375 ns and the macro power of
1.0667 GHz); release 2.1 stays the product at 1.0667 GHz.

| Release | Clock | Commit | Rebuild in a clean checkout of that commit |
|---|---|---|---|
| 1.0 | 1.0667 GHz | 78e36e2 | `make final views`; `make signoff` signs it off |
| 1.1 (ECO 1 on 1.0) | 1.0667 GHz | 6d8d9a7 | `make eco1 eco1-views`; `make signoff` rebuilds and signs off 1.0 and 1.1 (run signoff-10) |
| 2.0 | 1.0667 GHz | 63aad31, and unchanged at c0ff300 | `make final views`; at 63aad31 `make signoff` (run signoff-11) |
| 2.1 (ECO 2 on 2.0) | 1.0667 GHz | c0ff300 | `make eco2 eco2-views`; `make signoff` rebuilds and signs off 2.0 and 2.1 (run signoff-12) |
| 3.0 | 1.2 GHz | 1c300d3 (records up to this README's commit) | `make final views`; `make signoff` rebuilds and signs it off (run signoff-13) |

The repository holds no tags: each release is named by its commit.

| Target | Limit | Release 2.1 | Release 3.0 | Source |
|---|---|---|---|---|
| clk_core setup, func and capture at SS, 5% OCV, 28 ps uncertainty | >= 0 | +47.95 ps at 0.9375 ns | +9.39 ps at 0.8333 ns | sign-off |
| Hold at FF, every mode | >= 0 | +14.28 ps | +12.91 ps | sign-off |
| Hold at FF on the flow's extraction | >= +10 ps slack (beyond the 8 ps uncertainty) | +14.34 ps | +13.65 ps | flow/eco.tcl report step |
| Scan shift at 100 MHz, setup at SS | >= 0 | +496.1 ps | +530.7 ps | sign-off |
| hclk 400 MHz, port budgets, crossings bounded by one core period | met | passed | passed | sign-off |
| Clock insertion delay, clk_core at SS, spare flops among the sinks | <= 380 ps | 321.8 ps | 345.7 ps | scripts/clock_report.tcl |
| Clock skew, clk_core at SS | <= 60 ps | 46.1 ps | 50.7 ps | scripts/clock_report.tcl |
| SLVT share of cells | <= 28% | 12.86% | 2.31% | scripts/vt_mix.py |
| Static IR drop per rail | <= 2% | 1.75% (VSS), 1.19% (VDD) | 1.58% (VSS), 1.29% (VDD) | sign-off; scripts/ir_map.py |
| Power at TT, workload activity | estimate | 135.13 mW | 159.89 mW, 128.16 mW of it in the SRAM models | sign-off |
| Die, 1.6:1 east-west, locked goal | <= 46,900 um2 | 273.888 x 171.180 um, 46,884 um2 | unchanged | sign-off goals, scripts/check_floorplan.py |
| Starting utilization (RTL freeze), cells, taps and macros over the core | 62% | 61.9% | 61.9% (66.4% with release 3.0's netlist) | scripts/check_floorplan.py |
| Pins and pin order as released | unchanged | 321 of 321 | 321 of 321, abstract byte-equal | scripts/check_floorplan.py |
| Registers behind the ports, within 40 um of their pins | <= 40 um | passed | passed | scripts/check_floorplan.py |
| Spare islands: reach, area, use | every row point within 20 um, < 1% of cell area | 55 islands, 14 spares used | 55 islands, all 605 spares unused | scripts/check_floorplan.py |
| Scan chains | traced and flushed | 16, chain 15 of 240 flops | 16: 15 of 972 or 973 flops and one of 240 | scripts/check_floorplan.py, scripts/scan_flush.py |
| Routing layers | M1 to M7 signals | M2 to M7 used, M8 and M9 supply only | the same | sign-off routing |
| DRC, LVS, router violations | 0 | 0, 0, 0 | 0, 0, 0 | sign-off |
| Throughput per lane at eight levels | >= 125 points / 1,000 cycles | 131.3 | 131.3 (656.3 at five lanes) | sign-off bench |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7%, 95% | 93.3%, 90% | sign-off |
| Coverage, lines and branches | >= 90% | 99.2%, 98.3% | 99.4%, 98.7% | sign-off |
| Unit benches (stream ports, moment window) on the RTL and the final netlist | pass | not present | 2 of 2, 2 of 2 | `make units`, `make units-netlist` |
| Stage margin, routed extracted WNS against global route | within 25 ps | -2.90 ps | -21.43 ps | scripts/stage_margin.py |
| Layer RC, global-route wire delay against OpenRCX, nets over 20 um | 5% median, 15% p95 | **15.8%, 54.4% (open)** | **17.3%, 60.0% (open)** | scripts/rc_correlation.*, runs/rc_correlation.rst |
| Placed instances | about 80,000 | 73,483 | 85,631, 605 of them spares | sign-off placement |

The run names refer to rows of [runs/runs.csv](runs/runs.csv). Timing and power figures rest on the typical-only
SRAM views and are estimates for paths through the macros. Nothing was added to reach a size, and the spares are
counted apart.

The RTL was frozen at commit 48e4dc6 (runs/rtl_freeze.rst), and changed after that for the design review findings
DR-15 to DR-18 (runs/review_cases.rst), for ECO 1 (findings ER-1 to ER-5), for the reset assertion of tile control
(finding BR-2), for ECO 2 (findings EM-1 to EM-8) and for release 3.0 (findings FR-1 to FR-11). The design review
table holds every finding.

Open items:

- Layer RC correlation: 17.3% and 60.0% on release 3.0 at the median and the 95th percentile, against 5% and 15%.
  Coupling makes the extracted capacitance of one layer vary from 0.13 to 0.23 fF/um, which a per-layer table
  cannot follow.
- `tests/mutants/prove_split_zero.sh` no longer proves the change of release 2.1's mutant 109 safe (k-induction at
  depth 14 ends undecided against the moment slices' registered port); the unchanged split allocator is proved.
  It is listed in `signoff/pending`, and CI's proof step passes over it only because it is listed.
- Sign-off's mutant draw of the release 3.0 RTL leaves survivors 5 (lane), 30, 93 and 102 (moment slices). The lane
  check (`tests/lanes/run.sh`) and the forwarding test (`tests/mutants/forward_port.sh`) catch all four, and CI runs
  both, but sign-off counts only benches of the block's top.
- The floorplan check holds the statement of work's 62% as the starting utilization at the RTL freeze, which sized
  the fixed outline; release 3.0's netlist fills 66.4% of the core at the floorplan and 71.2% after placement.
- The moment slices' 40-bit add is the worst end after routing (+2.75 ps on the flow's extraction); sign-off reads
  +9.39 ps at the worst end of the block.
- The SRAM views are typical only, so every figure through a macro is an estimate.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the eigen unit test, the four-state reset simulation, the configuration crossing bench,
the mutant proofs and the forwarding test, the lane check, the unit benches of the stream ports and the moment-bank
window and their broken copies (each must fail), sign-off's lock, design, bench (the testbench runs), coverage and
mutant checks, the flow from RTL through detailed routing, the post-route stage and fill, the floorplan check (with
the spare islands, the port registers and the lane region), the early sign-off, the equivalence check of the final
netlist against the RTL, the unit benches on that netlist and the flow gate. It ends with a line
`N passed, M failed`. In a fresh clone with an empty HOME, alone on the machine on 4 cores, it took 29.1 minutes
(run ci-clean-11 at commit 6a7abda, 15 passed, 1,744 s of steps), within the aim of 30: the front checks took 629 s,
the flow 396 s, the early sign-off 319 s and the proofs 236 s.

Other targets: `make synth`, `floorplan`, `spares` (the spare islands), `regions` (the lane region's members, and
with `LANE_REGION=1` the fence), `place`, `cts`, `grt`, `route`, `eco` (post-route repair, which changes nothing
when its targets are met), `final`, `views` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode in
build/views/), `views-commit` (copies the LEF and Liberty views into views/), `model-check` (the Liberty views
against flat timing of the routed layout), `floorplan-power` (writes the IR feed points of the generated
floorplan into the sign-off configuration), `unit-groups` (slack by unit group of a saved stage, `UNITS_STAGE=placed`,
`cts` or `grt`), `vt-stages` (SLVT share and leakage at TT of each stage's DEF), `units`, `units-netlist
NETLIST=...` and `units-broken` (the unit benches), `triage`, `image`, `floorplan-image`, `correlation`. `make
signoff` rebuilds release 3.0 to GDS and its views, runs the whole sign-off of signoff/worsted_omb.toml, the
project's own checks and the unit benches on the RTL and the final netlist. It ends in an error while the layer RC
correlation stays open.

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
| model/ | Python reference model, eigen algorithm, lane cycle model and directed-case generator |
| tests/ | directed cases, eigen unit test, four-state reset run, mutant proofs and forwarding test, lane check, unit benches of the stream ports and the moment-bank window, bench script, reset assertion check |
| constraints/ | SDC by mode (func, capture, shift) and for the layout steps |
| flow/ | technology set-up, floorplan generator, spare islands, lane region, port registers, power grid, scan, clock tree, routing, post-route and view scripts |
| signoff/ | sign-off configuration, locked limits, IR feed points, open items |
| scripts/ | project checks: floorplan, spares and port registers, Vt mix, leakage by stage, IR map, unit-group slack, clock report, scan flush, correlation, CI gate, timing triage, wire lengths, timing models |
| tools/ | tool calls, synthesis script, equivalence job |
| doc/ | specification, interface, design review, integration notes |
| views/ | committed LEF and Liberty views of release 3.0 (the hand-off views), which sign-off compares with the ones built from the layout; in views/release_2.1/ those of release 2.1, and in views/release_1.1/ those of release 1.1, whose pins every later release keeps |
| runs/ | run table and records |
