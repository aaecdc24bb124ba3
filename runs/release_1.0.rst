Release 1.0
===========

Release 1.0 of Worsted-OMB is commit 78e36e2. The repository holds no tag for it; the release is named by that
commit alone. It holds the layout inputs of commit 14f2c5d unchanged: the RTL, the constraints, the flow and layout
scripts, the floorplan generator, the sign-off configuration and the committed views. The commits after 14f2c5d add
the safety proof of mutant 109 to CI, a tool note, and the records. The views in views/ describe this layout. The
integration notes (Worsted-OMB integration) were later brought to release 1.1 (Release 1.1 record), and say where
its figures differ from this layout's.

Sign-off
--------

``make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` ran in a fresh clone at commit 14f2c5d, with
an empty build folder, and rebuilt every stage from synthesis to GDS, the ECO stage and the hand-off views (run
signoff-7). The whole sign-off took 48 minutes on 6 cores.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 674 s
   PASS  slack        54 of 54 items passed, 1584 s
   PASS  ir           2 of 2 items passed, 1984 s
   PASS  gatesim      24 of 24 items passed, 2509 s
   PASS  drc          3 of 3 items passed, 2715 s
   PASS  mutants      2 of 2 items passed, 2873 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS worsted_omb: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks passed except the layer RC correlation, which is listed in ``signoff/pending``, so
``make signoff`` ended in an error:

.. code-block:: text

   check_floorplan: 0 failed
   vt_mix: SLVT 7.26% of 67248 cells, limit 28.0%: PASS
   clock_report: 6 results, 0 failures
   scan_flush: 16 passed, 0 failed
   rc_correlation: FAIL
   stage_margin: routed minus global route -3.58 ps (limit 25 ps) PASS
   XPROP PASS

Release bars
------------

``signoff run signoff/worsted_omb.toml --release -j 6 --out build/signoff/release`` then ran on the same build
(run release-bars-1). It ended SIGNOFF PASS with 30 checks passed. Its record check compared 21 figures with
``runs/signoff.csv`` as committed at 14f2c5d, the figures of run signoff-6, and found each within its tolerance
(2%, or 2% of the period for a slack).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2911 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS worsted_omb: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars leave nothing open in the sign-off command's own checks. They do not judge the project's own
checks, so the layer RC correlation, listed in ``signoff/pending`` under a project key, stays open beside that
verdict.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release (signoff-7)
   * - Setup, func and capture at SS
     - >= 0
     - +47.5 ps
   * - Setup, shift at SS
     - >= 0
     - +646.5 ps
   * - Hold at FF, every mode
     - >= 0
     - +9.8 ps
   * - Hold at FF on the flow's extraction
     - +10 ps (ECO target)
     - +10.06 ps, no ECO change
   * - clk_core insertion and skew at SS, TT, FF
     - 380 ps, 60 ps
     - 298.0 / 227.1 / 190.0 ps, 42.5 / 31.3 / 29.8 ps
   * - hclk insertion and skew at SS
     - 380 ps, 60 ps
     - 63.0 ps, 9.1 ps
   * - Static IR drop, VSS and VDD
     - 2%
     - 1.64%, 1.12%
   * - Power at TT, workload activity
     - estimate
     - 134.8 mW (114.2 mW in the SRAM models)
   * - SLVT share of cells
     - 28%
     - 7.26% of 67,248
   * - Die, aspect, area
     - 1.6:1, 46,900 um2
     - 273.888 x 171.180 um, 1.600:1, 46,884 um2
   * - Utilization at the floorplan
     - 62%
     - 61.9%
   * - Placed and routed instances
     - about 71,000 (corrected plan)
     - 70,948 placed, 73,932 routed
   * - Mutants caught, all and control
     - 85%, 70%
     - 96.7%, 95%
   * - Coverage, lines and branches
     - 90%
     - 99.2%, 98.3%
   * - Throughput per lane at eight levels
     - 125 points / 1,000 cycles
     - 131.3
   * - Stage margin
     - 25 ps
     - -3.58 ps
   * - Layer RC, median and 95th percentile
     - 5%, 15%
     - 16.2%, 54.7% (open)

Figures through the SRAM macros rest on their typical-only views and are estimates, and so is the macro power in
the IR analysis.

Continuous integration
----------------------

``HOME=$(mktemp -d) .ci/run`` ran in another fresh clone at commit 14f2c5d (run ci-clean-3) and ended
``12 passed, 0 failed`` in 2,530 s on 4 cores, while the sign-off above ran beside it. The flow's own final
report gave +37.32 ps setup and +10.06 ps hold, with no router violation.

Runs at the release commit
--------------------------

Both runs were repeated in fresh clones at the release commit 78e36e2, side by side on 4 and 6 cores.

* ``make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` (run signoff-8) ended ``SIGNOFF PASS
  worsted_omb: 29 passed``, with the project's checks as above: every one passed but the layer RC correlation
  (16.2% and 54.7%). It wrote the same figures to ``runs/signoff.csv``, which therefore did not change. The final
  DEF, the synthesized netlist, the LEF and the SS Liberty view were identical byte for byte to those of run
  signoff-7. The GDS differed only in the time stamps of its library and structure headers.
* ``HOME=$(mktemp -d) .ci/run`` (run ci-clean-4) ended ``12 passed, 0 failed`` in 2,844 s, of which 176 s went
  to the two mutant proofs. The flow's final report gave +37.32 ps setup and +10.06 ps hold.
* ``signoff run signoff/worsted_omb.toml --release`` on the signoff-8 build (run release-bars-2) ended
  ``SIGNOFF PASS worsted_omb: 30 passed``, with its record check comparing 21 figures with the row of run
  signoff-7 (``record 21 of 21 items passed``).

Open items
----------

* Layer RC correlation: 16.2% at the median and 54.7% at the 95th percentile, against 5% and 15% (runs signoff-7
  and closure-pre). Three attempts missed it (Layer RC correlation record). Because the statement of work requires
  both correlation figures, the block is not signed off to it, although the sign-off command passed.
* Mutant 109 is reachable and not equivalent, and no test catches it. ``tests/mutants/prove_split_zero.sh``
  proves it safe under stated limits, and sign-off counts it as a survivor.
* Mutant 11 is proved equivalent at its module's ports by ``tests/mutants/prove_mac.sh``. Sign-off's own proof of
  it stays undecided, so sign-off counts it as a survivor too.
* The SRAM views are typical only.
* The sign-off's equivalence check passed with a note that it is not a full proof: 419 of 34,372 compare points,
  the add_term registers of the moment slices, rest on 20,000 random cycles. It compares only with scan_en at 0.
* test_mode reaches no logic in the block, and the core reset synchronizer has no test bypass, so the core reset
  is controlled through the chains in capture. No ATPG run or fault simulation was made; the chains were only
  flushed.
* The equivalence tool gave no answer, rather than a counterexample, on a bad netlist in its self-check, so a
  faulty netlist costs CI about ten minutes before it fails.
* The maintenance block clears its one read flag per bank on any done, which is safe only while the analysis and
  the export read one row a bank at a time (Mutant check, survivor 109).
