=======================
Worsted-OMB integration
=======================

Worsted-OMB is a hard block with one supply, two clocks and three
interfaces. The SoC feeds it map-frame lidar points from the scan matcher or
from replayed scans, configures it over AHB-Lite, and takes each finished map
tile into memory through a DMA channel on the export stream. Ports,
registers and beat formats are given in the interface reference
(Worsted-OMB ports and registers), and the budgets behind them in the
specification (Worsted-OMB specification).

This guide describes release 5.2, the 1.333 GHz grade within the SoC's power
budget for sustained replay (Release 5.2 record). clk_core runs at 1.333 GHz
(750 ps), and the block is a drop-in for release 4.0: the outline, the pins
and their order, the macros, clocks, modes, scan architecture, clock gating
scheme and registers as software sees them are release 4.0's, and the
abstract is byte for byte release 4.0's (and so release 2.1's). The block was
placed and routed afresh. The hand-off views are in views/ of the repository.
Release 2.1 stays the product at 1.0667 GHz, release 3.0 and 4.0 the 1.2 GHz
grades, and every earlier release is rebuilt from its own commit, which the
README names.

The layout figures in this guide come from the release 5.2 layout, built and
signed off from a clean checkout in run signoff-19.

What changes for you
--------------------

From release 5.1 to release 5.2:

* A write of 1 to STATUS [0] in the first transfer after hresetn clears the
  bit when the core reset that set it has ended. In release 5.1 the bit
  stayed set after such a write when the core reset had begun and ended
  while hresetn was asserted. A write while the core is still in reset
  still does not clear it (Resets).
* The block draws 131.5 mW at TT over the replay window.
* The LEF is unchanged. The Liberty views, netlist, SPEF and GDS are new.
  Time the SoC against the release 5.2 views. The clock tree came out later
  (363.4 ps of insertion at SS against 313.8 ps), and the Liberty views
  carry it (Clocks).
* The chains hold as many flops as in release 5.1 (Test), but they are
  stitched by placement, which moved. Regenerate every pattern.

From release 5.0 to release 5.1:

* STATUS [0] is now set also by a core reset that begins and ends while
  hresetn is asserted, from the first transfer after hresetn ends. In
  release 5.0 it read 0 then.
  After power-up with both resets it reads 1 (Resets).
* The block draws 131.0 mW at TT over the replay window.
* The LEF is unchanged. The Liberty views, netlist, SPEF and GDS are new.
  Time the SoC against the release 5.1 views.
* Scan chain 15 holds 241 flops and now inverts end to end (Test).
  Regenerate every pattern.

From release 4.0 to release 5.0:

* Drive clk_core at up to 1.333 GHz. The port budgets stay in ns: 375 ps
  outside the block for pt_, 470 ps for ex_ and 1.25 ns for AHB.
* The block draws 130.6 mW at TT over the workload's replay window (115.7
  mW in release 4.0), with the macro models at the scaled figures of 1.333
  GHz. The SoC's budget in sustained replay is 135 mW.
* The LEF is unchanged. The Liberty views, netlist, SPEF and GDS are new.
  Time the SoC against the release 5.0 views (Clocks).
* Software sees no change: ID reads 0x4F4D4202 and the registers are release
  4.0's. A hit reaches its moment bank's add one cycle later, so CORE_STATUS
  shows a point's effect (counts, free blocks, pending analyses) a cycle later
  than in release 4.0. The streams keep their protocol.
* The export output register now loads through a clock gate that ex_ready
  reaches through one gate, so a sink may wait for ex_valid before it raises
  ex_ready, as the protocol allows, and may hold ex_ready low across a core
  reset.
* The scan chains were stitched again: chains 0, 2, 4, 6, 8, 10 and 12 of
  1,118 flops, the other clk_core chains of 1,119, and chain 15 of 240 (Test).
  Regenerate every pattern.

From release 3.0 to release 4.0:

* The block draws 115.7 mW at TT over the workload's replay window (168.6 mW
  in release 3.0) and 81.9 mW averaged over the whole workload run (159.9 mW),
  93.9 mW and 68.8 mW of it in the macro models. The SoC's budget in
  sustained replay is 135 mW.
* The LEF is unchanged. The Liberty views, netlist, SPEF and GDS are new.
  Time the SoC against the release 4.0 views: the clock tree is 40 ps shorter
  at SS (Clocks).
* Software and the streams see no change. ex_data and ex_last now hold the
  last beat while ex_valid is low, where release 3.0 showed the idle header;
  neither carries anything then.
* Scan: every gate opens in shift, so shift works as before. In capture a
  gate passes the capture edge only when its enable, as shifted in, is high,
  so the pattern generator must model the kit's ICG cells (Test). The chains
  were stitched again. Regenerate every pattern.

From release 2.1 to release 3.0:

* Drive clk_core at up to 1.2 GHz. The port budgets stay in ns: 375 ps
  outside the block for pt_, 470 ps for ex_ and 1.25 ns for AHB.
* The LEF is unchanged, so the block drops into the release 2.1 floorplan.
  The Liberty views, netlist, SPEF and GDS are new, because every cell was
  placed and routed again. Time the SoC against the release 3.0 views.
* Software sees no change: ID reads 0x4F4D4202 and the registers are release
  2.1's.
* The streams keep their protocol. A point reaches the lanes two cycles later
  and a hit one cycle later, and the end of an export is signalled one cycle
  after its trailer is taken. pt_ready may drop for one cycle after a beat with
  the last-beat flag that arrives between tiles and is discarded (Worsted-OMB
  ports and registers, Point stream).
* An analysis takes 505 cycles (501), with the same results.
* The scan chains were stitched again: 15 chains of 972 or 973 flops and chain
  15 of 240 (Test). Regenerate every pattern.
* Every one of the 605 spare cells is unused again; STATUS [2] is now logic of
  the RTL.
* The block draws 159.9 mW at TT with the workload (135.1 mW in release 2.1),
  128.2 mW of it in the macro models at the scaled figures of 1.2 GHz.

From release 2.0 to release 2.1, for a SoC that still holds release 2.0:

* Software reads ID as 0x4F4D4202, and STATUS [2] is 1 once a transfer has
  been taken at offset 0x028 or above, until you write 1 to it or hresetn
  clears it (Worsted-OMB ports and registers, Registers). Release 2.0 reads
  0x4F4D4201 and 0 there.
* The LEF is unchanged. The masks M2 to M7 and V1 to V6 change; every layer up
  to M1, and V7, M8, V8 and M9, keep release 2.0's shapes (ECO 2 record).

From release 1.1 to release 2.0, for a SoC that still holds release 1.1:

* The LEF is unchanged, so the block drops into the release 1.1 floorplan of
  the SoC as it is.
* The Liberty views, netlist, SPEF and GDS are new, because every cell was
  placed and routed again. Check hold at the block's ports again (Port
  budgets and timing models).
* The netlist holds 605 spare cells in 55 islands, named
  ``spare_ISLAND_ROLE``. The unused ones have open outputs, inputs tied to
  the island's own tie cells, and a scan flop that holds 0 and stays off the
  scan chains; equivalence and LVS tools see them as cells that drive
  nothing. Spare cells (below) gives the map.
* A fix found after tape-out is made in metal only with the spares
  (Worsted-OMB specification, Post-route stage and later changes), as ECO 2
  was.

Outline and pins
================

The block is a rectangle of 273.888 x 171.180 um with its origin at the
lower left corner. Every signal pin lies on the die edge and is 0.084 x
0.024 um, on M4 on the west and east edges and on M5 on the south edge. The
north edge has no pins. The table gives the span of each group as pin
centres in the LEF, and the LEF holds the place of every pin.

.. list-table::
   :header-rows: 1
   :widths: 10 8 40 30

   * - Edge
     - Layer
     - Pins
     - Centres (um)
   * - West
     - M4
     - pt_valid, pt_ready, pt_data[63:0]
     - y 1.548, y 6.444, y 0.780 to 85.260
   * - East
     - M4
     - ex_last, ex_ready, ex_valid, ex_data[127:0]
     - y 11.340, 11.436, 11.532, y 0.780 to 46.668
   * - South
     - M5
     - rst_core_n, clk_core
     - x 7.884, 7.980
   * - South
     - M5
     - scan_in[15:0], scan_out[15:0], scan_en, test_mode
     - x 12.012 to 109.548 (scan_en 17.580, test_mode 12.108)
   * - South
     - M5
     - hclk
     - x 205.068
   * - South
     - M5
     - haddr, hsize, htrans, hwdata, hrdata, hresetn, hwrite, hready,
       hsel, hresp, hreadyout
     - x 123.276 to 246.444

The abstract obstructs M1 to M9 over the whole outline, so you cannot route
over the block, and you reach every pin from outside its edge. In the LEF of
releases 1.1 and 2.0, VDD and VSS are each given as the 15 M9 straps of the
block's grid that the bumps land on, three under each column of bumps. The
release 1.0 LEF gave every rail, strap and via of the grid as pin shapes,
which made it 5.6 MB against 50 kB. The abstracts obstruct M1 to M9 alike. The LEF marks
clk_core and hclk as signal pins, so name them to your clock tree tool.

Floorplan
=========

.. image:: floorplan.png
   :width: 800

The twelve moment macros stand in one row along the north edge, labelled by
bank and slice (0A to 3C), and the eight pointer macros in two rows west of
the centre (P0 to P7). The colours show where each unit was placed in the
release 5.2 layout. Registers and macros are coloured by name, and other
cells by the unit of the registers they connect to. The black marks are the
spare islands, drawn larger than they are. ``make floorplan-image`` draws the
picture from the final DEF.

The port registers of the ingest sit at the ``pt_`` pins in the south-west
corner, and its quantization and queue beside the lanes. Export stands at the
``ex_`` pins, with its output register's clock gate, and the AHB slave along
the south edge, because the registers behind the ports stand within 40 um of
their pins (``pt_`` 6.1 um, ``ex_`` 10.0 um and AHB 6.6 um at worst). The lanes
settle around the south and east sides of the pointer cluster.

Spare cells
-----------

Each island holds two INVx1, one BUFx4, NAND2x1, NOR2x1, AOI22x1, OAI22x1,
XOR2x1 and SDFHx1, and its own TIEHIx1 and TIELOx1, all LVT and placed fixed.
The inputs of the NAND2 and the AOI22 are tied high and every other input
low, and the flop's D, SI and SE are tied low. Every row point lies within
20 um of an island centre (19.1 um at worst on the layout), the moment
channels included, where three islands stand on each channel's centre line.
The flops of the four islands nearest the AHB pins are clocked from hclk,
the other 51 from the ungated clk_core tree.

.. list-table::
   :header-rows: 1
   :widths: 30 50 15

   * - Islands
     - Centres (um)
     - Flop clock
   * - 0 to 36, the band
     - rows at y 11.6 to 12.2, 33.2, 54.3 and 74.8 and columns at x 16.9 to
       257.0, 30 um apart. Where a pointer macro stands, the island moves into
       the gap between the macro rows (x 106.9 and 136.9, y 36.5 and 49.4),
       and one more stands in the channel of the upper east pair (x 121.9,
       y 61.8)
     - clk_core, but hclk for islands 1, 5, 6 and 7 (x 136.9 to 227.0 at
       y 11.6 to 12.2)
   * - 37 to 54, the moment channels
     - x 24.4, 69.4, 114.4, 159.5, 204.5 and 249.5, each at y 99.1, 127.2 and
       155.3
     - clk_core

The exact place of every island is in the DEF and in the floorplan settings
that ``flow/floorplan.py`` writes, and the chain list
(``build/worsted_omb/scan_chains.txt``) names every spare flop with its
clock.

Release 5.2 uses none of the spares. The chain list
(``build/worsted_omb/scan_chains.txt``) names all 55 spare flops as spares,
off the chains. Release 2.1 used 14 of them for ECO 2 (ECO 2 record), which
releases 3.0 to 5.2 carry in their RTL instead.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 48

   * - Clock
     - Frequency
     - Entry
     - Notes
   * - clk_core
     - 1.0667 GHz to 1.333 GHz (0.9375 to 0.75 ns) in the func mode
     - south edge, x 7.980 um
     - One eighth of the 10,667 MT/s LPDDR5X data rate. Drive it from the SoC
       clock spine. The block builds its own tree, with a target of at most
       380 ps of insertion delay and 60 ps of skew at every corner.
   * - hclk
     - 400 MHz (2.5 ns)
     - south edge, x 205.068 um
     - The AHB fabric clock, asynchronous to clk_core. Every crossing is
       synchronized inside the block.

Both clocks must run whenever a reset is asserted, because every reset is
synchronous inside. hclk may stop while no AHB transfer or send is under way
(COMMIT [0] reads 0). The core and the streams go on. In scan shift both
clocks run at 100 MHz.

The insertion delay is the latest arrival at a register or SRAM clock pin
after the clock pin, and the skew is the latest less the earliest. The
figures come from the clock report of the sign-off target
(``scripts/clock_report.tcl``) on the extracted views of the release 5.2
layout (run signoff-19), with no derates. The spare flops and every register
and SRAM behind the block's 209 clock gates are among the sinks.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 14 12

   * - Clock
     - Corner
     - Earliest sink (ps)
     - Insertion (ps)
     - Skew (ps)
   * - clk_core
     - SS
     - 308.2
     - 363.4
     - 55.2
   * - clk_core
     - TT
     - 233.9
     - 277.3
     - 43.3
   * - clk_core
     - FF
     - 191.4
     - 229.9
     - 38.5
   * - hclk
     - SS
     - 81.5
     - 90.8
     - 9.3
   * - hclk
     - TT
     - 61.8
     - 70.2
     - 8.4
   * - hclk
     - FF
     - 50.8
     - 58.5
     - 7.8

The clock pins of the Liberty views carry the same two figures as their
minimum and maximum clock-tree arcs. Use them to balance the block's clock
pin against the rest of the SoC tree. clk_core has 16,849 sinks (51 of them
spare flops) and hclk 245 (4 spare flops). The latest clk_core sink at SS is
a register of moment slice 1C's fetch stage. Every register gate hangs at the level of
the tree that the tree builder gives it, and every SRAM gate at the level that
brings its macro nearest its registers: the means of the 207 gated subtrees of
clk_core lie from -12.1 to +22.7 ps of the ungated registers' mean at SS, no
gated subtree spreads over more than 34.4 ps (the eigen unit's, of 1,078
flops), and the SRAM clocks stand -7.2 to +13.0 ps from the registers that
drive them.

Port budgets and timing models
==============================

The port budgets are external delays, counted from the mean clock arrival at
the port registers inside the block, not from the clock pin. The insertion
delay therefore cancels, and only the spread of the port registers about the
mean is left. Every output except the constants hreadyout and hresp is driven
straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30

   * - Interface
     - External delay
     - Left inside the block
   * - Point stream (``pt_``)
     - 375 ps
     - 347 ps
   * - Export stream (``ex_``)
     - 470 ps
     - 252 ps
   * - AHB-Lite
     - 1.25 ns
     - 1,175 ps
   * - Test ports in shift
     - 30% of 10 ns
     - 6,972 ps

Time the block in the SoC with its Liberty views. Their setup, hold and
clock-to-output arcs count from the clock pin, so they hold the block's
insertion delay. The views agree with flat timing of the routed block as
follows. This was measured on the release 5.2 layout at SS, TT and FF (run
model-check-5.2, ``make model-check``):

* The setup and hold arcs of every port compared agree with flat timing
  within 1 ps and already hold the block's 5% OCV derate. In release 2.0 the
  setup arcs of pt_valid and pt_data[48] read up to 10.2 ps below flat timing,
  because of a full adder behind them; since release 3.0 those pins reach only
  their port registers, and they agree.
* Clock-to-output and clock-tree arcs carry no derate. Apply your own cell
  derate to the block, as to any cell. With 5% the flat figures come back
  within 1 ps.
* The views are written in func mode. scan_in and scan_en have no arcs, so
  time shift with the netlist, the SPEF and the shift SDC of the views.
  scan_out has clock-to-output arcs, but it is a false path outside shift.
* rst_core_n has a setup arc against clk_core that counts the clock latency.
  The block bounds the reset by a max delay of 750 ps from the pin and
  ignores the latency, so constrain rst_core_n in the SoC as an asynchronous
  input and not by that arc.

Resets
======

rst_core_n resets the core and may assert and release at any time. hresetn
resets the AHB slave, its registers and its side of the crossings, and must
release synchronously to hclk as AHB-Lite requires. Hold each reset for at
least 8 hclk cycles (20 ns). The slave takes a transfer whose address phase
is sampled on the first hclk edge that sees hresetn high, so the master can
start at once.

At power-up:

1. Assert both resets with both clocks running, for at least 20 ns.
2. Release both resets, in either order.
3. Write 1 to STATUS [0] to clear the core-reset bit that the reset has set.
4. Program your configuration as described below, and send the first tile
   once COMMIT [0] reads 0.

A tile starts when its first beat is taken, so the order of the releases no
longer decides which set the first tile runs on.

An AHB reset alone returns the registers to their reset values and sends them
to the core, which applies them to the next tile whose first beat it takes.
It leaves STATUS [0] clear. A core reset that overlaps the AHB reset, also
one that begins and ends inside it, leaves STATUS [0] set: from the first
transfer after hresetn ends if the core reset began 4 hclk cycles or more
before hresetn rose, and otherwise within 4 hclk cycles of its start.
The tile in progress goes on with its own set. Program and commit your set
again before you send the next tile.

DMA flush after a core reset
----------------------------

A core reset discards the tile in progress. If the block was exporting, the
packet is cut without ex_last, and the beats of the next tile would join it.
Whenever you reset the core, or find STATUS [0] set, stop the DMA channel of
the export stream, discard its partial packet, restart the channel and then
clear STATUS [0] (DR-12). The tile that was being sent is lost. The source
of the point stream need not stop, because the block discards the rest of
that tile and takes the next one from its first beat, which carries bit 50.

Configuration
=============

The configuration registers are staging registers. Nothing that you write
reaches the core until it is sent, and the core applies a received set only
when it takes the first beat of a tile. The sequence is:

1. Write ORIGIN_X, ORIGIN_Y, ORIGIN_Z, SHIFT, THRESHOLD and RATIO.
2. Write any value to COMMIT.
3. Poll COMMIT until bit 0 reads 0. The set is then held in the core.
4. Send the first beat of the tile. The tile runs on the new set.

You may do this while the previous tile is still being sent, drained or
exported. A set committed during a tile never changes that tile.

A commit written while a send is in progress, or while the core is in reset,
waits and is sent afterwards with the staging registers as they are then.
A core reset sends the staging registers as they stand, including writes that
you have not committed.

Choose origin and shift so that the tile covers the area you map. A point is
kept when (p - origin) >>> shift lies in 0 to 4095 on every axis. With shift
s, the tile is 4096 x 2^s map-frame units wide. THRESHOLD sets the count at
which a leaf is analyzed (0 disables analysis), and RATIO sets the smallest
ratio of the smallest to the largest eigenvalue, in units of 1/256, at which
a leaf is split.

Point stream
============

Send points as 64-bit beats with bit 48 set. Mark the first beat of a tile
with bit 50 and the last with bit 49. Either may carry a point or not, and a
tile of one beat has both bits set. After the last beat, pt_ready stays low
while the block drains and exports the tile, and it rises again when the
block is ready for the next one. Between tiles the block takes beats without
bit 50 and discards them. Points dropped outside the tile are counted in the
trailer of the export packet.

Export stream
=============

Each tile gives one packet of 4N + 1 beats of 128 bits, where N is the number
of nodes that hold points. Each node sends a header beat and three slice
beats, and a trailer beat with ex_last ends the packet. The largest packet
holds all 1,024 nodes, which is 4,097 beats or 65,552 bytes, so size the DMA
buffers of the channel for that.

The export stalls the point stream, so keep ex_ready high while a packet is
being sent to keep the gap between tiles short. Bits [127:124] of every beat
give its type, which lets you check the framing in software.

To rebuild the tree, follow the internal flag and the child block of each
header. Compute the mean and covariance of a node from its count and moment
sums. The eigenvalues in the header are scaled by a shift that is not
exported, so use them only as ratios. A node flagged pending reached the
threshold but was not analyzed before the tile ended. The trailer carries the
tile's counters, which software should check for dropped points and
saturated leaves.

From release 1.1, trailer bits [119:112] count the splits refused because
no block was free, saturating at 255; release 1.0 sends 0 there. A tile with
a nonzero count ran out of blocks, so parts of it stay coarser than the
split rule asks: send it again with a larger shift if you need the detail.
The refusals in bits [7:0] still count these too. An analysis that the tile
end catches has its split skipped and is not counted in [119:112], so the
count can be one short of the leaves that meet the split rule.

Status
======

CORE_STATUS holds a recent snapshot of the core status word, and the
interface reference gives how old it can be. While the core is in reset,
CORE_STATUS keeps the last word taken before the reset. Poll bit 1 (running) to see that
the block takes points, bit 2 to see a tile draining or being exported, and
bits [31:16] to count exported tiles. Bit 0 (quiescent) is set once a running
tile has had nothing in flight, no analysis and no pending node for eight
cycles. Poll it between points when you need each point fully processed
before the next, as in bring-up tests against the reference model.

Test
====

The block is full scan with 16 chains. Chain n runs from scan_in[n] to
scan_out[n]. Each flop inverts, because the scan flop of the kit has only an
inverted output, so a chain of an odd number of flops inverts end to end and
one of an even number does not. In release 5.2 chains 0, 2, 4, 6, 8, 10 and
12 of 1,118 flops do not invert, and the other eight clk_core chains of 1,119
flops and chain 15 of 241 do. The 55 spare flops are on no chain, and the chain list names them
as spares.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Chains
     - Clock
     - Flops each
   * - 0, 2, 4, 6, 8, 10, 12
     - clk_core
     - 1,118
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - clk_core
     - 1,119
   * - 15
     - hclk
     - 241

A pattern takes 1,119 shift cycles, 11.19 us at 10 ns. Regenerate every
pattern for release 5.2. The block's 209 clock
gates are the kit's ICGx2 (register groups), ICGx5 (SRAMs) and one ICGx1 (the
eigen unit), each with scan_en on its test enable. In shift every gate is
open. In capture a gate passes the capture edge only when its enable, loaded
by the shift, is high, and the flops behind a closed gate keep their shifted
values, so the pattern generator must model the gate cells. The SRAMs'
contents are not kept across shift. Hold scan_en at 0 in
functional use and in capture, and set it to 1 for shift. Capture runs at
the functional periods. test_mode reaches no logic in the block. It is kept
at the boundary so that the SoC's test controller can connect it, and its
value does not matter. The core reset synchronizer has no test bypass. Scan
loads its flops like any other, so the core reset is controlled through the
chains in capture.

Power
=====

The block has one supply, VDD and VSS, fed from the SoC's bumps. The VDD
bumps stand at 25 + 50i um and the VSS bumps at 50 + 50i um in x and y
(i = 0, 1, 2 and so on), so each rail is on a 50 um grid and the two grids
are offset by 25 um. A bump is
counted when its whole 16 um pad lies on the die, which gives 15 bumps of
each rail in five columns and three rows. Each pad lands on the block's M9
straps, and the IR analysis of sign-off feeds each bump on the three M9
straps of its net under the pad, at nine points a bump.

Signals use M1 to M7, and M8 and M9 carry supply only. Static IR drop must
stay within 2% of the supply on each rail inside the block (14.0 mV at TT).
The block is hardened as one level, so the whole 2% is allotted to its own
grid. The analysis runs at
TT with the workload's activity over its replay window and adds 4.38 mW for
each moment macro and 1.88 mW for each pointer macro, the figures of 1.333
GHz. On the release 5.2 layout (run signoff-19) the block draws 131.5 mW at
TT in that window, and the worst drop is 1.37% on VSS (9.6 mV, at pointer macro
P2 in the south band) and 1.01% on VDD (7.1 mV, at moment macro 3C). The grid is release 3.0's, which has nine more M7
strap pairs over the pointer macros than release 2.1's. If your bumps stand
elsewhere, the block's drop must be analyzed again.

SRAM views
==========

Both SRAM macros have a typical Liberty view only, which stands in at SS, TT
and FF with a 10% derate on its delays both ways. Every timing figure of a
path into or out of a macro is therefore an estimate, and so are the block's
own setup and hold at the macros, which sign-off judges inside the block.
The clock-to-output arcs of the Liberty views start at registers and pass
no macro. The macro power in the IR analysis is an estimate too. The view
charges its clock-pin energy on every edge, with ce_in high or not, so the
saving of the SRAM gates is an estimate on that view, and a real macro with
ce_in low draws less on an idle edge than the view charges.

Open item
=========

One item stands open in the sign-off configuration. The global-route
estimate of wire delay differs from the OpenRCX extraction by 16.0% at the
median and 52.7% at the 95th percentile on the release 5.2 layout (run
signoff-19), against limits of 5% and 15%. It concerns the flow's estimate
before detailed routing. The hand-off views are timed and written from the
OpenRCX extraction of the routed layout.

Hand-off views
==============

Run ``make views`` from a clean checkout for the release 5.2 views. It builds
the layout and writes every view into build/views/, and the LEF and Liberty
views equal the committed ones in views/. Each Liberty view is written in a
session of its own, from the func constraints without driving cells, so that
no other corner's delays and no driving cell enter its arcs.

.. list-table::
   :header-rows: 1
   :widths: 22 38 30

   * - View
     - File
     - Use
   * - Layout
     - worsted_omb.gds
     - Merged GDS with the SRAM layouts
   * - Abstract
     - worsted_omb.lef
     - Size, pins and obstructions for SoC placement and routing
   * - Timing, slow corner
     - worsted_omb_ss.lib
     - SS, 0.63 V, 100 C, setup
   * - Timing, typical corner
     - worsted_omb_tt.lib
     - TT, 0.70 V, 25 C, power
   * - Timing, fast corner
     - worsted_omb_ff.lib
     - FF, 0.77 V, 0 C, hold
   * - Netlist
     - worsted_omb.v
     - Routed netlist with scan, for gate-level simulation and equivalence
   * - Parasitics
     - worsted_omb_max.spef, worsted_omb_min.spef
     - OpenRCX extraction with the kit's one set of rules, once at SS and
       once at FF, so the two differ only in a few hundred values
   * - Constraints
     - worsted_omb_func.sdc, worsted_omb_capture.sdc, worsted_omb_shift.sdc
     - One per mode, with the port budgets and the crossings

The LEF and the three Liberty views are also kept in the repository, with a
first line that names their generator: release 5.2's in views/, copied by
``make views-commit`` (release 3.0's, 4.0's, 5.0's and 5.1's stand at their commits), release 2.1's in views/release_2.1/ and release 1.1's in
views/release_1.1/, whose pins every later release keeps. The sign-off checks
that the committed copies in views/ equal the ones built from the layout.

Other targets rebuild the rest of what this guide shows:

.. list-table::
   :header-rows: 1
   :widths: 26 60

   * - Target
     - Result
   * - ``make model-check``
     - The Liberty views at SS, TT and FF against flat timing of the routed
       layout, as a table in build/worsted_omb/model_check/
   * - ``make floorplan-image``
     - The floorplan picture above
   * - ``make image``
     - The routed layout picture
   * - ``make signoff``
     - The whole sign-off and the project's checks, the clock report among
       them
