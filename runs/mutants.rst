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

Survivor 109: a proof of safety
-------------------------------

Mutant 109 holds ``done_count_q[bank] == 2'd2`` at 1 for bank 2, so the split allocator leaves its zero-write
state when banks 0, 1 and 3 have counted both zero writes, whatever bank 2 has done.

No test was added, because no scenario that the specification allows gives a wrong result. Count the cycles from
the child write, which starts the zero writes. No read is held in a bank then, because the analysis commits only
after its rows have arrived and the export never overlaps the allocator, so every bank takes its first zero write
at once. By the specification (Worsted-OMB specification, Moment banks) a zero write waits at most one cycle for a
write-back, and the cycle after that write-back the add stage holds no fresh read data, so it cannot wait twice.
Each bank's second zero write therefore reaches its SRAM 3 to 5 cycles after the child write, while the other
banks' counts reach two no earlier than cycle 5, so the mutant writes the parent at cycle 6 at the earliest and
goes idle at cycle 7. Stalls from hits, back-pressure on the export stream, a core reset (which clears the
allocator and the banks together) and a split right after another do not change this order. What the mutant changes
is the cycle of the parent write and of ``done``, by this count at most two cycles earlier, which moves only the
points in flight that the interface reference leaves free to land at the parent or at a child (Worsted-OMB ports
and registers, Ordering and races).

In copies of the RTL outside the repository the early exit was not seen in simulation. A line printed at every exit
of the zero-write state in the mutant showed bank 2 with both zero writes counted in all 1,239 exits of the twelve
runs of ``tests/run_bench.sh`` (694 splits, 545 tree resets), and in the original, a line with the earlier record's
condition printed nothing in ``test=reset_discard,resets,reset_sets,reset_hold +seed=2`` under the simulator of
``tools/sim.sh``. The earlier record's two sightings were therefore not reproduced. The proof's cover below does
reach the early exit.

``tests/mutants/prove_split_zero.sh`` proves the safety with SymbiYosys. ``tests/mutants/split_zero_check.sv``
joins the allocator, the maintenance block and the twelve moment slices, with hits, reads, commits, resets and
SRAM read data as free inputs (limits in ``tests/mutants/README.rst``), and asserts for every slice:

* When the parent entry is written as internal, both child rows hold a zero word written since the child write,
  and no zero write is still held.
* A tree reset ends the same way for block 0.
* While the allocator is idle, no zero write is held or reaches the SRAM, so no late done can enter the next
  count.
* A zero write never meets a hit in the slice on its row (the slice's ``zero_row_free``).

The same check is proved on the original and on the mutant, by k-induction of depth 14, and a cover must reach a
parent write made while bank 2 has counted fewer than two zero writes. The run exited 0 in 2 min 12 s on 4
cores:

.. code-block:: text

   [proof_reach] summary:   reached cover statement omb_split_zero_check._witness_.check_4469 at split_zero_check.sv:423.5-423.64 step 17
   [proof_changed] summary: successful proof by k-induction.
   [proof_changed] DONE (PASS, rc=0)
   [proof_original] summary: successful proof by k-induction.
   [proof_original] DONE (PASS, rc=0)
   prove_split_zero: PASS

In the cover's trace bank 2's second zero write waits once and reaches the SRAM 5 cycles after the child write,
the parent is written at cycle 6, and bank 2 has counted one zero write. On a bad input, the state left after the
first zero write of every bank (``done_count_q[bank] >= 2'd1``), the script exited 1 in 2 min 22 s:

.. code-block:: text

   [proof_changed] summary:   failed assertion omb_split_zero_check._witness_.check_1332 at split_zero_check.sv:390.11-390.28 step 12
   [proof_changed] DONE (FAIL, rc=2)
   [proof_original] DONE (PASS, rc=0)
   prove_split_zero: the changed allocator is not proved
   prove_split_zero: FAIL

The failed assertions are those of the parent write, on the cleared rows and on the held zero write.

.. list-table::
   :header-rows: 1

   * - Allocator
     - Proof
     - Cover of the early parent write
   * - Original
     - passes, 131 s
     - not run (the original cannot reach it)
   * - Mutant 109
     - passes, 114 s
     - reached at step 17
   * - First zero write only (bad input)
     - fails at step 12
     - not run

The proof shows the mutant safe, not equivalent: its parent write and ``done`` may come earlier than the
original's. It holds under the limits of the check, which stand for the pointer side (a point reaches a child only
after its parent is published), the analysis and the export. The lanes, the crossbar and those units are not in the
check, and the SRAM contents are not held, only the writes at its port. It also passes when only bank 0 is counted
(``bank != 0`` in place of ``bank == 2``, exit 0 in 2 min 36 s), so the proof rests on the lockstep of the banks
and the one-cycle wait, not on the four counts. A change that lets one bank's zero write wait longer, such as a
second reason to defer it, would need the proof run again.

The proof also brought out a weakness of the maintenance block, listed here and not changed. Its ``read_wait_q``
flag, one bit a bank, is cleared by the done of an earlier read even when a new read of that bank is already in
flight. This is harmless today because the analysis and the export read one row a bank at a time, which the
check assumes (no read is issued while one is held). A unit that pipelined its reads would break it.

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

109 is now proved safe by ``tests/mutants/prove_split_zero.sh`` (above), not caught, so the catch count stays
at 29 of 30. The sign-off's own mutant check was not run again after the proof was added, and it still counts 109
as a survivor.

Release 3.0
-----------

The pipelining for 1.2 GHz changed the RTL and with it sign-off's draw. On the release 3.0 RTL (run signoff-13)
the check caught 28 of 30 over all modules (93.3%, one more proved equivalent by sign-off and one set aside) and 18
of 20 in control logic (90%, two proved equivalent). The survivors of the draw on the integrated RTL (run trial-t2,
the same RTL) are:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Test that catches it
   * - 5
     - ``g_lane[2].u_lane.req_slot[5]`` held at 0 in the waiting flags: a refused port 1 point is offered a cycle
       late, which only costs speed
     - ``tests/lanes/run.sh``, every lane against a reference lane of the Descent pipeline section, cycle by cycle
   * - 30
     - ``add_valid`` held at 1 in the forwarding term of one slice: no forwarding from the write-back register
     - ``tests/mutants/forward_port.sh``
   * - 93
     - the write-back register's row never loaded in one slice
     - ``tests/mutants/forward_port.sh``
   * - 102
     - ten bits of the sum loaded into the write-back register in every cycle
     - ``tests/mutants/forward_port.sh``

Both tests run in CI. Sign-off's check counts only benches of the block's top, so it still lists the four, and
its bar is met without them. The change of release 2.1's mutant 109 is no longer in the draw, and
``tests/mutants/prove_split_zero.sh`` no longer proves it safe against the moment slices' registered port (listed
in signoff/pending); the unchanged allocator is still proved.

Release 4.0
-----------

Sign-off's draw of the gated RTL (run front40, commit ec2421c) caught 25 of 30 mutants, 83.3% against the bar of
85%, with one proved equivalent and one set aside. Each survivor got a test:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Survivor
     - Change
     - Test that catches it
   * - 3
     - ``g_lane[2].u_lane.req_slot[5]`` held at 0 in the waiting flags: a refused port 1 point is offered a cycle
       late, which only costs speed (release 3.0's survivor 5)
     - ``tests/lanes/run.sh``
   * - 7
     - bit 2 of RATIO held at 0 in the eigen unit's copy of the active set
     - the directed case ``config_bits`` of the testbench (ratio 0x25, with a leaf whose eigenvalue ratio lies
       where bit 2 decides the analysis): 6 checks fail
   * - 15
     - bit 26 of the AHB held set (bit 2 of SHIFT) held at 0
     - the directed case ``config_bits`` (shift 5): 5 checks fail
   * - 21
     - the test enable of a moment slice's add gate held at 1, so the gate passes every edge, which costs only
       power
     - ``tests/gates/gates_closed.sh``, whose check bound into every gate holds the test enable low outside
       shift
   * - 29
     - ``add_valid`` held at 1 in the forwarding term of one slice: no forwarding from the write-back register
       (release 3.0's survivor 30)
     - ``tests/mutants/forward_port.sh``

Before this release no directed case used bits 2 and 3 of SHIFT, the low bits of RATIO or most bits of
THRESHOLD, so a stuck configuration bit could pass the testbench. ``config_bits`` is generated by the model like
every case and runs in the directed run of the testbench, so sign-off's own check counts survivors 7 and 15 as
caught from commit 202a89e on. Survivor 21 belongs to a class that the clock gating brings: a gate held open
changes no port, so only a check of the gates can see it.

Release 5.0
-----------

Sign-off's draw on the release 5.0 RTL (the front checks in main at commit 8e6399c, 656 s) passed at the bar,
with 24 mutants set aside by rule and redrawn and three survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Caught by
   * - 3
     - a lane's req_slot[5] held at 0 in its waiting term
     - ``tests/lanes/run.sh``, as in release 4.0
   * - 21
     - a clock gate's test enable held at 1, which costs only power
     - ``tests/gates/gates_closed.sh``, as in release 4.0
   * - 107
     - ``fetch_read`` of one moment slice held at 1, so its read data gate passes every edge, which costs only
       power
     - the moment-window bench, which now fails a read data gate that opens without an SRAM read in the cycle
       before (broken copy rdata_gate_open, caught in 3 s)

Sign-off counts only the benches of the block's top, so it still lists all three as survivors.

Release 5.1
-----------

Sign-off's draw on the release 5.1 RTL (run signoff-18 at commit 80c7a18) passed at the bar with 27 of 30 caught
over all modules (90.0%, against 85%) and 19 of 20 in control logic (95.0%, against 70%), with 24 mutants set
aside by rule and redrawn. Survivors 3, 21 and 107 are release 5.0's and are caught as listed there. The new one
lies in the in-reset flag of the AHB slave:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Caught by
   * - 15
     - the in-reset flag's set term ``core_reset_in_hrst || core_rst_sync`` held at 0, so a core reset that
       begins and ends inside an AHB reset leaves STATUS [0] clear, as in release 5.0
     - ``tests/cdc/run.sh``, whose second copy of the slave is this mutant, made by script: 320 of 640 first
       reads of STATUS after hresetn miss the core reset on each of five seeds

The locked testbench resets both sides in its resets test but does not judge STATUS [0] after both resets, and
it stays as it is, so sign-off counts survivor 15 as a survivor.

Release 5.2
-----------

Sign-off's draw on the release 5.2 RTL (run signoff-19 at commit c8104db) passed at the bar with 27 of 30 caught
over all modules (90.0%, against 85%) and 19 of 20 in control logic (95.0%, against 70%), with 24 mutants set
aside by rule and redrawn. The survivors are release 5.1's, 3, 15, 21 and 107, and each is caught in CI as listed
above. Survivor 15 is the in-reset flag's set term held at 0, which the release 5.2 change left in place.

No drawn mutant fell in the changed term of STATUS [0]. The crossing bench's run script makes two copies of the
slave that change it: release 5.1's term, where the in-reset flag beats the write of 1, and a term where the write
of 1 also clears the bit while the core is in reset. Each fails on all five seeds (run cdc-52). The locked
testbench does not write STATUS in the first transfer after hresetn, so sign-off could not catch either.
