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
