Mutants
=======

The first mutant check (build of commit 6cda9c9) caught 25 of 30 mutants over all modules, one short of the 85%
bar, and 18 of 20 in control logic. Each survivor got a better test, written from the specification, without a
change to the RTL.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Test added
     - Result
   * - 8
     - ``u_pending.words_above[13]`` stuck at 1
     - ``test=crossings``: nodes 447, 448 and 416 cross in turn, and their children must take blocks 57, 58, 59
     - caught (node 448 got block 59)
   * - 20
     - normalization constant bit 3 inverted
     - directed case ``wide_spread``: eight clouds whose scatter matrix tops bits 30 to 37
     - caught (beat 8 differs from the model)
   * - 30
     - bank 0 slice A forward select stuck
     - ``test=bank_rates``: alternation on nodes 0 and 4 in bank 0 during four splits' zero writes, exact sums
     - caught
   * - 91 (control)
     - lane 1 ``entry_internal`` stuck at 1 in the leaf logic
     - ``test=bank_rates``: lane latency of one and two deep points, equal in every lane
     - caught (44 cycles against 43)
   * - 4
     - lane 4's second port may offer the first port's bank
     - none reaches it: the workload falls from 656.6 to 627.0 points per 1,000 cycles, still above the stated 625
     - survives
   * - 11
     - eigen multiplier ``two`` term stuck
     - none: the term is used only where ``one`` wins the digit mux, so the mutant looks equivalent
     - survives
   * - 108 (control)
     - ``all_zeroed`` ignores bank 2
     - none: a zero write is at most one cycle late, and a point needs about eight cycles after the parent write
       to reach a child row
     - survives

After the tests were added (commit of the mutant tests), the check caught 28 of 30 over all modules (93.3%) and
19 of 20 in control logic (95%). Coverage reached 99.2% of lines and 98.4% of branches. Survivors 11 and 108
rest on reasoning, not on a proof that the sign-off command completed.

Review fixes
------------

The RTL changes for DR-15 to DR-18 moved the mutant draw. On commit 0c0f0ac the check caught 28 of 30 (93.3%)
and 17 of 20 in control logic (85%). Two of the control survivors could be reached from the ports and got
tests:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Test added
     - Result
   * - 97 (control)
     - slice B of moment bank 1 clears its read-wait counter to 4, so it holds off hit reads 4 cycles before
       slices A and C
     - ``test=analysis_guard`` starves an analysis read on each moment bank in turn and checks the ten sums of
       the four nodes exactly
     - caught (xy of nodes 9 and 13 too large)
   * - 107 (control)
     - the AHB slave's send toggle inverted, so the core takes the old held set first after a core reset
     - ``test=reset_sets``: a probe tile's first beat waits at the port while ingest opens, after a core reset
       with uncommitted staging writes and after both resets
     - caught in 8 of 10 rounds on seed 1 and 9 of 10 on seed 2
   * - 109 (control)
     - ``all_zeroed`` ignores one bank, as survivor 108 before
     - none, for the reason given for 108
     - survives

With the tests (commit 1be6548) the check caught 28 of 30 (93.3%) and 19 of 20 in control logic (95%), with
survivors 4, 11 and 109. Coverage stayed at 99.2% of lines and 98.3% of branches. Survivor 107 is caught by a
race between the old set's arrival and the opening of ingest, so a change that lengthens initialization
could hide it again.

Survivor 4: both ports of each lane
-----------------------------------

Mutant 4 inverts ``|(first & same_bank[i])`` in ``other_bank`` of slot 0 of lane 4, so that the point in slot 0
can be offered on the second request port only on the first port's bank. The specification (Worsted-OMB
specification, Descent pipeline) has a lane offer its two oldest waiting points whose banks differ, one on each
port, and a level take three cycles when the bank is free. The workload's rate could not show the loss, and the
lane latency runs never put two points of one lane on different banks in one cycle.

.. list-table::
   :header-rows: 1

   * - Test added
     - Mutant 4
     - Original
   * - ``test=lane_ports``, chained onto ``bank_rates``: for each of the four slots of each lane, a deep point D
       in that slot, in a tile where an older deep point of the lane waits in the same cycles on another bank and
       in a tile with the same points where none does. Both tiles must take as many cycles from the last beat to
       the first export beat.
     - caught: ``lane ports, lane 3 of the run, slot 0: 45 cycles to drain with an older point on another bank
       beside D, 43 with D alone`` (the run of the check, repeated from its ``.log.cmd``; lane 3 of the run is
       lane 4 after the points of ``bank_rates``)
     - passes: 43 cycles in both tiles for all 20 slots

Before the check, the same inversion was put in each of the 20 slots in turn, in a copy of the RTL outside the
repository, and ``test=lane_ports`` alone failed every time (44 or 45 cycles against 43). The slots and gaps were
first worked out with a small cycle model of the lane's three-cycle levels, also outside the repository; the runs
above are what confirms them.

Survivor 11: a proof of equivalence
-----------------------------------

Mutant 11 holds ``~digits_next[0]`` at 1 in the term ``two`` of the eigen unit's multiply-accumulate, so that
``two`` also rises for the digit bits 101. That digit is -1: ``one`` is 1 there, wins the magnitude mux, and is
registered from the same ``digits_next`` in the same cycle, so ``two`` is never used where it changed.

``tests/mutants/prove_mac.sh`` proves the changed module equal to the original at its ports with SymbiYosys: a
miter gives both copies the same inputs and one common start state (any state; the module has no reset), asserts
that ``acc``, its only output, is equal in every cycle, and asserts that every register but ``two`` equals its copy,
which is proved as well and gives the induction its hypothesis. k-induction of depth 4, on the parameters of the
eigen unit's instance (57 and 28 bits). The run on mutant 11 exited 0 in 3 s:

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   prove_mac: PASS

On a bad input, ``digits_next[2]`` held at 1 in the same term, which makes ``two`` rise on the digit bits 000 and
adds twice the multiplicand for a zero digit, the script exited 1:

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned FAIL for basecase
   summary:   failed assertion omb_eigen_mac_miter._witness_.check_106 at eigen_mac_miter.sv:49.5-49.38 step 2
   DONE (FAIL, rc=2)
   prove_mac: FAIL

The failed assertion is the one on ``acc``. A change of the operand shift was also seen to fail, on the assertion
of ``operand``, which shows that the miter reads both copies' registers.

The proof covers the module. The design holds one instance of it (``u_control.u_eigen.u_mac``) and the rest of
the RTL is the same, so the design's outputs follow; no check of the whole design was run. The sign-off check's
own proof of this mutant stays undecided: in the last run its log says ``No output failed in 7 frames`` and
``Reached limit on the number of timeframes (8)``, and in the run before it was empty. The check therefore still
counts 11 as a survivor.

Survivor 109: neither a test nor a proof
----------------------------------------

Mutant 109 holds ``done_count_q[bank] == 2'd2`` at 1 for bank 2, so the split allocator leaves its zero-write
state when banks 0, 1 and 3 have done both zero writes, whatever bank 2 has done.

It is not unreachable. In a copy of the RTL outside the repository, a line that printed every cycle in the
zero-write state with banks 0, 1 and 3 done and bank 2 not done printed twice over the twelve runs, both in
``test=reset_discard,resets,reset_sets,reset_hold +seed=2``, for the splits into blocks 4 and 8, each time with one
zero write of bank 2 still to come. In those splits the mutant leaves the state, and writes the parent entry, a
cycle before the original does, so it is not equivalent, and no proof was run.

No test was found either. By the specification (Worsted-OMB specification, Moment banks) a zero write waits at
most one cycle, and a point that reads the parent as internal still needs a pointer read of the child level and
the hit path before it reaches a moment row, several cycles more, so the earlier parent write leaves every row
correct. What it can change is which points in flight are held at the parent, which the interface reference
leaves free (Worsted-OMB ports and registers, Ordering and races). The timing argument is reasoning, not a proof:
no formal property of it was run. 109 stays a survivor.

Mutant 107: a catch without a race
----------------------------------

Mutant 107 inverts the register ``u_ahb.cfg_toggle`` where it is read. While the AHB side sees the core in reset
the toggle that the core sees then rests at 1 instead of 0, so a core leaving reset takes the set held from before
the reset, and the set sent after the reset comes later. ``test=reset_sets`` caught it only when ingest opened
before the second set arrived.

.. list-table::
   :header-rows: 1

   * - Test added
     - Mutant 107
     - Original
   * - ``test=reset_hold``, chained onto both ``resets,reset_sets`` runs: four core resets with an uncommitted
       origin, hclk held low from its first falling edge after the core has left reset, for 64 to 127 clk_core
       cycles. pt_ready must stay low while no set can be sent, and the probe tile must then run on the
       uncommitted origin.
     - caught in every round: ``reset_hold`` alone on seeds 1 to 10 failed 8 checks each, two in each of the four
       rounds, such as ``core reset with hclk held, round 0: pt_ready was high in 11 of the 103 cycles with hclk
       held, before any set could be sent`` and ``round 0: tile ran on the set with origin 0, not 4096``. The
       two chained runs failed 18 checks each, 8 of them in ``reset_hold``.
     - passes on seeds 1 to 10, and in both chained runs

The hold makes the order certain: the AHB side can start the send only after two rising hclk edges have seen the
core's reset flag low, and the hold begins before the second of them, so the outcome does not depend on how long
initialization or the send takes.

Check with these tests
----------------------

With ``lane_ports`` and ``reset_hold`` in the runs, and the RTL and the draw unchanged, the check caught 29 of 30
over all modules (96.7%) and 19 of 20 in control logic (95%). Mutant 4 was caught by
``test=bank_rates,lane_ports`` and mutant 107 by ``test=resets,reset_sets,reset_hold +seed=1``, whose run, repeated
from its ``.log.cmd``, failed 18 checks, 8 of them in ``reset_hold``. The survivors are 11, proved equivalent above at
its module's ports, and 109. The design and bench checks passed before it, with 7.5 s of simulation over the
twelve runs. Coverage was not run again.
