Reset of the full-refusal count
===============================

Tile control counts the splits refused because no block was free in
``full_refusals`` (8 bits, saturating at 255), which export places in trailer
bits [119:112]. The count is cleared by the core reset and by the tile start,
like the other trailer counts. Because every tile starts with a clear, no
trailer shows a core reset that leaves the count set, so the bench cannot
check that reset at the ports.

The check is therefore placed in ``rtl/omb_tile_ctrl.sv`` as a concurrent
assertion, in the form of ``zero_row_free`` in the moment slice:

.. code-block:: systemverilog

   // check the full-refusal count after a core reset
   full_refusals_reset : assert property (@(posedge clk) $fell(rst) |-> full_refusals == '0);

It requires the count to be 0 in the first cycle after ``rst`` falls. The
testbench is unchanged and still drives and reads the ports alone.

Runs on the RTL
---------------

``BENCH_BUILD=build/bench_checks/bench_good bash tests/run_bench.sh`` built the
bench in 420 s and passed every run of ``design.json`` (12 passed, 0 failed,
23.6 s for the runs, 656.6 points per 1,000 cycles in the workload). The
directed run also passed in the simulator of ``tools/sim.sh``
(``sim_unit_seed``, seed 1) with no assertion message, and the four-state
reset run (``sim_four_state`` with ``tests/xprop/worsted_omb_xprop_tb.sv``)
ended with ``XPROP PASS``. Synthesis with ``tools/synth.tcl`` into
``build/bench_checks/synth`` ignored the assertion and wrote a netlist
byte-identical to the one then in ``build/worsted_omb/synth.v``.

Runs on a bad copy
------------------

``tests/assertions/run_reset_count.sh`` copies the sources into
``build/assertions/reset_count`` and replaces the clear of ``full_refusals`` in
the shared reset branch with ``full_refusals <= tile_start ? '0 :
full_refusals;``. The core reset then keeps the count and the tile start still
clears it, so the trailers stay right. The script then makes the directed run,
which holds ``reset_refusals``. That run failed after 1.7 s, and the script
ended with ``run_reset_count: PASS``. The log holds:

.. code-block:: text

   [83389000] %Error: omb_tile_ctrl.sv:235: Assertion failed in worsted_omb_tb.dut.u_control.u_tile_ctrl.full_refusals_reset: 'assert' failed.

The same edit was placed in ``build/bench_checks/signoff_bad_cfg``, with a copy
of ``design.json`` that names the edited file and a copy of
``signoff/worsted_omb.toml`` that names that design file. ``signoff run
build/bench_checks/signoff_bad_cfg/worsted_omb_bad.toml --only design,bench -j 4
--out build/bench_checks/signoff_bad`` failed the bench, and so sign-off's bench
check does see the assertion:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 92 s
           fail run/test=directed,cases=back_to_back,depth_limit,planar,reset_refusals,single_octant,split_cascade,tile_: %Error: omb_tile_ctrl.sv:235: Assertion failed in worsted_omb_tb.dut.u_control.u_tile_ctrl.full_refusals_reset: 'assert' failed.; ...
   SIGNOFF FAIL worsted_omb_bad (not signed off): 1 passed; failed: bench; ...

The other eleven runs passed on the copy, so no other run resets the core
while the count is above 0.

In the simulator of ``tools/sim.sh`` the directed run on the copy exited 1
with the assertion failed twice, at 23,919 ps (power-up, where the count
starts unknown and the reset no longer clears it) and at 83,388,669 ps
(``reset_refusals``). The bench's own checks passed there, and its last line
was ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Result
   * - ``tests/run_bench.sh``, 12 runs
     - RTL
     - 12 passed, 0 failed
   * - Directed run, simulator of ``tools/sim.sh``
     - RTL
     - ``BENCH PASS``, exit 0
   * - ``tests/assertions/run_reset_count.sh``
     - bad copy
     - directed run failed on ``full_refusals_reset``, script PASS
   * - Sign-off ``design,bench``
     - bad copy
     - bench FAIL, directed run alone, on ``full_refusals_reset``
   * - Directed run, simulator of ``tools/sim.sh``
     - bad copy
     - exit 1, two assertion failures, last line ``BENCH PASS``

The script was also checked on two broken trees under
``build/bench_checks/script_check``. With the clear already changed, so that the
edit finds nothing, it ended with ``the edit did not apply`` and exit 1. With
the assertion made always true, the directed run passed on the copy and the
script ended with ``the run passed on the copy`` and exit 1.

Front checks
------------

``signoff run signoff/worsted_omb.toml --only
lock,design,bench,coverage,mutants -j 6 --out build/bench_checks/signoff_front``
on the RTL with the assertion ended with ``SIGNOFF PARTIAL worsted_omb (not
signed off): 5 passed``. Lock, design, bench, coverage and mutants passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 record
     - This run
   * - Workload, points per 1,000 cycles
     - 656.6
     - 656.6
   * - Coverage, lines
     - 99.2%
     - 99.235% (1,297 of 1,307)
   * - Coverage, branches
     - 98.3%
     - 98.282% (515 of 524)
   * - Mutants caught, all
     - 96.7%
     - 96.667% (29 of 30, mutant 23 set aside and redrawn)
   * - Mutants caught, control
     - 95%
     - 95% (19 of 20, mutant 93 proved equivalent and replaced)
   * - Survivors
     - 11, 109
     - 11, 109

No new mutant survived, so no test was added.

Not checked
-----------

* Sign-off draws its mutants from the RTL without assertions, so the
  assertion adds nothing to the mutant check.
* The directed run stops at the first failed assertion in the bench's build,
  so the cases after ``reset_refusals`` were not run on the bad copy there.
* The assertion checks the count in one cycle after the reset and says
  nothing about the cycles in reset.
* Gate-level simulation, with the assertion absent from the netlists, was not
  run.
