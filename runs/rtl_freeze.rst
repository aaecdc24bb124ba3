RTL freeze
==========

The RTL was frozen at commit 48e4dc6, after the first whole sign-off. The last RTL changes before it came from
reports and failing tests:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 2808f32
     - LANES = 5
     - First synthesis and placement counts (runs/first_synthesis.rst)
   * - 5990d5b
     - Reset synchronizer without the test bypass
     - Global route missed by 125.7 ps on ``rst_core_n`` through the bypass (runs/route_first.rst)
   * - 48e4dc6
     - Address phase reset from ``hresetn`` itself, quiescent bit after eight settled cycles
     - Testbench runs ``test=resets`` and ``test=bank_rates`` failed (DR-7 and the directed-run procedure)

From this commit on, an RTL change needs a reason from a report, a review or a failing test. The changes since the
freeze are:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - c0eb219
     - The synchronizer of the core reset flag on the AHB side is never reset
     - The configuration crossing bench failed with both resets released close together (DR-18,
       tests/cdc/README.rst)
   * - 0c0f0ac
     - Analysis read guard in the moment slices, tile start at the first beat, first-beat flag (pt_data bit 50)
     - Directed runs ``test=analysis_guard``, ``test=tile_start`` and ``test=reset_discard`` failed on the frozen
       RTL (DR-15 to DR-17, runs/review_cases.rst)
   * - d790528
     - ECO 1 merged into rtl/, model/ and tb/: the split allocator's refusal flag for an empty free list, its
       count in tile control and trailer bits [119:112] of the export stream, with the directed cases
       full_refusal_limit, tile_end_analysis and reset_refusals
     - A released ECO is carried in the RTL of the next base. The patches of release 1.1 (runs/eco_1.rst)
       were applied unchanged, so the RTL is that of release 1.1

The core outline stays at the size fixed at the freeze, and ``flow/outline.tcl`` now sets it directly.

Outline
-------

The outline comes from the synthesized area at the freeze, at 62% utilization and 1.6 to 1 with the long side
east-west. ``flow/outline.tcl`` computes it and ``scripts/check_floorplan.py`` holds every layout to it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 59,540 (10,587 registers)
   * - Synthesized cell area, LEF sizes
     - 8,071.4 um2
   * - Macro area (12 x fakeram_256x128, 8 x fakeram7_128x64)
     - 19,743.0 um2
   * - Core
     - 267.948 x 167.670 um (44,926.8 um2), 1.598 to 1
   * - Die
     - 272.268 x 171.990 um (46,827.4 um2)
   * - Utilization at the floorplan
     - 61.9%

The die adds eight rows (2.16 um) on each side of the core to keep the pins clear of the outer rails.
