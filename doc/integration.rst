=======================
Worsted-OMB integration
=======================

Worsted-OMB is a hard block with one supply, two clocks and three
interfaces. The SoC feeds it map-frame lidar points from the scan matcher or
from replayed scans, configures it over AHB-Lite, and takes each finished map
tile into memory through a DMA channel on the export stream. Ports,
registers and beat formats are given in the interface reference
(doc/interface.rst), and the budgets behind them in the specification
(doc/plan.rst).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 40

   * - Clock
     - Frequency
     - Entry
     - Notes
   * - clk_core
     - 1.0667 GHz (937.5 ps)
     - southwest corner
     - One eighth of the 8,533 MT/s LPDDR5X data rate. Drive it from the SoC
       clock spine. The block builds its own tree, with at most 380 ps of
       insertion delay.
   * - hclk
     - 400 MHz (2.5 ns)
     - south edge
     - The AHB fabric clock, asynchronous to clk_core. Every crossing is
       synchronized inside the block.

Both clocks must run whenever a reset is asserted, because every reset is
synchronous inside. In scan shift both clocks run at 100 MHz.

Port budgets are external delays counted from the mean clock arrival at the
port registers inside the block, not from the clock pin. Time the block in
the SoC with its Liberty views, which carry that insertion delay.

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
The tile in progress goes on with its own set. Program and commit your set
again before you send the next tile.

DMA flush after a core reset
----------------------------

A core reset discards the tile in progress. If the block was exporting, the
packet is cut without ex_last, and the beats of the next tile would join it.
Whenever you reset the core, or find STATUS [0] set, stop the DMA channel of
the export stream, discard its partial packet, restart the channel and then
clear STATUS [0] (DR-12). The tile that was being sent is lost. The source
of the point stream need not stop: the block discards the rest of that tile
and takes the next one from its first beat, which carries bit 50.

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
bit 50 and discards them. Points dropped outside the tile are
counted in the trailer of the export packet.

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

Status
======

CORE_STATUS holds a recent snapshot of the core status word, and the
interface reference gives how old it can be. Poll bit 1 (running) to see that
the block takes points, bit 2 to see a tile draining or being exported, and
bits [31:16] to count exported tiles. Bit 0 (quiescent) is set once a running
tile has had nothing in flight, no analysis and no pending node for eight
cycles. Poll it between points when you need each point fully processed
before the next, as in bring-up tests against the reference model.

Test
====

The block is full scan with 16 chains. Chains 0 to 14 are on clk_core and
chain 15 on hclk, and every chain inverts, because the scan flop of the kit
has only an inverted output. Hold scan_en at 0 in functional use and in
capture, and set it to 1 for shift. test_mode reaches no logic in the block.
It is kept at the boundary so that the SoC's test controller can connect
it, and its value does not matter. The core reset synchronizer has no test
bypass. Scan loads its flops like any other, so the core reset is controlled
through the chains in capture. The chain lengths come from the synthesized
netlist and are recorded with the views.

Power
=====

The block has one supply, VDD and VSS, fed from the SoC's bumps on a 50 um
grid per rail, with the VDD and VSS grids offset by 25 um. Each bump lands on
the block's M9 straps over a 16 um square. The 272.106 x 171.720 um die takes
15 bumps of each rail. Signals use M1 to M7. M8 and M9 carry supply only.
Static IR drop is held within 2% of the supply inside the block.

Hand-off views
==============

Run ``make views`` from a clean checkout. It builds every view into
build/views/.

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
     - Extracted at maximum and minimum RC
   * - Constraints
     - worsted_omb_func.sdc, worsted_omb_capture.sdc, worsted_omb_shift.sdc
     - One per mode, with the port budgets and the crossings

The SRAM macros have a typical Liberty view only, derated by 10% at the slow
and fast corners, so timing figures of paths through them are estimates.
