run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,placed_instances,core_area_um2,note
synth-lanes4,2026-12-22,5bd11dd+units,synthesis,-140,-55114,,,,58110 synthesized,,LANES=4; slack is synthesis's own estimate before repair; worst path from test_mode through the reset bypass
synth-lanes5,2026-12-22,2808f32,synthesis,-95,,,,,59681 synthesized,,LANES=5; same estimate
place-lanes5-1,2026-12-22,87fc70e,detailed placement,-39.3,-1133,0.05,,,72198,44828,SS with 5% OCV and 28 ps uncertainty; ideal clocks; worst paths lane req_row and slice wb_data forward loop
place-lanes4-1,2026-12-22,87fc70e with LANES=4,detailed placement,0.0,0.0,1.36,,,69167,44828,same flow with the package set to four lanes; for the LANES choice only
route-1,2026-12-22,87fc70e+route flow,global route,-125.7,-62019,6.8,0,,72198,44828,SS and FF with 5% OCV after the tree; worst path rst_core_n through the reset bypass; detailed routing refused by the slack floor
route-2,2026-12-22,6cda9c9+route flow,routed and extracted,45.5,0,3.5,0,0,71876,44818,first routed database and GDS; global route +38.5 setup and +8.1 hold; worst path SRAM read to slice wb_data
signoff-1,2026-12-22,6cda9c9+route flow,sign-off,43.2,0,3.1,0,0,71876,44800,whole sign-off: 25 passed; failed structure (pt_data flags) slack (shift rst_core_n -2488 ps) mutants (83.3%) record
route-3,2026-12-22,ec0cdfa+route flow,routed and extracted,37.2,0,5.5,0,0,71159,44927,make signoff from synthesis; global route +43.9 setup and +8.3 hold; 639629 um of wire
signoff-2,2026-12-22,ec0cdfa+route flow,sign-off,48.7,0,6.9,0,0,71159,44927,whole sign-off via make signoff with --record: SIGNOFF PASS (28 passed); project checks all passed
signoff-3,2026-12-22,96392a0+route flow,sign-off slack and electrical,48.7,0,6.9,0,0,71159,44927,--only slack electrical on the layout rebuilt after the RC table and margin change of af8e1fd; figures equal to signoff-2
signoff-4,2026-12-22,753f8e8,sign-off,48.7,0,6.9,0,0,71159,44927,whole sign-off via make signoff with --record at the frozen RTL: SIGNOFF PASS (28 passed); project checks passed but the layer RC correlation (16.0% / 54.1%)
ci-clean-1,2026-12-22,6b79206,CI in a fresh clone,37.2,0,5.5,0,0,71159,44927,make ci with an empty HOME through the final stage: 10 passed 0 failed in 887 s on 4 cores
signoff-clean-1,2026-12-22,6b79206,sign-off from a clean checkout,48.7,0,6.9,0,0,71159,44927,make signoff in the fresh CI clone after make ci: SIGNOFF PASS (29 passed including record); project checks passed but the layer RC correlation
synth-review,2026-12-23,0c0f0ac,synthesis,-198,,,,,59319 synthesized,,review fixes DR-15 to DR-18; 10649 registers; slack is synthesis's own estimate before repair
trial-review,2026-12-23,0c0f0ac,routed and extracted,40.5,0,5.7,0,0,70533,44927,flow's final report with the core held at its frozen size; trial build before the commit
signoff-5,2026-12-23,0c0f0ac,sign-off,,,,0,0,70837,44927,whole sign-off via make signoff: failed electrical (pt_data[40] and [41] merged into an AO22 by repair) and the project's clock skew (72.4 ps at SS against 60); figures not recorded
signoff-6,2026-12-23,1be6548,sign-off,53.0,0,4.5,0,0,70837,44927,whole sign-off via make signoff with --record: SIGNOFF PASS (28 passed); project checks passed but the layer RC correlation (16.4% / 54.8%); skew 45.6 ps and insertion 309.3 ps at SS; SLVT 7.90%; 73981 routed instances
ci-clean-2,2026-12-23,64155cb,CI in a fresh clone,44.2,0,1.5,0,0,70837,44927,make ci with an empty HOME through the final stage: 11 passed 0 failed in 1196 s on 4 cores; slack from the flow's own final report
closure-pre,2026-12-23,44b2a61,sign-off,47.5,0,9.8,0,0,70948,45216,whole sign-off (signoff run without --record) of the 1.6:1 closure layout from the floorplan generator: SIGNOFF PASS (29 passed; rebuilt not yet configured); IR 1.64%; insertion 298.0 ps and skew 42.5 ps at SS; layer RC 16.2% / 54.7%; stage margin -3.6 ps
eco-trial-1,2026-12-23,f91b80b,post-route ECO,44.16,0,14.61,0,0,,44927,ECO stage on a route of the 1.583:1 outline with a hold target of 10 ps: 874 hold buffers added and 58 cells resized; FF hold 7.39 to 14.61 ps and SS setup 44.17 to 44.16 ps on the flow's own extraction; 0 router violations
signoff-7,2026-12-23,14f2c5d,sign-off,47.5,0,9.8,0,0,70948,45216,make signoff with --record in a fresh clone: SIGNOFF PASS (29 passed including rebuilt); project checks passed but the layer RC correlation (16.2% / 54.7%); ECO stage changed nothing (hold 10.06 ps at FF on the flow's extraction); IR 1.64%; insertion 298.0 ps and skew 42.5 ps at SS; SLVT 7.26%; stage margin -3.58 ps; 73932 routed instances
ci-clean-3,2026-12-23,14f2c5d,CI in a fresh clone,37.3,0,10.1,0,0,70948,45216,make ci with an empty HOME through the final stage: 12 passed 0 failed in 2530 s on 4 cores with signoff-7 running beside it; slack from the flow's own final report
eco-trial-2,2026-12-23,14f2c5d,post-route ECO,37.28,0,23.48,0,0,,45216,ECO stage on the signoff-7 route with the hold target raised to 20 ps in a scratch copy: 4380 cells added and 118 resized; FF hold 10.06 to 23.48 ps and SS setup 37.32 to 37.28 ps; 0 router violations; not signed off
release-bars-1,2026-12-23,14f2c5d,sign-off with the release bars,47.5,0,9.8,0,0,70948,45216,signoff run --release on the signoff-7 build: SIGNOFF PASS (30 passed; record compared 21 figures with the signoff-6 row within tolerance); the project checks are not part of it and the layer RC item stays open
signoff-8,2026-12-23,78e36e2,sign-off,47.5,0,9.8,0,0,70948,45216,make signoff with --record in a fresh clone at commit 78e36e2 (release 1.0): SIGNOFF PASS (29 passed); the same figures as signoff-7 and runs/signoff.csv unchanged; final DEF and views identical to signoff-7's byte for byte; project checks passed but the layer RC correlation (16.2% / 54.7%)
ci-clean-4,2026-12-23,78e36e2,CI in a fresh clone,37.3,0,10.1,0,0,70948,45216,make ci with an empty HOME at commit 78e36e2 (release 1.0): 12 passed 0 failed in 2844 s on 4 cores with signoff-8 running beside it; proof step 176 s with both mutant proofs
release-bars-2,2026-12-23,78e36e2,sign-off with the release bars,47.5,0,9.8,0,0,70948,45216,signoff run --release on the signoff-8 build at commit 78e36e2 (release 1.0): SIGNOFF PASS (30 passed; record compared 21 figures with the signoff-7 row); the project checks are not part of it and the layer RC item stays open
eco1-trial,2026-12-23,1fba309 with the ECO 1 files uncommitted,ECO 1 layout,37.32,0,10.06,0,0,,45216,trial of make eco1 on the release 1.0 final database: 87 gates and 9 registers built; 35 setup repair cells on the patch's own ends in two rounds; no hold buffer; 131 cells added; 18 removed; 0 moved; 327 nets rerouted by the frozen check; slack and hold on the flow's extraction (hold target 10 ps met); 0 router violations; the bounds of the ECO goals come from this run
eco1-preview,2026-12-23,1fba309 with the ECO 1 files uncommitted,sign-off of ECO 1 without its front checks,45.9,0,9.8,0,0,,45216,signoff run of the ECO configuration with --only every check but the front ones and gatesim; rebuilt and record on the eco1-trial layout (-j 8; 26 min): every check run passed (frozen 0 moved; equiv and rtl against the patched RTL; drc; lvs; IR 1.637%; 134.86 mW; shift +646.5 ps); goals failed only for want of the bench figure that the front checks give
eco1-bench-1,2026-12-23,f140f23,ECO 1 testbench,,,,,,,,make eco-bench on the patched RTL: 12 passed 0 failed; full_refusal_limit 255 of 255; tile_end_analysis 4 refusals with 2 for want of a block; reset_refusals 0 after the reset; crossing burst 73 of 73; model tests 67 passed on the patched copy and 49 on the release model
eco1-bench-bad,2026-12-23,f140f23 with refusal_full <= 1'b1 in a scratch copy,ECO 1 testbench on a bad input,,,,,,,,the directed run with reset_refusals; tile_end_analysis and split_cascade on an allocator that flags every kept leaf: 0 passed 1 failed at reset_refusals (trailer bits [119:112] differ from the reference)
eco1-front-1,2026-12-23,722e3a1,sign-off front checks of ECO 1,,,,,,,,signoff run of the ECO configuration --only lock;design;bench;coverage;mutants -j 8: all 5 passed in 4 min 52 s (SIGNOFF PARTIAL as expected for a partial run); lines 99.2% and branches 98.3%; mutants 96.7% and control 95.0%; survivors 11 and 109 as in release 1.0
eco1-model-check-1,2026-12-23,722e3a1,ECO 1 timing views against flat timing,,,,,,,,make eco1-model-check: ex_data[112] to [119] clock-to-output of the release 1.1 views within 0.5 ps (SS) and 0.4 ps (FF) of flat timing without derates; the same 6 figures over 1 ps as release 1.0 (setup of pt_valid; pt_data[48]; rst_core_n); 0 failures
signoff-9,2026-12-23,722e3a1,sign-off of release 1.0 and ECO 1,45.9,0,9.8,0,0,70948,45216,make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record in a fresh clone (81 min): release 1.0 SIGNOFF PASS (29 passed) with the figures of signoff-7 and its record unchanged; final DEF and views byte-identical; ECO 1 SIGNOFF PASS (30 passed incl. frozen and 6 goals: 131 added; 18 removed; 0 moved; 327 nets rerouted); ECO setup +45.9 ps (ex_ready to ex_data[119]); hold +9.8 ps; IR 1.637%; 134.86 mW; project checks on both layouts passed but the layer RC correlation (16.2% / 54.7%) and the ECO's four-state reset run; which stopped on a missing tools/sim.sh in the ECO source copy
signoff-9-xprop,2026-12-23,f455fc4,four-state reset simulation of ECO 1,,,,,,,,the step of make signoff that failed in signoff-9; run again in the signoff-9 clone after commit f455fc4 copies the tool calls into the ECO source folder: XPROP PASS on the patched RTL (3527 cycles; 0 faults)
ci-clean-5,2026-12-23,f455fc4,CI in a fresh clone,37.3,0,10.1,0,0,70948,45216,HOME=(empty folder) .ci/run alone on the machine on 4 cores: 15 passed 0 failed in 2160 s (36.0 min); bench 495 s; front 396 s; early 380 s; eco-front 432 s; eco-flow 89 s; eco-equivalence 13 s; proof 84 s; flow 226 s; slack from the flow's own final report
ci-clean-6,2026-12-23,6d8d9a7,CI in a fresh clone,37.3,0,10.1,0,0,70948,45216,HOME=(empty folder) .ci/run alone on the machine on 4 cores after the second testbench run was left out: 14 passed 0 failed in 1884 s (31.4 min); eco-front 505 s; front 433 s; early 409 s; flow 273 s; eco-flow 115 s; proof 77 s; front; flow; early; eco-front and eco-flow took 8 to 29% longer than in ci-clean-5 and proof 8% less; slack from the flow's own final report
signoff-10,2026-12-23,6d8d9a7,sign-off of release 1.0 and ECO 1,45.9,0,9.8,0,0,70948,45216,make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record in another fresh clone with an empty HOME (86 min): release 1.0 SIGNOFF PASS (29 passed) and ECO 1 SIGNOFF PASS (30 passed incl. frozen and 6 goals: 131 added; 18 removed; 0 moved; 327 nets rerouted); the same figures as signoff-9 and runs/signoff.csv unchanged; final DEFs and release 1.1 views identical to signoff-9's; project checks on both layouts all passed (four-state reset run of the ECO sources included) but the layer RC correlation (16.2% / 54.7%) on each
merge-2.0,2026-12-23,d790528,RTL merge,,,,,,,,ECO 1 patches applied to rtl/ model/ tb/ and the cases: make_cases.py regenerates tests/cases unchanged; model tests pass
front-2.0,2026-12-23,ff21823 (assertion uncommitted then),sign-off front checks on the release 2.0 RTL,,,,,,,,signoff run --only lock;design;bench;coverage;mutants -j 6: 5 passed (SIGNOFF PARTIAL); 656.6 points per 1000 cycles; lines 99.235% branches 98.282%; mutants 96.667% and 95%; survivors 11 and 109 as before
reset-count-bad,2026-12-23,ff21823,reset assertion on a bad copy,,,,,,,,tests/assertions/run_reset_count.sh: the directed run with reset_refusals fails on full_refusals_reset in a copy whose core reset keeps the count; run_reset_count: PASS (runs/reset_count_assertion.rst)
reset-count-signoff-bad,2026-12-23,ff21823,sign-off bench on the bad copy,,,,,,,,signoff run --only design;bench on a configuration naming the bad copy: bench FAIL 15 of 16 items on full_refusals_reset (SIGNOFF FAIL)
place-fence-1,2026-12-23,a306068,final with the lane region fenced,29.0,0,14.72,685 over adjusted capacity (0 short),0,73559,45216,LANE_REGION=1: unit groups at global route pt_ 67.2 grant 153.5 read 274.3 leaf router 126.8 moment slices 42.1 ps; routed 59.2 126.3 262.9 99.5 29.0; wire 744778 um (runs/placement_regions.rst)
place-free-1,2026-12-23,a306068,final without the lane region,43.6,0,14.35,103 over adjusted capacity (0 short),0,73483,45216,LANE_REGION=0: unit groups at global route pt_ 53.4 grant 142.1 read 234.1 leaf router 136.7 moment slices 81.0 ps; routed 43.6 133.3 223.0 133.1 75.0; wire 700474 um; same final DEF as signoff-11
place-fence-signoff,2026-12-23,a306068,sign-off slack and power of place-fence-1,43.4,0,14.5,,,,45216,signoff run --only slack;power: worst func SS in slice 2.1; 135.08 mW at TT
place-free-signoff,2026-12-23,a306068,sign-off slack and power of place-free-1,48.0,0,14.3,,,,45216,signoff run --only slack;power: worst func SS in the pt_ inputs; worst slice path 82.5 ps; 135.13 mW at TT
model-check-2.0,2026-12-23,63aad31,release 2.0 timing views against flat timing,,,,,,,,make model-check: 4 figures differ by more than 1 ps (rst_core_n setup at SS and FF; pt_data[48] setup 10.2 ps at SS and 4.2 ps at FF below flat timing)
signoff-11,2026-12-23,63aad31,sign-off of release 2.0,48.0,0,14.3,0,0,73483,45216,make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record in a fresh clone (33 min): SIGNOFF PASS (28 passed; lock n/a as no locked limits lie beside the clone); floorplan; Vt mix 12.86%; clock 321.8/46.1 ps at SS; scan flush 16 of 16; xprop pass; layer RC 15.7%/54.2% FAIL (pending); stage margin -2.90 ps; IR 1.75%/1.19%; 135.13 mW
lock-2.0,2026-12-23,63aad31,sign-off lock check,,,,,,,,signoff run --only lock in the working checkout beside the locked limits: PASS 2 of 2
ci-clean-7,2026-12-23,eef71ec,CI in a fresh clone,43.6,0,14.35,103 over adjusted capacity (0 short),0,73483,45216,HOME=(empty folder) .ci/run alone on the machine on 4 cores at release 2.0: 11 passed 0 failed in 1039 s (17.3 min); front 387 s; early 316 s; flow 236 s; proof 58 s; equivalence 15 s (EQUIVALENT with the spares in the netlist); floorplan 12 s
signoff-r20-slack,2026-12-24,f7152d1,sign-off slack of the release 2.0 layout in the working checkout,47.96,0,14.30,,,73483,45216,signoff run signoff/worsted_omb.toml --only slack (536 s): 54 of 54; for the trace of the post-route stage's 30 ps setup gap (runs/release_2.0.rst)
r20-trace-defs,2026-12-24,f7152d1,SLVT share of each stage database of release 2.0,,,,,,,,DEFs written from placed/cts/grt/routed/eco/final.odb and counted by scripts/vt_mix.py and scripts/vt_stages.py: 5.28% placed, 6.30% clock tree, 13.02% global route, 12.86% final
eco2-layout-1,2026-12-24,6f9c5b6,ECO 2 metal-only layout on release 2.0's final database,46.27,0,14.34,,0,73483,45216,make eco2: 13 gates and 1 flop on 14 spares of islands 6 7 13 24 (676.3 um by half perimeter); 131 edits; 40 touched nets (14 new); 16758 nets held as special wiring; 39 routed (spare_6_high has one pin); 0 wiring faults and 0 router violations after the splice; flow report setup 17.75 hold 14.34 ps
eco2-map-bad,2026-12-24,6f9c5b6,spare mapping on a wrong patch,,,,,,,,eco/patch.txt with the XOR2 of hrdata[0] as a NOR2: expect eco2_hrdata0 8135 of 8192 patterns differ; FAIL exit 1
eco2-splice-bad,2026-12-24,6f9c5b6,DEF splice on a bad input,,,,,,,,the edit step's DEF handed over as the routed one: FAIL 39 touched nets have no wires; exit 1
eco2-check-old,2026-12-24,6f9c5b6,floorplan and scan check on release 2.1 with release 2.0's chain list and no used-spare list,,,,,,,,FAIL scan chains (chain 15 stops after 191 of 239 at u_cfg_ack_sync.stage1) and FAIL spare islands (51 problems); exit 1 (finding EM-1)
eco2-cut-hop-1,2026-12-24,6f9c5b6,floorplan and scan check on release 2.1 with the new hop cut,,,,,,,,tests/floorplan/cut_hop.py: FAIL scan pins connected and FAIL scan chains (chain 15 stops after 192 of 240 at spare_6_flop); the test passes
eco2-back-1,2026-12-24,6f9c5b6 (frozen table without except),sign-off of the ECO 2 layout without the function group,47.95,0,14.28,,0,73483,45216,signoff --only logic layout timing decks rebuilt goals: 22 passed; frozen failed only on layer/M1 (39 VIA12 added or removed at M1 pins); 0 cells added removed moved resized and 40 nets rerouted; goals errored for want of the bench figures that --only left out
eco2-probe-frozen,2026-12-24,6f9c5b6,frozen check with V1 and M2 as the layers entry,,,,,,,,the same 39 VIA12 reported on V1 and on M2 too: the check counts a via on every layer it touches
eco2-probe-except,2026-12-24,6f9c5b6,frozen check with the touched nets under except,,,,,,,,layer/M1 allowed 39 changes; listed failed only for _010643_ (the hop net has no new VIA12) which the configuration then left out
eco2-masks-1,2026-12-24,6f9c5b6,GDS layers changed by ECO 2,,,,,,,,make eco2-masks: M2 to M7 and V1 to V6 changed (0.70 to 5.45 um2 of difference on each metal); M1 and every layer below it and V8 M8 M9 unchanged: PASS
eco2-masks-bad,2026-12-24,6f9c5b6,GDS comparison with M2 held,,,,,,,,eco/gds_diff.py --frozen 19/0 20/0: FAIL frozen layers changed 20/0; exit 1
eco2-ends-1,2026-12-24,6f9c5b6,slack at the ECO's ends before and after,46.27,,14.34,,,,,make eco2-ends: hrdata[0..2] D setup 542.17/495.81/360.26 ps (650.68/622.13/526.87 before); new flop D 846.20 ps setup and 45.65 ps hold; new hops 18.96 and 32.66 ps hold at FF
eco2-bench-1,2026-12-24,d402441,testbench on the patched copy,,,,,,,,make eco2-bench: 12 of 12 runs passed (22.3 s of simulation) with the tests unmapped and unmapped_resets
tb-r20-eco2,2026-12-24,d402441,release 2.0 testbench on the committed files,,,,,,,,tests/run_bench.sh: 12 of 12 passed
eco2-tests-bad,2026-12-24,d402441,ECO 2 tests on release 2.0's RTL,,,,,,,,tb patch without the RTL patch: unmapped failed 78 checks and unmapped_resets 8
eco2-front-1,2026-12-24,d402441,sign-off front checks on the patched copy,,,,,,,,lock design bench coverage mutants: 5 passed; coverage 99.24% lines 98.29% branches; mutants 29 of 30 and 19 of 20; survivors 11 and 109 as in release 2.0
eco2-hand-mutants,2026-12-24,d402441,17 hand-made mutants of the STATUS [2] logic,,,,,,,,all 17 caught by unmapped and unmapped_resets; scratch copy not kept
eco2-equiv-1,2026-12-24,6f9c5b6,equivalence of the ECO netlist with 600 s budgets,,,,,,,,the patched RTL's stages alone; release 2.0's stages alone; both: INCONCLUSIVE (exit 2) after 515 to 531 s each time
eco2-equiv-2,2026-12-24,85be782,equivalence of the ECO netlist with both stage folders and 1500 s,,,,,,,,make ci-eco2-equivalence: EQUIVALENT in 52 s (53 s in an earlier try with the same inputs)
eco2-equiv-bad,2026-12-24,85be782,equivalence of the ECO netlist with release 2.0's RTL,,,,,,,,NOT-EQUIVALENT (exit 1) in 16 s
eco2-flush-bad,2026-12-24,6f9c5b6,scan flush of the release 2.1 netlist with release 2.0's chain list,,,,,,,,chain 15 of 239 flops FAIL with 297 mismatches; 15 passed 1 failed
model-check-2.1,2026-12-24,6f9c5b6,release 2.1 timing views against flat timing,,,,,,,,make eco2-model-check: the same 4 figures as release 2.0 differ by more than 1 ps (rst_core_n and pt_data[48] setup); AHB arcs within 1 ps
signoff-12,2026-12-24,c0ff300,sign-off of releases 2.0 and 2.1,47.95,0,14.28,0,0,73483,45216,make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record in a fresh clone beside the locked limits (3898 s): release 2.0 SIGNOFF PASS 29 passed (+47.96/+14.30 ps); release 2.1 SIGNOFF PASS 30 passed (frozen 0 cells changed 40 nets rerouted); every project check passed on both but layer RC (15.7%/54.2% and 15.8%/54.4%) FAIL (pending); scan flush 16 of 16 with chain 15 of 240; cut-hop test passed
ci-clean-8,2026-12-24,40e35ce,CI in a fresh clone,,,,,,73483,45216,HOME=(empty folder) .ci/run alone on the machine on 4 cores with releases 2.0 and 2.1: 15 passed 0 failed in 1576 s (26.3 min); front 354 s; eco2-front 418 s; early 277 s; flow 246 s; eco2-flow 91 s; eco2-floorplan 27 s; eco2-equivalence 64 s (EQUIVALENT in 51 s); proof 60 s
ci-clean-9,2026-12-24,b00a295,CI in a fresh clone,,,,,,73483,45216,HOME=(empty folder) .ci/run alone on the machine on 4 cores after the records: 15 passed 0 failed in 1606 s (26.8 min); front 367 s; eco2-front 414 s; early 324 s; flow 222 s; eco2-flow 96 s; eco2-equivalence 64 s
front-base-3.0,2026-12-24,1d5f631,sign-off front checks at 0.8333 ns,,,,,,,,signoff --only lock design bench: 16 of 16 bench items on release 2.1's RTL with every run at +period_ns=0.8333; 656.6 points per 1000 cycles at 5 lanes; both handshake runs print a configuration send of about 6 hclk cycles with core resets swept over 28 cycles
r30-base,2026-12-24,1d5f631,global route,-7.38,-7444.87,8.44,0,,76494,45216,release 2.1 RTL at 0.8333 ns through global route in 2.8 minutes (8 threads); placed WNS -125.27 (ex_ready to ex_data[89]); global route -39.29 on the layout-only scan_en path into the AHB registers and -7.38 on clk_core (ex_data[15]); unit groups in runs/release_3.0.rst
r30-base-route,2026-12-24,1d5f631,final,3.93,0,14.04,0,0,,45216,the r30-base layout routed with GRT_SLACK_FLOOR=-50 for its IR map: post-route stage -11.29 to +5.74 ps setup (902 cells added; constraints then read before extraction)
ir-base,2026-12-24,1d5f631,IR and power on r30-base-route,,,,,,,,signoff --only bench power ir: 152.08 mW at TT; static drop VSS 13.34 mV (1.91%) at pointer macro g_ptr_bank[2] (106.3; 23.9 um) and VDD 8.84 mV (1.26%); worst south of the lowest VSS bump row
eco-sdc-test,2026-12-24,1657786+eco.tcl,post-route report on release 2.0's post-route database,40.11,,14.35,,,,,constraints read after extraction: func SS +40.11 ps against 17.75 with them read before (sign-off +47.96 in signoff-12)
vt-recovery-test,2026-12-24,1657786+vt_recovery.tcl,global route of r30-flow timed alone,25.01,,,,,,,threshold recovery at 25 ps on the saved global-route database: 4703 SLVT to RVT; 1474 SLVT to LVT; 7433 LVT to RVT in 102 s; worst setup 27.17 to 25.01 ps; a first version that checked only the cell's own output ended at 22.06 ps (slew of side inputs)
r30-flow,2026-12-24,009688d,final,5.79,0,14.60,0,0,,45216,release 2.1 RTL at 0.8333 ns with the new flow: global route SLVT 13.60% after the repair and 4.83% after the recovery (worst 25.00 ps); post-route stage -0.81 to +5.79 ps (836 added; 70 resized); signoff --only slack electrical clocks: SS setup +16.3 ps and FF hold +14.4 ps
floorplan-util-bad,2026-12-24,working tree,floorplan check on a DEF with its top 60 rows removed,,,,,,,,check_floorplan: starting utilization 68.6% against 62% FAIL (3 failed; exit 1)
r30-region,2026-12-24,073433f,final,6.61,0,13.85,0,0,,45216,release 2.1 RTL with the lane region fenced (LANE_REGION=1): global route SLVT 15.46% after the repair (9.62% without the fence in r30-pdn); entering the global-route repair control -47.55 ps and lanes +37.89 (+2.79 and +43.27 without); post-route stage +6.61 ps (+7.50 without)
r30-pdn,2026-12-24,073433f,final,7.18,0,14.46,0,0,,45216,release 2.1 RTL with M8 at 2.0 um and the nine extra M7 pairs: SLVT 3.89% in the final DEF; leakage at TT 62.5 uW (cells)
ir-pdn,2026-12-24,073433f,IR and power on r30-pdn,,,,,,,,signoff --only bench power ir: 151.85 mW; VSS 10.50 mV (1.50%) and VDD 7.70 mV (1.10%) against 13.34 and 8.84 mV in ir-base
trial-t1,2026-12-24,a8de606+ports+moment+lanes (partial),final,4.50,0,13.73,0,0,85266,45216,first integration of the new ingest and export; moment slices and lanes: placed WNS -16.81 ps; global route SLVT 5.64% after the repair and 2.33% after the recovery; locked testbench 16 of 16 (656.5 points per 1000 cycles)
trial-t2,2026-12-24,c12617e+r30-lanes,final,7.84,0,14.68,0,0,85471,45216,all RTL changes: placed WNS -16.62 ps; SLVT 5.20% after the global-route repair and 2.34% after the recovery; post-route stage +7.83 ps before (1026 cells added for hold); front checks design bench coverage mutants pass (survivors 5; 30; 93; 102)
r30-region-2,2026-12-24,e675dd8,final,11.10,0,14.58,0,0,,45216,all RTL changes with the lane region fenced: the region now holds the lanes (2314 um2 needed of 2359); placed WNS -27.89 (-16.62 without); SLVT 5.98% after the global-route repair (5.20%); entering the repair lanes +46.75 ps (+38.42) and export +35.33 (+47.87); post-route stage +11.37 ps before (+7.83)
signoff-tree-1,2026-12-24,e675dd8,sign-off of the working tree,10.58,0,11.47,0,0,85083,45216,make signoff NUM_CORES=6 on the layout with M8 at 2.0 um: every sign-off check passed but rebuilt (views not yet committed) and record (figures not yet recorded); SS setup +10.58 ps; FF hold +11.47 ps; IR 1.57%; 159.92 mW; clock latency 328 ps and skew 25 ps; the project's floorplan check failed its 62% utilization item (66.4%); the run stopped when a commit during it rebuilt the layout
r30-m8,2026-12-24,working tree at 1c300d3's inputs,final,2.75,0,13.65,0,0,85471,45216,the release inputs (M8 back at 1.6 um; NUM_CORES=4): abstract byte-equal to release 2.1's; placed WNS -15.97 ps; SLVT 5.50% after the global-route repair and 2.34% after the recovery (2039 SLVT to RVT; 618 to LVT; 9387 LVT to RVT); post-route stage +2.77 ps before (985 added; 84 resized)
ir-m8,2026-12-24,1c300d3,IR and power on r30-m8,,,,,,,,signoff --only bench power ir: 159.89 mW; VSS 11.07 mV (1.58%) at pointer macro g_ptr_bank[1] and VDD 9.04 mV (1.29%)
proof-split-zero-3.0,2026-12-24,c12617e,split allocator proofs on the release 3.0 RTL,,,,,,,,tests/mutants/prove_split_zero.sh: the unchanged allocator proved by k-induction of depth 14; the change of old mutant 109 UNKNOWN (rc 4); FAIL (listed in signoff/pending)
signoff-13,2026-12-24,1c300d3,sign-off of release 3.0,9.39,0,12.91,0,0,85631,45216,make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record in a fresh clone beside the locked limits (3071 s): SIGNOFF PASS 29 passed (lock and rebuilt included; final DEF and views equal to r30-m8's); SS setup +9.39 ps; FF hold +12.91 ps; shift setup +530.7 ps; IR 1.58% (11.07 mV); 159.89 mW; clock report clk_core 345.7 ps and 50.7 ps at SS; SLVT 2.31%; floorplan and scan check 0 failed; scan flush 16 of 16; stage margin -21.43 ps; four-state reset PASS; unit benches 2 of 2 on the RTL and on the final netlist; layer RC 17.3% and 60.0% (open)
model-check-3.0,2026-12-24,working tree at 1c300d3's inputs,release 3.0 timing views against flat timing,,,,,,,,make model-check on the r30-m8 layout (equal to signoff-13's) at SS; TT and FF: 3 figures differ by more than 1 ps; all three the setup arc of rst_core_n (-292.3; -228.6; -192.5 ps model against flat); which counts clock latency where the block bounds the reset by a max delay; 0 failures
ci-clean-10,2026-12-24,90175aa,CI in a fresh clone,,,,,,,,HOME=(empty folder) .ci/run: stopped by hand after the units-broken step FAILED (the stream-port broken copies found nothing to change in the release 3.0 ingest and export); fixed in 6a7abda
ci-clean-11,2026-12-24,6a7abda,CI in a fresh clone,,,,,,85631,45216,HOME=(empty folder) .ci/run alone on the machine on 4 cores: 15 passed 0 failed in 29.1 minutes (1744 s of steps); front 629 s; flow 396 s; early 319 s; proof 236 s (prove_split_zero failed and is listed); units-netlist 70 s
r30-rebuild,2026-12-24,f4e0d73,release 3.0 rebuilt to final and timed by unit group at each stage,2.75,,,,,,,make final NUM_CORES=4 in a worktree at f4e0d73 then make unit-groups UNITS_STAGE=placed cts grt: final unit groups equal the release 3.0 record's; the baseline of runs/release_4.0.rst
base40-window,2026-12-24,f4e0d73's layout with the release 4.0 limits,power and IR over the replay window,,,,,,,,signoff --only power ir on release 3.0's layout: 168.65 mW (macros 129.44; sequential 22.81; clock 9.40; combinational 7.00; leakage 2.62); IR 1.71% (VSS 11.96 mV; VDD 9.26 mV); moment ce_in 32.2 to 33.0% and pointer 64.9 to 66.2% of window cycles
base40-whole,2026-12-24,f4e0d73's layout with the limits less the window,power over the whole workload run,,,,,,,,159.89 mW (macros 128.16; sequential 20.93; clock 9.39; combinational 1.41); equal to signoff-13's figure
r40-m1,2026-12-24,3b543f7,moment macro gates only and no threshold-voltage recovery: layout to final,36.15,0,,,,,,make final NUM_CORES=6 in build/worsted_omb; flow's extraction; sign-off slack power ir clocks on it (run m1-signoff): 142.62 mW over the window; setup +43.92 ps; hold +12.22 ps; clock check 53.96 ps slew
exp-c,2026-12-24,5712bc3 with flow changes,clock tree with 64 gates taken off the tree and hung on the net whose arrival fits,,,,,,,,gated subtrees -11.5 to +76.1 ps from the ungated mean at SS; gates hung up to 185 um from their nets
exp-f,2026-12-24,5915e15 (CLOCK_GATES_IN_TREE),clock tree with 113 gates left on the tree and their nets built in the same call,,,,,,,,gated subtrees +56.4 to +151.4 ps late; a repair that evens out the standing tree, run on it, took the spread from 156.3 to 148.2 ps only
exp-g,2026-12-24,5915e15,as exp-c with 113 gates,,,,,,,,gated subtrees -20.4 to +242.5 ps; 28 gates on one net
exp-h,2026-12-24,f9551f4 (CLOCK_GATES_IN_TREE),185 gates on the tree with no trees behind them,,,,,,,,ungated mean arrival 2827.5 ps: the tree builder matched the unbuffered gated nets
exp-i,2026-12-24,f9551f4 with flow changes,as exp-c with lean gated trees; a reach limit; at most three gates a net,,,,,,,,gated subtrees -173.4 to +66.3 ps; 379 delay buffers
exp-j,2026-12-24,f9551f4 (CLOCK_GATES_IN_TREE),lean gated trees built first; gates left on the tree; to global route,34.01,0,,,,,,gated subtrees -7.6 to +22.2 ps; 56 delay buffers; SRAM gate slews to 260 ps at SS (gates far from the pointer macros)
exp-k,2026-12-24,f9551f4 with ec2421c's flow,as exp-j with SRAM gates beside their macros' clock pins; to global route,30.00,0,,,,,,gated subtrees -8.0 to +23.2 ps; 9 delay buffers; ICGx4 SRAM gate slew 55.5 ps at TT (ICGx5 chosen)
r40-a,2026-12-24,ec2421c (inputs unchanged up to 0ee9d4b),release 4.0 layout to final,33.95,0,13.20,,,80585,45216,make final NUM_CORES=4 in build/worsted_omb; flow's extraction after the post-route stage (2558 hold cells added); SLVT 6.59%; final DEF equal to the release runs'
a-signoff,2026-12-24,r40-a layout,sign-off slack clocks power ir electrical,41.85,0,13.42,,,,,signoff --only slack clocks power ir electrical -j 8: all pass; 115.71 mW over the window (macros 93.95; sequential 9.25; clock 5.42; combinational 7.09; leakage 2.71); IR 1.48% (VSS 10.34 mV; VDD 6.27 mV); clock latency 295.5 ps; skew 31.4 ps; clock slew 30.2 ps at TT; shift setup +563.7 ps
clock-report-4.0,2026-12-24,r40-a layout,own clock report with every gated subtree,,,,,,,,scripts/clock_report.tcl: clk_core 305.9 ps and 50.7 ps at SS (232.3 and 37.8 TT; 194.1 and 34.7 FF); 185 gated subtrees: latest 305.9 ps; widest spread 24.7 ps; means -7.1 to +24.9 ps from the ungated registers at SS; 0 failures
power-split-4.0,2026-12-24,r40-a layout,power over the window and the whole run,,,,,,,,make power-split: window 115.71 mW; whole run 81.85 mW (macros 68.83; sequential 6.62; clock 4.96); pointer clock edges about 12% of the whole run against ce_in 10.9%
front40,2026-12-24,ec2421c,sign-off lock design bench coverage mutants on the gated RTL,,,,,,,,bench 16 of 16; coverage pass; mutants FAIL 83.3% (25 of 30; bar 85%): survivors 3 (lane re-offer); 7 (eigen ratio bit 2); 15 (AHB held set shift bit 2); 21 (a gate's test enable stuck at 1); 29 (forwarding term); 7 and 15 caught by the directed case config_bits added at 202a89e
model-check-4.0,2026-12-24,r40-a layout,release 4.0 timing views against flat timing,,,,,,,,make model-check at SS; TT and FF: 3 figures differ by more than 1 ps; all three the setup arc of rst_core_n (known); 0 failures
signoff-14,2026-12-24,d521452,sign-off of release 4.0 before its views were committed,41.85,0,13.42,0,0,,,make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record in a fresh clone (3013 s): SIGNOFF FAIL 27 passed; failed rebuilt (views/ still held release 3.0's Liberty) and mutants (83.3%; survivors 3 7 15 21 29 as in front40); final DEF equal to r40-a's; floorplan check 0 failed; clock report 0 failures; scan flush 16 of 16; stage margin -13.35 ps; layer RC 16.3% and 52.6% (open); four-state reset PASS; unit benches 2 of 2 on the RTL and the netlist; the views were committed at 0ee9d4b with config_bits at 202a89e and the run made again as signoff-15
signoff-15,2026-12-24,0ee9d4b,sign-off of release 4.0,41.85,0,13.42,0,0,85372,45216,make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record in a fresh clone beside the locked limits (2899 s): SIGNOFF PASS 29 passed; 115.71 mW over the window (goal 135.0); SS setup +41.85 ps; FF hold +13.42 ps; shift setup +563.7 ps; IR 1.48% (10.34 mV); clock latency 295.5 ps and skew 31.4 ps; mutants 90.0% and control 100% (survivors 3 and 21); coverage 99.4% and 98.5%; floorplan check 0 failed; SLVT 6.59%; clock report 0 failures; scan flush 16 of 16; stage margin -13.35 ps; four-state reset PASS; unit benches 2 of 2 on the RTL and the netlist; layer RC 16.3% and 52.6% (open)
gate-enables-4.0,2026-12-24,signoff-15 layout,clock gate enable slack at SS,165.01,,,,,,,scripts/gate_enables.tcl on the release's final database; func SDC and max SPEF of its views: pointer gates +234.20 ps; moment macro gates +310.95 ps; all 185 gates at least +165.01 ps (u_tile_ctrl.u_gate_accepted); PASS
ci-clean-12,2026-12-24,0ee9d4b,CI in a fresh clone,,,,,,,,HOME=(empty folder) .ci/run alone on the machine on 4 cores: 17 passed 0 failed in 695 s of wall time (1598 s of steps in four chains); front 529 s; flow 309 s; early 314 s; proof 246 s; gates 36 s; split-zero 3 s
ci-project-25,2026-12-24,746949c,the project's CI on a clean checkout after the session,,,,,,,,exit 1 after 333 s: flow FAIL at 279 s; front FAIL at 306 s; early FAIL at 48 s; equivalence units-netlist and gate FAIL at 0 to 1 s on the missing layout; the printing of the step logs ended with an echo I/O error; the step logs were not kept; read as a full disk: the machine had 3.4 GB free at the next session's start (22 GB of fresh clones and 94 GB of experiment folders), against the 4.8 GB that a run writes (ci-clean-13); the folders were removed and .ci/run now checks the free space first
ci-clean-13,2026-12-24,746949c,CI in a fresh clone,,,,,,,,HOME=(empty folder) .ci/run alone on the machine on 4 cores with 115 GB free: 17 passed 0 failed in 677 s of wall time (1531 s of steps in four chains); front 542 s; flow 304 s; early 293 s; proof 194 s; gates 40 s; split-zero 4 s; the clone grew to 4.83 GB and the free space fell by 4.77 GB at the peak (du and df every 10 s)
ci-clean-14,2026-12-24,04f6f56,CI in a fresh clone,,,,,,,,HOME=(empty folder) .ci/run alone on the machine on 4 cores: free space 107 GB under build/ and TMPDIR against 8 GB needed; 17 passed 0 failed in 675 s of wall time (1484 s of steps in four chains); front 491 s; flow 280 s; early 315 s; proof 201 s; gates 34 s; split-zero 3 s; the disk check was seen to fail with CI_DISK_GB=100000 and with CI_DISK_GB=abc
r40-at-750,2026-12-24,r40-a layout,release 4.0's routed layout timed at 750 ps,-49.4,,,,,,,scripts/unit_paths.tcl on r40-a's final database and SPEF with clk_core's period set to 750 ps in its SDC: eight of eleven clk_core groups fail; moment products -49.4 ps (rd_carry to add_term); export -35.4; lanes -42.3; leaf router -38.8; ingest -33.0; eigen -27.4; control -20.7; crossbar grant -4.6
base50,2026-12-24,d1a80fd,release 4.0's RTL laid out at 750 ps to final,4.24,0,10.96,,,85309,45216,make final BUILD=build/base50 NUM_CORES=8 (9.5 minutes); flow's extraction after the post-route stage; worst ex_ready to ex_data[117]; global route +33.21 ps so the stage margin is -28.97 ps; SLVT 6.53% placed 11.14% tree 14.58% global route 14.14% final; leakage at TT 265.3 uW
base50-power,2026-12-24,base50 layout,power and IR over the replay window at 750 ps,,,,,,,,make power-split BUILD=build/base50: 128.87 mW over the window (macros 104.11; sequential 10.32; clock 6.28; combinational 8.16; leakage 2.78) against the plan's 128.3; IR 1.57% (VSS 10.98 mV) and 0.99% (VDD 6.96 mV)
bench-base50,2026-12-24,d1a80fd,locked testbench at 0.75 ns on release 4.0's RTL,,,,,,,,tests/run_bench.sh: 12 passed 0 failed in 36 s of simulation
cts-hoist,2026-12-24,base50 placement with the SRAM gate hoist,clock tree and global route,32.77,,-3.63,,,,,make grt on a copy of base50 with flow/gate_levels.tcl hanging late SRAM gates one level higher: SRAM clocks -12.8 to +11.0 ps against the ungated registers at the tree stage (base50: +6.1 to +30.1); every group at +32 ps or more at the tree stage and at global route
try-export,2026-12-24,7668805,the export gate and the SRAM gate hoist on release 4.0's moment slices: layout to final,26.28,0,12.79,,,,,make final NUM_CORES=8; global route +33.72 ps; worst lanes req_bank_mask; clock report 354.6 ps and 59.1 ps at SS after the sink centroid moved 32 um east (trunk of 4 buffers); SRAM clocks -18.9 to +19.1 ps from their registers; floorplan check 0 failed
hoist-all,2026-12-24,7668805 with register gates hoisted too,clock tree to final,0.93,,13.96,,,,,gate_levels hanging every late gate of 185 one level higher in rounds: 153 then 128 hoisted as the ungated mean moved; clock report 471.1 ps and 185.9 ps at SS (FAIL); withdrawn
hoist-late,2026-12-24,7668805 with register gates over 12 ps late hoisted once,clock tree and global route,32.81,,,,,,,the 32 pending-vector word gates shared parent nets and came out 27 to 37 ps late against 10 to 17 before; withdrawn for the SRAM-only scheme
r50a,2026-12-24,c2d670e,release 5.0 RTL (export gate and fetch stage) to final,40.58,0,13.00,,,,,make final NUM_CORES=8; global route +38.81 ps; clock 337.4 ps and 54.3 ps at SS; SRAM clocks -14.4 to +20.0 ps from their registers after routing; SLVT 11.45%; floorplan check 0 failed
r50a-power,2026-12-24,r50a layout,power and IR over the window and the whole run,,,,,,,,make power-split BUILD=build/r50a: 130.75 mW over the window (macros 104.09; moment slices 4.89; export 0.32; clock tree 6.97); 91.58 mW over the whole run; IR 1.61% (VSS 11.3 mV) and 1.00% (VDD 7.0 mV)
bench-r50,2026-12-24,c2d670e,locked testbench at 0.75 ns on release 5.0's RTL,,,,,,,,tests/run_bench.sh: 12 passed 0 failed in 40 s of simulation
front50,2026-12-24,8e6399c,sign-off front checks on release 5.0's RTL,,,,,,,,make ci-front: lock design bench coverage mutants all pass; mutants 656 s with survivors 3 21 and 107 (fetch_read held at 1; caught since by the moment-window check rdata_gate_open); throughput 656.7 points per 1000 cycles at five lanes
ports-r50,2026-12-24,c2d670e,AHB port trace against release 4.0,,,,,,,,tests/gates/ports.sh: 6 of 6 runs differ (the testbench polls CORE_STATUS; first difference free blocks 0x7a against 0x79 in run 1); early COMMIT copy differs in 6 of 6; listed in signoff/pending
r50b,2026-12-24,a8df253,release 5.0 to final with the SRAM delay cell chosen by trial,38.94,0,13.86,,,88813,45216,make final NUM_CORES=8; global route +42.32 ps; clock 340.1 ps and 55.4 ps at SS; SRAM clocks -15.8 to +10.0 ps from their input registers; SLVT 9.30% and leakage 216.9 uW at TT; LEF byte-equal to release 4.0's; model-check 3 figures over 1 ps (rst_core_n setup; known)
r50c,2026-12-24,b317f76,release 5.0 to final with SLVT as the repair's last resort,32.99,0,14.23,,,88780,45216,make final NUM_CORES=8; global route +36.99 ps; clock 338.5 ps and 58.0 ps at SS; SRAM clocks -12.8 to +10.0 ps from their input registers; SLVT 5.14% and leakage 175.1 uW at TT; LEF byte-equal to release 4.0's; model-check 3 figures over 1 ps (rst_core_n setup; known); floorplan check 0 failed
signoff-16,2026-12-24,8e6399c,sign-off of run r50b's layout (release 5.0 before SLVT as the last resort),44.14,0,13.49,0,0,88813,45216,make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record in a fresh clone (54 minutes): SIGNOFF PASS 29 passed; 130.4 mW over the window; hold +13.49 ps; project checks pass but the layer RC correlation (16.0% and 51.5%); stage margin -2.98 ps; clock 340.1 ps and 55.4 ps at SS; scan flush 16 of 16; unit benches 2 and 2
signoff-17,2026-12-25,b317f76,sign-off of release 5.0,38.60,0,14.06,0,0,89385,45216,make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record in a fresh clone (60 minutes): SIGNOFF PASS 29 passed; final DEF is run r50c's; 130.55 mW over the window (goal 135.0); SS setup +38.60 ps; FF hold +14.06 ps; shift setup +472.3 ps; IR 1.59% (VSS 11.1 mV) and 1.00% (VDD 7.0 mV); clock latency 323.9 ps and skew 39.1 ps; mutants 93.3% and 95.0% (survivors 3 21 107); coverage 99.39% and 98.35%; 131.34 points per 1000 cycles per lane; project checks pass but the layer RC correlation (13.4% and 48.8%); stage margin -3.86 ps; clock report 338.5 ps and 58.0 ps at SS; scan flush 16 of 16; SLVT 5.14%
model-check-5.0,2026-12-25,r50c layout,release 5.0 timing views against flat timing,,,,,,,,make model-check BUILD=build/r50c at SS TT and FF: 3 figures differ by more than 1 ps; all three the setup arc of rst_core_n (known); 0 failures
ci-clean-15,2026-12-25,e62f42a,CI in a fresh clone,,,,,,,,HOME=(empty folder) .ci/run alone on the machine on 4 cores: 17 passed 0 failed in 883 s of wall time (1887 s of steps in four chains); front 681 s; flow 382 s; early 393 s; proof 175 s; gates step passes over the listed AHB trace miss; build/ 4.7 GB
cdc-r50,2026-12-25,b317f76 slave with af26a67 bench,configuration crossing bench on release 5.0's AHB slave,,,,,,,,poppy sim of tests/cdc/omb_cfg_cdc_tb.sv seed 1 with +both_resets on the slave from git: 320 of 640 first reads of STATUS after hresetn miss the core reset (all nested trials); STATUS [0] 0 after both resets in other trials; 757 errors; FAIL as expected
cdc-51,2026-12-25,4bc70b3,configuration crossing bench,,,,,,,,tests/cdc/run.sh: design 5 of 5 seeds pass (1604 trials each; 0 of 640 first reads miss); held-set copy caught on 5 of 5; in-reset flag copy (sign-off survivor 15) caught on 5 of 5 with 320 of 640 first reads missing; 15 passed
bench-r51,2026-12-25,af26a67,locked testbench at 0.75 ns on release 5.1's RTL,,,,,,,,tests/run_bench.sh: 12 passed 0 failed in 35 s of simulation
xprop-r51,2026-12-25,ac379ad,four-state reset simulation with the STATUS read after power-up,,,,,,,,tests/xprop/run.sh: PASS with STATUS 0x00000001 after power-up; a copy of the slave whose core-reset bit has no set term reads 0x00000000 and FAILS
r51a,2026-12-25,af26a67,release 5.1 RTL (AHB slave in-reset flag) to final and views,38.42,0,13.68,,,89876,45216,make final views NUM_CORES=8 on an empty build folder (about 6 minutes); global route +38.56 ps; clock report 313.8 ps and 50.4 ps at SS; SRAM clocks -14.8 to +11.0 ps from their input registers at SS; SLVT 3.14%; LEF byte-equal to release 4.0's; floorplan check 0 failed; scan chain 15 of 241 flops
ports-r51,2026-12-25,af26a67,AHB port trace against release 4.0,,,,,,,,tests/gates/ports.sh: 6 of 6 runs differ as for release 5.0; early COMMIT copy differs in 6 of 6; listed in signoff/pending
signoff-18,2026-12-25,80c7a18,sign-off of release 5.1,41.11,0,13.85,0,0,90481,45216,make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record in a fresh clone (52 minutes): SIGNOFF PASS 29 passed; final DEF byte-equal to run r51a's; 131.04 mW over the window (goal 135.0); SS setup +41.11 ps; FF hold +13.85 ps; shift setup +467.4 ps; IR 1.68% (VSS 11.7 mV) and 1.00% (VDD 7.0 mV); clock latency 307.4 ps and skew 34.9 ps; mutants 90.0% and 95.0% (survivors 3 15 21 107); coverage 99.39% and 98.35%; 131.34 points per 1000 cycles per lane; project checks pass but the layer RC correlation (16.1% and 52.8%); stage margin -0.07 ps; clock report 313.8 ps and 50.4 ps at SS; scan flush 16 of 16; SLVT 3.14%; 17019 registers
model-check-5.1,2026-12-25,r51a layout,release 5.1 timing views against flat timing,,,,,,,,make model-check at SS TT and FF: 3 figures differ by more than 1 ps; all three the setup arc of rst_core_n (known); 0 failures
ci-clean-16,2026-12-25,fbd7b69,CI in a fresh clone,,,,,,,,HOME=(empty folder) .ci/run alone on the machine: 17 passed 0 failed in 814 s of wall time (1833 s of steps); front 647 s; flow 364 s; cdc 2 s with the nested and across trials; gates step passes over the listed AHB trace miss; build/ 4.8 GB
cdc-r51,2026-12-25,388271d slave with 4298aee bench,configuration crossing bench on release 5.1's AHB slave,,,,,,,,poppy sim of tests/cdc/omb_cfg_cdc_tb.sv seed 1 with +both_resets on the slave from git: 960 of 960 first writes of 1 to STATUS after hresetn leave bit 0 set (STATUS 0x00000003 right behind the write and 0x00000001 12 hclk cycles later); 0 of 640 first reads miss; 0 of 320 writes in core reset clear the bit; 1920 errors; FAIL as expected
cdc-52,2026-12-25,4298aee,configuration crossing bench,,,,,,,,tests/cdc/run.sh: design 5 of 5 seeds pass (2884 trials each; 0 of 640 first reads miss; 0 of 960 first writes leave bit 0 set; 0 of 320 writes in core reset clear it); held-set copy caught on 5 of 5; in-reset flag copy caught on 5 of 5; release 5.1 term copy caught on 5 of 5 (960 of 960); clear-in-core-reset copy caught on 5 of 5 (320 of 320); 25 passed; 3.4 s
bench-r52,2026-12-25,4298aee,locked testbench at 0.75 ns on release 5.2's RTL,,,,,,,,tests/run_bench.sh: 12 passed 0 failed in 36 s of simulation
xprop-r52,2026-12-25,4298aee,four-state reset simulation,,,,,,,,tests/xprop/run.sh: PASS with STATUS 0x00000001 after power-up; 3535 cycles; 0 faults
r52a,2026-12-25,4298aee,release 5.2 RTL (STATUS [0] cleared by the first write after hresetn) to final and views,38.10,0,13.76,,,91339,45216,make final views NUM_CORES=8 (6 min 45 s from synthesis); global route +39.93 ps; clock report 363.4 ps and 55.2 ps at SS (root at the sinks' centroid moved 27 um east and the trunk took a fourth buffer); SRAM clocks -7.2 to +13.0 ps from their input registers at SS; SLVT 9.46% (second repair pass resized 9586 cells with no failing end); LEF byte-equal to release 4.0's; floorplan check 0 failed
ports-r52,2026-12-25,4298aee,AHB port trace against release 4.0,,,,,,,,tests/gates/ports.sh: 6 of 6 runs differ as for releases 5.0 and 5.1; early COMMIT copy differs in 6 of 6; listed in signoff/pending
model-check-5.2,2026-12-25,r52a layout,release 5.2 timing views against flat timing,,,,,,,,make model-check at SS TT and FF: 3 figures differ by more than 1 ps; all three the setup arc of rst_core_n (known); 0 failures
signoff-19,2026-12-25,c8104db,sign-off of release 5.2,43.09,0,13.77,0,0,91944,45216,make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record in a fresh clone (54 minutes): SIGNOFF PASS 29 passed; final DEF and LEF and Liberty views byte-equal to run r52a's; 131.54 mW over the window (goal 135.0); SS setup +43.09 ps (ex_ready to the export output gate); FF hold +13.77 ps; shift setup +456.4 ps; IR 1.37% (VSS 9.6 mV) and 1.01% (VDD 7.1 mV); clock latency 345.6 ps and skew 38.4 ps; mutants 90.0% and 95.0% (survivors 3 15 21 107); coverage 99.39% and 98.35%; 131.34 points per 1000 cycles per lane; project checks pass but the layer RC correlation (16.0% and 52.7%); stage margin -1.95 ps; clock report 363.4 ps and 55.2 ps at SS; scan flush 16 of 16; SLVT 9.46%; 17019 registers
ci-clean-17,2026-12-25,54cd2bc,CI in a fresh clone,,,,,,,,HOME=(empty folder) .ci/run alone on the machine: 17 passed 0 failed in 942 s of wall time (2155 s of steps); front 760 s; flow 438 s; early 389 s; cdc 3 s with the first-write patterns and four script-made copies; gates step passes over the listed AHB trace miss; build/ 4.8 GB
