====================================
Worsted-OMB ports and registers
====================================

Worsted-OMB takes map-frame lidar points on a 64-bit valid/ready stream,
builds the octree of one map tile and sends the finished tile as a packet of
128-bit beats on a second valid/ready stream. You configure it and read its
status over an AHB-Lite slave on hclk. Both streams run on clk_core. The
design behind these ports is described in the specification (doc/plan.rst).

Ports
=====

Every output except the constants hreadyout and hresp is driven straight
from a register. Budgets are external delays, counted from the mean clock
arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 16 9 7 12 18 20

   * - Port
     - Direction
     - Width
     - Clock
     - Edge of the die
     - Budget
   * - clk_core
     - in
     - 1
     - (clock, 1.0667 GHz to 1.333 GHz, 0.9375 to 0.75 ns, in the func mode)
     - southwest corner
     -
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - southwest corner
     - asynchronous, active low
   * - pt_valid
     - in
     - 1
     - clk_core
     - west, lower half
     - 375 ps
   * - pt_data
     - in
     - 64
     - clk_core
     - west, lower half
     - 375 ps
   * - pt_ready
     - out
     - 1
     - clk_core
     - west, lower half
     - 375 ps
   * - ex_valid
     - out
     - 1
     - clk_core
     - east, lower half
     - 470 ps
   * - ex_data
     - out
     - 128
     - clk_core
     - east, lower half
     - 470 ps
   * - ex_last
     - out
     - 1
     - clk_core
     - east, lower half
     - 470 ps
   * - ex_ready
     - in
     - 1
     - clk_core
     - east, lower half
     - 470 ps
   * - hclk
     - in
     - 1
     - (clock, 2.5 ns)
     - south
     -
   * - hresetn
     - in
     - 1
     - hclk
     - south
     - 1.25 ns
   * - hsel, hwrite, hready
     - in
     - 1 each
     - hclk
     - south
     - 1.25 ns
   * - haddr
     - in
     - 12
     - hclk
     - south
     - 1.25 ns
   * - htrans
     - in
     - 2
     - hclk
     - south
     - 1.25 ns
   * - hsize
     - in
     - 3
     - hclk
     - south
     - 1.25 ns
   * - hwdata
     - in
     - 32
     - hclk
     - south
     - 1.25 ns
   * - hrdata
     - out
     - 32
     - hclk
     - south
     - 1.25 ns
   * - hreadyout, hresp
     - out
     - 1 each
     - hclk
     - south
     - 1.25 ns
   * - scan_en
     - in
     - 1
     - clk_core and hclk
     - south
     - 3 ns in shift
   * - test_mode
     - in
     - 1
     - none (not read)
     - south
     -
   * - scan_in
     - in
     - 16
     - clk_core (0 to 14), hclk (15)
     - south
     - 3 ns in shift, false path otherwise
   * - scan_out
     - out
     - 16
     - clk_core (0 to 14), hclk (15)
     - south
     - 3 ns in shift, false path otherwise

The modes differ by scan_en alone. It is 0 in the func mode and in capture,
which runs at the functional periods, and 1 in shift, which runs both clocks
at 10 ns. test_mode reaches no logic. It is kept at the boundary for the
SoC's test controller, and its value does not matter in any mode.

The AHB slave decodes word accesses only, so hsize, haddr[1:0], htrans[0] and
hwdata[31:16] are not read. It has no wait states and never signals an
error, so hreadyout is always 1 and hresp always 0 (OKAY).

Point stream
============

A beat transfers in a cycle where pt_valid and pt_ready are both high.
pt_ready is a register. It is high only while ingest is open, the logic
behind the port is out of reset and the ingest queue has room. Ingest opens
once block 0 is initialized and a configuration set has arrived, and it
closes after the last beat of a tile. pt_valid and pt_data are registered at
the pins, and pt_ready is decided from pt_valid, bit 49 and the block's own
registers, so pt_ready falls on the edge that takes a beat with bit 49 set.

.. list-table::
   :header-rows: 1
   :widths: 15 70

   * - Bits
     - Field
   * - [15:0]
     - x, signed map-frame coordinate
   * - [31:16]
     - y, signed
   * - [47:32]
     - z, signed
   * - [48]
     - The beat carries a point. When 0, the coordinates are ignored.
   * - [49]
     - Last beat of the tile
   * - [50]
     - First beat of the tile
   * - [63:51]
     - Ignored

Each axis of a point is quantized as q = (p - origin) >>> shift, where the
difference is taken in 17 bits signed and the shift is arithmetic. The point
is accepted when q lies in 0 to 4095 on all three axes. Otherwise it is
dropped and counted in the trailer. A beat with bit 49 set ends the tile,
whether or not it carries a point. After it transfers, pt_ready stays low
until the tile has been exported and the block is ready for the next tile.

Set bit 50 on the first beat of every tile. Between tiles, and after a core
reset, the block takes beats and discards them until one with bit 50 set
arrives, and that beat starts the tile. Inside a tile, bit 50 is ignored. A
beat with bits 50 and 49 both set is a tile of one beat. The discarded beats
are counted nowhere. A discarded beat with bit 49 set lowers pt_ready for one
cycle, and ingest stays open. If your source keeps streaming after a core
reset, the rest of the interrupted tile is therefore dropped, and the next
tile is taken whole.

The tile starts when its first beat is taken, and it runs on the set that the
core holds at that moment (see Configuration below).

Export stream
=============

A beat transfers in a cycle where ex_valid and ex_ready are both high.
ex_valid, ex_data and ex_last are registers, and while ex_valid is high and
ex_ready low they hold their values. ex_ready acts on those registers in the
same cycle, so with ex_ready held high the block sends a beat in every cycle
in which it has one. The block raises ex_valid without waiting for ex_ready,
so your sink may wait for ex_valid before it raises ex_ready.

ex_data and ex_last carry nothing while ex_valid is low, and your sink must
not read them then. From release 5.0 they show the next beat or the idle
header in those cycles, as in release 3.0, where release 4.0 held the last
beat.

Each tile gives one packet. Block 0 comes first, then every other allocated
block in ascending order, and within a block its nodes 8b to 8b + 7 in order.
Every node whose count is above zero sends four beats (header, slice A,
slice B, slice C). A trailer beat with ex_last high ends the packet, so a
packet with N node records has 4N + 1 beats. ex_last is high on the trailer
alone. A tile without points sends the trailer alone.

Header beat
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 70

   * - Bits
     - Field
   * - [127:124]
     - 4'h1
   * - [123:114]
     - node
   * - [113:110]
     - depth, 1 to 8
   * - [109]
     - internal
   * - [108]
     - analyzed
   * - [107]
     - pending, set when the count reached the threshold but the node was not
       analyzed
   * - [106]
     - saturated, set when the count is 65,535
   * - [105:103]
     - 0
   * - [102:96]
     - child block of an internal node, 0 for a leaf
   * - [95:48]
     - 0
   * - [47:32]
     - lambda_max, signed
   * - [31:16]
     - lambda_mid, signed
   * - [15:0]
     - lambda_min, signed

The eigenvalues are 0 until a node is analyzed. An internal node is always
analyzed and never pending. Its count is the number of points that read it as
a leaf before it was split.

Slice beats
-----------

The slice beats carry the moment rows of the node as they stand in memory.

.. list-table::
   :header-rows: 1
   :widths: 12 12 15 50

   * - Beat
     - [127:124]
     - Bits
     - Field
   * - Slice A
     - 4'h2
     - [119:80]
     - sum of x*x, 40 bits
   * -
     -
     - [79:40]
     - sum of y*y, 40 bits
   * -
     -
     - [39:0]
     - sum of z*z, 40 bits
   * - Slice B
     - 4'h3
     - [119:80]
     - sum of x*y, 40 bits
   * -
     -
     - [79:40]
     - sum of x*z, 40 bits
   * -
     -
     - [39:0]
     - sum of y*z, 40 bits
   * - Slice C
     - 4'h4
     - [99:84]
     - count, 16 bits
   * -
     -
     - [83:56]
     - sum of x, 28 bits
   * -
     -
     - [55:28]
     - sum of y, 28 bits
   * -
     -
     - [27:0]
     - sum of z, 28 bits

Coordinates are the quantized tile coordinates (0 to 4095), and every sum is
unsigned. Unused bits are 0.

Trailer beat
------------

.. list-table::
   :header-rows: 1
   :widths: 15 70

   * - Bits
     - Field
   * - [127:124]
     - 4'hf
   * - [123:120]
     - 0
   * - [119:112]
     - splits refused because no block was free, saturating at 255. An
       analysis counts when it asks for its split as it writes its result
       and the free list is empty. An analysis that was running when the
       last beat was taken has its split skipped and does not count. Added
       in release 1.1, and 0 in release 1.0.
   * - [111:96]
     - node records in the packet
   * - [95:64]
     - points accepted, modulo 2^32
   * - [63:40]
     - points dropped outside the tile, saturating
   * - [39:16]
     - hits dropped at a saturated count, saturating
   * - [15:8]
     - splits
   * - [7:0]
     - refusals, saturating. Every analysis that does not split counts,
       whether the split rule said no, no block was free or the tile ended
       during the analysis. The refusals of [119:112] count here too.

Memory formats
==============

You see the pointer entry through the header beat and the status word, and
the testbench model needs it to follow the tree.

.. list-table::
   :header-rows: 1
   :widths: 15 70

   * - Bits
     - Pointer entry field (64 bits)
   * - [0]
     - internal
   * - [7:1]
     - child block
   * - [11:8]
     - depth, 1 to 8
   * - [12]
     - analyzed
   * - [15:13]
     - 0
   * - [31:16]
     - lambda_min
   * - [47:32]
     - lambda_mid
   * - [63:48]
     - lambda_max

Node n = 8 x block + octant has its entry in pointer bank n[2:0] at row
n[9:3], and its moment rows in moment bank n[1:0] at row n[9:2]. The moment
rows have the layout of the slice beats, bits [119:0] for slices A and B and
[99:0] for slice C.

Registers
=========

Registers are 32-bit words at haddr[11:2], reset by hresetn. Use word
accesses only, because the slave does not decode the size or the byte
address. A transfer is taken when hsel, htrans[1] and hready are high. Reads
of unused bits and of unmapped addresses return 0, and writes to unmapped
addresses change no register. From release 2.1 every transfer taken at an
unmapped address, offset 0x028 (haddr[11:2] above 9) and above, read or
write, sets STATUS [2]. A read that follows a write to the same staging
register returns the written value. STATUS and COMMIT return their bits as they stand
after the edge that takes the read: a read right behind an unmapped access
returns STATUS [2] set, and one right behind a write of 1 to STATUS [2]
returns it clear.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 12 45

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x4F4D4202
     - Block identifier. [7:0] is the revision: 0x02 from release 2.1,
       0x01 in releases 1.0 to 2.0, which read 0x4F4D4201.
   * - 0x004
     - ORIGIN_X
     - RW
     - 0x0000
     - [15:0] tile origin x, signed, map frame
   * - 0x008
     - ORIGIN_Y
     - RW
     - 0x0000
     - [15:0] tile origin y
   * - 0x00C
     - ORIGIN_Z
     - RW
     - 0x0000
     - [15:0] tile origin z
   * - 0x010
     - SHIFT
     - RW
     - 0x0
     - [3:0] quantization shift
   * - 0x014
     - THRESHOLD
     - RW
     - 64
     - [15:0] count T at which a leaf is analyzed, 0 disables analysis
   * - 0x018
     - RATIO
     - RW
     - 0x40
     - [7:0] split ratio r in units of 1/256 (reset 0.25)
   * - 0x01C
     - COMMIT
     - W, RO
     - 0
     - Write any value to send the staging set to the core. Read [0] is 1
       while a send is waiting or in progress. COMMIT [0] reads 1 from when
       the AHB side sees a core reset until the set sent after it has
       arrived.
   * - 0x020
     - STATUS
     - W1C, RO
     - 0
     - [0] core reset seen, sticky, write 1 to clear; also set by a core
       reset that begins and ends while hresetn is low, from the first
       transfer after hresetn ends. [1] send waiting or in
       progress, as COMMIT [0]. [2] unmapped access seen, from release 2.1
       (0 in releases 1.0 to 2.0): set by every transfer taken at offset
       0x028 or above, read or write; sticky, write 1 to clear. When the
       data phase of a write that clears it meets the address phase of a
       new unmapped transfer, the set wins. Only hresetn clears it: a core
       reset alone leaves it. An unmapped transfer taken on the first edge
       after hresetn ends sets it. [31:3] read 0.
   * - 0x024
     - CORE_STATUS
     - RO
     - 0
     - Latest snapshot of the core status word

ORIGIN_X to RATIO are staging registers. A write to them changes nothing in
the core until the set is sent. The core keeps the last set that it has
received and applies it when the first beat of the next tile is taken. COMMIT
[0] reads 0 once the core holds the set, so a tile whose first beat you send
after that runs on it.

Core status word
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 70

   * - Bits
     - Field
   * - [0]
     - quiescent, set when ingest is open and for eight consecutive clk_core
       cycles nothing has been in flight, no analysis has been busy and no
       node has been pending
   * - [1]
     - running (ingest is enabled, from the end of initialization to the
       last beat of the tile)
   * - [2]
     - draining or exporting
   * - [3]
     - analysis busy
   * - [4]
     - a node is pending analysis
   * - [5]
     - configuration valid, set when a set has arrived since the last core reset
   * - [7:6]
     - 0
   * - [14:8]
     - free blocks
   * - [15]
     - 0
   * - [31:16]
     - tiles exported since the last core reset, wrapping

The core captures the word on a free-running handshake, about every six
hclk cycles, and an event in the core shows in CORE_STATUS within about
23 ns. Wait at least 10 hclk cycles after an event before you expect to see
it. While the core is in reset, CORE_STATUS keeps the last word taken before
the reset.

A threshold crossing takes a few cycles to reach the pending vector after
its moment bank has gone idle, so bit 0 is set only after eight settled
cycles and shows up to 4 hclk cycles later than the other bits. Between two
points, bit 0 means that the first point has been added and every analysis
that it started has finished, split included. To get the results of the
reference model, which takes one point at a time, send each point, wait at
least 16 hclk cycles, and poll CORE_STATUS until bit 0 is set before you send
the next.

Throughput and rates
====================

With pt_valid and ex_ready held high, the block accepts at least LANES/8
points per cycle (125 per 1,000 cycles per lane, 0.625 per cycle at five
lanes) over the workload region, in which every point descends eight levels
through eight level-6 cubes whose octants differ from cube to cube at every
level, with its points taken from the eight cubes in turn.

Other regions can be slower, and the following are upper bounds:

* A lane finishes at most 4/24 points per cycle (LANES/6 in all).
* A pointer bank serves one read per cycle. If the points of a region make L
  reads of one bank per point on average, the region runs at no more than
  1/L points per cycle. A dense region eight levels deep, with one octant
  twice among levels 1 to 5, has L = 2 + 3/8 and is bound at 0.421 points
  per cycle.
* A moment bank completes one update every two cycles for hits to distinct
  leaves, and one per cycle for a run of hits to one leaf. Hits that all go
  to distinct leaves of one bank therefore hold the block to 0.5 points per
  cycle.

Ordering and races
==================

Where requests meet on one address or resource, the table gives the outcome,
or says that the order is free, and the invariant that holds whatever the
timing.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Case
     - Outcome
     - Invariant
   * - Several lanes read one pointer bank in a cycle
     - One request is granted, round-robin per bank, and the others retry.
       The order of service is free.
     - Every accepted point makes one read per level and reaches exactly one
       node.
   * - A split writes pointer banks that lanes are reading
     - The write takes its banks in that cycle, and the lane requests retry.
     - The child entries and zeroed child rows are complete before the parent
       turns internal, so a point never reads an unwritten child.
   * - A split zeroes moment rows of a bank that takes hits
     - Zero writes go ahead of hit reads. Every write-back goes ahead of a
       zero write, because it is made in the cycle after its add, so a zero
       write waits at most two cycles.
     - Zero writes reach only the new children's rows, which no hit can name
       before the parent turns internal.
   * - Hits to one leaf from several lanes
     - The leaf router serves the lanes round-robin per bank. The order of
       the additions is free.
     - The moments are the exact sums of every added point. The count takes
       each value once, so with T above 0 exactly one hit raises the
       threshold crossing of a node in a tile. Which hit that is, is free.
   * - A split racing points in flight
     - A point that read the parent as a leaf before the parent turned
       internal is added to the parent, although it may lie in a child's
       cube. Later points go to the children. Which of the points in flight
       are held at the parent is free.
     - No point is lost or added twice. For every node, the moments of its
       subtree plus the parts of its cube held at its ancestors are the exact
       sums of the accepted points in its cube (below saturation). A level-1
       node has no such ancestor, so its subtree sums are exact. With one
       point in flight every record equals the reference model's.
   * - Eigen reads against hits to the same node
     - The analysis reads all three rows as one snapshot. Hits after the
       snapshot are added to the moments but not to the eigenvalues. The
       reads take port cycles that hits leave free. A read that has waited
       16 cycles holds off new hit reads of its bank until the port has
       chosen it, so it never waits more than 19 cycles for the port. Which
       hits the snapshot holds is free.
     - The three rows of a snapshot hold the same set of hits, and its count
       is at least T.
   * - Export reads against hits
     - Export starts only when ingest, lanes, router and banks are idle.
     - Every record holds the final moments of the tile.
   * - Hits to a saturated leaf
     - A hit that finds the count at 65,535 is dropped in all three slices.
     - Exactly the hits beyond the 65,535th are dropped, and the trailer
       counts them.
   * - A threshold crossing on the last beat
     - No analysis starts after the last beat has transferred, so the node is
       exported with pending set. An analysis in progress finishes, writes its
       eigenvalues and keeps its node a leaf.
     - Every node whose count reached T is exported either analyzed or
       pending, never both. No analysis of a tile acts on the next one.
   * - The last beat during an analysis that meets the split rule, with no
       block free
     - The split is skipped as for any analysis in progress at the last
       beat. The analysis counts in the refusals [7:0] but not among the
       refusals for want of a block [119:112] (release 1.1).
     - With a block still free at the end of the tile, [119:112] is 0. With
       all 127 taken, it equals the analyzed leaves shallower than depth 8
       whose eigenvalues meet the split rule, less the one whose analysis
       the tile end caught, if any, saturating at 255.
   * - A commit against a tile start
     - The tile runs on the set that the core holds when its first beat is
       taken. Whether a set that arrives in the same cycle applies is free.
     - A tile runs on one complete set, never a mix of two.
   * - Several commits before a tile start
     - A commit during a send waits, and the send that follows carries the
       staging registers as they are when it starts.
     - The last completed send before a tile start applies.

To be sure that a new set applies to a tile, write COMMIT, wait until COMMIT
[0] reads 0, and only then send the first beat of that tile. A set committed
while a tile runs applies to the next one, never to the running tile.

Resets
======

Both resets are active low and synchronous inside the block. Both clocks must
run while a reset is asserted. Each reset must be held for at least 8 hclk
cycles (20 ns), alone or together, in either order.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Effect
     - Ports
   * - rst_core_n alone
     - Discards the tile in progress, with its tree, moments, points in
       flight, pending analyses and counters, and cuts an export packet
       without ex_last. The AHB registers keep their values, and
       CORE_STATUS keeps the last word taken before the reset. STATUS [0] is
       set. After release the core initializes block 0, and the AHB side
       sends the current staging registers, including writes not yet
       committed. Ingest opens when that set has arrived, and discards beats
       until one with bit 50 set starts the next tile.
     - pt_ready and ex_valid fall at most four clk_core cycles after
       rst_core_n falls, also while ex_ready is held low. pt_ready stays
       low until ingest opens, and ex_valid until the next export. The AHB
       port keeps working, and a COMMIT written meanwhile waits until the
       core is out of reset.
   * - hresetn alone
     - Returns every register to its reset value and clears STATUS and
       CORE_STATUS. After release the reset values are sent to the core,
       which applies them at the next tile start. From the first transfer
       after hresetn ends until the reset values have arrived, COMMIT [0]
       reads 1. The tile in progress continues on its active set.
     - A master starts no transfer while hresetn is low, and the slave
       ignores any (hrdata 0). The streams keep working.
   * - Both
     - The block starts afresh. Its first tile runs on the last set that the
       core has received when the tile's first beat is taken. Without a
       commit that is the staging registers as they stood when the core left
       reset, or the reset values if hresetn was released last. When the
       two resets overlap, STATUS [0] reads 1 from the first transfer after
       hresetn ends if the core reset began 4 hclk cycles (10 ns) or more
       before hresetn rose, whether before hresetn fell or while it was low,
       and whether it ended before hresetn rose or after. A core reset that
       began later sets it as a core reset alone does, within 4 hclk cycles
       of its start. A core reset that ended 4 hclk cycles or more before
       hresetn fell is cleared with the rest of STATUS.
     - As for each reset alone.

rst_core_n passes a three-flop synchronizer, so the core enters and leaves
reset three clk_core cycles after rst_core_n changes. A beat taken before
pt_ready falls is discarded with the tile, and so is every later beat of that
tile.

hresetn may assert at any time and must release synchronously to hclk, as
AHB-Lite requires. The register file and the synchronizers reset from
hresetn registered once, while the address phase resets from the pin itself.
The synchronizer that shows the core reset on the AHB side is not reset, and
a flag without reset records it while the AHB side is in reset, so STATUS [0]
is set after an AHB reset that overlaps a core reset.
A transfer whose address phase is sampled on the first hclk edge that sees
hresetn high is taken, and so is every later one. A transfer on an edge that
sees hresetn low is never taken.

STATUS [0] is set while the AHB side sees the core in reset and stays set
until you write 1 to it. A write while the core is still in reset does not
clear it. After power-up with both resets it reads 1, whatever the release
order, so clear it at bring-up. When you find it set later, an export
packet may have been cut without ex_last, so flush the DMA channel of the
export stream before the next packet (DR-12).

Clock gating and test
=====================

From release 4.0 the block gates its own clocks: every SRAM macro and 165
register groups take a clock edge only in cycles in which they are used.
Nothing of this shows at the ports, which behave cycle for cycle as in release
3.0, and no register that software sees changes. scan_en opens every gate, so
shift works as before and every flop and macro takes every shift clock. In
capture (scan_en low) a gate passes the capture edge only when its enable, as
shifted in, is high, and the flops and macros behind a closed gate keep their
values. The SoC's pattern generator must therefore model the gates, which are
the kit's ICGx2 (register groups) and ICGx5 (SRAMs) cells, and the eigen
unit's ICGx1. The SRAMs' contents are not kept across shift, as before.
