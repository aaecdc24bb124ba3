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
   * - ECO cone matching
     - ``eco/cones.py``
     - A register list with a pattern that matches no register of the patched netlist, and a layout copy with one
       changed register renamed: an error naming it, exit 1, no edit list written
   * - Trailer bits [119:112] in the testbench (ECO 1)
     - ``eco/tb.patch``, run by ``make eco-bench``
     - The patched RTL with the allocator flagging every kept leaf (``refusal_full <= 1'b1``): the directed run
       failed at ``reset_refusals`` (trailer beat differs from the reference in bits [119:112]),
       ``0 passed, 1 failed`` (run eco1-bench-bad)
   * - Scan flush of the ECO netlist
     - ``scripts/scan_flush.py``
     - The ECO netlist with release 1.0's chain list: chains 4, 5 and 6 fail, the other 13 pass (finding ER-3)

Note that the equivalence check gave no counterexample on the bad netlist, only "no answer" after its 600 s
budget, so a faulty netlist costs CI about ten minutes before it fails.
