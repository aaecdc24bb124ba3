# Worsted-OMB

Worsted-OMB is the octree NDT map builder of a lidar localization SoC. It takes map-frame points on a 64-bit
stream, quantizes them to 12-bit tile coordinates, walks them down an octree of up to eight levels held in eight
pointer SRAMs, and adds each point to the count and first and second moments of its leaf in twelve moment SRAMs.
A shared eigen unit analyzes leaves whose count reaches a threshold and splits the non-planar ones. Finished tiles
leave on a 128-bit stream to the SoC DMA, and software configures the block over AHB-Lite. The block runs on
clk_core at 1.2 GHz (833.3 ps) and is hardened flat on ASAP7 as a 273.888 x 171.180 um block with five descent
lanes, 20 SRAM macros, 185 clock gates, about 85,400 placed instances and 55 islands of spare cells.

![Routed layout](doc/layout.png)

The picture shows the release 4.0 layout (`make image`), with the spare cells highlighted. The floorplan picture in
the integration notes shows the islands and where each unit was placed.

The specification is [doc/plan.rst](doc/plan.rst), the port and register reference
[doc/interface.rst](doc/interface.rst), the design review table [doc/design_review.rst](doc/design_review.rst)
and the integration notes [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

**Release 4.0** is the current release and holds the **hand-off views** in [views/](views/). It is the 1.2 GHz
grade within the SoC's power budget for sustained replay, 135 mW at TT, and a drop-in for release 3.0: the same
outline, pins and pin order, macros, five lanes, modes, scan architecture, registers (ID 0x4F4D4202), cycle
behaviour at the ports and throughput. Every SRAM macro and 165 register groups take their clock through gates of
their own, the gates hang at the level of the clock tree that their subtrees need, and the threshold-voltage
recovery of release 3.0 is gone. Its record is [runs/release_4.0.rst](runs/release_4.0.rst), and the IR map at the
window's power is [doc/ir_4.0.png](doc/ir_4.0.png). The abstract equals release 3.0's byte for byte.

Run signoff-15, `make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record` in a fresh clone at commit
0ee9d4b beside the locked limits, rebuilt release 4.0 from an empty build folder and ended **SIGNOFF PASS** (29
checks), with power at 115.71 mW over the replay window against the locked goal of 135.0 mW and SS setup at
+41.85 ps against release 3.0's +9.39 ps. Every project check passed except the layer RC correlation, which missed
its target in three attempts and stands open in `signoff/pending`, so `make signoff` ends in an error and the block
is not **signed off** to the statement of work, which requires both correlation figures. The figures below come
from that run and from runs on the same layout (r40-a, whose final DEF equals signoff-15's); the commits after
0ee9d4b add records, pictures and CI's check of the free disk space only.

Releases 1.0 to 3.0 were signed off against the limits of their time: 1.0 to 2.1 at clk_core 0.9375 ns with the
macro power of 1.0667 GHz, and 3.0 at 0.8333 ns with power taken over the whole workload run and no power goal.
Release 2.1 stays the product at 1.0667 GHz, and release 3.0 the 1.2 GHz grade without the power budget.

| Release | Clock | Power at TT, workload | Commit | Rebuild in a clean checkout of that commit |
|---|---|---|---|---|
| 1.0 | 1.0667 GHz | estimate | 78e36e2 | `make final views`; `make signoff` signs it off |
| 1.1 (ECO 1 on 1.0) | 1.0667 GHz | estimate | 6d8d9a7 | `make eco1 eco1-views`; `make signoff` rebuilds and signs off 1.0 and 1.1 (run signoff-10) |
| 2.0 | 1.0667 GHz | estimate | 63aad31, and unchanged at c0ff300 | `make final views`; at 63aad31 `make signoff` (run signoff-11) |
| 2.1 (ECO 2 on 2.0) | 1.0667 GHz | 135.13 mW, whole run | c0ff300 | `make eco2 eco2-views`; `make signoff` rebuilds and signs off 2.0 and 2.1 (run signoff-12) |
| 3.0 | 1.2 GHz | 159.89 mW whole run, 168.65 mW replay window | 1c300d3 (records up to f4e0d73) | `make final views`; `make signoff` rebuilds and signs it off (run signoff-13) |
| 4.0 | 1.2 GHz | 115.71 mW replay window, 81.85 mW whole run | 0ee9d4b | `make final views`; `make signoff` rebuilds and signs it off (run signoff-15) |

The repository holds no tags: each release is named by its commit.

| Target | Limit | Release 3.0 | Release 4.0 | Source |
|---|---|---|---|---|
| Power at TT over the workload's replay window, locked goal | <= 135.0 mW | 168.65 mW (estimate) | 115.71 mW, 93.95 mW of it in the SRAM models | sign-off power |
| clk_core setup, func and capture at SS, 5% OCV, 28 ps uncertainty | >= +9.39 ps (release 3.0's) | +9.39 ps | +41.85 ps | sign-off |
| Hold at FF, every mode | >= 0 | +12.91 ps | +13.42 ps | sign-off |
| Hold at FF on the flow's extraction | >= +10 ps slack (beyond the 8 ps uncertainty) | +13.65 ps | +13.20 ps | flow/eco.tcl report step |
| Scan shift at 100 MHz, setup at SS | >= 0 | +530.7 ps | +563.7 ps | sign-off |
| hclk 400 MHz, port budgets, crossings bounded by one core period | met | passed | passed | sign-off |
| Clock insertion delay, clk_core at SS, every gated subtree included | <= 380 ps | 345.7 ps | 305.9 ps (gated subtrees at most 305.9 ps) | scripts/clock_report.tcl |
| Clock skew, clk_core at SS | <= 60 ps | 50.7 ps | 50.7 ps (a gated subtree's own spread at most 24.7 ps) | scripts/clock_report.tcl |
| Clock gates | | 1 | 185 (20 SRAM, 165 register groups) | specification, Clock gating |
| SLVT share of cells | <= 28% | 2.31% | 6.59% | scripts/vt_mix.py |
| Static IR drop per rail, at the window's power | <= 2% | 1.71% (VSS), 1.32% (VDD) | 1.48% (VSS, 10.34 mV), 0.90% (VDD, 6.27 mV) | sign-off; scripts/ir_map.py |
| Die, 1.6:1 east-west, locked goal | <= 46,900 um2 | 273.888 x 171.180 um, 46,884 um2 | unchanged | sign-off goals, scripts/check_floorplan.py |
| Starting utilization (RTL freeze), cells, taps and macros over the core | 62% | 61.9% (66.4% with release 3.0's netlist) | 61.9% (65.6% with release 4.0's netlist) | scripts/check_floorplan.py |
| Pins and pin order as released | unchanged | 321 of 321, abstract byte-equal | 321 of 321, abstract byte-equal | scripts/check_floorplan.py |
| Registers behind the ports, within 40 um of their pins | <= 40 um | passed | passed, at most 8.5 um | scripts/check_floorplan.py |
| Spare islands: reach, area, use | every row point within 20 um, < 1% of cell area | 55 islands, all spares unused | 55 islands, all 605 spares unused | scripts/check_floorplan.py |
| Scan chains | traced and flushed | 16: 15 of 972 or 973 flops and one of 240 | 16 of 240 to 971 flops, 14,802 scan flops, all flushed | scripts/check_floorplan.py, scripts/scan_flush.py |
| Routing layers | M1 to M7 signals | M2 to M7 used, M8 and M9 supply only | the same | sign-off routing |
| DRC, LVS, router violations | 0 | 0, 0, 0 | 0, 0, 0 | sign-off |
| Throughput per lane at eight levels | >= 125 points / 1,000 cycles | 131.3 | 131.3 (656.3 at five lanes) | sign-off bench |
| Mutants caught, all and control | >= 85%, >= 70% | 93.3%, 90% | 90.0%, 100% | sign-off |
| Coverage, lines and branches | >= 90% | 99.4%, 98.7% | 99.4%, 98.5% | sign-off |
| Port trace against release 3.0, six testbench runs | equal | not present | 6 of 6 equal | tests/gates/ports.sh |
| Unit benches (stream ports, moment window) on the RTL and the final netlist | pass | 2 of 2, 2 of 2 | 2 of 2, 2 of 2 | `make units`, `make units-netlist` |
| Stage margin, routed extracted WNS against global route | within 25 ps | -21.43 ps | -13.35 ps | scripts/stage_margin.py |
| Layer RC, global-route wire delay against OpenRCX, nets over 20 um | 5% median, 15% p95 | **17.3%, 60.0% (open)** | **16.3%, 52.6% (open)** | scripts/rc_correlation.*, runs/rc_correlation.rst |
| Placed instances | about 80,000 | 85,631, 605 of them spares | 85,372, 605 of them spares | sign-off placement |

The run names refer to rows of [runs/runs.csv](runs/runs.csv). Timing and power figures rest on the typical-only
SRAM views and are estimates for paths and power through the macros. The SRAM view charges its clock-pin energy on
every edge whether ce_in is high or not, and a real macro with ce_in low draws less on an idle edge, so the saving
of the SRAM gates on silicon is smaller than the figures show. Nothing was added to reach a size, and the spares
are counted apart.

The RTL was frozen at commit 48e4dc6 (runs/rtl_freeze.rst), and changed after that for the design review findings
DR-15 to DR-18 (runs/review_cases.rst), for ECO 1 (findings ER-1 to ER-5), for the reset assertion of tile control
(finding BR-2), for ECO 2 (findings EM-1 to EM-8), for release 3.0 (findings FR-1 to FR-11) and for release 4.0
(findings PR-1 to PR-5). The design review table holds every finding.

Open items:

- Layer RC correlation: 16.3% and 52.6% on release 4.0 at the median and the 95th percentile (run signoff-15),
  against 5% and 15%. Coupling makes the extracted capacitance of one layer vary from 0.13 to 0.23 fF/um, which a
  per-layer table cannot follow.
- Sign-off's mutant draw of the release 4.0 RTL leaves survivors 3 (lane) and 21 (a clock gate's test enable held
  high, which costs only power), at 90.0% against the bar of 85%. The lane check (`tests/lanes/run.sh`) and the
  gate check (`tests/gates/gates_closed.sh`) catch them, and CI runs both, but sign-off counts only benches of the
  block's top. Survivors 7 and 15 of the first draw (stuck configuration bits) are caught by the directed case
  `config_bits`, added for them (runs/mutants.rst).
- The power figures through the SRAMs are estimates on the abstract view, which charges its clock-pin energy on
  every edge. The saving of the SRAM gates on a real macro is smaller.
- The SRAM gates arrive up to 24.9 ps after the ungated registers at SS on the routed layout, where the flow aims
  them 5 ps early at placement; the moment read still ends at +33.95 ps on the flow's extraction.
- The floorplan check holds the statement of work's 62% as the starting utilization at the RTL freeze, which sized
  the fixed outline; release 4.0's netlist fills 65.6% of the core at the floorplan and 71.4% after placement.
- The SRAM views are typical only, so every figure through a macro is an estimate.
- Capture through the clock gates depends on the pattern generator modelling the kit's ICG cells; the locked
  testbench never raises scan_en, so shift and capture through the gates are simulated only by the scan flush.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the eigen unit test, the four-state reset simulation, the configuration crossing bench,
the mutant proofs and the forwarding test, the lane check, the block-level zero-write test, the clock-gate checks
(the port trace against release 3.0, the broken copies of the gate enables and the test enables held low outside
shift), the unit benches of the stream ports and the moment-bank window and their broken copies (each must fail),
sign-off's lock, design, bench (the testbench runs), coverage and mutant checks, the flow from RTL through detailed
routing, the post-route stage and fill, the floorplan check (with the spare islands, the port registers and the
lane region), the early sign-off, the equivalence check of the final netlist against the RTL, the unit benches on
that netlist and the flow gate. The steps run in four chains side by side, and each step's output is printed in
order at the end. It ends with a line `N passed, M failed`. In a fresh clone with an empty HOME, alone on the
machine on 4 cores, it took 11.3 minutes of wall time (run ci-clean-14 at commit 04f6f56, 17 passed, 1,484 s of
steps), within the aim of 30: the front checks took 491 s, the flow 280 s and the early sign-off 315 s in one
chain, and the proofs 201 s. A run writes about 4.8 GB into build/ (run ci-clean-13), and `.ci/run` first checks
that 8 GB are free under build/ and under TMPDIR (`CI_DISK_GB` sets the figure), since the
project's CI run ci-project-25 ended after 333 s with the layout and sign-off steps failed and an I/O error on its
output, on a disk that was found with 3.4 GB free (its step logs were not kept, so the cause is read, not shown).

Other targets: `make synth`, `floorplan`, `spares` (the spare islands), `regions` (the lane region's members, and
with `LANE_REGION=1` the fence), `place`, `cts`, `grt`, `route`, `eco` (post-route repair, which changes nothing
when its targets are met), `final`, `views` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode in
build/views/), `views-commit` (copies the LEF and Liberty views into views/), `model-check` (the Liberty views
against flat timing of the routed layout), `floorplan-power` (writes the IR feed points of the generated
floorplan into the sign-off configuration), `unit-groups` (slack by unit group of a saved stage, `UNITS_STAGE=placed`,
`cts` or `grt`), `vt-stages` (SLVT share and leakage at TT of each stage's DEF), `power-split` (power over the replay window
and the whole run, by unit group, with each SRAM's enable duty), `units`, `units-netlist
NETLIST=...` and `units-broken` (the unit benches), `triage`, `image`, `floorplan-image`, `correlation`. `make
signoff` rebuilds release 4.0 to GDS and its views, runs the whole sign-off of signoff/worsted_omb.toml, the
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
| sim/ | simulation models of the SRAM macros and the clock-gate cells |
| tb/ | self-checking testbench |
| model/ | Python reference model, eigen algorithm, lane cycle model and directed-case generator |
| tests/ | directed cases, eigen unit test, four-state reset run, mutant proofs and forwarding test, lane check, block-level zero-write test, clock-gate checks, unit benches of the stream ports and the moment-bank window, bench script, reset assertion check |
| constraints/ | SDC by mode (func, capture, shift) and for the layout steps |
| flow/ | technology set-up, floorplan generator, spare islands, lane region, port registers, power grid, scan, clock tree, routing, post-route and view scripts |
| signoff/ | sign-off configuration, locked limits, IR feed points, open items |
| scripts/ | project checks: floorplan, spares and port registers, Vt mix, leakage by stage, IR map, power by unit group, SRAM enable duty, unit-group slack, clock report, scan flush, correlation, CI gate, timing triage, wire lengths, timing models |
| tools/ | tool calls, synthesis script, equivalence job |
| doc/ | specification, interface, design review, integration notes |
| views/ | committed LEF and Liberty views of release 4.0 (the hand-off views), which sign-off compares with the ones built from the layout; in views/release_2.1/ those of release 2.1, and in views/release_1.1/ those of release 1.1, whose pins every later release keeps |
| runs/ | run table and records |
