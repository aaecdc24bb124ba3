ECO 2: unmapped-access status and the metal revision, in metal only
====================================================================

ECO 2 makes release 2.1 from release 2.0 without new base masks. STATUS [2] records a transfer taken at an unmapped
offset (haddr[11:2] above 9, read or write); it is sticky, cleared by writing 1, set in preference to a clear in
the same cycle, cleared by hresetn and left by a core reset, and it resets from the hresetn pin like the
address-phase write flag. ID [7:0] reads 0x02. Worsted-OMB ports and registers (section Registers) and
Worsted-OMB specification (sections Configuration and status, Spare cells, Post-route stage and later changes,
and Test) give the function and the rules, marked as from release 2.1.

Release 2.0's RTL, scripts and database stay as they are, and ``make`` still builds release 2.0 first. The RTL
and the bench of release 2.1 are patches in eco/ that ``make eco2-src`` applies to a copy in build/eco2/src.

Sources and tests
-----------------

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``eco/rtl.patch``
     - ``unmapped_seen`` in the AHB slave, its read term in STATUS [2] (the value after the edge), and ID
       0x4F4D4202
   * - ``eco/tb.patch``
     - The tests ``unmapped`` and ``unmapped_resets``, written from the interface description; ID 0x4F4D4202 in
       the bench package; a back-to-back transfer task and a bench-driven ``hready``
   * - ``eco/design.patch``
     - The run ``+test=resets,reset_sets,reset_hold,unmapped,unmapped_resets +seed=1`` in the design file and the
       bench script (sign-off allows 12 runs, so the tests join an existing run)

The model of the core has no AHB registers, so it has no patch.

* ``unmapped``: ID; STATUS [2] at 0 after reset and after reads and writes of every mapped offset, one at a time
  and back to back; reads and writes at 14 unmapped addresses (0x028, 0x02C, 0x030, 0x03C, each of haddr[11:6]
  alone with 0x800 among them, 0xFFC, and 0x060, 0x064 and 0x820, which repeat STATUS's and CORE_STATUS's low
  bits) each setting it; writes of 0, of 1 to [0] alone, of 0xFFFFFFFB, and of 1 to bit 2 of ID or CORE_STATUS
  leaving it set; a STATUS read right behind an unmapped read or write (1) and right behind a clear (0); a clear
  meeting a new unmapped read or write in one cycle (the set wins); transfers that are not taken (hsel low,
  htrans IDLE or BUSY, hready low) at 0x028, 0x800 and 0xFFC leaving it 0; STATUS [31:3] at 0 throughout.
* ``unmapped_resets``: hresetn alone in mid-traffic clears it while the tile in progress and a probe tile after it
  are still checked; a core reset alone leaves it and sets [0]; an unmapped read and an unmapped write on the first
  edge after an hresetn of 8 hclk cycles, the minimum of the Resets sections, set it; a write held on the bus in the
  last reset cycle and dropped at release does not.

Runs, on the patched copy unless named otherwise:

* eco2-bench-1: ``make eco2-bench``, 12 of 12 runs passed (22.3 s of simulation). The release 2.0 bench on the
  committed files, 12 of 12 (run tb-r20-eco2).
* eco2-tests-bad: the tb patch alone, on release 2.0's RTL: ``unmapped`` failed 78 checks (the three ID reads and
  every check that expects the bit set), ``unmapped_resets`` 8.
* eco2-front-1: ``signoff run signoff/worsted_omb_eco2.toml --only lock,design,bench,coverage,mutants``:
  lock, design, bench (16 of 16 items), coverage (lines 99.24%, branches 98.29%, nothing uncovered in the AHB
  slave) and mutants (29 of 30, and 19 of 20 in control logic) passed. The survivors are mutants 11 and 109 as in
  release 2.0. The draw placed mutants 14, 107 and 108 in the AHB slave, in release 2.0 logic, all caught, and
  none in the new logic.
* eco2-hand-mutants: 17 mutants of the new logic written by hand in a scratch copy (not kept in the repository),
  each selected at run time: ``>=`` for ``>``, haddr[11] or haddr[11:6] left out of the compare, take without
  hready, writes only, reads only, no sticky hold, clear beating set, reset from the registered hresetn, no reset,
  reset by the core reset, clear on [0], clear on any STATUS write, clear on a write to any register, read of the
  old value, the bit in the wrong place, and a set one cycle late. The two tests caught all 17.

Weak points of the tests, as found: the read of the old value is caught by one check only (the read right behind a
clear); a set one cycle late was caught only because its extra flop had no reset, and a properly reset late set
cannot be told apart at the ports; the transfer with hready low is dropped after one waited cycle, which a real
master would not do; only word accesses with haddr[1:0] at 0 are driven; the tests did not run in the four-state
simulator.

Mapping onto the spares
-----------------------

``eco/patch.txt`` is the change at gate level, written by hand in the functions of the spare islands: 13 gates
and the new register. ``eco/map_spares.py`` (``make eco2-layout``, run eco2-layout-1):

* finds each reused net by its function over the release netlist's ports and registers, by simulating the netlist
  on 8,192 patterns with the cells' Liberty functions. Of several nets with the function it takes the one with
  the fewest loads, then the nearest. Port nets, clock, scan and spare nets are left out;
* gives each gate a free spare of its function, with the least total wire by half perimeter: a greedy start,
  then moves and swaps while they save wire. A NAND2 may take an OAI22 and a NOR2 an AOI22 with their inputs
  paired, at a cost of 4 um each;
* stitches the new flop into its chain at the hop that adds the least wire, with SE from the nearer neighbour;
* simulates the patched netlist and compares the four changed functions with the patch's expectations;
* writes the edit list, the list of spares and pins used (``build/eco2/eco_list.txt``) and the new chain list.

It fails when an expectation is not met: with the XOR2 of hrdata[0] given as a NOR2, 8,135 of 8,192 patterns
differed (run eco2-map-bad).

.. list-table::
   :header-rows: 1

   * - Reused function
     - Net
     - Loads before
   * - haddr[10], haddr[11]
     - net390, net391 (input buffers)
     - 4, 4
   * - ~haddr[3], ~haddr[4], ~haddr[5]
     - _019507_, _019502_, _019503_
     - 2, 1, 3
   * - haddr[9:6] all 0
     - net347
     - 2
   * - ~take (hsel, htrans[1], hready)
     - _019492_
     - 1
   * - hresetn
     - net10549 (a hold buffer of the pin)
     - 1
   * - write_status (the data phase of a write to STATUS)
     - _031689_
     - 1
   * - hwdata[2]
     - net412 (input buffer)
     - 8
   * - hresetn, take and a read
     - _019493_
     - 17
   * - haddr[9:4] = 000010, and haddr[11:10] and [3:2] at 0 (the two halves of the STATUS decode)
     - _031693_, _019514_
     - 4, 5
   * - a read of ID after reset
     - _031771_
     - 11

.. list-table::
   :header-rows: 1

   * - Gate
     - Function
     - Spare
     - Place (um)
   * - haddr[11:10] both 0
     - NOR2
     - spare_6_nor2
     - 196.722 11.880
   * - haddr[11:6] not 0
     - NAND2
     - spare_6_nand2
     - 196.398 11.880
   * - haddr[5] and (haddr[4] or haddr[3])
     - AOI22
     - spare_6_aoi22
     - 197.046 11.880
   * - not (unmapped and hresetn)
     - OAI22
     - spare_6_oai22
     - 195.372 12.150
   * - not (write_status and hwdata[2])
     - NAND2
     - spare_7_nand2
     - 226.530 11.880
   * - clear or not hresetn
     - NAND2 on an OAI22
     - spare_7_oai22
     - 225.342 12.150
   * - next state (D)
     - OAI22
     - spare_13_oai22
     - 195.372 33.210
   * - not the STATUS decode
     - NAND2
     - spare_13_nand2
     - 196.398 32.940
   * - not (read and D)
     - NAND2
     - spare_24_nand2
     - 196.398 54.000
   * - STATUS [2] read term
     - NOR2
     - spare_13_nor2
     - 196.938 32.940
   * - hrdata[2] D
     - XOR2
     - spare_13_xor2
     - 195.912 33.210
   * - hrdata[0] D
     - XOR2
     - spare_6_xor2
     - 195.912 12.150
   * - hrdata[1] D
     - XOR2
     - spare_7_xor2
     - 225.882 12.150
   * - unmapped_seen
     - scan flop on hclk
     - spare_6_flop
     - 196.560 12.150

The read terms use XOR2: on a read of ID, the old D of hrdata[0] is 1 and that of hrdata[1] is 0, and on a read of
STATUS the old D of hrdata[2] is 0, so flipping them gives the new values, and the expectations, the proofs below
and sign-off's equiv and rtl checks hold it. 676.3 um of wire by half perimeter. Islands 6, 7, 13 and 24 give
the 14 spares. Island 24 (42 um north of the slave) gives the NAND2 of the read term, because islands 6, 7 and 13
had used theirs and its wire cost less than island 5's. 591 spares stay unused, island 5 whole among them.

Released pins cut into (the D pins of the hrdata registers whose read terms change, and the SI after the new
chain element), from ``build/eco2/eco_list.txt``:

.. code-block:: text

   pin u_ahb.hrdata[2]$_SDFFE_PP0P_ D _048620_ eco2_hrdata2
   pin u_ahb.hrdata[0]$_SDFFE_PP0P_ D _058480_ eco2_hrdata0
   pin u_ahb.hrdata[1]$_SDFFE_PP0P_ D _042233_ eco2_hrdata1
   pin u_ahb.snap_toggle$_DFFE_PP_ SI _010643_ eco2_q
   chain 15 spare_6_flop after u_ahb.u_cfg_ack_sync.stage1$_SDFF_PP0_ before u_ahb.snap_toggle$_DFFE_PP_

Chain 15
--------

spare_6_flop stands between ``u_ahb.u_cfg_ack_sync.stage1`` and ``u_ahb.snap_toggle`` (position 191 in the chain list, which counts from 0), at 1.9 um
of added wire. Its SE takes the scan-enable net of its neighbours (net8400), its SI the net that carried
stage1's QN to snap_toggle, and its QN drives snap_toggle's SI and the next-state gate. Chain 15 goes from 239 to
240 flops, an even number of inverting flops, so it passes its data through uninverted; the chain list
(``build/eco2/scan_chains.txt``) names the flop as a member and no longer as a spare, and the scan flush takes the
new length and polarity from it. Hold in shift mode on the new hops at FF: 18.96 ps into spare_6_flop's SI and
32.66 ps into snap_toggle's SI (23.09 ps in release 2.0), so no buffer was needed (run eco2-ends-1, below).

Layout
------

Three steps on the router and one splice (``make eco2-layout``, 40 s in all):

* ``eco/edit.tcl`` on release 2.0's final database (``build/worsted_omb/final.odb``, after the post-route stage
  and fill; its DEF is release 2.0's final DEF): clears dont_touch on the 14 spares and the 7 tie nets used, which
  all had it, applies the 131 edits (14 nets created, 41 pins taken off a net, 55 connected), sets dont_touch
  again, takes the wires off the 40 touched nets (26 had wires) and writes a DEF. It creates, removes, moves and
  resizes no cell.
* ``eco/route.tcl`` in a scratch session read from that DEF: every other net with wires in a window 15 um around
  the touched pins (177.96 to 242.78 um by -12.81 to 69.21 um) is made special, its 393,740 shapes kept as special
  wiring of its own net (16,758 nets), so that the router can neither move nor reroute it; then global route and
  detailed route of the touched nets on M2 to M7, without timing, antennas mended by metal bridges only. 39 of the
  40 nets routed with no violation; the 40th, spare_6_high, has only its tie cell left.
* ``eco/splice_def.py`` takes release 2.0's final DEF line for line and replaces only the 26 touched nets, and
  appends the 14 new ones, from the scratch session. It fails unless the edit step's DEF equals the release in
  every other net and in its components, pins, special nets and vias, and unless every routed net has the edited
  connections; it failed, as it should, when handed a DEF without the new wires (run eco2-splice-bad).
* ``eco/finish.tcl`` reads the spliced DEF, sets dont_touch on all 605 spares and 110 tie nets as in release 2.0,
  finds 0 wiring faults (check_wiring) and 0 router violations, and writes ``build/eco2/final.odb``.

The post-route stage, fill and the placement steps do not run. The GDS is the flow's merge of the spliced DEF, and
the views are written as release 2.0's. The abstract equals release 2.0's byte for byte (``make eco2-views`` stops
otherwise).

Frozen check and changed masks
------------------------------

Sign-off's frozen check compares the ECO layout with release 2.0's final DEF, keeping ``base_layers``,
``clock_tree``, ``pins``, ``pin_order`` and ``outline``, with M1, M8, V8 and M9 in its layers entry. In run
eco2-back-1 it reported 0 cells added, removed, moved or resized and 40 nets rerouted, exactly the touched nets,
and failed only ``layer/M1`` with 39 changes, each a VIA12 added or taken away where a touched net meets an M1
pin. Probe eco2-probe-frozen, with V1 and M2 in the layers entry, showed that the check counts a via on each layer
that it touches. Every cell pin of the kit is on M1, so no metal-only change that reconnects a pin can pass that
item as written. The configuration therefore lists those 39 nets under ``except``, with the reason, and sign-off
prints how many changes the exception allowed. The M1 mask itself is held by the project's comparison of the two
GDS files, ``make eco2-masks`` (``eco/gds_diff.py``): it compares the instances of the top cell and its own
shapes, flattens the instances that only one file has, and for each layer that differs compares everything drawn
within the area of the difference, cells included. The new VIA12 pads lie inside the cells' M1 pins, so M1 is
unchanged:

.. code-block:: text

   gds_diff: 997755 instances in both, 182 only before, 444 only after
   gds_diff: same     19/0   M1_drawing     the change lies inside shapes that the cells draw
   gds_diff: changed  20/0   M2_drawing         0.7016 um2
   gds_diff: changed  21/0   V1_drawing         0.0418 um2
   gds_diff: changed  25/0   V2_drawing         0.0703 um2
   gds_diff: changed  30/0   M3_drawing         3.4326 um2
   gds_diff: changed  35/0   V3_drawing         0.0605 um2
   gds_diff: changed  40/0   M4_drawing         4.3154 um2
   gds_diff: changed  45/0   V4_drawing         0.0530 um2
   gds_diff: changed  50/0   M5_drawing         5.4505 um2
   gds_diff: changed  55/0   V5_drawing         0.0307 um2
   gds_diff: changed  60/0   M6_drawing         2.2717 um2
   gds_diff: changed  65/0   V6_drawing         0.0082 um2
   gds_diff: changed  70/0   M7_drawing         1.4036 um2
   gds_diff: 12 layers changed
   gds_diff: PASS, frozen layers unchanged: well, fin, gate, dummy, gate cut, active, implants, LIG, LISD, V0,
             M1 and their pin layers, M8, V8, M9

The metal revision changes 12 masks: M2 to M7 and V1 to V6. Every layer up to M1, and V7, M8, V8 and M9, keep
release 2.0's shapes. With M1 and M2 held, the comparison fails on M2 (run eco2-masks-bad).

Timing
------

Slack at the ends that the ECO touches, with each layout's own extracted views, setup at SS and hold at FF
(``make eco2-ends``, run eco2-ends-1; the router's timer):

.. list-table::
   :header-rows: 1

   * - End
     - Setup at SS, release 2.0
     - Setup at SS, release 2.1
     - Hold at FF, release 2.0
     - Hold at FF, release 2.1
   * - hrdata[0] D (func)
     - 650.68 ps
     - 542.17 ps
     - 48.70 ps
     - 71.89 ps
   * - hrdata[1] D (func)
     - 622.13 ps
     - 495.81 ps
     - 46.34 ps
     - 92.73 ps
   * - hrdata[2] D (func)
     - 526.87 ps
     - 360.26 ps
     - 49.68 ps
     - 66.67 ps
   * - spare_6_flop D (func)
     - tied
     - 846.20 ps
     - tied
     - 45.65 ps
   * - spare_6_flop SI (shift)
     - tied
     - 9,871.03 ps
     - tied
     - 18.96 ps
   * - snap_toggle SI (shift)
     - 9,856.71 ps
     - 9,835.61 ps
     - 23.09 ps
     - 32.66 ps
   * - Worst of the block, func
     - +46.28 ps
     - +46.27 ps
     - +14.35 ps
     - +14.34 ps

The new paths cost the read terms 108 to 167 ps of their hclk budget and leave the block's worst paths as they
were; every mode meets setup and hold with the spares as first assigned, so no other assignment or route was
needed. The post-route stage's report step on the ECO database (``make eco2-timing``) gives setup +17.75 ps and
hold +14.34 ps, the same as release 2.0's.

Sign-off
--------

Run signoff-12, ``make signoff NUM_CORES=4 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` in a fresh clone at commit
c0ff300 beside the locked limits, built release 2.0 and then ECO 2 from an empty build folder and signed both off
(65 minutes). The ECO 2 configuration (``signoff/worsted_omb_eco2.toml``):

.. code-block:: text

   PASS  frozen       10 of 10 items passed
           note: layer/M1: frozen.except allows 39 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS worsted_omb_eco2: 30 passed; not applicable: antenna, levels, faults, record

with cells_added, cells_removed, cells_moved and cells_resized at 0 and nets_rerouted at 40, the touched nets and
no other. Setup +47.95 ps and hold +14.28 ps (release 2.0 in the same run: +47.96 ps and +14.30 ps), shift setup
+496.1 ps, IR 1.75%, 135.13 mW. The project's checks on the ECO layout:

.. code-block:: text

   check_floorplan: 0 failed            (16 chains of 240 to 695 flops, 10,659 flops; 14 spares used)
   vt_mix: SLVT 12.86% of 70123 cells, limit 28.0%: PASS
   clock_report: 6 results, 0 failures  (clk_core 321.8 ps insertion, 46.1 ps skew at SS; hclk 62.8 ps, 9.9 ps)
   scan_flush: chain 15, 240 flops: PASS
   scan_flush: 16 passed, 0 failed
   rc_correlation: delay error median 15.8% (limit 5%) FAIL
   rc_correlation: delay error 95th percentile 54.4% (limit 15%) FAIL
   stage_margin: routed minus global route -2.90 ps (limit 25 ps) PASS
   XPROP PASS
   cut_hop: PASS, the check fails on the cut hop

The layer RC correlation is the item open since release 1.0 (signoff/pending).

Equivalence
-----------

* Sign-off's equiv check proves the ECO netlist equal to the synthesis of the patched RTL (``build/eco2/synth.v``),
  and its rtl check matches it with the patched RTL.
* The project's proof, ``make ci-eco2-equivalence``: the ECO's final netlist against the patched RTL, with the
  synthesis stages of release 2.0 and of the patched RTL as hints, EQUIVALENT in 52 s (run eco2-equiv-2). The
  same proof against release 2.0's RTL ended NOT-EQUIVALENT in 16 s (run eco2-equiv-bad).

Not run
-------

* The tests did not run in the four-state simulator, and the four-state reset simulation of ``make signoff`` runs
  the patched copy's own script.
* The hand mutants of the new logic are not kept in the repository.
