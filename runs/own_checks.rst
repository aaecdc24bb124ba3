Project checks and their failing inputs
=======================================

The sign-off command does not measure the figures below, so the project's own scripts do. Each was run once on
a bad input and seen to fail before its passing result was trusted.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Bad input and result
   * - Four-state reset simulation
     - ``tests/xprop/run.sh``
     - Tile control state without its reset: ``pt_ready never rose after reset``, ``0 passed, 1 failed``, exit 1
   * - Floorplan, pins, layers and scan
     - ``scripts/check_floorplan.py``
     - A DEF with one moment macro turned from S to N: ``FAIL moment macro row``, exit 1. The four-lane placement
       (another outline): ``FAIL frozen outline``, exit 1
   * - Vt mix
     - ``scripts/vt_mix.py``
     - ``tests/cases/vt_mix_over.def`` with half its cells SLVT: ``FAIL``, exit 1
   * - Clock insertion delay and skew
     - ``scripts/clock_report.tcl``
     - A skew limit of 1 ps: all six clock and corner lines FAIL, exit 1. Missing SPEF inputs: exit 1
   * - Scan flush
     - ``scripts/scan_flush.py``
     - Chain 3 with the SI pins of positions 100 and 300 swapped: ``15 passed, 1 failed``, exit 1
   * - Layer RC correlation
     - ``scripts/rc_correlation.tcl``, ``scripts/rc_correlation.py``
     - A missing routed DEF: ``FAIL (inputs)``, exit 1. An empty folder: the four missing files listed, exit 1.
       It also fails on the real design (16.0% and 54.1%)
   * - Stage margin
     - ``scripts/stage_margin.py``
     - A missing report, and a report without its ``worst slack max`` line: exit 1
   * - Flow gate in CI
     - ``scripts/ci_gate.py``
     - A cut timing report, a missing DRC report, and an SDC without the ``hrdata`` output delays (32 unconstrained
       endpoints): FAIL each time
   * - Equivalence of the last netlist
     - ``make ci-equivalence``
     - A netlist with the A1 and B inputs of one AO21 swapped: no answer within the budget (exit 2), which fails
   * - Eigen unit against the model
     - ``tests/eigen/run.sh``
     - One arctangent table entry changed: mismatches, exit 1
   * - Equivalence of a mutant of the multiply-accumulate
     - ``tests/mutants/prove_mac.sh``
     - ``digits_next[2]`` held at 1 in the term ``two``: the assertion on ``acc`` fails at step 2,
       ``DONE (FAIL, rc=2)``, ``prove_mac: FAIL``, exit 1
   * - Zero writes of the split allocator, original and mutant 109
     - ``tests/mutants/prove_split_zero.sh``
     - The zero-write state left after the first zero write of every bank: the assertions of the parent write fail
       at step 12, ``DONE (FAIL, rc=2)``, ``prove_split_zero: FAIL``, exit 1
   * - Supply pins of the abstract against the release LEF
     - ``scripts/check_lef.py``
     - A reduced LEF with one signal pin shape moved, one with an obstruction dropped, one with an extra supply
       strap, and one cut short so that it no longer parses: FAIL each time, exit 1
   * - Pins against the released abstract in the floorplan check (release 2.0)
     - ``scripts/check_floorplan.py``
     - The release 2.0 final DEF with ``ex_data[0]`` moved 1 um north: ``FAIL pins as released 320 of 321 pins on
       the released layer and place, moved: ex_data[0]``, exit 1
   * - Spare islands in the floorplan check (release 2.0)
     - ``scripts/check_floorplan.py``
     - The release 2.0 final DEF with the 11 cells of island 7 taken out: ``FAIL spare islands 1 islands missing,
       such as island 7; row point at 226.89 2.02 is 31.19 um from the nearest island``, exit 1
   * - Registers behind the ports in the floorplan check (release 2.0)
     - ``scripts/check_floorplan.py``
     - The release 2.0 final DEF with ``u_ingest.beat_x[0]`` moved to (150.012, 50.220) um: ``FAIL registers behind
       pt_ pins ... worst 155.3 um``, exit 1
   * - Lane region in the floorplan check (release 2.0)
     - ``scripts/check_floorplan.py --lane-region``
     - The fenced layout of run place-fence-1: ``FAIL lane region``, 301 cells of the routed lanes and crossbar
       outside the cluster, exit 1
   * - Reset count assertion (release 2.0)
     - ``tests/assertions/run_reset_count.sh``
     - A tree whose clear is already changed, so that the edit finds nothing, and one with the assertion made always
       true: ``the edit did not apply`` and ``the run passed on the copy``, ``run_reset_count: FAIL``, exit 1 each
   * - Unit groups in the timing triage (release 2.0)
     - ``scripts/timing_triage.py --units``
     - A unit report without its moment_slices group, and one with a garbled line: an error naming the group or the
       line, exit 1 each
   * - Routed wire lengths (release 2.0)
     - ``scripts/net_lengths.py``
     - A final DEF cut off inside its NETS section: exit 1
   * - ECO cone matching (release 1.1, eco/ at commit 6d8d9a7)
     - ``eco/cones.py``
     - A register list with a pattern that matches no register of the patched netlist, and a layout copy with one
       changed register renamed: an error naming it, exit 1, no edit list written
   * - Trailer bits [119:112] in the testbench (ECO 1, as a patch at commit 6d8d9a7)
     - ``eco/tb.patch``, run by ``make eco-bench``
     - The patched RTL with the allocator flagging every kept leaf (``refusal_full <= 1'b1``): the directed run
       failed at ``reset_refusals`` (trailer beat differs from the reference in bits [119:112]),
       ``0 passed, 1 failed`` (run eco1-bench-bad)
   * - Scan flush of the ECO netlist
     - ``scripts/scan_flush.py``
     - The ECO netlist with release 1.0's chain list: chains 4, 5 and 6 fail, the other 13 pass (finding ER-3)

Note that the equivalence check gave no counterexample on the bad netlist, only "no answer" after its 600 s
budget, so a faulty netlist costs CI about ten minutes before it fails.

ECO 2 (release 2.1) adds these:

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Bad input and result
   * - Spares used, and chains traced over the chain list (release 2.1)
     - ``scripts/check_floorplan.py --chains --spares-used``
     - The release 2.1 layout with release 2.0's chain list and no list of used spares: ``FAIL scan chains`` (chain
       15 stops after 191 of its 239 listed flops, at u_cfg_ack_sync.stage1) and ``FAIL spare islands`` (51
       problems, the used spares' inputs not tied), exit 1. The release 2.1 layout with the new hop cut
       (``tests/floorplan/cut_hop.py``, ``make eco2-cut-hop``): ``FAIL scan pins connected`` and ``FAIL scan
       chains`` (chain 15 stops after 192 of its 240 listed flops, at spare_6_flop), which the test requires
   * - Spare mapping with its simulated expectations
     - ``eco/map_spares.py``
     - The patch with the XOR2 of hrdata[0] given as a NOR2: ``expect eco2_hrdata0: 8135 of 8192 patterns
       differ``, ``FAIL: 1 expectations not met``, exit 1 (run eco2-map-bad)
   * - Splice of the routed nets into the release DEF
     - ``eco/splice_def.py``
     - The edit step's DEF handed over as the routed one: ``FAIL: 39 touched nets have no wires``, exit 1 (run
       eco2-splice-bad)
   * - Changed masks and frozen layers
     - ``eco/gds_diff.py --frozen``
     - M1 and M2 held: ``FAIL, frozen layers changed: 20/0``, exit 1 (run eco2-masks-bad)
   * - Scan flush of the release 2.1 netlist
     - ``scripts/scan_flush.py``
     - The release 2.1 netlist with release 2.0's chain list (chain 15 of 239 flops, inverting): ``chain 15, 239
       flops: FAIL, 297 mismatches``, ``15 passed, 1 failed`` (run eco2-flush-bad)
   * - Equivalence of the ECO netlist with the patched RTL
     - the equivalence script of tools/, through ``make ci-eco2-equivalence``
     - The ECO netlist against release 2.0's RTL: NOT-EQUIVALENT (exit 1) in 16 s (run eco2-equiv-bad)

Release 3.0
-----------

The ECO 2 checks above left the repository with ECO 2's scripts; their runs stay in the run table. Release 3.0
adds these checks, each seen to fail once:

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Bad input and result
   * - Stream ports at the pins, on the RTL and a netlist
     - ``tests/stream_ports/run.sh``, ``tests/stream_ports/break.sh``
     - pt_ready without its last-beat term: ``pt_ready still high in the cycle after the last beat``; the output
       register loading in every cycle: export beat mismatches; ``stream_ports broken copies: PASS (every fault
       caught)`` in CI's units-broken step. On the first release 3.0 RTL the script found nothing to change and
       failed the step (run ci-clean-10), and was written again for the new ingest and export
   * - Moment-bank window, on the RTL and a netlist
     - ``tests/moment_window/run.sh``, ``tests/moment_window/break.sh``
     - Forwarding from the read stage or the add stage taken out: ``a hit forwarded from an update of its row was
       held in the input stage``, ``moment_window FAIL`` for each
   * - Lanes against the reference lane
     - ``tests/lanes/run.sh``
     - A lane that offers a refused port 1 point a cycle late (survivor 5): caught in the workload run
   * - Forwarding of the moment slices
     - ``tests/mutants/forward_port.sh``
     - The changes of survivors 30, 93 and 102: each copy fails the test (``check failed, row 5 holds ...``)
   * - Starting utilization of the floorplan
     - ``scripts/check_floorplan.py``
     - The release DEF with its top 60 rows removed: ``FAIL starting utilization 68.6%``, exit 1 (run
       floorplan-util-bad)
   * - Leakage and SLVT share by stage
     - ``scripts/leakage.py``
     - A DEF with a master that the TT libraries do not hold (the first version, which counted the taps):
       ``no TT leakage for 1 masters``, exit 1
   * - Gated subtrees in the clock report (release 4.0)
     - ``scripts/clock_report.tcl``
     - A skew limit of 20 ps on the release 4.0 layout: 34 gated subtrees FAIL at SS (spread above 20 ps), with
       the clk_core lines, ``37 failures``, exit 1
   * - Port trace against release 3.0
     - ``tests/gates/ports.sh``
     - The lane copy that offers a refused port 1 point a cycle late passes the testbench and gives a different
       trace (``late re-offer copy differs in 1 of 6 runs``); the check requires that difference. The gated RTL
       against release 3.0 before ex_data was masked while ex_valid is low: ``6 failed``, exit 1
   * - Gate enables (release 4.0)
     - ``tests/gates/ptr_gate_no_maintenance.sh``, ``read_late.sh``, ``control_no_reset.sh``,
       ``gates_closed.sh``, ``tests/moment_window/break.sh``
     - Each runs its bench on the RTL, which must pass, and on its broken copy, which must fail: pointer gates
       without the maintenance term (8 bench checks and ``bank_clocked``), pointer read data a cycle late
       (``entry_after_read`` in the lane and the maintenance unit), the AHB staging gate without hrst (19,015
       faults in the four-state bench), a moment add gate with its test enable high (``test_enable_low``), and the
       moment macro gated on reads only, the capture and the add taking read data a cycle late, and a forwarded
       hit given unread data (the moment-window bench and its assertions)
   * - Zero writes of the split allocator (release 4.0)
     - ``tests/mutants/prove_split_zero.sh``, ``tests/split_zero/run.sh``
     - A harmless change (``bank == 4``) run as one that must be caught: the bounded check passes to depth 24,
       FAIL, exit 1. Mutant 109 run as one that must be proved safe: UNKNOWN, FAIL, exit 1. The block-level test
       with the harmless change: not caught, FAIL, exit 1
   * - Clock gate enable slack
     - ``scripts/gate_enables.tcl``
     - A missing design: ``missing GATE_ENABLES_DESIGN``, ``gate_enables: FAIL``, exit 1
   * - Power by unit group
     - ``scripts/power_groups.py``
     - An instance file with one row whose name belongs to no unit group: ``1 instances in no group``, exit 1
   * - SRAM enable duty
     - ``scripts/macro_duty.py``
     - An activity file without clk_core: ``no activity for clk_core``, exit 1
