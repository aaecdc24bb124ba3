=============
Design review
=============

The plan was reviewed before design work by readers who had only the
statement of work and the plan. They worked concrete cases through it and
recomputed its budgets, and every finding below comes with the case that
fails. The fixes are part of the specification (doc/plan.rst) and the
interface reference (doc/interface.rst). Runs named ``test=...`` are runs of
the testbench, selected by that plusarg. Findings DR-15 to DR-18 came from a
second reading of the plan against the statement of work, after the first
full layout. Each was run as a directed test on the design as it then stood,
and the last column says what that run showed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A region eight levels deep is at most a level-5 cube, so its points
       share the nodes of levels 1 to 5. With one octant twice among them,
       one pointer bank serves 2.375 reads per point and the block is held to
       0.421 points per cycle against the rated 0.5.
     - Serious
     - The rating is measured on eight level-6 cubes whose octants differ at
       every level, and the specification states the bound 1/L for other
       regions. A cache of internal entries was not adopted, because it breaks
       one pointer read per level.
     - test=workload against the throughput limit, test=bank_rates against
       the bound
   * - DR-2
     - Hits to distinct nodes of one moment bank in successive cycles need a
       write and a read on the single SRAM port in one cycle.
     - Serious
     - Fixed port order (zero writes, write-backs, hit reads, maintenance
       reads), same-leaf forwarding, and stated rates of one update per two
       cycles for distinct leaves and one per cycle on one leaf. A write-back
       whose new sum is due goes ahead of a zero write, which then waits one
       cycle.
     - test=bank_rates
   * - DR-3
     - A leaf that gets 65,536 points wraps its count to 0, crosses the
       threshold again and is analyzed on wrong sums.
     - Serious
     - The count saturates at 65,535, further hits are dropped and counted,
       and the widths hold 65,535 points anywhere in the tile.
     - test=saturation
   * - DR-4
     - In the workload, leaves cross the threshold faster than the eigen unit
       analyzes them. A full request queue either loses analyses or stalls
       the moment banks, which can deadlock against the eigen reads.
     - Serious
     - A 1,024-bit pending vector replaces the queue, and nothing stalls on
       analysis.
     - test=crossings, test=workload
   * - DR-5
     - In a short tile, export starts while an analysis is in progress, and
       its split lands in the next tile on a fresh free list.
     - Serious
     - Export waits for the analysis in progress and skips its split, and
       nodes not yet analyzed are exported flagged as pending.
     - test=crossings (back-to-back tiles)
   * - DR-6
     - A configuration write whose toggle flips during a core reset is lost,
       and a tile start between the two writes of an origin gives a mixed
       origin that drops every point.
     - Serious
     - Staging registers and a COMMIT register send one complete set, which
       the core applies when it takes the first beat of the next tile. The set is sent again after
       either reset, and pt_ready stays low until it has arrived.
     - test=handshake (seeds 1 and 2)
   * - DR-7
     - Behind a three-flop synchronizer the slave is still in reset at the
       master's first address phase, so a write is dropped with an OKAY
       response.
     - Serious
     - hresetn releases synchronously to hclk and is timed as an AHB input.
       It is registered once for the register file and the synchronizers,
       while the address phase resets from the pin, so a transfer sampled on
       the first edge that sees hresetn high is taken. hreadyout is always
       high.
     - test=resets (seeds 1 and 2), and the power-up of every run
   * - DR-8
     - A 3 ns budget on scan_out against the 937.5 ps clock fails setup by
       about 2.4 ns in func and capture.
     - Serious
     - scan_in and scan_out are false paths at the ports in func and capture,
       with the reason written in the constraints, and carry 30% of 10 ns in
       shift.
     - The early sign-off and the full sign-off run, in all three modes
   * - DR-9
     - At 9,500 um^2 of cells the core is 172 um high, and two rows of 84 um
       moment macros need 168 um before halos and tap rows.
     - Serious
     - The moment macros stand in one row along the north edge, with the
       logic in a band below that keeps at least 75 um (82.3 um as built).
     - The floorplan check, and the first placed run
   * - DR-10
     - About 72,000 synthesized cells and 9,000 taps spend the planned 80,000
       instances before repair and the hold buffers on 2,240 SRAM inputs.
     - Serious
     - The placed count is defined (after detailed placement, cells and taps,
       no fill), and LANES is chosen from the first synthesis and placement.
       The units came out smaller than estimated, so LANES = 5 places 72,198
       instances and the block stays below 80,000 without added logic.
     - The record of the first synthesis and placement in runs/
   * - DR-11
     - Timed from the ideal edge, 470 ps out of the export port leaves nothing
       at 380 ps of insertion delay.
     - Minor
     - Does not stand, because port budgets count from the mean clock
       arrival, where insertion cancels. Outputs are driven straight from
       registers placed at the mean arrival.
     - Port skew and slack of the ``ex_`` and ``pt_`` ports in the sign-off run
   * - DR-12
     - A core reset during export drops ex_valid without ex_last, and the
       next tile joins the same DMA packet.
     - Minor
     - A sticky core-reset bit in STATUS, and the integration notes tell you
       to flush the DMA channel after a core reset.
     - test=resets (seeds 1 and 2, a core reset in mid-export)
   * - DR-13
     - T points on one quantized position give M = 0, and 0 >= r x 0 passes
       the ratio test, so such spots use up the free list.
     - Minor
     - A split needs lambda_max above 0, and the normalization is defined for
       M = 0.
     - test=saturation (identical points), test=directed (case zero_spread)
   * - DR-14
     - The statement of work asks for one moment updater per lane, and the
       design has one per moment bank.
     - Minor
     - Recorded as a deviation in the specification, with its reason.
     - The specification
   * - DR-15
     - Eigen reads rank below hits on a moment bank's port. Hits to distinct
       rows of one bank at full rate leave the port no free cycle, so an
       analysis of that bank waits for the rest of the tile and no node
       splits. The case as stated (leaves 0 and 4 in alternation) passed,
       because a read of the row in the write-back register is answered from
       it. A third row of the bank (node 4 while nodes 8 and 12 take the
       hits) was never analyzed before the tile ended.
     - Serious
     - A maintenance read that has waited 16 cycles holds off new hit reads
       of its bank until it has been served.
     - test=bank_pair (passed before and after), test=analysis_guard (failed
       before the fix, passes)
   * - DR-16
     - The tile start was the end of INIT, before ingest opens. Software that
       commits a set and then sends the tile gets the previous set, so every
       tile runs on the set meant for the one before.
     - Serious
     - A tile starts when its first beat is taken and runs on the set held
       then. COMMIT [0] reads 0 once the core holds the set, and the
       integration notes tell you to wait for it before the first beat.
     - test=tile_start and the handshake sweep (failed before the fix, pass)
   * - DR-17
     - A core reset in mid-tile leaves the source running, and the rest of
       the interrupted tile is exported as a tile of its own with a normal
       trailer.
     - Serious
     - pt_data bit 50 marks the first beat of a tile. Between tiles and after
       a core reset, ingest discards beats until one carries it.
     - test=reset_discard (failed before the fix, passes)
   * - DR-18
     - An AHB reset registered at the edge of a COMMIT returns the held set
       to its reset values while the core samples it, so the core takes a
       mix of two sets.
     - Serious
     - Does not stand as stated, because the held set has no reset and
       changes only when a send starts outside reset. The bench written for
       it found a related fault. With both resets released within a few
       hclk cycles, the slave left its reset blind to the core reset, started
       a send, then parked the toggle, which the core took as a second send
       while the next set was loading. The synchronizer of the core reset
       now stays out of the AHB reset.
     - tests/cdc/run.sh (the case passed before the fix, the sweep of both
       resets failed, and both pass now, with a mutant caught)

ECO 1 review
============

The ECO 1 part of the plan (release 1.1, the count of splits refused for
lack of a free block) was read once against the statement of work, the plan
and the release 1.0 documents, RTL and scripts. Runs named eco1-... are rows
of runs/runs.csv, and the record of the ECO is runs/eco_1.rst. The ECO's
files named below (eco/) are those of commit 6d8d9a7; release 2.0 carries
the ECO in its RTL and no longer has them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - ER-1
     - The release's post-route stage (flow/eco.tcl) repairs the whole
       block. Release 1.0 meets its 10 ps hold trigger by 0.06 ps, so any
       new hop would make it pad every end, about 330 buffers a picosecond,
       and resize start cells that it leaves free to move. It also lists its
       changes after the patch is in, so it never places or routes the
       patch.
     - Serious
     - The ECO has its own script, eco/place_route.tcl. It locks every
       start cell for the whole session, takes the fillers out, places only
       the patch, repairs only the patch's own ends (setup by resizing and
       buffering patch cells, hold by a buffer in front of the end), routes
       the nets that changed incrementally and fills again. flow/eco.tcl is
       unchanged and still builds release 1.0.
     - The ECO configuration's frozen check (pins, pin order, outline,
       placement, clock tree) and its goals in run signoff-9: 0 cells moved,
       18 removed, 131 added, 327 nets rerouted; release 1.0 rebuilt byte
       for byte and signed off in the same run
   * - ER-2
     - A tile that ends while an analysis that meets the split rule is
       running, with all 127 blocks taken, is counted by a definition that
       follows the split rule alone, although the allocator sees
       commit_split at 0.
     - Minor
     - The field counts commits with commit_split set and the free list
       empty. The trailer table and the table of ordering and races in the
       interface reference say so.
     - Directed case tile_end_analysis (run eco1-bench-1: 4 refusals, 2 of
       them for want of a block), and the bench's check of bits [119:112]
       in every trailer, seen failing on an allocator that counts every
       kept leaf (run eco1-bench-bad)
   * - ER-3
     - The scan flush reads the release's chain list, so a chain that gains
       flops fails at its new length, and its polarity flips for an odd
       count.
     - Minor
     - The ECO writes its own chain list (build/eco1/scan_chains.txt), which
       the flush of the ECO layout and the documents use.
     - Scan flush of the ECO netlist from the ECO's chain list in run
       signoff-9: 16 of 16 chains pass (chains 4, 5 and 6 at 701, 695 and
       695 flops); with the release's list chains 4, 5 and 6 fail
   * - ER-4
     - Bounds on cells added and nets rerouted taken from nine flops and a
       hundred gates fail, because the router also reroutes neighbours and
       new hops may need hold buffers.
     - Minor
     - The bounds come from the trial run eco1-trial and are written beside
       the goals with its figures: 131 cells added (35 of them setup repair
       buffers; no hold buffer was needed), 327 nets rerouted. The goals
       allow a tenth more.
     - The goals of the ECO configuration
   * - ER-5
     - Tile control sits by the hclk registers of chain 15. A clk_core flop
       stitched there would make a shift hop with a hold miss of over
       100 ps, hidden by the false path between the clocks.
     - Minor
     - The ECO stitches each new register after the nearest member of a
       clk_core chain, 0 to 14, and never into chain 15.
     - The chain list (the nine registers went into chains 4, 5 and 6) and
       the scan flush of every chain

Release 2.0 review
==================

The release 2.0 part of the plan (the next base layout, with ECO 1 in the
RTL, spare cell islands and placement by the data flow) was read once with
the statement of work, the plan and the released design's documents, RTL and
scripts. The runs named below are rows of runs/runs.csv, and the record of
the release is runs/release_2.0.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - BR-1
     - The scan stitching step connects every SDFH cell to a chain, so the
       islands' flops would lose their tied SI and SE to chains 0 to 15.
       Added after stitching, about 30 spare flops would show as scan flops
       on no chain and fail the scan check in CI.
     - Serious
     - The scan swap and stitching steps find the spares by name
       (``spare_*``) and leave them tied. The chain list names each spare flop
       on a ``spare`` line with its clock, and the floorplan and scan check
       and the scan flush leave the spares out.
     - The floorplan and scan check on the release 2.0 layout (16 chains of
       239 to 695 flops, 10,658 flops; 55 islands with D, SI and SE tied) and
       the scan flush of every chain (16 of 16), run signoff-11
   * - BR-2
     - Sign-off's design check refuses a bench that reaches inside the
       design, and the gate-level runs have only flat register names, so a
       bench assertion on the new count would break the front checks.
     - Serious
     - The assertion ``full_refusals_reset`` stands in tile control's RTL,
       written by the testbench's author, and the bench still drives and
       reads the ports alone.
     - Sign-off's design and bench checks on the RTL (run front-2.0), and a
       copy whose core reset keeps the count: sign-off's bench and
       ``tests/assertions/run_reset_count.sh`` fail on the assertion (runs
       reset-count-bad and reset-count-signoff-bad)
   * - BR-3
     - The plan sent later metal-only changes through the post-route stage,
       which adds and resizes cells and fills again. With about 10 ps of hold
       against its 10 ps trigger, a fix that costs a fraction of a picosecond
       on any end would add buffers that need new base masks.
     - Serious
     - A metal-only change has its own script that keeps every cell and
       filler, reconnects only spares and routes only the nets it touches on
       M2 to M7, and its configuration keeps ``base_layers`` in its
       ``[frozen]`` table. The specification says so (Worsted-OMB
       specification, Post-route stage and later changes), and the sentence
       that sent such changes through the stage is gone.
     - The specification, and the frozen check of the first metal-only
       change, ECO 2: base_layers held, 0 cells added, removed, moved or
       resized (run signoff-12)
   * - BR-4
     - The moment channels are 11.58 um wide and 85 um tall and hold slice
       logic up to about 56 um into them. With no island in a channel, a row
       point at its top would be 85 um from an island, and a spare used on a
       slice path there would add over 110 um of wire.
     - Serious
     - Three islands stand on each channel's centre line, 28 um apart.
     - The floorplan check's reach figure on the release 2.0 layout: every
       row point within 19.11 um of an island centre, run signoff-11, and the
       check failing on a layout with island 7 removed (31.19 um)
   * - BR-5
     - The worst path is cell-bound in the moment slices, so a region could
       cost the ``pt_`` inputs or the crossbar 40 ps without moving the worst
       slack or TNS, and the release 1.1 placement is of another netlist.
     - Minor
     - The release 2.0 netlist was placed with and without the lane region
       with the same settings, and each unit group's worst setup slack was
       compared at global route and after routing. The region lost on the
       moment slices and the leaf router, so release 2.0 places the lanes
       without it.
     - The record of the comparison (runs/placement_regions.rst, runs
       place-fence-1 and place-free-1)

ECO 2 review
============

The ECO 2 part of the plan (release 2.1: STATUS [2], unmapped access seen, and
the metal revision in ID [7:0], made in metal only with the spare cells) was
read once with the statement of work, the plan and release 2.0's documents,
RTL, constraints and scripts. The runs named below are rows of
runs/runs.csv, and the record of the change is runs/eco_2.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - EM-1
     - The floorplan and scan check left every ``spare_*`` flop out of the
       scan set, so a spare flop between two elements of chain 15 would stop
       the trace there, and the island check would call every used spare
       input untied and every used output driven. make signoff runs the check
       on every layout.
     - Serious
     - The ECO writes the list of the spares and pins that it uses, the
       chain list names the used flop as a member of chain 15, the scan check
       traces each chain over the chain list's flops in the list's order, and
       the island check holds only the unused spares to ties and open
       outputs; a used spare must drive a net, have no input on a tie and, as
       a flop, be a chain member.
     - The check on release 2.1 (16 chains of 240 to 695 flops, 10,659 flops;
       14 spares used) in make signoff (run signoff-12) and CI; on the same
       layout with the release 2.0 chain list and no list of used spares it
       fails as the finding says; with the new hop cut it fails on the scan
       chains (``make eco2-cut-hop``, in make signoff and CI)
   * - EM-2
     - With the interface description only in a patch, the handed-off
       documents would give ID 0x4F4D4201 and no STATUS [2].
     - Serious
     - The specification, the interface description and the integration
       notes are edited in place, with ID and STATUS [2] marked as from
       release 2.1; only the RTL and the bench are patches.
     - The interface description at release 2.1, and the tests ``unmapped``
       and ``unmapped_resets`` written from it: 12 of 12 runs on the patched
       copy (eco2-bench-1), sign-off's front checks (eco2-front-1), 78 and 8
       failed checks on release 2.0's RTL (eco2-tests-bad)
   * - EM-3
     - The ID constant sits in the read muxes of hrdata [0] and [1], and the
       new bit needs a read term on hrdata [2] and a chain hop, so released
       cells' pins are cut into as well as spares.
     - Minor
     - The specification's rule reads "the spares that it uses and the
       released pins that it names", and the ECO lists those pins: the D pins
       of hrdata [0], [1] and [2] and the SI of snap_toggle.
     - ``build/eco2/eco_list.txt`` from eco/map_spares.py, and the frozen
       check (0 cells added, removed, moved or resized), run signoff-12
   * - EM-4
     - The [frozen] keep list holds cells, not wires, so a change to M1, M8 or
       M9 would pass unseen.
     - Minor
     - The frozen table's layers entry holds M1, M8, V8 and M9. The check
       counts each via on every layer it touches, so the 39 touched nets
       whose new VIA12 stand on M1 pins are listed under ``except`` with the
       reason, and the M1 mask and every base layer are held by the GDS
       comparison (``make eco2-masks``), which finds them unchanged.
     - The frozen check (run eco2-back-1 without the exception: layer/M1
       failed on the 39 VIA12 alone; run signoff-12 with it), and the GDS
       comparison (eco2-masks-1; with M2 held it fails, eco2-masks-bad)
   * - EM-5
     - The router moves neighbours and clock trunks whatever their wire type;
       ECO 1 rerouted 327 nets for a patch of about 100 cells.
     - Minor
     - The routing session makes every other net near the patch special, its
       shapes kept as special wiring, routes the touched nets alone, and the
       splice takes only their wiring into release 2.0's DEF, which it keeps
       line for line otherwise. nets_rerouted is bounded by the 40 touched
       nets.
     - The frozen check's nets_rerouted of 40 (runs eco2-back-1 and
       signoff-12), the splice's own checks, and the list of changed masks
       (M2 to M7, V1 to V6)
   * - EM-6
     - The spare gates, their tie nets and the spare flops carry dont_touch,
       which refuses connection changes.
     - Minor
     - eco/edit.tcl clears dont_touch only on the 14 spares and 7 tie nets
       that the edits use, and sets it again after them.
     - The ECO layout run (eco2-layout-1: 14 spares and 7 tie nets, all
       dont_touch, cleared and set again)
   * - EM-7
     - SDFHx1 has only QN, so chain 15 goes from 239 to 240 flops and its
       end-to-end inversion flips.
     - Minor
     - The chain list gives chain 15 its 240 flops, the flush takes length
       and polarity from it, and the integration notes give the new length
       and polarity.
     - The scan flush of chain 15 on the ECO netlist (run signoff-12)
   * - EM-8
     - Release 2.1's views over release 2.0's would break release 2.0's
       rebuilt check, and a start from the routed database fails
       base_layers against release 2.0's final DEF.
     - Minor
     - Release 2.1's LEF and Liberty views are in views/release_2.1/, named
       by the ECO's configuration, and the ECO starts from the final
       database.
     - make signoff on both releases (run signoff-12): the rebuilt checks of
       both configurations and the frozen check against release 2.0's final
       DEF

Release 3.0 review
==================

The release 3.0 part of the plan (clk_core at 1.2 GHz, 833.3 ps, on release
2.1's outline, pins and registers, with ECO 2 in the RTL) was read once with
the statement of work, the plan, the limits as locked for the release, and
release 2.1's specification, interface description, records, testbench,
constraints and RTL. The reading recomputed the cycle budgets at 833.3 ps and
worked the locked testbench's tests through the planned RTL changes. The runs
named below are rows of runs/runs.csv, and the record of the release is
runs/release_3.0.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - FR-1
     - With pt_valid and pt_data only into flops, pt_ready's register learns
       of a tile's last beat one edge late, so the first beat of the next tile
       is taken, and a core reset then discards it (0 points of the next
       200-point tile in every round of test=reset_discard).
     - Serious
     - pt_ready stays a flop whose input is one gate of the pins' pt_valid
       and pt_data[49], pt_ready itself and registered state. Every other
       pt_data bit lands in a flop by its pin with one load, and the
       quantizer and the drop test follow the port registers.
     - test=reset_discard and test=handshake at +period_ns=0.8333, the
       stream-port unit bench (last-beat check; its broken copy with pt_ready
       a cycle late fails), and the ingest group's slack at each stage
   * - FR-2
     - A registered ex_ready alone cannot tell a taken beat from a refused one
       before the next edge, so a beat is changed before it is taken, taken
       twice, or followed by a bubble.
     - Serious
     - ex_ready loads the output register in the same cycle, and a two-entry
       buffer registers the ready that goes back to the export state machine,
       which never sees the pin.
     - The locked testbench's export checks at 0.8333 ns, the stream-port
       unit bench (stall, rate and ordering checks; its broken copy that
       loads while ex_ready is low fails), and the export group's slack
       with the ex_ready paths by sign-off
   * - FR-3
     - The products from the point to add_term take about 810 to 830 ps of
       cells; the baseline placement put add_term[22] at -119.2 ps.
     - Serious
     - The products get two stages of their own ahead of the
       read-modify-write.
     - The moment groups' slack at placement, global route and after
       routing (runs/release_3.0.rst), and sign-off's slack check
   * - FR-4
     - Holding a same-row hit costs a cycle a hit (at most 500 updates per
       1,000 cycles), below the 550 that test=bank_rates wants on a
       same-leaf run.
     - Serious
     - Every same-row hit in flight is forwarded, from every stage, and both
       rates stay. The specification restates the window, the port order
       and the maintenance bounds for the registered port.
     - test=bank_rates at 0.8333 ns, and the moment-window unit bench (hits
       1 to 4 apart with zero writes and maintenance reads; its broken
       copies without forwarding fail)
   * - FR-5
     - The round-robin grant returning through the crossbar into the lane's
       offer mux and request registers was the lanes' worst path (+50.6 ps at
       937.5 ps, -53.6 ps at 833.3 ps) and stood in neither budget row.
     - Serious
     - A third budget row for that path. The lane forms its next offers for
       every grant outcome ahead of the grants and picks one at a final 2:1
       mux. The lane cycle model was run again on the changed lane.
     - The lanes group's slack at each stage, the lane cycle model
       (model/lane_cycle.py and its tests), and test=workload's throughput
   * - FR-6
     - The constraints bounded rst_core_n by a max delay of 937.5 ps, above
       the locked max_delay_ns of 0.8333.
     - Minor
     - Every set_max_delay, the reset's included, is one clk_core period.
     - Sign-off's sdc check
   * - FR-7
     - design.json already holds the twelve runs that sign-off allows, and
       the locked testbench fails an unknown test name.
     - Minor
     - The moment-window and stream-port tests are unit benches under
       tests/, run by make ci and make signoff on the RTL and the final
       netlist, each seen to fail on broken copies that a script makes.
     - make ci (units, units-broken and units-netlist) and make signoff
   * - FR-8
     - test=bank_pair budgets 700 cycles for an analysis and 64 points in
       flight between ingest and the add.
     - Minor
     - The analysis stays within 700 cycles and the added stages keep the
       points in flight within 64; the specification gives both counts.
     - test=bank_pair at 0.8333 ns
   * - FR-9
     - The grant row took the SRAM setup off the 690 ps and then counted it
       again, and its 29 ps of slack came from a layout repaired past its
       margin.
     - Minor
     - The row gives 690 ps for arbitration and crossbar wires after the
       derated setup and names the layout (place-free-1).
     - The specification's budget table
   * - FR-10
     - At 3:1 the locked testbench's reset sweep covers every core cycle of a
       configuration send only while a send takes at most 38 hclk cycles.
     - Minor
     - The first runs at 0.8333 ns printed a send of about 6 hclk cycles
       with core resets swept over 28 core cycles, so no cycle is left out.
       The stream-port unit bench also puts a core reset 0 to 39 core cycles
       after the COMMIT write at exactly 3:1, past the longest send it saw
       (21 core cycles).
     - test=handshake and test=crossings at 0.8333 ns (run front-base-3.0),
       and the stream-port unit bench
   * - FR-11
     - Release 2.0's 1.75% static drop on VSS scales to about 1.97% with the
       clock alone.
     - Minor
     - The grid was derived again from the first routed layout's IR map
       (1.91% on VSS, south of the lowest VSS bump row): M8 straps widened to
       2.0 um and nine more M7 pairs over the pointer columns.
     - Sign-off's ir check and the IR maps before and after the change
       (runs ir-base and ir-pdn, and the release's sign-off run)

Release 4.0 review
==================

The release 4.0 part of the plan (the 1.2 GHz grade within 135 mW in sustained replay, by clock gating the SRAM
macros and register groups) was read once with the statement of work, the plan, the limits as they were to be
locked, and release 3.0's specification, RTL, simulation models, clock-tree scripts and record. The reading
recomputed the power estimate, the gate enable timing and the clock-path loss, and worked reset, scan and the
power check through the planned gates. The runs named below are rows of runs/runs.csv, and the record of the
release is runs/release_4.0.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PR-1
     - The power check counted activity over the whole 69.5 us workload run, five sixths of which is region
       growth with the moment macros enabled 5.5% of the time, so gating would look about twice as effective
       as in replay.
     - Serious
     - The locked limits take power and the IR drop over the window that the workload prints. Release 3.0 was
       measured both ways before any change: 168.65 mW over the window and 159.89 mW over the whole run.
     - Sign-off's power and ir checks and the power goal; the baseline and the release's figures over both
       spans (runs base40-window, base40-whole and the release's power-split)
   * - PR-2
     - A pointer bank's ce_in is formed in the grant cycle, so a gate enabled by it would miss its setup by
       about 40 ps, and registering it a cycle earlier costs a fourth cycle a level.
     - Serious
     - Each pointer gate opens on the lanes' registered bank masks or the maintenance sources' valid flags, a
       superset of ce_in from flops. It is high in 65.57% of the window's cycles against ce_in's 65.46%.
     - The enables' slack at SS on the release layout (``scripts/gate_enables.tcl``, run gate-enables-4.0:
       +234.2 ps at the pointer gates, +165.0 ps at the worst of all 185); tests/gates/ptr_gate_no_maintenance.sh
       (the copy without the maintenance term fails the testbench); tests/gates/duty.sh; the macro duty of the
       release's power run
   * - PR-3
     - An ICGx1 drives a macro clock pin in about 150 ps at SS, and a gate ahead of the moment macro costs the
       moment read about 6.6 ps of OCV on the unshared clock path.
     - Serious
     - The wrapper takes the drive as a parameter. SRAM gates are ICGx5 beside their macro's clock pin and
       register gates ICGx2; the cell list states the sizes and the reason, and the specification budgets the
       loss.
     - The moment groups' slack at each stage (+32.12, +47.97, +43.65 and +33.95 ps in run r40-a against
       +14.33, +48.32, +15.85 and +2.75 in release 3.0), and sign-off setup against +9.39 ps
   * - PR-4
     - A gated macro holds rd_out through idle cycles, so a consumer that uses read data a cycle late looks
       correct in simulation, and the wrapper cannot see the use.
     - Minor
     - Assertions at the consumers: the slice's add and saturation compare, the slice's maintenance capture,
       the lane's entry load, the crossbar's responses and the maintenance unit's capture.
     - The moment-window broken copies late_capture, late_operand and unread_operand, and
       tests/gates/read_late.sh, each seen to fail; all run in CI
   * - PR-5
     - Release 3.0's CI took 1,744 of 1,800 s with its steps in sequence, and the release adds broken copies,
       new checks and more gated trees.
     - Minor
     - Each new step was timed alone first (gates 26 s before gates_closed was added, split-zero 3 s), and CI
       now runs its steps in four chains side by side.
     - CI alone in a fresh clone with an empty HOME: 17 passed in 695 s of wall time (run ci-clean-12), timed in
       the README

Release 5.0 review
==================

The release 5.0 part of the plan (the 1.333 GHz grade within 135 mW in sustained replay, on release 4.0's
outline and pins) was read once with the statement of work, the whole plan and the limits as they were to be
locked. The reading recomputed the per-cycle budgets at 750 ps, the power estimate and its margin and the IR
drop, and worked the export handshake, the read-modify-write and the descent loop through the planned changes.
The runs named below are rows of runs/runs.csv, and the record of the release is runs/release_5.0.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-1
     - A gate enabled by ex_ready alone never loads the first beat of a tile for a sink that waits for ex_valid
       before it raises ex_ready, so the tile never drains, and the workload (ex_ready held high) would not
       show it. The buffer tree of release 3.0 has 235 ps at 750 ps where it used about 270.
     - Serious
     - The export output register (ex_valid, ex_data, ex_last) loads through u_control.u_export.u_gate_out,
       enabled by ex_ready OR NOT ex_valid OR the synchronized core reset, with no load condition in its data
       path. The port-register step places the gate and the flops that ex_ready loads beside the export pins.
       The specification gives the enable path's budget (about 130 ps at SS with OCV for the pin's buffer and
       the OR, after the gate's enable setup and insertion).
     - tests/stream_ports: sinks that wait for ex_valid and that hold ex_ready low across a core reset, and
       the broken copies gate_no_empty and gate_no_reset, each seen to fail; the export group's slack at each
       stage (ex_ready to u_gate_out's enable +45.5 ps after routing in run r50a, against ex_ready to
       ex_data[117] at +4.2 ps in run base50; ex_ready to held_valid +38.60 ps at SS in run signoff-17); the
       floorplan check of the registers behind the ex_ pins (at most 9.2 um in run r50c)
   * - SR-2
     - At 750 ps the moment read fails by 49.4 ps, and bringing the macro clocks early closes it in one
       outcome of four. Registering the read data later means a second pass of specification, RTL, bench and
       flow.
     - Serious
     - The read data is registered from the start: a fetch stage loads the row into add_rdata through a gate
       enabled by the fetch_read flop, and slice C registers its saturation compare there. The specification
       restates the window (same-row hits 1 to 5 apart), the port order (no hit read in the cycle after
       another), the maintenance bounds (16 and 19 cycles, unchanged) and the points in flight (60 of 64).
       The macro clocks aim at zero offset from their registers.
     - tests/moment_window with hits 1 to 5 apart and the port busy, and its broken copies no_forward_read,
       no_forward_fetch (the new stage dropped from the forwarding), no_forward_add and back_to_back_reads,
       each seen to fail; the locked testbench's bank_rates test (511.0 and 982.3 per 1,000 cycles); the
       moment groups' slack at each stage (runs base50 and r50a)
   * - SR-3
     - Crossbar read's slack lies on paths that start at the pointer macro's clock pin, so no logic can move
       into it. Registering the grant costs a cycle on each refusal and takes the workload to 108 to 119
       points per 1,000 cycles per lane, under 125.
     - Serious
     - The grant is never registered and a level stays at three cycles. Release 4.0's RTL laid out at 750 ps
       closes the grant cycle at +45.4 ps and the lanes at +32.8 ps after routing, by the repair with SLVT
       cells, so the arbiters were not moved and the lanes are unchanged.
     - Unit-group slack at each stage (runs base50 and r50a), the SLVT share by stage, the lane cycle model
       (unchanged lanes), and the throughput goal in sign-off
   * - SR-4
     - The budgets left out OCV: with the 5% derate the grant cycle has about 570 ps rather than 607, the read
       cycle about 395 rather than 422, ex_ready about 210 rather than 235 and pt_ready about 300 rather than
       330.
     - Minor
     - The specification gives both figures for each budget.
     - The specification's budgets (Lanes and crossbar timing, Point port, Export output register, Moment
       slices)
   * - SR-5
     - pt_ready's input path is one gate from the pins, so another quantization stage does not touch it.
     - Minor
     - The ingest group's worst path was read at each stage: pt_valid to pt_ready is +56.8 ps at global
       route in run base50, and quantization (beat to offset) the worst after routing at +71.8 ps, so no
       stage was added and the ingest is unchanged.
     - The ingest group's slack and worst path at each stage (runs base50 and r50a)
   * - SR-6
     - The slack table has eleven clk_core groups, and the text said twelve.
     - Minor
     - The record and the specification count eleven.
     - runs/release_5.0.rst
