Review cases DR-15 to DR-18
===========================

A second reading of the plan raised four cases after the first full layout. Each was turned into a directed
test and run on the design as it stood at commit 1eeb8db (the frozen RTL) before anything was changed. Three
failed and were fixed at the cause. The fourth passed as stated, but the bench written for it found a related
fault, which was fixed too. The testbench runs are described in tb/README.rst, and the crossing bench in
tests/cdc/README.rst.

.. list-table::
   :header-rows: 1

   * - Case
     - Test
     - Frozen RTL
     - After the fix
   * - DR-15, analysis reads starved by hits
     - ``test=bank_pair`` (leaves 0 and 4 in alternation)
     - pass
     - pass
   * -
     - ``test=analysis_guard`` (node 4 crosses while nodes 8 and 12 take the hits)
     - FAIL
     - pass
   * - DR-16, tile start before ingest opens
     - ``test=tile_start``, handshake sweep against the first beat
     - FAIL
     - pass
   * - DR-17, tile cut by a core reset
     - ``test=reset_discard``
     - FAIL, second variant passed
     - pass
   * - DR-18, AHB reset during a send
     - ``tests/cdc/run.sh``, hresetn and core reset alone
     - pass
     - pass
   * -
     - ``tests/cdc/run.sh``, both resets released together
     - FAIL on every seed
     - pass

DR-15
-----

Nodes 0 and 4 are rows 0 and 1 of moment bank 0. In alternation at full rate the bank's port is never free,
but the write-back register always holds one of the two rows, and a maintenance read of that row is answered
from the register. Both leaves split with 209 and 459 points held, against a bound of 828 points. A third row
shows the fault. With node 0 split into block 1, nodes 8 and 12 (rows 2 and 3) took back-to-back hits while
node 4 crossed the threshold:

.. code-block:: text

   node 4 did not split in the 3003 beats after its crossing
   node 4: found 1 count 64 internal 0 analyzed 1 pending 0, expected a split at 64

The analysis had taken node 4, and its moment read was served only when the stream stopped, so the split was
skipped at the end of the tile. A maintenance read that has waited 16 cycles now holds off hit reads of its
bank. Node 4's split then showed in CORE_STATUS 623 cycles after its crossing beat, with 2,692 beats still to
come.

DR-16
-----

The active set was copied at the end of INIT, before ingest opened, so a set committed after pt_ready rose went
to the tile after next:

.. code-block:: text

   first tile after a commit at power-up: tile ran on the set with origin 0, not 4096
   tile after a commit between tiles: tile ran on the set with origin 0, not 4096

The active set now follows the pending set until the first beat of the tile is taken. In the handshake sweep a
first beat taken up to 7 cycles after the COMMIT write ran on the old set, and from 8 cycles on the new one. A
tile whose first beat was sent after COMMIT [0] read 0 ran on the new set in every trial.

DR-17
-----

With a core reset after 6,004 beats of a 10,000-beat tile and the source running on, the frozen RTL exported
the remaining 3,996 beats as a tile of their own:

.. code-block:: text

   a tile was exported that the bench did not end
   2 tiles exported after the reset, expected the following tile alone

pt_data bit 50 now marks a tile's first beat, and ingest discards beats between tiles until one carries it.
The 3,996 beats are discarded and the next tile is exported alone. A reset 0, 3 or 40 cycles after a tile's
last beat, or in its export, passed before and after, because the following tile begins with a flagged beat.

DR-18
-----

The held set in the AHB slave has no reset and is loaded only when a send starts outside reset, so an AHB reset
at the edge of a COMMIT cannot move it. The crossing bench confirms this over 5 seeds. Its sweep of both resets
released within about three hclk cycles failed on every seed:

.. code-block:: text

   held set moved from 0000000000000004040 to 0000000000009004040 while the core could sample it
   mixed set at the core: took 0000020700000004021, last held sets 0000000000000004040 and 0000bf0700000004023

The slave's synchronizer of the core reset flag was reset by hresetn, so the slave left its reset unaware of a
core reset in progress. It started a send, parked the toggle when the flag arrived, and started the next send
on a two-cycle-old acknowledge while the core took the park as a send. The synchronizer now runs through the
AHB reset. A mutant whose held set is reset by hresetn fails on all 5 seeds.

Cost
----

The fixes add 62 registers (the read-wait counters of the twelve slices, the ingest's tile flag and a
tile-control state). Synthesis gave 59,319 cells against 59,540 at the freeze, with the same core. The trial
layout of the fixed RTL met setup by 40.5 ps and hold by 5.7 ps in the flow's own final report (run
trial-review).

The first whole sign-off of the fixed RTL (run signoff-5) failed two items that the RTL did not cause.
Global-route repair had merged the inverter behind pt_data[40] and pt_data[41] into an AO22, so those ports met
logic, and the eigen unit's gated clock tree arrived about 35 ps early, which put the project's skew figure at
72.4 ps against 60. The flow now keeps the cells next to the ports and adds a buffer ahead of the clock gate.
The recorded sign-off (run signoff-6) then passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (signoff-4)
     - Review fixes (signoff-6)
   * - Setup, func at SS
     - +48.7 ps
     - +53.0 ps
   * - Hold, worst mode and corner
     - +6.9 ps
     - +4.5 ps (shift, FF)
   * - clk_core insertion and skew at SS (project script)
     - 310 and 49.5 ps
     - 309.3 and 45.6 ps
   * - Placed instances after detailed placement
     - 71,159
     - 70,837
   * - SLVT share
     - 6.54%
     - 7.90%
   * - Power at TT
     - 134.64 mW
     - 134.68 mW

Hold lost 2.4 ps. The worst hold path is a scan shift path at FF, and the flow repairs hold before routing,
so the routed figure depends on the estimate's error on that net.

Mutants
-------

The mutant check on the fixed RTL caught 28 of 30 mutants (93.3%) and 17 of 20 in control logic (85%), against
95% at the freeze. Two new control survivors could be reached from the ports and got tests, after which
control logic was back at 19 of 20 (95%). The record is in runs/mutants.rst.
