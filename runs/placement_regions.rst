Placement by the data flow
==========================

Release 2.0 places the registers behind the ports by their pins and could
also fence the lanes and the pointer crossbar into the pointer cluster. The
fence was judged by placing the release 2.0 netlist twice with the same
settings, once with the fence (run place-fence-1, ``LANE_REGION=1``) and once
without it (run place-free-1, ``LANE_REGION=0``). Both runs had the port
registers, the spare islands and the released pins, both were built with the
flow of commit a306068 on 4 threads, and both went through routing, the
post-route stage and the final report. The layout without the
fence is the one that release 2.0 keeps.

The region is the 16 um gap between the pointer macro rows and the 14 um
channel of each pair, clear of the halos: 2,359 um^2 in five boxes. The
region step found 1,689 registers and 7,576 gates of the lanes and the
crossbar (1,329 um^2), which need 1,955 um^2 at the placement density of
0.68, so the released macro places hold the region. The fence applies to
global placement only.

Unit groups
-----------

The groups are those of the flow's unit report (``flow/report_units.tcl``),
read by ``scripts/timing_triage.py --units``: paths from the ``pt_`` ports,
into the pointer macros (grant cycle), out of them (read cycle), into and out
of the leaf router's registers, and into the moment slices and their macros.
Each figure is the worst setup slack at SS, in ps.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13

   * - Group
     - Global route, fence
     - Global route, free
     - Routed, fence
     - Routed, free
   * - ``pt_`` inputs
     - 67.2
     - 53.4
     - 59.2
     - 43.6
   * - Grant cycle
     - 153.5
     - 142.1
     - 126.3
     - 133.3
   * - Read cycle
     - 274.3
     - 234.1
     - 262.9
     - 223.0
   * - Leaf router
     - 126.8
     - 136.7
     - 99.5
     - 133.1
   * - Moment slices
     - 42.1
     - 81.0
     - 29.0
     - 75.0
   * - Every endpoint
     - 41.8
     - 47.2
     - 29.0
     - 43.6

The loss in the moment slices is not one path. At global route 120 slice
endpoints are under 100 ps with the fence and 5 without it, and the first
percentile of the group is 103.9 ps against 133.0 ps. Sign-off's timing of
both routed layouts (``signoff run --only slack,power``, runs
place-fence-signoff and place-free-signoff) agrees: func at SS has its worst
path in slice 2.1 at +43.4 ps with the fence, and in the ``pt_`` inputs at
+48.0 ps without it, where the worst slice path has +82.5 ps.

.. code-block:: text

   fence  u_slice_2_1  u_slice_2_1  617 paths  worst 43.4  cell 818.2  g_mom_bank[2].g_slice[1].u_slice.add_term[23]
   free   pt_*         u_ingest      54 paths  worst 48.0  cell 425.4  u_ingest.beat_y[13]
   free   u_slice_3_1  u_slice_3_1  598 paths  worst 82.5             g_mom_bank[3].g_slice[1].u_slice.add_term[65]

Wires, congestion and power
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Fence
     - Free
   * - Routed wire of the ``pt_`` nets (``scripts/net_lengths.py``)
     - 603 um
     - 370 um
   * - Routed wire at the pointer macros, with repeaters
     - 52,900 um
     - 45,606 um
   * - Routed wire of the leaf router's nets
     - 23,818 um
     - 21,447 um
   * - Routed wire, all nets
     - 744,778 um
     - 700,474 um
   * - Global route, tracks over the adjusted capacity after repair
     - 685 on 652 edges
     - 103 on 102 edges
   * - Global route, edges short of tracks
     - 0
     - 0
   * - Post-route stage, cells added and resized
     - 589, 40
     - 837, 66
   * - Hold at FF, sign-off
     - +14.5 ps
     - +14.3 ps
   * - Power at TT, sign-off
     - 135.08 mW
     - 135.13 mW
   * - Lanes and crossbar in the region, routed (floorplan check)
     - 9,455 of 9,717
     - 5,450 of 9,928
   * - Wires from a pointer macro to a lane or crossbar cell that leave the cluster
     - 0 of 138
     - 64 of 136

The fence's congestion lies over and just above the upper pointer row (x 100
to 160 um, y 40 to 100 um), where 1,000 of the 1,457 tracks of the first
global route stood. The macros block M1 to M4, so the lanes' request and hit
wiring can leave a packed cluster only over the macros on M5 to M7 or past
the ends of the gap, and it meets the moment slices of banks 1 and 2 there,
whose logic stands at the mouths of their channels. Without the fence the
lanes spread along the west and south sides of the cluster, where their
wiring has the full stack.

Decision
--------

The fence gains only where slack is plentiful (read and grant cycles above
120 ps) and on the ``pt_`` inputs, and it loses on the block's worst paths in
the moment slices and on the leaf router, with more wire and almost seven times the
congestion. Release 2.0 therefore places the lanes without the fence
(``LANE_REGION ?= 0`` in the Makefile), keeps the port-register rule, and the
specification's descent-loop budget is written from the layout as built
(Worsted-OMB specification, Descent pipeline).

The fence was not tried again with wider channels or with the upper row
moved down, because the cause is the wire out of the cluster rather than its
cell density. The region step still writes the members, and the floorplan
check still measures the lanes against the region. Its fenced test fails on
place-fence-1 (301 cells of the routed lanes outside the cluster, mostly
repair buffers that joined no group), which would need a fix before a fence
is used.

Not run
-------

* DRC, LVS, IR drop and the rest of sign-off were not run on either layout of
  this comparison. The whole sign-off ran on the kept layout in the release
  run (runs/release_2.0.rst).
* The fenced layout's hold repair and views were not compared.
