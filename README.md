# Worsted-OMB

Worsted-OMB is the octree NDT map builder of a lidar localization SoC. It takes map-frame points on a 64-bit
stream, quantizes them to 12-bit tile coordinates, walks them down an octree of up to eight levels held in eight
pointer SRAMs, and adds each point to the count and first and second moments of its leaf in twelve moment SRAMs.
A shared eigen unit analyzes leaves whose count reaches a threshold and splits the non-planar ones. Finished tiles
leave on a 128-bit stream to the SoC DMA, and software configures the block over AHB-Lite. It runs on clk_core at
1.333 GHz (750 ps) and is hardened flat on ASAP7 as a 273.888 x 171.180 um block with five descent lanes, 20 SRAM
macros, 209 clock gates, about @PLACED@ placed instances and 55 islands of spare cells.

![Routed layout](doc/layout.png)

The picture is the release 5.0 layout (`make image`), with the spare cells highlighted.

| Target | Limit | Release 5.0 | Source |
|---|---|---|---|
| clk_core setup at SS, func and capture, 5% OCV, 28 ps uncertainty | >= 0 at 750 ps | @SETUP@ | sign-off |
| Hold at FF, every mode | >= 0 | @HOLD@ | sign-off |
| Scan shift at 100 MHz, setup at SS | >= 0 | @SHIFT@ | sign-off |
| Power at TT over the workload's replay window | <= 135.0 mW | @POWER@ | sign-off power |
| Static IR drop per rail at the window's power | <= 2% | @IR@ | sign-off, scripts/ir_map.py |
| Clock insertion and skew, clk_core at SS, every gated subtree | <= 380 ps, <= 60 ps | @CLOCK@ | scripts/clock_report.tcl |
| SLVT share of cells | <= 28% | @SLVT@ | scripts/vt_mix.py |
| Die, 1.6:1, pins and pin order | <= 46,900 um2, as released | 46,884 um2, LEF byte-equal to release 4.0's | sign-off, scripts/check_floorplan.py |
| DRC, LVS, router violations | 0 | @DRC@ | sign-off |
| Throughput per lane at eight levels | >= 125 points / 1,000 cycles | @THROUGHPUT@ | sign-off bench |
| Mutants caught, all and control; coverage, lines and branches | >= 85%, >= 70%; >= 90% | @MUTANTS@ | sign-off |
| Stage margin, routed WNS against global route | within 25 ps | @STAGE@ | scripts/stage_margin.py |
| Layer RC, global-route wire delay against OpenRCX | 5% median, 15% p95 | **@RC@ (open)** | scripts/rc_correlation.*, runs/rc_correlation.rst |

## Status

@STATUS@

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
| 5.0 | 1.333 GHz | @POWER@, replay window | @COMMIT@ |

Each release rebuilds in a clean checkout of its commit with `make final views`, and `make signoff` signs it off.
[runs/releases.rst](runs/releases.rst) gives each release's sign-off run and record, and
[runs/release_5.0.rst](runs/release_5.0.rst) is the record of this one.

Open items:

@OPEN@

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, the unit benches and their broken copies, the proofs, the gate and lane checks,
sign-off's front checks (lock, design, testbench, coverage, mutants), the flow from RTL through routing, the
floorplan check, the early sign-off, the equivalence check of the final netlist and the flow gate, in four chains
side by side, and ends with a line `N passed, M failed`. @CI@

`make signoff` rebuilds release 5.0 to GDS and its views on 8 threads, runs the whole sign-off of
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
