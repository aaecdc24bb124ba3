==========================
Worsted-OMB specification
==========================

Worsted-OMB builds one local NDT map tile at a time from map-frame lidar
points. Points arrive on a 64-bit valid/ready stream, are quantized to 12-bit
tile coordinates and descend an octree of at most eight levels whose child
pointers are held in eight pointer SRAMs. At its leaf, each point is added to
the leaf's count, first moments and second moments, which are held in twelve
moment SRAMs. When the count of a leaf reaches a threshold, one eigen unit
forms the covariance of the leaf and decides whether it is split. A finished
tile is drained on a 128-bit stream to the SoC DMA. The block runs on clk_core
at 1.333 GHz (750 ps) and is configured over AHB-Lite on hclk (400 MHz).

The block is hardened flat on ASAP7 as one level, ``worsted_omb``, with 20
SRAM macros. The first estimate of about 80,000 placed instances was
corrected by the first synthesis to about 71,000 at five lanes, the top of the
range of LANES. You will find its ports, registers and stream formats
in the interface reference (doc/interface.rst).

Data flow
=========

A point passes through the units below in order. Every unit is pipelined for
750 ps at the slow corner. The planned cell counts were estimated at four
lanes. The synthesized counts are from the first synthesis at five lanes
(runs/first_synthesis.rst), which reports some units only together.

.. list-table::
   :header-rows: 1
   :widths: 20 8 44 12 16

   * - Unit
     - Copies
     - Function
     - Planned cells
     - Synthesized cells
   * - Ingest
     - 1
     - Quantizes, drops points outside the tile and hands points to lanes
       with a free slot, round-robin
     - 1,500
     - not reported
   * - Descent lane
     - LANES
     - Holds four points in flight with two request ports and selects the
       octant at each level
     - 12,000
     - about 7,600 with the crossbar
   * - Pointer crossbar
     - 1
     - Connects 2 x LANES requesters to 8 pointer banks with a round-robin
       arbiter per bank
     - 2,000
     - in the lanes' figure
   * - Leaf router
     - 1
     - Sends leaf hits to the four moment banks through a FIFO per bank
     - 3,000
     - not reported
   * - Moment slice
     - 12
     - Read-modify-write of one moment SRAM with same-leaf forwarding
     - 34,000
     - about 30,100
   * - Eigen unit
     - 1
     - Forms the covariance, runs Jacobi sweeps and decides the split
     - 10,000
     - not reported
   * - Tile control and split allocator
     - 1
     - Free list, pending analyses, split writes, tile start, drain and
       reset
     - 4,000
     - about 10,300 with export
   * - Export
     - 1
     - Streams node records on the 128-bit port
     - 2,000
     - in the control figure
   * - AHB slave, configuration and status
     - 1
     - Registers on hclk and the handshakes to clk_core
     - 3,000
     - not reported

The estimate was about 72,000 synthesized cells at four lanes. LANES is a
parameter of the RTL package, legal from 2 to 5, and is set to the value
whose placed count comes nearest 80,000, where the placed count is taken
after detailed placement and includes cells and taps but no fill. The first
synthesis and placement gave these counts.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22

   * - LANES
     - Synthesized cells
     - Placed instances
   * - 4
     - 57,230
     - 69,167
   * - 5
     - 59,396
     - 72,198

At five lanes the placed count is made of 65,605 cells, 6,573 taps and the
20 macros. LANES is therefore 5, the top of its range. The lanes, crossbar
and moment slices came out smaller than estimated, and the control logic
larger, mostly in the 1,024-bit pending vector. The planned size is
therefore about 71,000 placed instances at five lanes, against the first
estimate of 80,000, and no logic is added to reach the estimate.

Stream ports
------------

Both streams are registered at their pins, so the logic behind each port
starts from a register and only the ready signals are decided within the
cycle at the pins.

Point port. In every cycle pt_valid and pt_data[50:0] are captured in port
registers beside their pins, with no logic ahead of them and no enable.
pt_data[63:51] are not read. Only pt_ready's register is fed from the pins
within the cycle. Its input is one gate of pt_valid, pt_data[49], pt_ready
itself and an open flag formed from registers alone (ingest enabled, no last
beat taken, room in the queue). pt_ready therefore falls on the edge that
takes a beat with bit 49 set, before anything behind the port has decoded
that beat. That path has 750 - 375 - 28 - 17 (setup) = 330 ps, about 300 ps
with the 5% derate, less the register's clock offset from the mean arrival.

The gate cannot see bit 50, so it cannot tell the last beat of a tile from a
beat with bit 49 that is discarded between tiles. pt_ready falls after both.
When the beat turns out to be discarded, the open flag stays set and pt_ready
rises again on the next edge, so such a beat costs the source one cycle and
never closes ingest.

A beat taken at edge 0 moves on as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 70

   * - Edge
     - Ingest
   * - 0
     - The beat transfers and the port registers capture it. pt_ready falls
       if the beat carries bit 49.
   * - 1
     - The beat is sorted as the first of a tile, inside a tile or
       discarded. Tile control sees the tile start and the last beat in
       this cycle, so the active set keeps the value that it took at edge 0.
       The origin is subtracted in 17 bits and the differences are
       registered.
   * - 2
     - The differences are shifted and tested against the tile, and the
       quantized point and its in-range flag are registered.
   * - 3
     - An accepted point enters the ingest queue and is counted as accepted
       or dropped.
   * - 4
     - The earliest edge at which a lane takes the point.

The subtraction and the shift take a cycle each, because together they do
not fit in one. Each axis shifts by its own registered copy of the shift
value. A copy lags the active set by a cycle, which does no harm, because the
set is held from the tile's first beat and the copy is first used a cycle
later.

The queue has five places. The open flag reserves one for each point in the
three stages behind the pins and one for a beat that pt_ready may take, which
is counted as a point because the gate cannot see bit 48. pt_ready stays high
while the lanes take a point every cycle. Ingest holds at most eight points
(the port registers, the two stages and five in the queue), and these count
among the 64 points in flight between the pin and the add that the
testbench's split bound allows (Verification, test=bank_pair).

Export port. ex_valid, ex_data and ex_last come straight from the output
register (130 flops). A registered ex_ready alone cannot give one beat a
cycle, because the registers cannot tell a taken beat from a refused one
before the next edge, so a beat would be taken twice, change before it is
taken, or leave a bubble behind it. ex_ready therefore acts on the output
register in the same cycle, through the register's own clock gate
``u_control.u_export.u_gate_out``, whose enable is

.. code-block:: text

   ex_ready || !ex_valid || rst

This is one gate of the pin and two flops, ex_valid and the synchronized
core reset. The register loads its D inputs on every edge that the gate
passes and has no load condition in its data path, so the pin drives one
gate input instead of a buffer tree and a load mux at each of 129 flops.
Each term is needed:

* ex_ready loads the next beat when the beat on the port is taken.
* !ex_valid loads an empty register. Without it the register would wait for
  ex_ready to take a first beat, and a valid/ready sink may wait for ex_valid
  before it raises ex_ready, so the block would hang.
* rst clears the register in a core reset. ex_valid is one of the gated
  flops, so with ex_ready held low it would otherwise keep a beat on the
  port through the reset.

Besides the gate, ex_ready reaches only the valid flag of the second entry
below. The gate is placed within 40 um of the ``ex_`` pins, beside the
output registers, and its budget is derived under Clock gating (Export
output register).

The output register and a second entry behind it form a two-entry buffer. The
export state machine and its beat mux never see ex_ready. They see only
whether the second entry is empty, which is a register, and offer a beat only
then. An offered beat enters the output register when it is empty or its beat
is taken in that cycle, and otherwise waits in the second entry, which moves
up on the next edge with ex_ready high. With ex_ready held high a beat leaves
in every cycle in which the state machine has one, and the beats and their
order are those of the tile sequence below. The first beat of a packet is
valid the cycle after it is offered, whatever ex_ready does. While ex_valid
is low the gate stays open, so ex_data and ex_last follow the offered beat or
the idle header, as in release 3.0. Nothing reads them then. The state
machine reports the packet done on the edge after the trailer has left the
buffer, one cycle after the trailer is taken.

Octree and node addressing
==========================

The tile is a cube of 4096 quantized units on each axis. Node n is
8 x block + octant, with 128 blocks of eight siblings and 1,024 nodes in all.
The root is a register whose children are block 0 (nodes 0 to 7, depth 1).
Block 0 is allocated at every tile start and never freed.

At level k (1 to 8) the octant of a point (x, y, z) is {z[b], y[b], x[b]}
with b = 12 - k. A point reads node 0 x 8 + octant at level 1. If that entry
is internal with child block c, it reads node 8c + octant at level 2, and so
on until it finds a leaf. One pointer read is made per level.

The pointer entry of node n is in pointer bank n[2:0] at row n[9:3]. Its
moments are in moment bank n[1:0] at row n[9:2], spread over the three slices
of that bank. The entry and row formats are given in the interface reference.
An internal entry never changes within a tile.

Descent pipeline
================

A level takes three cycles when the bank is free:

1. Grant. The lane offers its two oldest waiting points whose banks differ,
   one on each request port. Each bank grants one of its 2 x LANES
   requesters round-robin, and the granted address is applied to the SRAM
   at the end of the cycle. The grants return to the lanes in the same
   cycle, and each lane registers its next offers.
2. Read. The SRAM returns the entry, which passes the crossbar's return mux
   and is registered at the lane.
3. Select. The lane decodes the entry. An internal entry gives the next node
   from the coordinate bits of the next level, and the point waits for its
   next grant. A leaf gives a hit record (leaf node, depth, x, y, z) to the
   leaf router.

The statement of work limits a level to four cycles without bank conflicts.
The fourth cycle is kept in reserve. A register on the return path would
still meet the limit, but it would lower the lane bound of the next section
from LANES/6 to LANES/8, which is the rating itself. At the workload's
efficiency a lane would then give about 98 points per 1,000 cycles, below
the 125 required, so a level stays at three cycles.

A lane forms its next offers before its grants arrive. From the points it
already holds it forms the two offers for each of the four outcomes of its
ports (both granted, port 0 only, port 1 only, neither). A point that ingest
hands over in the same cycle is the youngest, so it can only take a port
that the older points leave free: port 0 when no older point waits, or
port 1 when no older point waits on another bank and its own bank differs
from that of port 0. The push and the two grants then select among these
offers at a mux in front of the request registers, and a granted slot moves
to its read through a 2:1 mux of its own. Only the offered slot and its bank
pass that mux. The row of the request is taken in the grant cycle from the
node register of the offered slot, which then waits on it. The hit register
works the same way. The slot states and the free-slot flag are formed for a
hit that is taken and for one that is refused, and hit_ready from the leaf
router selects between them.

The bank of each slot's next read is held in a register, loaded while the
slot is empty and at the end of each read, and a register for each pair of
slots records whether the two share a bank. No level count then selects
coordinate bits on the offer paths, and only the new point's bank is
compared there. The slot states are one-hot. Every empty slot loads the head
point of ingest in every cycle, so the push reaches only the slot states,
the age order, the free-slot flag and the offer muxes. None of this moves a
cycle: the offers, grants, reads and hits are those that a full decode of
the grants, the push and hit_ready would give. The lane check (tests/lanes)
holds every lane to a reference lane written from this section, cycle by
cycle, over the testbench's workload and random runs.

Each pointer bank's arbiter works on the lanes' requests alone. Where the
maintenance port takes a bank in that cycle, the bank's grant is withdrawn at
the end and its round-robin is left as it was, which is the order that an
arbiter of the remaining requests would keep.

The leaf router grants a moment bank only while the bank's queue has room
for the hit in its carry stage and one more. That credit is held in a
register per bank, formed a cycle ahead from the queue count, the carry
stage, the queue's pop and the bank's grant. It equals the credit that the
counts give in the cycle in which it is used, so a hit is granted in the
same cycle as it would be from the counts.

Three paths of the lanes and the crossbar are budgeted at the slow corner
with 28 ps of setup uncertainty and the full skew target of 60 ps. The last
column also takes the 5% derate on the data path and on the unshared clock
path. The
SRAM view is typical only, so its 218 ps clock-to-output and 50 ps setup
are derated by 10% to 240 ps and 55 ps. A lane flop's setup is taken as
17 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Path
     - Arithmetic
     - Left for logic and wires
   * - Grant, from the request registers to the SRAM
     - 750 - 28 - 60 - 55
     - 607 ps for arbitration and crossbar wires, about 570 ps with OCV
   * - Grant return, from the request registers through the arbiters back
       to the lane's request registers and slot states
     - 750 - 28 - 60 - 17
     - 645 ps for arbitration, crossbar wires both ways and the lane's
       final mux, about 610 ps with OCV
   * - Read, from the SRAM to the lane's entry registers
     - 750 - 28 - 60 - 240
     - 422 ps for the return mux, crossbar wires and the lane's setup,
       about 395 ps with OCV

In the layout the lanes stand around the west and south sides of the pointer
cluster (94.9 x 59.2 um) and partly inside it, and the crossbar between the
pairs (Floorplan, Lane region). Of the 136 wires from a pointer macro to a
lane or crossbar cell, 64 leave the cluster. The longest, with its
repeaters, has 134 um of routed wire. On M5 with the platform's per-layer RC
(19.3 ohm/um, 0.172 fF/um) that is 2.6 kOhm and 23 fF, and the distributed
delay RC/2 is about 30 ps before repeaters.

Release 4.0's routed layout, timed at 750 ps, gives the grant cycle -4.6 ps
at the pointer macro's address and the lanes -42.3 ps at their bank
requests, and the read cycle +87.8 ps. The read slack lies on paths that
start at the pointer macro's clock pin, so no logic of the grant cycle can
move into it. A level stays at three cycles and the grant is never
registered, because a cycle more on each refusal takes the workload below
125 points per 1,000 cycles per lane. The grant cycle closes instead by the
repair at each stage, with SLVT cells on the paths that still fail, within
the 28% budget. Laid out at 750 ps, release 4.0's RTL closes the grant
cycle at +45.4 ps and the lanes at +32.8 ps after routing with 13.7% SLVT
cells, without moving the arbiters (Release 5.0 record, run base50).

Throughput
==========

The rated throughput is LANES/8 points per cycle at eight levels, which is
0.625 points per cycle (625 per 1,000 cycles) at five lanes. Three bounds
apply, and the lowest one wins.

Lane bound. A lane holds four points, and each point needs 8 levels x 3
cycles = 24 cycles, so a lane finishes at most 4/24 points per cycle. At five
lanes that is 0.833 points per cycle. Four points need 4/3 requests per cycle,
which two ports can offer but one port cannot. With one port per lane the
lane bound falls to 1/8 per lane, exactly the rating, so every bank conflict
costs throughput. The first cycle model of the plan gave 0.41 points per
cycle with one port and 0.56 with two, with random octants at four lanes.

Bank bound. A bank serves one read per cycle. If the points of a region make
L reads of one bank per point on average, that bank limits the region to 1/L
points per cycle. With random octants every bank gets 8/8 = 1 read per point,
so L = 1. Points of a dense region share their upper path. A region eight
levels deep is at most a level-5 cube, so all its points read the same five
nodes at levels 1 to 5, and only levels 6 to 8 spread over the banks (3/8 read
per bank per point).

.. list-table::
   :header-rows: 1
   :widths: 45 20 20

   * - Octants of levels 1 to 5 of a dense region
     - L (reads on the busiest bank)
     - Bound (points per cycle)
   * - All five differ
     - 1 + 3/8 = 1.375
     - 0.727
   * - One octant appears twice (DR-1)
     - 2 + 3/8 = 2.375
     - 0.421
   * - One octant appears three times
     - 3 + 3/8 = 3.375
     - 0.296
   * - One octant at all five levels
     - 5 + 3/8 = 5.375
     - 0.186

The rating is therefore stated for the workload region, in which eight level-6
cubes lie in different level-1 octants and their octants differ from cube to
cube at every level (113 blocks), with its points taken from the eight cubes
in turn. Over the eight cubes each bank gets
6/8 reads per point from levels 1 to 6 and 2/8 from levels 7 and 8, so L = 1
and the lane bound decides. A per-lane cache of internal entries would remove
the bank bound, but it departs from one pointer read per level and is not part
of the design.

The cycle model of the lanes (model/lane_cycle.py) follows every slot, offer
and grant of the lanes and the round-robin of the eight pointer banks cycle by
cycle. Ingest hands at most one point a cycle to a lane with room, and the
leaf router is taken as always ready, so the moment bound is left out. The
model forms the lane's offers for the four grant outcomes with a new point
filling a free port, lets the push and the grants pick one, and its tests
check that this gives the same cycles as offers formed from the decoded
grants and push. Over 20,000 cycles after the lanes have filled it gives
these rates.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Region
     - Lanes
     - Points per 1,000 cycles
     - Per lane
   * - Random octants
     - 4
     - 535.1
     - 133.8
   * - Random octants
     - 5
     - 623.1
     - 124.6
   * - Workload region
     - 4
     - 569.6
     - 142.4
   * - Workload region
     - 5
     - 656.2
     - 131.2
   * - Octant 3 at levels 1 and 2
     - 5
     - 421.1
     - 84.2

With random octants at five lanes the rate falls 0.3% short of the rating,
because the banks refuse 34% of the requests there against 28% in the
workload region. The rating holds for the workload region, where 125 points
per 1,000 cycles per lane is 4.8% below the lane's rate. A region whose path
repeats an octant reads at its bank bound of the table above.

Moment bound. A moment bank completes one update every two cycles for hits
to distinct leaves and one per cycle for a run of hits to one leaf (see
below). Four banks take 2 updates per cycle when hits spread over them. When
every hit goes to one bank and no two successive hits share a leaf, the
block is held to 0.5 points per cycle, which is below the rating at five
lanes.

The testbench measures these rates on the RTL with pt_valid and ex_ready
held high (test=workload and test=bank_rates).

.. list-table::
   :header-rows: 1
   :widths: 46 24 18

   * - Window
     - Bound (points per 1,000 cycles)
     - Measured
   * - Workload region, five lanes
     - 833 (lanes), rated 625
     - 656.6
   * - Octant 3 at levels 1 to 6, six reads of pointer bank 3 a point
     - 166.7 (bank)
     - 169.1
   * - Leaves 1 and 5 in alternation in moment bank 1
     - 500 (moment bank)
     - 513
   * - Run of hits on node 1
     - 1,000 (moment bank)
     - 983

The workload gives 131.3 points per 1,000 cycles per lane on the RTL, so the
limit of 125 is 4.8% below it, and the cycle model gives 131.2. A window can
read a little above its bound, because the lanes and queues take in points
before the window reaches its steady rate.

Moment banks
============

The moments of a node take 340 bits, split over the three slices of its
bank so that every slice holds independent fields.

.. list-table::
   :header-rows: 1
   :widths: 15 45 20

   * - Slice
     - Fields
     - Used bits
   * - A
     - xx, yy, zz (three 40-bit sums)
     - 120 of 128
   * - B
     - xy, xz, yz (three 40-bit sums)
     - 120 of 128
   * - C
     - count (16 bits), x, y, z (three 28-bit sums)
     - 100 of 128

The widths hold exactly 65,535 points of 12-bit coordinates anywhere in the
tile:

.. code-block:: text

   first moment    4095 x 65535        =       268,365,825  <  2^28 =       268,435,456
   second moment   4095^2 x 65535      = 1,098,958,053,375  <  2^40 = 1,099,511,627,776

The count saturates at 65,535. A hit that finds the count at 65,535 is dropped
in all three slices and counted in the export trailer.

Each slice sits beside its own macro with its own multipliers and adders, and
the three slices of a bank see the same hits and the same maintenance
commands and act in lockstep. A hit passes through five stages.

.. list-table::
   :header-rows: 1
   :widths: 15 65

   * - Stage
     - Work
   * - Input
     - Holds the hit and reduces each product of its terms to a sum row and
       a carry row. The port's choice for the next cycle is made here (see
       the port order below). The hit leaves the stage when it is forwarded
       or when the port chooses its read, and a new hit is taken in the same
       cycle.
   * - Read
     - The port registers present the hit's read to the macro, unless the
       hit was forwarded. The two rows of each product are added.
   * - Fetch
     - The row of a hit that read arrives from the SRAM and is loaded into
       the read data register (add_rdata). Slice C compares the row's count
       with 65,535 and registers the result beside it (add_full).
   * - Add
     - The read data register, or the write-back register for a forwarded
       hit, is added to the terms. The sum is registered in the write-back
       register and, when the port chooses its write-back, in the port's
       write data register.
   * - Write-back
     - The write-back register holds the newest sum of the bank until the
       next sum replaces it. It is the forwarding source, and it answers
       maintenance reads of its row.

The terms are the squares in slice A, the cross products in slice B and the
coordinates in slice C. The input stage reduces the twelve partial products
of a 12 x 12 product to two rows with full adders, five levels deep, and holds
a copy of the point for each factor to keep the fan-out of its registers low.
The read stage adds the two rows, and the fetch stage holds the terms for the
add. Slice C carries the coordinates through these stages. The terms depend
only on the point, so these stages add latency and no hazard. A hit that the
input stage takes in cycle 0 and the port chooses at once is read at the macro
in cycle 1, its row is registered at the end of cycle 2, it is added in cycle
3, and its sum is in the write-back register in cycle 4.

The macro's output drives only wire into the read data register, and the
add starts from flops (see Timing below). The read data register and
add_full load through their own clock gate, whose enable is fetch_read, a
flop set when the hit entering the fetch stage read the SRAM. They keep the
last row read through forwarded hits and idle cycles, and no add takes them
then.

A bank holds at most four hits (input, read, fetch and add stages), 16 over
the four banks. The points in flight between ingest and the add are
therefore at most 8 in ingest, 20 in the lanes, 16 in the leaf router and 16
in the moment banks, 60 in all, within the 64 that test=bank_pair allows for
them.

Port
----

The single SRAM port of a slice is driven straight from registers. The chip
enable, write enable, address and write data of the macro are flops in the
slice, loaded by the port's choice in the cycle before the access, so an
access that the port chooses in cycle t reaches the macro in cycle t + 1, and
read data arrives in cycle t + 2. The choice is made from registered state of
the slice only, except for the write data, which takes the adder's sum.

In each cycle the port chooses the first of these that applies:

1. The write-back of the sum in the add stage, unless the hit in the fetch
   stage is forwarded from it, in which case that hit's sum replaces it.
2. A zero write of a split.
3. The read of the hit in the input stage, unless the hit is forwarded, the
   read stage holds a hit that read the SRAM, or a maintenance read has been
   held 16 cycles (see Rates below).
4. A maintenance read (analysis or export).

A forwarded hit leaves the port to the next entry of the list in the same
cycle.

Two hit reads are never chosen in successive cycles. A read reaches its
write-back three cycles after its choice, so a hit that follows two reads in
successive cycles could find the older read's row in the fetch stage behind
the other row. That hit cannot forward, because the write-back register will
hold the other row when it adds, and a read would return the row without the
update in flight. With the reads spaced, the rule itself holds such a hit,
and from the next cycle the update's write-back takes the port ahead of it.
Distinct rows need a write-back between two reads anyway, so no rate is lost.

Every sum is therefore written in the cycle after its add, or replaced by the
next sum of its row, and no write-back is ever left pending. Write-backs go
ahead of zero writes because a sum has no other register to wait in, and the
write-back register may take the next sum in the following cycle. While a
zero write waits, no hit read is chosen, so only the updates already in the
add, fetch and read stages go ahead of it. Three write-backs in a row would
need the hits in the fetch and read stages to have read in successive
cycles, so a zero write waits at most two cycles.

A maintenance read of the row held in the write-back register is answered
from the register without the port, whatever the port chooses in that cycle,
because its sum may be newer than the SRAM's copy. The choice rests on rows
alone, so all three slices return the same update.

Forwarding
----------

A read that the port chooses in cycle t returns the row as written by every
write chosen up to cycle t - 1. It misses only the updates in the read, fetch
and add stages in cycle t, so the read-after-write window is three updates
long. A hit can therefore find the earlier update of its row in the read,
fetch or add stage or in the write-back register when the two hits are one to
four apart in the bank's order, and a hit five or more apart always finds its
row in the SRAM. The input stage compares its row with the newest update of
the bank, which is the hit in the read stage, or if that stage is empty the
hit in the fetch stage, then the hit in the add stage, and if all three are
empty the row in the write-back register. When the rows are equal, the hit is
forwarded. It takes no port cycle, moves on at once, and in its add stage
takes the write-back register as its operand, which by then holds exactly that
update. Every case of an earlier update to the same row is in the table, with
the cycles counted between the input stages of the two hits when both moved on
at once.

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - Earlier update of the row when the hit is in the input stage
     - Hit
     - Earlier update's write-back
   * - In the read stage (one cycle apart)
     - Forwarded
     - Skipped, the hit's sum replaces it
   * - In the fetch stage, read stage empty (two cycles apart)
     - Forwarded
     - Chosen in the next cycle
   * - In the add stage, read and fetch stages empty (three cycles apart)
     - Forwarded
     - Chosen in this cycle
   * - In the write-back register, read, fetch and add stages empty (four
       or more cycles apart)
     - Forwarded
     - Chosen already
   * - In the fetch stage, another row in the read stage (two cycles apart)
     - Held, and read three cycles later at the earliest
     - Chosen in the next cycle, and the other row's in the one after
   * - In the add stage, another row in the read or fetch stage
     - Waits for the port
     - Chosen in this cycle
   * - In the write-back register or the SRAM, another row in the read,
       fetch or add stage
     - Read when the port chooses it
     - Chosen already

Counted in hits of the bank, the same cases give the window below. The
moment-window unit bench (tests/moment_window) covers every row of it.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Hits apart
     - Earlier update of the row
     - Hit
   * - 1
     - The newest update, in the read, fetch or add stage or in the
       write-back register
     - Forwarded from that stage
   * - 2
     - In the fetch stage behind a hit that read
     - Held, then read after both write-backs
   * - 2 or 3
     - In the add stage behind one or two other rows
     - Waits for its write-back, then read
   * - 2 to 4
     - In the write-back register behind other rows, written back already
     - Read
   * - 5 or more
     - In the SRAM
     - Read

The fifth row of the first table needs a forwarded hit in the fetch stage and
a hit that read in the read stage, since reads are spaced. Its hit is held by
that spacing and then waits for the two write-backs, and the port can stand
idle in the first of those cycles, because the add stage's write-back is
replaced. In the sixth row the hit waits only for write-backs that come ahead
of hit reads in the port order, so it loses no cycle that a hit to another row
would not. A zero write of the row in the write-back register ends forwarding
from it, since the register may hold that row from an earlier tile. Zero
writes reach only rows that no hit in any stage or in the port registers can
name (new children, or rows 0 and 1 while the bank is idle).

Maintenance commands
--------------------

A slice holds one maintenance command at a time and reports each with one
mnt_done pulse. It takes the next command in the cycle after the port's
choice, or two cycles after it for a read through the port, so that two reads
never complete in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Command, chosen in cycle t
     - Macro
     - Read data
     - mnt_done
   * - Zero write
     - t + 1
     -
     - t + 2
   * - Read through the port
     - t + 1
     - t + 2, registered
     - t + 3
   * - Read of the write-back register's row
     -
     - t, registered
     - t + 1

The maintenance data register takes a read through the port straight from the
macro, through a 2:1 mux and no add, and never uses the read data register,
which loads only behind hit reads. A maintenance read returns
the row with every update whose add stage came before the cycle of its
choice, whether it is answered from the port or from the write-back
register. Updates in the read, fetch and add stages in that cycle are not in
the snapshot.

Timing
------

The read data register is the end of the moment read, and the add stage and
the two stages of the terms hold the slice's other one-cycle paths. The
register was added in release 5.0, when clk_core went to 750 ps, because the
path from the macro through the add no longer fitted in a cycle. At 750 ps
with 28 ps of uncertainty and 60 ps of skew, and about 17 ps of setup at the
slow corner, a path has 750 - 28 - 60 - 17 = 645 ps from the clock pin that
launches it to the data pin of its end. A 40-bit add at the slow corner is
about 250 ps and a flop's clock to output about 70 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 50 15

   * - Path
     - Parts
     - Estimate
   * - SRAM to the read data register
     - 240 (read), then wire
     - 240 ps and wire
   * - SRAM count to add_full
     - 240 + 60 (16-bit compare), then wire
     - 300 ps and wire
   * - Read data register to the write data register
     - 70 (clock to output) + 30 (operand mux) + 250 (add) + 30 (saturation
       mux) + 30 (write data select)
     - 410 ps
   * - Forward loop, write-back register to itself
     - 70 + 30 + 250 + 30
     - 380 ps
   * - add_full and wb_full to the other slices' sums (sat_out)
     - 70 + 30 (flag mux) + 60 (select buffers) + 30 (saturation mux) + 30
       (write data select), and the wire between slices
     - 220 ps and wire
   * - Point to the two rows of a product
     - 70 + 30 (partial products) + 5 x 60 (full adders)
     - 400 ps
   * - Two rows to the term
     - 70 + 250 (24-bit add)
     - 320 ps
   * - Port choice
     - 70 + 80 (row compare) + 60 (order) + 40 (address mux)
     - 250 ps

The moment read therefore has 750 - 28 - 60 - 240 - 17 = 405 ps for the wire
from the macro's output pins to the read data register, and about 385 ps once
the 5% OCV derate is taken on that wire. The count's wire to add_full has
60 ps less. The add and the forward loop start from flops and fit their
645 ps with over 200 ps to spare. The macro pins then see a flop's
clock-to-output and the wire to the pin only.

Rates
-----

For distinct rows a bank spends a read and a write-back on each update, two
port cycles, so it completes one update every two cycles, with the reads in
every other cycle and the write-backs between them. Two leaves in alternation
run at the same rate. The hit that follows the other leaf's hit finds its own
row in the add stage behind the other row (the sixth row of the table), and
that write-back takes the port in the cycle in which the spacing of reads
holds the hit anyway. For a run on one row every hit after the first is
forwarded from the read stage, and its write-back is replaced by the next
sum, so the bank completes one update per cycle and leaves the port free.

Maintenance reads take the port in cycles that hits leave free. Back-to-back
hits to distinct rows leave no such cycle, and an analysis would then wait for
the rest of the tile while its node and others pass the threshold unsplit.
Count the cycles from 0, the first cycle in which the slice holds a
maintenance read. From cycle 16 on, the slice chooses no new hit read in its
bank. The write-backs of the updates already in the add, fetch and read
stages take at most the choices of cycles 16 and 17, as they do ahead of a
zero write, and the read takes the choice of cycle 18 at the latest. A read
therefore waits at most 19 cycles for its choice, reaches the macro by cycle
19, and the bank loses at most three port cycles for each analysis.

Analysis and splits
===================

The update that makes a count equal to the threshold T (T from AHB, 0
disables analysis) sets the node's bit in a 1,024-bit pending vector. Nothing
stalls on analysis. The eigen unit takes pending nodes in ascending order,
searching on from the last node taken and wrapping. For each it clears the
bit, reads the pointer entry (for the depth) and the three moment rows, and
runs the analysis below.

If the analysis asks for a split and a free block exists, the lowest free
block b is taken. The eight child entries (leaf, depth + 1) are written at
row b of all eight pointer banks in one write, moment rows 2b and 2b + 1 of
all four banks are zeroed, and only when every write has completed is the
parent entry written as internal with child b, analyzed and its eigenvalues.
Otherwise the parent entry is written as an analyzed leaf with its
eigenvalues. A refusal is counted for every analysis that does not split,
whether the split rule said no, no block was free or the tile ended during
the analysis and its split was skipped.

From release 1.1 the refusals for want of a block are also counted on their
own, in trailer bits [119:112]. An analysis is counted there when it asks for
a split as it writes its result and the free list is empty at that moment.
Once the last beat of the tile has been taken, an analysis still in progress
no longer asks for its split, so it is not counted there, even when its
eigenvalues meet the split rule and no block is free. The count saturates at
255 and is cleared with the other tile counters, at tile start and by a core
reset. Release 1.0 has no such count, and its bits [119:112] read 0.

Blocks are taken lowest first and freed only together when the tree is
reset, so the free list is held as a count. With f blocks free, blocks 0 to
127 - f are allocated and the lowest free block is 128 - f. At the ports this
is the same as a list of free blocks.

Eigen unit
----------

The eigen unit is bit-exact with the reference model (model/eigen.py), which
defines the algorithm. It takes the count n, the first moments S1 (x, y, z),
the second moments S2 (xx, yy, zz, xy, xz, yz), the depth and the ratio r
(in units of 1/256).

1. Scatter. M = n S2 - S1 S1^T, which is n^2 times the covariance, so the
   ratio test needs no division. Its six elements are exact integers. The
   largest is below 65535 x 1,098,958,053,375 < 2^56, so M is held in 57-bit
   signed registers.
2. Normalization. One right shift s is applied to all six elements. The
   magnitude is the OR over the elements of each value, or of its complement
   where it is negative, and s = max(0, bit length of the magnitude - 13),
   so that every element fits 14 bits signed. Each element becomes
   (m << 6) >>> s, which lies in [-2^19, 2^19) with six fraction bits.
   M = 0 gives s = 0 and stays zero.
3. Jacobi sweeps. Three cyclic sweeps are run over the pairs (0,1), (0,2)
   and (1,2), nine rotations in all. For a pair (p, q) with k the third
   index, a = M_pp, b = M_qq and c = M_pq, one rotation takes these steps:

   a. Fold. The vector (x, y) = (a - b, 2c) is negated to (b - a, -2c) when
      a < b, which puts it in the right half plane.
   b. Vectoring. Twelve CORDIC steps, i = 0 to 11, start from an angle
      z = 0. Where y >= 0 a step sets x = x + (y >>> i), y = y - (x >>> i)
      and z = z + atan_i, and otherwise it does the opposite, both updates
      using the old x and y. z ends as the angle 2 theta of the folded
      vector.
   c. Gain. The length x is multiplied by 1/K with five shift-add steps,
      v = v - (v >>> 1), v = v + (v >>> 2), v = v - (v >>> 5),
      v = v + (v >>> 9), v = v + (v >>> 10), which together give 0.607244
      against 1/K = 0.607253. The result is the radius r.
   d. Diagonal. M_pp = (a + b + r) >>> 1, or (a + b - r) >>> 1 when the
      vector was folded, and M_qq = a + b - M_pp, so the trace is kept
      exactly. M_pq becomes 0.
   e. Third row. (M_kp, M_kq) is rotated by twelve CORDIC steps whose angle
      starts at -(z >>> 1) and is driven to zero. Where the angle is below
      zero a step sets x = x + (y >>> i), y = y - (x >>> i) and adds atan_i,
      and otherwise it does the opposite. Both results pass the five gain
      steps.

   Every shift in the unit is arithmetic, so it rounds down (toward minus
   infinity).
4. Output. Each diagonal element d is rounded to an integer, (d + 32) >>> 6,
   and the three are sorted into lambda_max >= lambda_mid >= lambda_min,
   16-bit signed.
5. Split rule. The leaf is split when lambda_max > 0,
   256 x lambda_min >= r x lambda_max, and its depth is below 8.

The datapath is serial. One multiply-accumulate forms the six elements of M
and then the ratio test, and one CORDIC stage runs every step of every
rotation. The multiply-accumulate registers each partial product before it
is added, and it adds the low 28 bits of a sum one cycle before the high 29
bits, so a sum is complete two cycles after its last digit. The sequencer
decodes the datapath's controls and the CORDIC table entries one cycle ahead
from its next state, so that they come from flops, and the rounded diagonal
is held in flops ahead of the sort.

.. list-table::
   :header-rows: 1
   :widths: 45 20

   * - Parameter
     - Value
   * - Scatter matrix elements
     - 57 bits signed
   * - Normalization target
     - 13 magnitude bits (14 bits signed)
   * - Normalized elements (13 integer bits, 6 fraction bits, growth room)
     - 22 bits signed
   * - CORDIC datapath
     - 24 bits signed
   * - Angle (13 fraction bits, radians)
     - 15 bits signed
   * - CORDIC steps, vectoring and rotation
     - 12 each
   * - Arctangent table atan_i
     - atan(2^-i), i = 0 to 11, rounded at 13 fraction bits
   * - Sweeps
     - 3 (9 rotations)
   * - Eigenvalues
     - 16 bits signed
   * - Cycles per analysis in the eigen unit
     - 505

The 505 cycles are 154 for the scatter matrix and its normalization, 38 for
each of the nine rotations and 9 for rounding, sorting and the split rule.
The two stages of the multiply-accumulate add two cycles to each of its two
phases, and release 2.1 took 501. The fetch of the entry and rows and the
write of the result come on top. From the take of its node to the end of its
writes, an analysis takes at most about 545 cycles: up to 25 for the fetch,
of which the moment read waits at most 19 for the port, 505 in the eigen unit
and about 15 for the result and the split writes. Verification holds an
analysis to at most 700 cycles. The count may change with the RTL, so
software must not rely on it.

The eigenvalues are those of M scaled by 2^-s. The shift is not exported, so
the values serve the split decision and the shape ratios of a leaf. For the
covariance itself, compute it from the exported moments. The largest value
is below 3 x 2^13, and lambda_min of a flat or linear leaf can be a few units
below zero from rounding. The guard lambda_max > 0 keeps a leaf whose points
all share one quantized position (M = 0) from being split (DR-13). Compared
with a floating-point eigensolver of the same normalized matrix, over the
planar, linear and box-shaped test clouds of the model's tests, the error is
at most 0.07% of lambda_max.

Tile sequence
=============

Tile control runs four states.

.. list-table::
   :header-rows: 1
   :widths: 12 70

   * - State
     - Action
   * - INIT
     - Writes block 0 (eight leaf entries, depth 1, not analyzed) at row 0 of
       all pointer banks, zeroes moment rows 0 and 1 of all four banks,
       clears the pending vector and sets the free count to 127, which frees
       blocks 1 to 127. Then waits for a valid configuration and enables
       ingest, which discards beats until one carries the first-beat flag
       (bit 50). Taking that beat starts the tile. The active set follows the
       pending set until then and is held from that beat on, and the tile
       counters are cleared.
   * - RUN
     - Ingest is enabled. Analyses and splits run as nodes become pending.
   * - DRAIN
     - Entered when the last beat of the tile has been taken. No analysis is
       started. Waits until ingest, lanes, router and banks are idle and an
       analysis in progress has finished. That analysis writes its
       eigenvalues, its split is skipped and a refusal is counted, but not
       as a refusal for want of a block.
   * - EXPORT
     - For every allocated block in ascending order and its nodes in order,
       reads the entry and the three rows, and sends a record of four beats
       for every node with a count above zero. Then sends the trailer with
       ex_last, and returns to INIT on the edge after the trailer has been
       taken and the export buffer is empty.

Configuration and status
========================

Configuration is written into staging registers on hclk and sent to clk_core
as one set when software writes the COMMIT register. The crossing is a toggle
handshake with the data held, so the core samples a set that cannot move. The
core keeps the set as its pending set and copies it to the active set when
the first beat of the next tile is taken, so a tile always runs on one
complete set. Software learns that the core holds a set from COMMIT [0],
which clears when the core's acknowledge has returned, and sends the tile's
first beat after that. The hclk side
sends the staging set again after either reset ends, and a commit written
during a core reset or during a send waits and is sent afterwards. The core
status word returns to hclk by a free-running snapshot handshake.

From release 2.1 (ECO 2, made in metal only) STATUS [2] records that a
transfer was taken at an unmapped offset, 0x028 and above, read or write.
It is sticky, cleared by writing 1, set in preference to a clear in the same
cycle, and cleared by hresetn but not by a core reset. Like the address-phase
write flag it resets from the hresetn pin, so a transfer taken on the first
edge after hresetn ends still sets it. ID [7:0] gives the revision: 0x01 in
releases 1.0 to 2.0 and 0x02 from release 2.1, so ID reads 0x4F4D4202.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 18 18

   * - Role
     - Macro
     - Copies
     - Size (um)
     - Power estimate
   * - Pointer banks
     - fakeram7_128x64
     - 8
     - 16.72 x 21.6
     - 1.5 mW each
   * - Moment slices
     - fakeram_256x128
     - 12
     - 16.72 x 84.0
     - 3.5 mW each

Both macros have all pins on one vertical edge on M4 (read data at the bottom,
then write data, then address, enables and clock at the top), block M1 to M4
only, and have a typical Liberty view only (218 ps clock-to-output, 50 ps
setup). Timing figures that rest on these views are estimates. Every SRAM is
instantiated through its own wrapper. The kit ships no model of
fakeram7_128x64, so the project supplies one for simulation.

Floorplan
=========

The outline is the die, a rectangle with the long side east-west at 1.6 to 1.
It is sized from the synthesized netlist for 62% utilization at the
floorplan, where the utilization counts standard cells, well taps and macros
over the core area. The macros take 12 x 16.72 x 84.0 + 8 x 16.72 x 21.6 =
19,743 um^2, and the taps and end caps cover 0.427% of the core.

.. code-block:: text

   core area  A >= (cell area + 19,743) / (0.62 - 0.00427)
   margin     m = 7 rows = 1.890 um on every side
   die        W = 1.6 H,  W = core width + 2 m,  H = core height + 2 m
   the core height is a whole number of rows (0.270 um), the core width a
   whole number of sites (0.054 um); the fewest rows that hold A are taken

The floorplan generator (``flow/floorplan.py``) computes the outline, the
macro places, the pin regions, the top straps and the IR feed points from
these rules and from the macros' LEF sizes. It runs at build time and writes
the settings that the floorplan scripts read. The cell area is the one
synthesized at the RTL freeze (8,071.4 um^2), so the outline stays fixed when
later RTL changes move the synthesized area. The 62% is the starting
utilization of the statement of work. Release 3.0 keeps the outline as a
drop-in for release 2.1, and its pipelining for 833.3 ps brings the
synthesized cell area to 10,107.5 um^2, 66.4% at the floorplan. The
die must also stay within the area goal of 46,900 um^2. Seven rows of margin
keep the pins clear of the outer rails and the die within that goal.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Item
     - As built
   * - Die
     - 273.888 x 171.180 um (46,884 um^2), 1.600 to 1
   * - Core
     - 270.108 x 167.400 um (45,216 um^2), 620 rows
   * - Starting utilization (cells at the RTL freeze, taps and macros)
     - 61.9%
   * - Utilization at the floorplan, release 3.0 (cells, taps and macros)
     - 66.4%
   * - Moment macro channels
     - 11.58 um
   * - Band height
     - 82.3 um

Two rows of 84 um macros would need 168 um of the 167.4 um core height
before halos and tap rows (DR-9), so the moment macros stand in one row and
the logic in a band below them.

1. The twelve moment macros stand in one row along the north edge, in six
   face-to-face pairs flipped so that clock and address pins face the band
   (R180 west of each channel, MX east of it). Banks 0 to 3 run west to
   east. The macros take 12 x 16.72 = 200.64 um of the width, which leaves
   (270.108 - 200.64) / 6 = 11.58 um per channel. Each slice is placed at
   the mouth of its channel, and its wires run up the channel and over the
   macros on M5 to M7.
2. The band below holds the logic in the order of the data. The eight
   pointer macros form two rows of two face-to-face pairs west of the centre.
   The registers behind the ports are placed by their pins (Port registers,
   below), so ingest sits at the ``pt_`` pins in the south-west corner,
   export at the ``ex_`` pins and the AHB slave along the south edge.
   Placement is timing-driven and has no fences, and with ingest in the west
   the lanes settle around the west and south sides of the pointer cluster
   and partly inside it, with the crossbar between the pairs. The eigen unit
   and tile control follow east of the cluster, and the analysis unit and the
   pending vector stand further east by the export pins. The integration
   notes show the placed units (Worsted-OMB integration, Floorplan).
3. The leaf router runs east along the top of the band to the four banks,
   with a register stage where the distance needs it.

The band height is H - 84 - h, where h is the halo below the moment row
(1.08 um, four rows), so the band is 167.4 - 84 - 1.08 = 82.3 um high. The
floorplan script checks that it keeps at least 75 um. Halos give room for
pin access and for the hold buffers that every SRAM input needs (about 50 ps
at every corner). Pins and macros are placed by script from queries.

Pins
----

Every signal pin keeps the layer, rectangle and order that release 1.0 gave
it, so the SoC's wiring to the block does not change. The floorplan generator
reads the pins from the released abstract (``views/release_1.1/worsted_omb.lef``,
whose pins are those of release 1.0), the pin script places each one where
that abstract has it, and the floorplan check compares every pin of the
layout with the abstract.

Port registers
--------------

The registers behind the ports stand within 40 um of their pins. These are
the ``pt_`` input registers and ``pt_ready``'s register at the west edge, the
``ex_`` output registers at the east edge and the registers behind the AHB
ports at the south edge. A register is behind a port when the port reaches it
through logic alone. Where several ports reach a register, its own pins are
those that reach the fewest registers, because a shared enable such as
``pt_valid`` or ``hsel`` reaches a whole bank and says nothing about where one
register belongs. Before the main global placement each of these registers is
locked on the free slot nearest its own pins, so the logic behind it follows
it, and it is freed again for legalization and repair. The floorplan check
finds the registers by the same rule on the final layout and measures each
group's worst distance from a register to its own pins.

In release 3.0 the ``pt_`` group holds 53 registers: the 51 capture
registers of pt_data[50:0], pt_valid's register and pt_ready. ex_ready
reaches the enable of the output register's clock gate and the valid flag of
the export's second entry, and the gate stands within 40 um of the ``ex_``
pins like the output registers. The table gives the groups of the signed-off
release 2.0 layout.

.. list-table::
   :header-rows: 1
   :widths: 25 15 40

   * - Group
     - Registers
     - Worst distance to its pins (run signoff-11)
   * - ``pt_`` (west)
     - 54
     - 6.6 um
   * - ``ex_`` outputs (east)
     - 130
     - 9.6 um
   * - AHB (south)
     - 121
     - 7.6 um

Lane region
-----------

The region step lists the lanes and the pointer crossbar: their registers and
the logic that feeds them and the pointer macros' inputs back to the first
register or port (9,265 cells and 1,329 um^2 at the floorplan). The region
that could hold them inside the pointer cluster is the 16 um gap between the
two macro rows and the 14 um channel of each pair, clear of the halos, five
boxes of 2,359 um^2 in all. At the placement density of 0.68 the lanes and
the crossbar need 1,955 um^2, so the released macro places hold the region
and no macro moves. With ``LANE_REGION=1`` the step fences the members into
the region for global placement and releases the fence before legalization.

Release 2.0 places the lanes without the fence. Placed with and without it,
with every other setting the same, the fence gained 14 to 16 ps on the
``pt_`` inputs and 40 ps on the read cycle, but lost 39 ps at global route and
46 ps after routing on the moment slices, 10 to 34 ps on the leaf router,
6% of the total wire length and 16% of the crossbar's, and it left 685
global-route tracks over the adjusted capacity against 103. The fence packs
the lanes' hit and request wiring into a cluster whose exits cross the upper
macro row, where the macros block M1 to M4, and the moment slices of banks
1 and 2 above it lose their tracks. The runs are in the record of the
placement comparison (runs/placement_regions.rst). The floorplan check still
measures the lanes against the region. Without the fence 5,450 of the 9,928
cells of the routed lanes and crossbar stand in the region, and 64 of the 136
wires from a pointer macro to a lane cell leave the cluster.

Spare cells
-----------

Spare cells let a fix found after tape-out be made in metal alone. They stand
in 55 islands on a grid that the floorplan generator lays from the outline
and the macro places, and each island is placed fixed.

* The band under the moment row gets a grid of 4 rows and 9 columns, sized so
  that no point of a grid cell lies over 19.5 um from its centre. That leaves
  0.5 um for snapping a centre onto a row boundary and the site grid. An
  island that would touch a macro halo steps away from it, and one that finds
  no place within 20 um is left out.
* Every moment channel gets three islands on its centre line, 28 um apart,
  since a channel is 11.58 um wide and 84 um tall.
* Where a row point is still over 19.5 um from every island centre, an island
  is added at the nearest place that fits. The generator then checks that
  every row point lies within 20 um of an island centre (19.37 um at worst).
* The four islands within 20 um of the south edge under the AHB pins clock
  their flop from hclk. Every other island clocks it from clk_core.

.. list-table::
   :header-rows: 1
   :widths: 25 15 40

   * - Cell
     - Per island
     - Inputs
   * - TIELOx1, TIEHIx1
     - 1 each
     - the island's tie nets
   * - INVx1
     - 2
     - TIELO
   * - BUFx4
     - 1
     - TIELO
   * - NAND2x1, AOI22x1
     - 1 each
     - TIEHI
   * - NOR2x1, OAI22x1, XOR2x1
     - 1 each
     - TIELO
   * - SDFHx1 (scan flop)
     - 1
     - D, SI and SE on TIELO, CLK on the ungated clk_core tree or on hclk

The inverter, the scan flop and NOR2 are among the functions that the netlist
uses most, and the rest round out what a gate-level fix needs. Every cell is
LVT. Every spare output is left open, and the island's two tie nets are its
own. The spares are named ``spare_ISLAND_ROLE`` (``spare_12_nand2``), so the
scan steps and the checks find them by name. Each island holds 11 cells of
1.28 um^2, so the 605 spare cells take 70.6 um^2, 0.72% of the routed cell
area, and they are counted apart from the design's placed instances.

The spare gates and their tie nets are marked don't-touch when they are
placed, so that no repair or resizing touches them. A spare flop is a sink of
the clock tree, and the tree builder stops on a sink that it may not touch,
so the flop is marked don't-touch once the tree is built. An unused flop's
D, SI and SE stay tied, so it holds 0 and drives nothing. The floorplan check
finds every island by name and holds its place, its mix, its flop's clock
(the ungated tree of its island's clock) and the 20 um reach, and it fails
when an island is missing. It holds every spare that no metal-only change
uses to tied inputs and open outputs. The spares that a change uses are read
from the list that the change writes: each must drive a net and have no input
left on a tie, and a used flop must be a member of a chain in the chain list.
Release 2.1 uses 14 spares of islands 6, 7, 13 and 24 (ECO 2 record).

Clocks and constraints
======================

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 30

   * - Clock
     - func and capture period
     - shift period
     - Uncertainty, setup / hold
   * - clk_core
     - 0.75 ns (1.333 GHz)
     - 10 ns
     - 28 / 8 ps
   * - hclk
     - 2.5 ns, asynchronous to clk_core
     - 10 ns
     - 75 / 8 ps, and 28 / 8 ps in shift

The modes are func (scan_en 0), shift (scan_en 1, both clocks at 10 ns) and
capture (scan_en 0, functional periods), so they differ by scan_en alone.
test_mode reaches no logic. Setup is signed off at SS (0.63 V, 100 C) with
maximum RC and hold at FF with minimum RC, both with 5% OCV on cells and
nets. The SRAMs carry a 10% derate. Paths between
the clocks are bounded by set_max_delay of one clk_core period (750 ps)
with set_false_path -hold, and never by a clock group. rst_core_n has the
same bound into its synchronizer. In the layout steps scan_en is left free,
and its paths into the hclk registers take the ten core cycles of its
multicycle path rather than the crossing bound, since it settles under the
tester clock. In func and capture,
scan_in and scan_out are false paths at the ports, because scan data moves
only in shift (DR-8).

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay cancels and only the spread of the port registers about the
mean is left (DR-11). Every output except the constants hreadyout and hresp
is driven straight from a register, and port registers are placed at the
mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 20 15 40 15

   * - Interface
     - External delay
     - Arithmetic
     - Inside the block
   * - Point stream (west)
     - 375 ps
     - 750 - 375 - 28
     - 347 ps
   * - Export stream (east)
     - 470 ps
     - 750 - 470 - 28
     - 252 ps
   * - AHB-Lite (south)
     - 1.25 ns
     - 2500 - 1250 - 75
     - 1175 ps
   * - Test ports in shift
     - 30% of 10 ns
     - 10000 - 3000 - 28
     - 6972 ps

clk_core enters at the southwest corner, and the farthest sink is about
360 um away. A trunk of LVT buffers on M7, at double width and spacing, runs
east along the band to a root at the centroid of the sinks, and the tree
builder works below the root with a skew bound. Each SRAM's clock pin is
driven by its own gate. The targets are an insertion delay of at most 380 ps
and a skew of at most 60 ps at every corner. The estimate below uses the
kit's slow LVT Liberty and the platform's M7 resistance halved for double
width.

.. list-table::
   :header-rows: 1
   :widths: 30 45 15

   * - Part
     - Arithmetic
     - Estimate
   * - Trunk, 360 um
     - 4 stages of 90 um, each about 30 ps (BUFx12f at 20 to 25 fF)
       + 5 ps of wire (0.56 kOhm, 13 fF)
     - 140 ps
   * - Tree below the root
     - 5 levels of about 38 ps
     - 190 ps
   * - Total
     -
     - 330 ps against 380 ps

The measured figures are taken from the routed run and kept in runs/.
Clock gates and their place in the tree are described under Clock gating. hclk has
a small tree in the south. The flops of the spare islands are sinks too: 51
on the ungated clk_core tree and the 4 of the islands by the AHB pins on
hclk's tree, so that a metal-only change that uses one keeps the trees as
signed off.

Every port switches through a buffer or an inverter. Timing repair after the
clock tree once merged the inverter behind two pt_data inputs into an AO22,
so the flow marks the cell next to each port don't-touch before the tree.

Repair margins and threshold voltages
-------------------------------------

Each stage repairs setup to a margin that covers what the later stages take
away: 60 ps at placement, 40 ps after the clock tree, 25 ps at global route
and 5 ps after routing. Hold is repaired from the clock tree on, and the
post-route stage aims at 10 ps beyond the uncertainty. The repair at global
route works to its margin and no further, and its threshold voltages stay as
it leaves them. Release 3.0 followed it with a recovery to RVT and LVT on
every path above the margin. That saved 0.09 mW of cell leakage at TT, and
the power check puts all cell leakage in the replay window at 0.04 mW, while
routing then took the paths from the margin to +9.39 ps at sign-off. The
recovery is therefore left out, and the SLVT share stays well under the 28%
limit without it.

Post-route stage and later changes
----------------------------------

After detailed routing an ECO stage extracts the layout, then reads the
constraints of func, shift and capture, so that the port budgets count from
the reference pin of the extracted clock tree, and times every mode at SS and
FF. Read before the extraction, the budgets took that pin from unloaded wires,
and the stage read the port paths about 26 ps worse than sign-off did. A layout that meets setup and keeps 10 ps
of hold slack beyond the 8 ps uncertainty at FF in every mode passes through
unchanged. Otherwise the stage repairs setup and then hold on the extracted
wires, aiming 2 ps further, moves only the new and resized cells, routes
their nets again and times every scene once more. The 10 ps covers the 4 to
6 ps that flat timing at the SoC top loses against the block alone and the
difference between the flow's extraction and sign-off's. A later functional
change made as an ECO has its own script, which places and repairs only its
own cells, as ECO 1 did.

A metal-only change is made with the spare cells. Its own script starts
from the final database, the one that gives the release's final DEF, keeps
every cell and filler in place, and reconnects only the spares that it uses
and the released pins that it names, such as a register's D pin whose read
term changes or the SI pin after a new chain element. It writes the list of
both. It routes only the nets that it touches, on M2 to M7 and their vias,
and holds every other net's wiring as it was. Every layer below M2, the
cells' own M1 included, and V8, M8 and M9 stay as they are. Its sign-off
configuration keeps ``base_layers`` in its ``[frozen]`` table, which holds the
same cells in the same places, fill included, and its layers entry holds M1,
V8, M8 and M9. The post-route stage, fill and placement never run on it,
because the post-route stage adds and resizes cells and fills again. This layout
keeps about 10 ps of hold at FF on the flow's extraction, so a fix that costs
a fraction of a picosecond on any end would set off that stage's hold repair
and add buffers that need new base masks.

Clock gating
============

The SoC's budget for the block in sustained replay is 135 mW at TT. Release
3.0 drew 168.6 mW over the workload's replay window, of which 129.4 mW went
to the SRAM macros and 22.8 mW to registers clocked in every cycle, with one
clock gate in 14,834 registers. Release 4.0 gates the clock of every SRAM
macro and of every register group that loads under one enable and is large
enough to repay its gate. Ports, registers, cycle behaviour and throughput
stay as in release 3.0.

Every gate is an ``omb_clock_gate``, a latch-based ICG of the LVT library.
Its parameter DRIVE picks ICGx1 to ICGx5, and the flow's cell lists allow
those five. A gate that drives a macro's clock pin is an ICGx5, because an
ICGx1 needs about 150 ps at SS into that pin, with a transition beyond the
macro view's table, and an ICGx4 left 55.5 ps of transition at TT against
the limit of 60. A gate in front of a register group is an ICGx2, and the
tree builder adds buffers below it. Every test enable is scan_en.

SRAM gates
----------

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - Gate
     - Enable
     - Enable high in the window
     - ce_in high in the window
   * - Moment macro, 12
     - ram_ce, the flop that drives ce_in
     - 31.9 to 33.5%
     - the same
   * - Pointer macro, 8
     - bank_gate, the OR of the lanes' registered bank masks and of the
       maintenance sources' valid flags
     - 65.6% (mean)
     - 65.5% (mean)

A pointer bank's ce_in is formed in the grant cycle from the maintenance take
and the round-robin grant, and reaches the macro with about 19 ps to spare.
The gate's clock pin is earlier than the macro's by the gate, so ce_in cannot
enable it. Each lane therefore registers a one-hot mask of the banks that its
two request registers name, beside req_valid and req_bank. Every grant goes to
one of these requests, so the lane terms cover every lane access, and the
maintenance term (the OR of the three sources' valid flags, each a flop)
covers every maintenance access. A bank clocked while its ce_in is low holds
its array, and nothing reads its output in the next cycle, so the extra edges
are harmless. They cost 0.11 points of duty in the window. The enable is an OR
of eight flops, two or three gate levels deep.

Register groups
---------------

A gated register loads its D input on every edge of its gated clock, so its
hold multiplexer goes. The enable is a flop output, or one gate of flop
outputs, because the gate's clock pin is earlier than its registers by the
gate and its subtree. An enable wider than the exact load condition is used
only where the register is not read in the extra cycles. Where the exact
condition comes late (hit_ready, a queue's pop), the gate takes a flop-based
superset and the register keeps its load condition in the data path. The
export's output register is the one exception, with ex_ready from its pin in
the enable (Export output register, below). A group with a synchronous reset
has that reset in its enable, so it resets exactly as before.

.. list-table::
   :header-rows: 1
   :widths: 18 8 40 16 18

   * - Unit
     - Gates
     - Groups and enables
     - Reset term
     - Enable high in the window
   * - Moment slices
     - 96
     - per slice: input (hit_valid, load condition kept), read (in_valid),
       fetch (rd_valid), add (fetch_valid), read data (fetch_read),
       write-back (add_valid), write data (add_valid or cmd_valid),
       maintenance data (mnt_capture or cmd_valid); 9,584 flops
     - none
     - 0.1 to 22%
   * - Lanes
     - 25
     - each slot's point (slot_vacant, exact), the hit register (hit_held or
       a fresh leaf entry, load condition kept); 950 flops
     - none
     - 5% and 25%
   * - Leaf-router queues
     - 16
     - each place (a push into it, or the place behind it filled; load
       condition kept); 704 flops
     - none
     - 16% to 0
   * - Ingest
     - 7
     - offsets, quantizer output, five queue entries; 280 flops
     - none
     - 13 to 100%
   * - Pending analyses
     - 33
     - each 32-bit word (word_set_q or take_word_q), the take registers;
       1,098 flops
     - rst, clear
     - near 0
   * - Tile control
     - 5
     - active set, counters by their events; 196 flops
     - rst, tile start
     - near 0 to 100%
   * - Export
     - 2
     - the second buffer entry (a beat state with the entry empty), the
       output register with ex_valid (ex_ready, !ex_valid, exact); 259 flops
     - rst (output register)
     - second entry export only, output register 100%
   * - AHB slave (hclk)
     - 2
     - staging and held registers; 152 flops
     - hrst
     - near 0
   * - Core-side configuration
     - 2
     - pending set and snapshot, on the toggle differing from its
       acknowledge; 108 flops
     - none
     - near 0
   * - Eigen unit
     - 1
     - the datapath while an analysis runs
     - none
     - as release 3.0

That is 20 macro gates and 189 register gates. The duty figures are counted
in simulation over the window of test=workload. The split allocator, the
crossbar's response registers, the leaf router's carry registers, the pin
registers of pt_data, the lanes' node and level registers, and groups under
about 12 flops stay on the free-running clock, because their enables are late
or high in nearly every cycle, or because the gate would cost more than it
saves. Among them are the stage flags of the moment slices (rd_valid,
fetch_valid, fetch_read and add_valid), which load in every cycle.

Reset, shift and capture
------------------------

In a core reset, rst opens every gate whose group has a synchronous reset,
and the other gates close from the first edge, since their enables reset to
0. A gated register without a reset keeps its value until its stage first
holds data, and nothing reads it before then. A macro takes no edge in reset
after the first.

In shift, scan_en opens every gate, so every gated flop and macro takes every
shift clock, as before gating. The macros' ce_in and we_in then follow
shifted flops, so their contents are not kept across shift, which is also as
before. In capture a gate passes the capture edge only when its enable, as
shifted in, is high. A flop behind a closed gate keeps its shifted value, and
a macro behind a closed gate keeps its output. The pattern generator must
model the gate cells.

Read data
---------

A gated macro keeps its last read data on rd_out through cycles without an
access, where a free-running macro model drove unknowns. A consumer that
takes rd_out a cycle late would therefore look correct in simulation.
Assertions at the consumers check that read data is used only in the cycle
after a read of that macro: the slice's read data register and add_full, and
the add that takes them in the next cycle when it does not forward (the row
of the read stage), the slice's maintenance capture (the command's row), the
lane's entry load and the crossbar's responses (the bank of the request), and
the maintenance capture of pointer entries. bank_clocked checks that no
pointer bank's ce_in rises without its gate's enable.

Clock tree with gates
---------------------

Every gate stays a sink of its clock's tree. The trees behind the 189
register gates are built first, each straight from its gate into clusters of
at most 40 sinks within 40 um, so that a gate and its subtree take two cells,
about 60 to 70 ps at SS. The tree builder then builds the clk_core tree below
the root and the hclk tree. It counts, for every gate, the delay of the gate
and of the tree behind it, and so hangs each gate at the level that leaves
its registers level with the ungated ones, near those registers rather than
on the root. Each SRAM gate is an ICGx5 placed beside its macro's clock pin
before the tree is built, and drives that pin alone. A gated subtree that
still arrives more than 8 ps early is moved later by up to four BUFx4 delay
cells ahead of its gate, and every SRAM gate aims 5 ps early (Timing budget
of the moment read).

The targets stay an insertion delay of at most 380 ps and a skew of at most
60 ps at every corner, over every register and SRAM clock pin. The clock
report also reads both over each gated subtree on its own: the latest
arrival of its sinks, their spread, and the offset of their mean from the
ungated registers of the clock.

Export output register
----------------------

The gate ``u_control.u_export.u_gate_out`` is an ICGx2 like every register
group's gate, and drives the 130 flops of the output register (ex_valid,
ex_data, ex_last) through its own subtree. Its enable path starts at the
ex_ready pin, 470 ps after the clock edge at the mean arrival, and ends at the
gate's enable pin. A flop behind the pin would have

.. code-block:: text

   750 - 470 - 28 - 17 = 235 ps

where 17 ps is a flop's setup. The gate has no flop setup, so those 17 ps
come back, and the gate's own enable setup is taken instead. Its clock pin
is earlier than its registers, which the tree builds level with the ungated
registers, by the gate and its subtree, and 5% OCV applies to that unshared
part of the clock on both paths. At SS:

.. code-block:: text

   235 + 17                                  252   ps
   ICGx2 enable setup                        -50   (the kit's SS table)
   gate and subtree, two cells               -65   (60 to 70 ps)
   OCV, 2 x 0.05 x 65                         -6.5
   left for the pin's buffer, the wire
   to the gate and the OR                   about 130 ps

The kit's SS tables give about 40 ps for the buffer at the pin and 25 to 45
ps for an OR3 into the enable pin, so the path should keep about 40 ps. The
enable's other inputs start at flops with almost the whole cycle. The valid
flag of the second entry keeps ex_ready in its D input and has the 235 ps,
less its clock offset, for the pin's buffer and its own logic.

The gate is open whenever ex_valid is low, so it passes every edge of the
replay window (test=workload), where release 4.0's gate passed none. The
register's D inputs hold still there, and the cost is the clock of 130 flops
and their subtree, about 0.3 mW by release 3.0's 0.45 mW for the 258 export
flops on the free-running clock. That is an estimate, and sign-off's power
check of the layout gives the figure.

Timing budget of the moment read
--------------------------------

The moment read starts at the moment macro's clock pin and ends at the
slice's read data register, with 405 ps for its wire (Moment banks, Timing).
With a gate in front of the macro, the macro's clock leaves the slice
registers' clock higher in the tree. The 5% OCV derate on the unshared part
of both clock paths costs

.. code-block:: text

   2 x 0.05 x 66 ps = 6.6 ps at SS

where 66 ps is the gate's delay at SS. That loss is taken from the wire's
405 ps as well. The gate lets the macro's clock lead the registers by up to
5 ps, and the address side, with over 300 ps to spare, pays for it.

Expected power
--------------

Release 3.0's window figures and the expected savings, each an estimate on
the abstract SRAM view, which charges 1.345 pJ on every clock edge whether
ce_in is high or not:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Release 3.0 (mW)
     - Saving expected (mW)
   * - Moment macros, clock pin
     - 12 x 3.24
     - 26 (about 67% of edges gone)
   * - Pointer macros, clock pin
     - 8 x 3.24
     - 9 (about 34% of edges gone)
   * - Registers and their clock tree
     - 22.8 and 9.4
     - 8 to 12
   * - Total
     - 168.6
     - 43 to 47, to 122 to 126 against 135

A real macro with ce_in low draws far less on an idle edge than the view
charges, so the saving of a macro gate on silicon is smaller than this.

Power grid
==========

The grid has M1 and M2 rails, M5 and M6 straps, and M7, M8 and M9 straps,
with M8 and M9 carrying supply only. Straps over the macros reach their M4
supply pins. Supply comes from the SoC's bumps, VDD and VSS each on a 50 um
grid with the two grids offset by 25 um, and each bump lands on the M9 straps
over a 16 um square. Those bumps are the feed points of the IR analysis.
The 273.9 x 171.2 um die holds 15 of each rail, in five columns and three
rows. The floorplan generator writes their feed points into the sign-off
configuration, three M9 straps under each pad at the pad's centre and 6 um
either side of it.

Static drop must stay within 2% of the supply on each rail. Power is analyzed
at the typical corner with the workload's activity over its replay window
(window_start_ns to window_end_ns, sustained replay), with 4.38 mW added for
each moment macro and 1.88 mW for each pointer macro at 1.333 GHz.

.. code-block:: text

   limit at TT (0.70 V, power corner)   0.02 x 700 mV = 14.0 mV
   limit at SS (0.63 V)                 0.02 x 630 mV = 12.6 mV
   macro power   12 x 4.38 + 8 x 1.88 = 52.6 + 15.0 = 67.6 mW,  67.6 mW / 0.70 V = 97 mA

The block is one level, so the whole 2% belongs to it.

Test
====

The block is full scan. Every flop is swapped to its scan twin after the
floorplan, and the chains are stitched by location after a first global
placement. No chain mixes clock domains. Chains 0 to 14 hold the clk_core
flops and chain 15 holds the hclk flops, and no chain ends on the first stage
of a synchronizer. The scan flop of the kit has only QN, so each flop inverts.
scan_en gets a buffer tree. Shift runs at 100 MHz.

Unused spare flops stay out of the chains. The scan swap and stitching steps
find them by name (``spare_*``) and leave them with D, SI and SE tied, and the
chain list names them as spares. A spare flop that a metal-only change uses
joins a chain in metal: its SE takes its neighbours' scan-enable net, its SI
the QN of the element before it, and its QN feeds the next element's SI. The
chain list then names it as a member. The scan checks trace each chain over
the chain list's flops, and the flush takes each chain's length from the
list. Each added flop flips the chain's end-to-end inversion.

The core reset synchronizer has no test bypass. Scan loads its three flops
like any other flop, so the tester controls the core reset through the
chains in capture. test_mode reaches no logic and is kept at the boundary for
the SoC's test controller.

.. code-block:: text

   chains 0 to 14   ceil(F_core / 15) flops each
   chain 15         F_hclk flops
   shift cycles     max(ceil(F_core / 15), F_hclk) per pattern, at 10 ns

F_core and F_hclk are the flop counts of the two domains in the synthesized
netlist. At five lanes the stitching finds 16,778 core flops and 241 hclk
flops, so chains 0 to 14 hold 1,118 or 1,119 flops and chain 15 holds 241. A
pattern takes 1,119 shift cycles, 11.19 us at 10 ns.

Resets
======

The kit set-up has no flops with asynchronous set or reset, so every reset
is synchronous inside. rst_core_n is asynchronous and passes a three-flop
synchronizer. A core reset leaves the point source running, so ingest
discards the rest of the interrupted tile by waiting for the next beat with
the first-beat flag. hresetn follows AHB-Lite, which asserts it at any time and
releases it synchronously to hclk. It is timed as an AHB input. The register
file and the synchronizers reset from hresetn registered once, while the
address phase resets from the pin itself. The synchronizer that brings the
core reset to hclk is the exception and is never reset, so the AHB side
leaves its own reset knowing whether the core is still in reset. A flop
without reset records that synchronized flag while the AHB side is in reset
and sets the sticky core-reset bit at the first edge out of it, and clears
then, so a core reset that begins and ends inside an AHB reset is reported as
well. A transfer whose address phase is
sampled on the first hclk edge that sees hresetn high is therefore taken, as
is every later one, and a transfer on an edge that sees hresetn low is never
taken (DR-7). The behaviour of each reset at the ports is given in the
interface reference.

Each reset must be held for at least 8 hclk cycles (20 ns). That covers the
longest chain that a reset must clear:

.. code-block:: text

   core reset seen by hclk
     3-flop synchronizer      3 x 0.75 ns    =  2.25 ns
     core reset flag          1 x 0.75 ns    =  0.75 ns
     2-flop crossing          3 x 2.5 ns     =  7.5 ns   (2 stages, 1 sampling edge)
                                                 10.5 ns < 20 ns

   AHB reset answered by the core
     hresetn register, toggle parked   2 x 2.5 ns    =  5.0 ns
     2-flop crossing and acknowledge   3 x 0.75 ns   =  2.25 ns
                                                        7.25 ns < 20 ns

An AHB reset returns the send toggle to 0, and the core must have answered
that change before the AHB side leaves reset and starts its next send. A core
reset of 20 ns keeps the core reset flag high for 8 hclk cycles, so the two-flop
crossing always catches it and the sticky core-reset bit is always set, also
when the core reset lies wholly inside an AHB reset.

Special cases
=============

Saturation. A leaf whose count has reached 65,535 drops further hits, in all
three slices together, and counts them in the trailer (DR-3).

A split racing points in flight. A point that read the parent as a leaf
before the parent turned internal is added to the parent, although it may
lie inside a child's cube. A node's moments are never moved, and internal
nodes are exported with what they hold. The points of a cube are therefore
held partly in the node's subtree and partly at its ancestors, and which
ancestor holds a point depends on timing. For every node, the sums over its
subtree plus the parts of its cube held at its ancestors equal the sums of
the accepted points in its cube (below saturation). A level-1 node has no
ancestor that holds points, so the sums over its subtree are exact whatever
the timing. With one point in flight every point is held at the node that
was its leaf when it arrived, so every record is exact and equals the
reference model's.

Late threshold crossings. A node whose count reaches T but which is not
analyzed when the tile ends is exported with its pending flag set. An analysis
in progress at the end of a tile finishes, writes its eigenvalues and keeps
the node a leaf (DR-5).

Full free list. A leaf that the eigen unit would split while no block is free
stays an analyzed leaf, and a refusal is counted, also among the refusals for
want of a block from release 1.1. That count can reach its saturation at 255
in one tile. Once the 127 free blocks are taken the tree has 1,024 nodes, 127
of them internal, and each of the other 897 is a leaf that can cross the
threshold once in the tile. Every such leaf shallower than depth 8 whose
points meet the split rule adds one.

Empty tile. A tile with no points exports the trailer alone.

Deviations from the statement of work
=====================================

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Statement of work
     - This design
     - Reason
   * - One moment updater per lane
     - One updater per moment bank, four in all (DR-14)
     - An updater bound to its bank keeps the 384-bit rows beside their
       macros, and every update of a leaf passes one pipeline, so same-leaf
       forwarding needs no ordering between updaters. At five lanes there
       are four updaters, and the moment bound gives their rate.
   * - Throughput of LANES/8 points per cycle at eight levels
     - Rated for regions whose paths spread over the pointer banks and whose
       hits spread over the moment banks. A dense region with a repeated
       octant is bank-bound at 1/L (DR-1), and hits to distinct leaves of
       one moment bank are held to 0.5 points per cycle.
     - One pointer read per level is kept. A per-lane cache of internal
       entries would remove the bank bound at the cost of that rule.
   * - Each point is added to its leaf
     - A leaf stops counting at 65,535 points and further hits are dropped
       and counted (DR-3)
     - The 16-bit count would wrap and trigger a second analysis on wrong
       sums.
   * - The eigen unit analyzes a leaf when its count crosses the threshold
     - Analyses wait in a pending vector, and leaves not analyzed by the end
       of a tile are exported flagged as pending (DR-4, DR-5)
     - Neither dropping nor stalling on a full request queue is safe, and an
       analysis may not carry into the next tile.

Verification
============

The reference model and this specification come before the RTL. The
self-checking testbench is written from this specification, apart from the
RTL, in twelve runs under 40 seconds together.
Each run is selected by plusargs, and tb/README.rst describes every check.

.. list-table::
   :header-rows: 1
   :widths: 22 12 56

   * - Run
     - Seeds
     - Checks
   * - test=workload
     - 1
     - Grows the workload region (113 blocks), then streams 8,192 points over
       it with pt_valid and ex_ready high. Prints
       ``FIGURE points_per_kcycle`` and ``FIGURE lanes``, and fails below 125
       points per 1,000 cycles per lane.
   * - test=directed
     - 1
     - The cases back_to_back, depth_limit, planar, single_octant,
       split_cascade, tile_bounds and zero_spread from tests/cases, named by
       +cases=. Each beat is sent only after CORE_STATUS shows quiescent, so
       one point is in flight, and every exported beat must equal the
       reference model's.
   * - test=random
     - 1, 2, 3
     - Six tiles of random beats with random configuration sets, gaps on
       pt_valid and stalls on ex_ready. Every tile is checked against the
       invariants of the interface reference.
   * - test=bank_rates
     - 1
     - A region whose path repeats octant 3 at levels 1 to 6 against its bank
       bound (DR-1). Leaves 1 and 5 in alternation in moment bank 1, with the
       zero writes of node 2's split landing in the run, then a run on node 1
       (DR-2). Rates and exact sums.
   * - test=saturation
     - 1
     - 200 identical points cross the threshold and must stay an analyzed
       leaf with eigenvalues 0 (DR-13), and 65,540 identical points go into
       one leaf (DR-3).
   * - test=crossings
     - 1
     - 64 level-2 crossings at once, then level-3 crossings until the free
       list is empty (127 splits, 73 refusals), and a burst that ends with the
       tile and leaves nodes pending (DR-4). Eight back-to-back tiles whose
       crossing comes 0 to 7 beats before the last beat (DR-5).
   * - test=resets
     - 1, 2
     - The register map, each reset alone in mid-traffic, a write and a read
       in the first cycle after hresetn (DR-7), both resets at 20 ns from
       random states, and a core reset in mid-export (DR-12).
   * - test=handshake
     - 1, 2
     - A core reset in each clk_core cycle and an AHB reset in each hclk
       cycle of a configuration send, then a commit swept across the first
       beat of a tile (DR-6, DR-16).
   * - test=bank_pair
     - 3
     - Leaves 0 and 4 of moment bank 0 in alternation at full rate, spread
       so that both split. Each must split within a bound on the points
       that reach it after its crossing (DR-15).
   * - test=analysis_guard
     - 3
     - On each moment bank b in turn, node b + 4 crosses the threshold while
       nodes 8 + b and 12 + b, two other rows of the bank, take back-to-back
       hits. Node b + 4 must split before the tile ends, and the four nodes'
       sums must be exact (DR-15).
   * - test=tile_start
     - 2
     - A set committed after power-up, and one committed during a tile,
       apply to the first tile whose first beat is sent after COMMIT [0]
       reads 0 (DR-16). One-beat tiles.
   * - test=reset_sets
     - 1, 2
     - A probe tile whose first beat waits at the port while ingest opens,
       after a core reset with uncommitted staging writes, after both resets
       and after an AHB reset alone. It must run on the set that the
       interface reference gives for that reset.
   * - test=reset_discard
     - 2
     - A core reset after 6,000 beats of a 10,000-beat tile whose source goes
       on. The rest of the tile is discarded and the next tile is taken
       whole, also when the reset follows the last beat (DR-17).
   * - test=reset_hold
     - 1, 2
     - A core reset with uncommitted staging writes, and hclk held low once
       the core has left reset. Ingest must stay closed while no set can be
       sent, and the probe tile must then run on the staging set.
   * - test=lane_ports
     - 1
     - In every slot of every lane, a deep point that waits beside an older
       point of its lane on another bank must descend as fast as when it
       waits alone, so that both request ports are used.

Random runs check the moments in the form of the split race invariant above.
Where the testbench can settle which points are held above a node, every sum
must match exactly, and level-1 cubes are always exact.

The configuration crossing has a bench of its own in tests/cdc. It joins the
AHB slave and the core side through wires that delay every bit on its own,
up to the 750 ps max-delay bound, and sweeps each reset, and both together,
across a send. Every set that the core takes must be one complete set (DR-18).

The flow adds its own checks. The floorplan check holds the placed design and
the flow's settings to the floorplan and scan targets (utilization, band
height, keep-outs, pin sides, macro orientation, chains, routing layers), and
the early sign-off runs on the placed database of every CI landing.
