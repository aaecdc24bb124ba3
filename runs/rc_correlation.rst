Layer RC and stage margin correlation
=====================================

The statement of work asks for two correlation figures on the routed block. The
global-route estimate of the wire delay of every signal net routed over 20 um must
be within 5% of OpenRCX at the median and within 15% at the 95th percentile, and the
routed, extracted setup WNS must be within 25 ps of the global-route WNS. Both are
measured with ``scripts/rc_correlation.tcl`` (an ``estimate`` step on the
global-route database and an ``extract`` step on the final DEF), which calls
``scripts/rc_correlation.py`` for the per-net comparison, and with
``scripts/stage_margin.py``. The reference extraction uses the platform's
``rcx_patterns.rules`` with the kit's own via resistances, so it does not depend
on the table under test.

The wire delay of a net is the Elmore delay from the driver pin to its worst sink,
computed on each SPEF's RC network with the Liberty input capacitance at every
sink. The figure is the absolute relative difference of the two delays.

Stage margin
------------

Measured on the clean route of the full flow (74,356 instances at global route,
no router DRC violation). The global-route figure is the ``worst slack max`` line
of the flow's own ``grt_timing.rpt``, which is the slow corner's, because setup is
never worse at FF. The routed figure is the SS setup WNS on OpenRCX parasitics of
``final.def``::

   stage_margin: global route WNS 43.86 ps (grt_timing.rpt)
   stage_margin: routed WNS 37.63 ps (routed_timing.rpt)
   stage_margin: routed minus global route -6.23 ps (limit 25 ps) PASS

The flow's final report gives 37.19 ps on its own extraction, and the sign-off
run started after this build gave 48.7 ps in func mode at SS, both within 25 ps
of the global-route figure.

``stage_margin.py`` now refuses a report whose first word is not ``grt:`` or
``routed:``, because the estimate step's own report has the same ``worst slack
max`` line and re-times the global route at SS alone, which gave 40.00 ps rather
than the flow's 43.86 ps. That 3.9 ps difference was not traced.

Layer RC
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Route
     - Median
     - 95th percentile
     - Nets
   * - 1. Platform table (``setRC.tcl``)
     - earlier scratch route
     - 18.0%
     - 61.7%
     - 9,770
   * - 2. Table fitted per layer (``layer_rc.tcl``)
     - earlier scratch route
     - 15.8%
     - 48.8%
     - 9,770
   * - 1. Platform table
     - flow
     - 18.3%
     - 77.3%
     - 9,235
   * - 2. Table fitted per layer
     - flow
     - **16.0%**
     - **54.1%**
     - 9,235
   * - 3. Fitted table, global-route layer capacities moved
     - flow, rerouted
     - 16.2%
     - 56.8%
     - 9,240

The best figure is attempt 2 on the flow's route, which still fails both limits.
A scratch global and detailed route of the same clock-tree database with the
flow's settings reproduced it exactly (16.0% and 54.1%, 37.63 ps), so the third
attempt differs from it only by its own change.

Cause
~~~~~

On the flow's route the global-route length is 9.9% longer than the routed length
at the median and 49% longer at the 95th percentile. Per net, the estimated total
resistance is 1.10 times the extracted one at the median (0.84 to 1.48 from the
5th to the 95th percentile) and the wire capacitance 0.92 times (0.76 to 1.19).
The delay error follows the resistance (correlation 0.75 of the logarithms) more
than the length (-0.19). Global routing puts more wire on M2, M3 and M7 and less on
M5 than the router keeps:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Global route (um)
     - 47,529
     - 99,765
     - 100,905
     - 94,934
     - 110,234
     - 71,022
   * - Routed (um)
     - 36,340
     - 72,016
     - 85,607
     - 116,255
     - 108,486
     - 47,757

The extracted capacitance per um of the same layer mix ranges from 0.13 to
0.23 fF/um (5th to 95th percentile), because coupling to neighbouring wires
dominates at this pitch. Isolated port wires (``pt_valid``, ``rst_core_n``,
``ex_data``) have 0.08 to 0.10 fF/um and wires in the dense M5 channels 0.24 to
0.27 fF/um. A table holds one value per layer, so it cannot follow that spread.

To separate the causes, the lumped delay R x (C/2 + pin load) was evaluated with
the best per-layer table that least squares finds for each set of lengths. It
reproduces the measured error closely (12.0% against 16.0% at the median,
correlation 0.85), and the rest is tree shape:

.. list-table::
   :header-rows: 1

   * - Lengths and vias by layer taken from
     - Median
     - 95th percentile
   * - The routed design, exact resistance, table capacitance
     - 7.1%
     - 24.7%
   * - The routed design, table resistance and capacitance
     - 6.8%
     - 24.0%
   * - The global route, table resistance and capacitance
     - 12.4%
     - 44.1%
   * - The current estimate
     - 12.0%
     - 42.1%

Even a global route that matched the routed wires layer by layer would leave
6.8% and 24% with a per-layer table, beyond both limits. Refitting the table with
the global route's own lengths and via counts gains nothing (12.4% against
12.0%), so the table was not changed.

Third attempt
~~~~~~~~~~~~~

The third attempt tried to make global routing assign the layers that the router
keeps, by moving the global-route capacity adjustment from 25% on every layer to
40% on M2 and M3, 30% on M4, 10% on M5, 25% on M6 and 45% on M7. The adjustment
is stored at the floorplan, so the scratch run set it in the global-route hook.
Detailed routing ended with no violation. The layer shares hardly moved (global
over routed length on M5 went from 0.82 to 0.86 and on M7 from 1.49 to 1.43),
because the layers are only 17% to 32% used and no capacity binds. The figure
became slightly worse (16.2% and 56.8%), and the setting was dropped.

Limits and what was not done
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layer RC target fails at 16.0% and 54.1%. What limits it is the coupling
capacitance, which a per-layer table cannot represent (6.8% and 24% even on the
routed geometry), and after it the layer and length scatter between global and
detailed routing. Meeting the target would need an estimate whose capacitance
depends on the local wire density, which global routing knows, or a figure
defined on the stage delay, which damps the wire's share. Neither is offered by
the estimate that the flow uses, and the figure was kept as defined.

Finer global-route cells and a different treatment of the pin-access wiring were
not run. The global-route length tracks the routed length within 6.5% at the
median on two-pin nets already, and the lumped analysis above bounds what either
could gain by the routed-geometry case. No stage delay line was added.

On the layout of the review fixes (run signoff-6, commit 1be6548) the same table gives 16.4% at the median and
54.8% at the 95th percentile, and the stage margin is -3.6 ps.

On the release 5.0 layout (run signoff-17, commit b317f76) the same table gives 13.4% at the median and 48.8% at
the 95th percentile, and the stage margin is -3.86 ps.

On the release 5.1 layout (run signoff-18, commit 80c7a18) the same table gives 16.1% at the median and 52.8% at
the 95th percentile, and the stage margin is -0.07 ps.

On the release 5.2 layout (run signoff-19, commit c8104db) the same table gives 16.0% at the median and 52.7% at
the 95th percentile, and the stage margin is -1.95 ps.
