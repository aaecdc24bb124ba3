# Worsted-OMB

Worsted-OMB is the octree NDT map builder of a lidar localization SoC. It takes map-frame points on a 64-bit
stream, quantizes them to 12-bit tile coordinates, walks them down an octree of up to eight levels held in eight
pointer SRAMs, and adds each point to the count and first and second moments of its leaf in twelve moment SRAMs.
A shared eigen unit analyzes leaves whose count reaches a threshold and splits the non-planar ones. Finished tiles
leave on a 128-bit stream to the SoC DMA, and software configures the block over AHB-Lite. It runs on clk_core at
1.333 GHz (750 ps) and is hardened flat on ASAP7 as a 273.888 x 171.180 um block with five descent lanes, 20 SRAM
macros, 209 clock gates, about 92,000 placed instances and 55 islands of spare cells.

![Routed layout](doc/layout.png)

The picture is the release 5.2 layout (`make image`), with the spare cells highlighted.

| Target | Limit | Release 5.2 | Source |
|---|---|---|---|
| clk_core setup at SS, func and capture, 5% OCV, 28 ps uncertainty | >= 0 at 750 ps | +43.09 ps | sign-off |
| Hold at FF, every mode | >= 0 | +13.77 ps | sign-off |
| Scan shift at 100 MHz, setup at SS | >= 0 | +456.4 ps | sign-off |
| Power at TT over the workload's replay window | <= 135.0 mW | 131.54 mW | sign-off power |
| Static IR drop per rail at the window's power | <= 2% | 1.37% VSS (9.6 mV), 1.01% VDD (7.1 mV) | sign-off, scripts/ir_map.py |
| Clock insertion and skew, clk_core at SS, every gated subtree | <= 380 ps, <= 60 ps | 363.4 ps, 55.2 ps (gated subtrees at most 363.4 ps) | scripts/clock_report.tcl |
| SLVT share of cells | <= 28% | 9.46% | scripts/vt_mix.py |
| Die, 1.6:1, pins and pin order | <= 46,900 um2, as released | 46,884 um2, LEF byte-equal to release 4.0's | sign-off, scripts/check_floorplan.py |
| DRC, LVS, router violations | 0 | 0, 0, 0 | sign-off |
| Throughput per lane at eight levels | >= 125 points / 1,000 cycles | 131.3 (656.7 at five lanes) | sign-off bench |
| Mutants caught, all and control; coverage, lines and branches | >= 85%, >= 70%; >= 90% | 90.0%, 95.0%; 99.4%, 98.3% | sign-off |
| Stage margin, routed WNS against global route | within 25 ps | -1.95 ps | scripts/stage_margin.py |
| Layer RC, global-route wire delay against OpenRCX | 5% median, 15% p95 | **16.0%, 52.7% (open)** | scripts/rc_correlation.*, runs/rc_correlation.rst |

## Status

Release 5.2 is the current release and holds the hand-off views in [views/](views/). It is the 1.333 GHz
grade within the SoC's power budget for sustained replay. It is release 5.1 with one fix: a write of 1 to
STATUS [0] in the first transfer after hresetn now clears the bit after a core reset that ended while hresetn was
asserted (release 5.1 kept it set). Outline, pins and pin order (the abstract is byte-equal to release 4.0's),
macros, five lanes, modes, clock gating, scan chain lengths and registers (ID 0x4F4D4202) are unchanged. The
layout was built anew, not by ECO. Run signoff-19, `make signoff NUM_CORES=8 SIGNOFF_CORES=6
SIGNOFF_FLAGS=--record` in a fresh clone at commit c8104db, rebuilt it from an empty build folder and ended
**SIGNOFF PASS** (29 checks). The figures above come from that run; the commits after c8104db add records,
documents, pictures, two comments of the crossing bench and the earlier ECO scripts only. Every check of `make signoff` passed but the layer RC
correlation, so it ends in an error and the block is not signed off to the statement of work, which requires
both correlation figures. Of CI's checks, the AHB port trace against release 4.0 fails and is listed (Open
items).

The SRAM views are typical only, so every timing and power figure through a macro is an estimate, and the SRAM
view charges its clock-pin energy on every edge whether ce_in is high or not.

| Release | Clock | Power at TT, workload | Commit |
|---|---|---|---|
| 1.0 | 1.0667 GHz | estimate | 78e36e2 |
| 1.1 (ECO 1 on 1.0) | 1.0667 GHz | estimate | 6d8d9a7 |
| 2.0 | 1.0667 GHz | estimate | 63aad31 |
| 2.1 (ECO 2 on 2.0) | 1.0667 GHz | 135.13 mW, whole run | c0ff300 |
| 3.0 | 1.2 GHz | 168.65 mW, replay window | 1c300d3 |
| 4.0 | 1.2 GHz | 115.71 mW, replay window | 0ee9d4b |
| 5.0 | 1.333 GHz | 130.55 mW, replay window | b317f76 |
| 5.1 | 1.333 GHz | 131.04 mW, replay window | 80c7a18 |
| 5.2 | 1.333 GHz | 131.54 mW, replay window | c8104db |

Each release rebuilds in a clean checkout of its commit with `make final views`, and `make signoff` signs it off.
[runs/releases.rst](runs/releases.rst) gives each release's sign-off run and record, and
[runs/release_5.2.rst](runs/release_5.2.rst) is the record of this one. The scripts and patches of the two
ECOs (releases 1.1 and 2.1) are kept in [eco/](eco/), outside make and CI; they run at commits 6d8d9a7 and
c0ff300.

Open items:

- Layer RC correlation: 16.0% and 52.7% at the median and the 95th percentile (run signoff-19), against 5% and
  15%, after three attempts (runs/rc_correlation.rst).
- The AHB port trace against release 4.0 differs in all six runs (run ports-r52, as for releases 5.0 and 5.1), because
  the testbench polls CORE_STATUS and the core's progress moved by a cycle; it is listed in `signoff/pending`.
- Sign-off's mutant draw leaves survivors 3, 15, 21 and 107, which the lane check, the configuration crossing
  bench, the gate check and the moment-window bench catch in CI; sign-off counts only the block's top benches,
  and the locked testbench does not judge STATUS [0] after both resets (runs/mutants.rst).
- The SRAM clocks stand -7.2 to +13.0 ps from their registers after routing, where the flow aims them at zero;
  a delay buffer moves a macro by 15 to 25 ps, which sets the spread.
- Capture through the clock gates depends on the pattern generator modelling the kit's ICG cells, and the
  locked testbench never raises scan_en, so shift and capture through the gates are simulated only by the scan
  flush.
- The floorplan check holds the 62% starting utilization at the RTL freeze, which sized the fixed outline;
  release 5.2's netlist fills 67.4% of the core at the floorplan (run signoff-19).
- The clock tree's root stands at the centroid of its sinks, so its trunk follows the placement: on release 5.2
  the centroid moved 27 um east and the trunk took a fourth buffer, and clk_core insertion at SS rose to 363.4 ps
  against 380 (313.8 ps on release 5.1). The tree step was not changed for this release.
- The global-route repair's second pass, with SLVT allowed, sizes all cells together even when no end fails: on
  release 5.2 it changed 6,547 cells' Vt on paths that met, and the SLVT share rose from 3.14% to 9.46% (limit
  28%). Limiting that pass to failing paths was not done for this release (runs/release_5.2.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the unit benches and their broken copies, the proofs, the gate and lane checks,
sign-off's front checks (lock, design, testbench, coverage, mutants), the flow from RTL through routing, the
floorplan check, the early sign-off, the equivalence check of the final netlist and the flow gate, in four chains
side by side, and ends with a line `N passed, M failed`. In a fresh clone with an empty HOME, alone on the
machine, it took 15.7 minutes of wall time (run ci-clean-17 at commit 54cd2bc, 17 passed, 2,155 s of steps),
within the aim of 30. A run writes about 4.8 GB into build/, and `.ci/run` first checks that 8 GB are
free.

`make signoff` rebuilds release 5.2 to GDS and its views on 8 threads, runs the whole sign-off of
signoff/worsted_omb.toml and the project's own checks (floorplan, Vt mix, clock report, scan flush, correlation,
four-state reset simulation, unit benches on the RTL and the final netlist). It ends in an error while the layer
RC correlation stays open. Other targets (`synth`, `place`, `cts`, `grt`, `route`, `final`, `views`,
`unit-groups`, `vt-stages`, `power-split`, `image` and more) are listed in the Makefile. Make `build/` a link to a
folder outside the checkout if you want results kept between clones.

## What you need

- The machine's sign-off command, `signoff`, which judges every result; the project writes no checks of its own
  for what it measures.
- The synthesis, place-and-route, simulation and equivalence tools listed with their versions in
  [tools/README.rst](tools/README.rst), which also says which tool runs each step.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), KLayout, Verilator and Python 3 with
  pytest.

The specification is [doc/plan.rst](doc/plan.rst), the port and register reference
[doc/interface.rst](doc/interface.rst), the design review [doc/design_review.rst](doc/design_review.rst) and the
integration notes [doc/integration.rst](doc/integration.rst). The RTL is in rtl/, the testbench in tb/, the
constraints in constraints/, the flow in flow/, the project's checks in scripts/ and tests/, the hand-off LEF and
Liberty views in views/, and run records in runs/.
