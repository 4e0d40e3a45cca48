======================
Wragby-AMC design plan
======================

Wragby-AMC packs 32-byte active messages per destination into 128-byte chunks
and sends each sealed chunk as one egress packet. It is built in ASAP7 at
1.1 GHz as one top level, ``wragby_amc``, that holds four copies of one
hardened partition, ``amc_slice``. Destination ``d`` (12 bits) belongs to slice
``d[1:0]`` and has the local index ``d[11:2]`` in that slice. Each slice owns
1,024 destinations, a pool of 256 chunks and the memories for both. The top
holds the ingress crossbar, the configuration registers, the destination
address table and the eviction engine that turns chunks into packets.

What is seen at the ports and registers is specified in the interface
specification. This document covers how the block is built.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Levels
     - ``wragby_amc`` (top), ``amc_slice`` (partition, instances ``u_slice0``
       to ``u_slice3``)
   * - Common package
     - ``amc_pkg``, holding ``LANES`` and the common widths
   * - Clock
     - ``clk``, port and constraint clock at both levels
   * - Reset
     - ``rst_n``, active low, synchronous, at both levels
   * - Modes
     - ``func`` (``scan_en`` = 0, 909 ps), ``shift`` (``scan_en`` = 1, 5.0 ns)
   * - Sizing parameter
     - ``LANES`` (append lanes per slice), 1 to 3, planned 2, one value for
       all four copies. The top instantiates the slice without overriding it
   * - Top port prefixes
     - ``ingress0_`` to ``ingress3_``, ``egress0_``, ``egress1_``, ``scan_``
   * - Slice port prefixes
     - ``append_``, ``seal_``, ``flit_``, ``credit_``, ``config_``, ``scan_``
   * - Destination fields in a slice
     - state macro ``d[3:2]``, word ``d[10:4]``, half ``d[11]``

Top ports
=========

The top has four ingress ports of 272 bits, two egress ports of 512 data bits
with a 64-bit header, one clock, one reset and 40 scan chains. The port table,
the ingress word, the kinds, the configuration registers and the egress header
and flit layout are given in the interface specification, sections Ports,
Ingress words, Configuration registers and Packets at egress.

Slice
=====

Slice ports
-----------

Every slice port is registered next to its pin inside the slice, and the top
registers every slice-facing signal next to the slice pins, so no combinational
path crosses the boundary. L stands for ``LANES``.

.. list-table::
   :header-rows: 1
   :widths: 26 7 12 55

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - ``rst_n`` arrives registered by the top and is registered once more
   * - ``append_valid``
     - in
     - L
     - One row per cycle, bit i marks lane i valid
   * - ``append_destination``
     - in
     - 10 L
     - Local index, lane i at ``[10*i +: 10]``
   * - ``append_payload``
     - in
     - 256 L
     - Payload, lane i at ``[256*i +: 256]``
   * - ``append_flush``
     - in
     - 1
     - Flush marker carried with this cycle's row, which may have no valid lane
   * - ``append_hold``
     - out
     - 1
     - From a flop. High in reset, during initialisation and while the input
       buffer holds more than 2 rows
   * - ``seal_valid``, ``seal_destination``, ``seal_length``
     - out
     - 1, 10, 3
     - Seal notice (local index, message count 1 to 4), sent when the reader
       starts a chunk
   * - ``flit_valid``, ``flit_first``, ``flit_last``
     - out
     - 1 each
     - Flit framing
   * - ``flit_data``
     - out
     - 512
     - Corrected flit data
   * - ``flit_poison``
     - out
     - 1
     - A double error in one of this flit's words
   * - ``credit_return``
     - in
     - 1
     - One flit credit back per cycle
   * - ``config_timeout``
     - in
     - 12
     - Ticks, 0 = off, clamped to 2,048 by the top
   * - ``config_pressure``
     - in
     - 9
     - Free-chunk level, clamped to at least 16 by the top
   * - ``config_inject``
     - in
     - 4
     - INJECT register bits 3:0
   * - ``scan_en``
     - in
     - 1
     - Test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - Scan chains, ``scan_out`` tied low in the RTL

There is no flush port. The flush reaches the slice as ``append_flush`` so that
it stays behind port 0's earlier messages.

Input buffer
------------

A slice takes one row per cycle. A row holds the messages that the crossbar
granted to the slice in one cycle across all lanes, and the flush marker. Rows
enter one FIFO of 12 rows, and ``append_hold`` is raised while the FIFO holds
more than 2 rows. A0 dispatches only from the head row, lower lane first. A row
may be split over several cycles, but nothing from a later row dispatches before
the head row is gone. This keeps every port's order and the crossbar's grant
order. The RTL checks in
simulation that the FIFO never overflows.

All flow control inside the slice acts by not dispatching from this FIFO, so
nothing from A0 on ever stalls. A0 dispatches a message only when its bank-queue
entry and descriptor-queue entry are reserved and, for a message that opens a
chunk, a prefetched free chunk is reserved for it.

Append unit
-----------

One pipeline per lane, three stages:

* A0 drives the state read of the dispatched message.
* A1 forms the new state (chunk pointer, fill count, open time), decides a seal
  and encodes the payload into four (72,64) SEC-DED words.
* A2 writes the state with the half's write mask, queues the bank write and the
  descriptor write, and puts a sealed chunk on the sealed list.

State is 32 bits per destination (valid, chunk pointer, fill count, open time
in ticks, spare) in four ``fakeregfile_128x64`` macros, addressed by state
macro, word and half as in the Names table.

The regfile returns the old word for a read taken in the cycle of a write and in
the two cycles after, and the new word from the third cycle on. A1 therefore
forwards the results of the previous five dispatch cycles of every lane (held in
A1, A2 and the written results kept as A3 to A5), newest first, and within one
cycle the lower lane's result before the higher lane's. Back-to-back appends,
D, E, D patterns and two lanes on one destination all see the latest state.

When the destination of a message matches one dispatched in the previous five
cycles, A0 does not read the macro, because forwarding supplies the state. This
leaves the read port to the timeout sweep, so a stream to one destination never
triggers the sweep's forced idle cycle and is accepted in every cycle.

Timeout sweep
-------------

Each slice keeps a 12-bit tick counter that advances every 16 cycles. One sweep
pointer per state macro walks its 256 destinations and reads the macro in cycles
that no lane needs its read port. After 16 cycles without a free port, A0 leaves
that macro's lanes idle for one cycle, so a pass takes at most 4,096 cycles. A
chunk whose age has reached the timeout, or any open chunk while the slice's
free chunks are below the pressure level, is sealed by a maintenance operation
that A0 dispatches like an append. The operation decides again in A1 on the
current state, so a chunk that was filled or sealed meanwhile is left alone,
and an append racing the seal either joins the chunk before it or opens a new
chunk after it. Because the timeout is at most 2,048 ticks and a destination is
visited every 256 ticks, an age never wraps before it is seen.

A flush marker starts a complete pass of all four pointers when its row has
left A0. Every chunk open at that point is sealed when its destination is
visited.

Pool allocator
--------------

The slice has 256 chunks. Chunk ``c`` is row ``c`` of every data bank. There are
four free lists, one per ``fakeregfile_64x64`` macro (chunk ``c[7:6]``), linked
through the descriptors, which also hold the destination, the message count and
the sealed-list link. Each list keeps two prefetched free chunks in flops, so an
allocation never waits for a macro read, and lanes that open chunks in one cycle
take them from different lists.

Descriptor writes go through a small queue whose entries are reserved in A0, so
two seals or a seal and a free in one cycle never need the same write port at
once. Descriptor reads, by the allocator and by the reader, are forwarded from
pending and recent writes, which covers the regfile's two-cycle window. The
pressure level is at least 16 chunks.

Data banks
----------

Four banks, each two ``fakeram_256x128`` and one ``fakeram7_256x32`` macros:
288 bits a row, one message as four SEC-DED words. Message slot ``k`` of chunk
``c`` is in bank ``(k + c[7:6]) mod 4``, so first messages spread over the
banks.

Each bank has a write queue of ``3 x LANES + 2`` entries, reserved in A0, which
covers the messages between A0 and A2, and a read queue of 10 entries. A chunk
has one slot in each bank and takes at least one credit, so the reader never has
more than 10 reads waiting in a bank. A bank takes the
oldest queued write whenever there is one, and otherwise the oldest read. A
chunk's reads are queued only after all its writes, and a write always belongs
to an open chunk while a read belongs to a sealed one, so a read never passes a
write of its own chunk. Taking writes first keeps A0 from stalling when the
reader and two lanes load the same bank. One such case is two lanes streaming
to one destination while chunks come from lists one apart, where one bank is
asked for two accesses in every cycle.

Eviction reader
---------------

Sealed chunks leave in seal order. When the reader starts a chunk it sends the
seal notice, reserves the chunk's flit credits (1 or 2) and queues the reads. It
reads slots 0 and 1 in one cycle and slots 2 and 3 in the next, corrects each
word in the read cycle, forms the uncorrectable-error flag in a stage of its
own and sends one 512-bit flit per cycle to the top. After the last read the
chunk returns to its free list. The slice has 10 flit credits and regains one
per ``credit_return``. Notices are bounded by the credits, so they need no flow
control of their own.

Top
===

Ingress and crossbar
--------------------

Each ingress port has a two-entry skid buffer, so ``ingressN_ready`` comes from
a flop. Per slice, an arbiter grants up to ``LANES`` port heads whose state
macros differ or whose destinations are equal, round robin between ports. A
port's messages stay in order, and messages of one destination from different
ports are appended in grant order, lower lane first within a cycle. The
crossbar output is registered, and one strip register next to each slice's pins
carries the row into the slice.

Configuration
-------------

Configuration writes are decoded at the head of port 0's skid buffer. TIMEOUT
is clamped to 2,048 and PRESSURE to at least 16 before they are registered.
TIMEOUT, PRESSURE and INJECT are sent to every slice on the ``config_`` ports.
A FLUSH waits at the head of port 0 until every slice can take a row, and is
then passed to all four as ``append_flush``. Writes on ports 1 to 3 and unknown
kinds are dropped at the head of their port.

Sealing scheduler and address table
-----------------------------------

The scheduler takes each slice's seal notices in order and reads the
destination address table for each, at least 12 cycles after the sealing
message was accepted. It keeps up to 10 headers per slice, which the credits
bound. The table is two ``fakeram7_2048x39`` macros split on ``d[0]``, so each
serves two slices. An ADDRESS write takes the macro ahead of a header read. When
it does not wait behind port 0's earlier messages it reaches the macro within
10 cycles of acceptance. The interface specification, section Address table
writes, states which packets a write reaches.

Eviction engine and egress staging
----------------------------------

The top has a 10-flit buffer per slice, equal to the slice's credits. The
engine starts a packet only when all its flits are in the slice's buffer, so
the header's error bit covers every flit and the flits leave back to back. A
slice's packet goes to the port of the slice's previous packet while any flit
of that packet is still in the block, otherwise to a free port. So the packets
of one destination leave in seal order on one port at a time. A flit leaving
the buffer returns its credit.

Each egress port has a 64-flit staging buffer of two ``fakeram7_64x256``. While
the port flows, flits bypass it through the output register. While the port is
stalled, packets still arriving for it are written to the staging. Once
``egressM_ready`` returns the staging drains one flit per cycle, and the port
takes no new packets until it is empty, since a single-port pair cannot be read
and written in one cycle. ``egressM_ready`` reaches the wide output registers
through clock-gate enables to keep its fanout small.

Memories
========

All SRAMs are used through wrappers that instantiate the ASAP7 macro by its kit
name, 86 macros in all.

.. list-table::
   :header-rows: 1
   :widths: 24 22 20 34

   * - Wrapper
     - Macro
     - Count
     - Use
   * - ``amc_regfile_128x64``
     - ``fakeregfile_128x64``
     - 4 per slice
     - Destination state
   * - ``amc_regfile_64x64``
     - ``fakeregfile_64x64``
     - 4 per slice
     - Descriptors and free lists
   * - ``amc_ram_256x128``
     - ``fakeram_256x128``
     - 8 per slice
     - Data banks, 2 per bank
   * - ``amc_ram_256x32``
     - ``fakeram7_256x32``
     - 4 per slice
     - Data banks, 1 per bank
   * - ``amc_ram_2048x39``
     - ``fakeram7_2048x39``
     - 2 in the top
     - Destination address table
   * - ``amc_ram_64x256``
     - ``fakeram7_64x256``
     - 4 in the top
     - Egress staging, 2 per port

Pipeline and latency
====================

Seal to egress
--------------

The table counts the cycle in which the sealing message, and later the
packet's last flit, occupies each stage, with no contention. The
specification's limit is 18 cycles (the interface specification, section
Throughput and latency).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycle
   * - Sealing message accepted at the ingress port
     - 0
   * - Ingress skid register
     - 1
   * - Crossbar arbitration, output register
     - 2
   * - Strip wire, register next to the slice pins
     - 3
   * - Slice input register
     - 4
   * - Row FIFO, dispatch from the head row
     - 5
   * - A0, state read
     - 6
   * - A1, new state, seal decided
     - 7
   * - A2, state, descriptor and sealed list written
     - 8
   * - Reader start, notice sent, credits reserved, reads queued
     - 9
   * - Bank queue, slots 0 and 1 sent to the macros
     - 10
   * - Read of slots 0 and 1 with correction, slots 2 and 3 sent
     - 11
   * - Read of slots 2 and 3 with correction
     - 12
   * - Error stage
     - 13
   * - Slice output register
     - 14
   * - Register next to the slice pins in the top
     - 15
   * - Strip wire to the east end, top flit buffer, eviction start
     - 16
   * - Egress register, first flit valid
     - 17
   * - Margin against 18 cycles
     - 1

Two pairs of steps share a cycle. Correction follows the macro read in the same
cycle (240 ps read and about 300 ps of decode). The last flit is written into
the top's buffer at the end of cycle 15, and the engine starts the packet from
the buffer in cycle 16. The header is ready well before that, because the
notice leaves the slice in cycle 10 and the table is read from cycle 12. Every
stage that timing closure adds goes into this table and into the credit loop
below, and one more stage uses up the margin.

Credit loop
-----------

Counted for the last flit of a two-flit packet, from the reservation at reader
start to the cycle in which the credit can be used again.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Reader start, credits reserved
     - 1
   * - Bank queue
     - 1
   * - Read of slots 0 and 1
     - 1
   * - Read of slots 2 and 3
     - 1
   * - Error stage
     - 1
   * - Slice output register
     - 1
   * - Register next to the slice pins, strip wire east
     - 1
   * - Top flit buffer, first flit leaves
     - 1
   * - Second flit leaves
     - 1
   * - Port waiting at the workload (one packet of another slice ahead)
     - 2
   * - Credit register at the buffer
     - 1
   * - Strip wire west, register next to the slice pins
     - 1
   * - Slice input register
     - 1
   * - Credit counter, usable at the next reader start
     - 1
   * - Total
     - 15

The workload needs 0.5 flit per cycle from each slice, so the loop needs 7.5
credits. 10 credits cover a loop of 20 cycles at that rate, which leaves 5
cycles for port waiting beyond the table and for stages added in closure. A
slice alone, with no waiting, sends at most 10 flits per 13 cycles (0.77 flit
per cycle), which is why a stream of two messages per cycle to one destination
cannot be held up indefinitely.

Hold loop
---------

Counted from the cycle in which the input FIFO first holds 3 rows to the last
row that can still arrive.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - ``append_hold`` flop set from the occupancy
     - 1
   * - Register next to the slice pins in the top
     - 1
   * - Strip wire west, hold register at the crossbar
     - 1
   * - Rows granted before the hold was seen: crossbar output register, strip
       register, slice input register
     - 3
   * - Total
     - 6
   * - Budget (12 rows less the 3 at which hold rises)
     - 9
   * - Margin
     - 3

Lanes
=====

``LANES`` is planned at 2 and may be 1 to 3. One lane cuts about a third of the
slice and still carries the sustained workload, which sends one message per
cycle to each slice. Two lanes let two ports append to one slice in the same
cycle. Three lanes take the strip's widest cut to about 73% of its tracks. The
value is set at the first synthesis, and the choice and the cell counts behind
it are recorded in the run records. The outline frozen at RTL freeze holds only
that value.

Floorplan
=========

M7 is vertical in the top and M8 and M9 carry power, so the top cannot route
east to west over a slice. All east-west traffic runs in a strip along the
south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 40

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West column
     - 0 to 30
     - 0 to 360
     - Ingress pins, skid buffers, configuration decode
   * - Slice s (s = 0 to 3)
     - 30 + 160 s to 180 + 160 s
     - 113 to 360
     - ``u_slice0`` to ``u_slice3``, all R0, 10 um channels between them
   * - East column
     - 660 to 720
     - 0 to 360
     - Address table macros stacked with pins facing west, egress pins
   * - South strip
     - 30 to 660
     - 0 to 113
     - Crossbar at the west end, lane, flit and credit registers, scheduler,
       eviction engine and staging macros at the east end

The die is 720 x 360 um. Coordinates are rounded to the placement grid
(0.054 um sites, 0.27 um rows) in the floorplan script.

Inside a slice the macros stand in columns with their pin edges (the west edge
of every macro in R0) facing logic channels. The bank macros sit in the north
part, and the state and descriptor regfiles sit near the append logic, which
sits near the south edge with the pins.

Area and utilization
--------------------

Macro areas from the kit's LEF sizes:

.. list-table::
   :header-rows: 1
   :widths: 28 20 14 12 14 12

   * - Macro
     - Size (um)
     - Each (um2)
     - Count
     - Total (um2)
     - Level
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
     - 4
     - 1,123.6
     - slice
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
     - 4
     - 936.3
     - slice
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.5
     - 8
     - 11,235.8
     - slice
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 351.1
     - 4
     - 1,404.5
     - slice
   * - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 3,387.0
     - 2
     - 6,774.0
     - top
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556.1
     - 4
     - 6,224.4
     - top

A slice has 14,700 um2 of macros. The estimate of 62,000 cells at an average of
0.134 um2 (scan flops ``SDFHx1`` at 0.36 um2) gives about 8,300 um2 of cells, so
23,000 um2 in the 150 x 247 um outline (37,050 um2) is 62%.

Two structures weigh on that estimate. The row FIFO holds 12 x (2 x 267 + 1) =
6,420 flops at ``LANES`` = 2, about 2,150 more than the two 8-entry lane
buffers of the reviewed plan (780 um2, which would bring the slice to 64%). The
bank write queues hold up to 4 x 8 x 288 = 9,216 data bits, 3,360 um2 if they
are built from flops. Together the two come to about 5,700 um2 of the 8,300, so
the estimate is at risk. The first synthesis cell count settles the cell area,
and the outline is fixed at RTL freeze.

The top has 13,000 um2 of macros and about 33,000 flops: skid buffers (2,176),
crossbar output and strip registers (4,280), flit and notice registers next to
the slices (2,120), flit buffers (4 x 10 x 516 = 20,640), egress registers
(1,154), and the scheduler's header store (about 2,200). That is about
12,000 um2 of flops, and with its muxes and repeaters the top is well above the
36,000-cell estimate. The top's area is set by the
strip's wiring, not by its cells, and the first synthesis gives the count.

Strip
-----

The strip carries everything that runs east or west. M4 has a 48 nm pitch and
M6 a 64 nm pitch, so 113 um gives 2,354 M4 and 1,765 M6 tracks, 4,119 in all.
The widest cut is between slices 0 and 1:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Signals across the cut
     - ``LANES`` = 2
     - ``LANES`` = 3
   * - Rows to slices 1 to 3 (267 bits per lane, 1 flush bit)
     - 1,605
     - 2,406
   * - Flits and notice of slice 0
     - 530
     - 530
   * - Configuration to slices 1 to 3
     - 75
     - 75
   * - Hold, credit and reset of slices 1 to 3, ``scan_en``
     - 10
     - 10
   * - Total
     - 2,220
     - 3,021
   * - Share of 4,119 tracks
     - 54%
     - 73%

Congestion is judged at the first global route of the top.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Edge
     - Pins
     - Signals
   * - Die west
     - 1,096
     - Four ingress ports (1 + 272 + 1 each), on M4 and M6
   * - Die east
     - 1,156
     - Two egress ports (1 + 512 + 64 + 1 each), on M4 and M6
   * - Die south
     - 83
     - ``clk`` at the west end, ``rst_n``, ``scan_en``, 40 ``scan_in``, 40
       ``scan_out``
   * - Die north
     - 0
     -
   * - Slice south
     - 1,111
     - Every slice signal pin (844 at ``LANES`` = 1, 1,378 at 3), on M5 with
       M3 where needed
   * - Slice west, east, north
     - 0
     - Supply pins only (M6)

A slice's south edge has 3,125 M5 tracks, so 1,111 pins at every other track
take 107 um of the 150 um. With all signal pins on one edge the four placements
see the same pin access.

Clock
=====

One clock enters at the south-west corner. The top's tree runs east along the
strip and taps each slice's clock port at the middle of its south edge. The
budget at SS is:

* 340 ps from the die pin to every slice clock port, the four taps balanced
  within 20 ps,
* 280 ps inside the slice, so flops land at 620 ps,
* the top's own registers balanced to the same 620 ps.

That leaves 30 ps against the 650 ps insertion limit, so trunk and tree buffers
are SLVT, counted in the 28% limit. Skew is held within 60 ps in a slice and
120 ps across the hierarchy. The slice abstract carries one latency budget at
its clock port, which all four taps meet, and the hand-off lists the measured
latency of each tap. The slice gets a trial clock tree before RTL freeze.

SRAM clock pins are clocked about 30 ps ahead of the flops of their level,
within the slice skew, because every fakeram input needs 50 ps of hold. This
applies to the top's table and staging macros as well.

Reset
=====

``rst_n`` is registered twice in the top before use and once more at each
slice's input. After release each slice builds its free lists and clears its
state, which takes 128 cycles (one state word per macro per cycle), and holds
``append_hold`` high until it is done. The top keeps every ingress ready low
from reset until it has seen ``append_hold`` low from all four slices after its
own reset. The minimum reset length of 8 cycles covers the three reset
registers to the slice logic plus the two registers that carry the slice's reset
value of ``append_hold`` back to the top, so the top never sees a stale low
hold. Port behaviour around reset is given in the interface specification,
section Reset and initialisation.

Scan
====

Full scan with ``SDFH`` flops and ``ICGx2`` clock gates whose test enable is
``scan_en``. ``SDFH`` has only a QN output, so the chains invert. The flow swaps
flops and stitches chains by location. Each slice has 8 chains that leave
through its own scan ports, and the top has 8, which makes 40 chains at the
die's south edge.
Shift runs at 5.0 ns.

Timing budgets
==============

* Period 909 ps, setup uncertainty 27 ps, hold uncertainty 8 ps, 5% OCV, SS and
  FF corners.
* Macro views are typical only and carry a 10% derate, so a macro read costs
  240 ps. Figures that rest on them are estimates.
* Crossbar arbitration and its 268-bit mux fill one cycle, and the 550 um strip
  wire another.
* A bank read and its SEC-DED correction fill one cycle. The uncorrectable
  error flag (870 to 950 ps after the read in LVT) gets a stage of its own.
* At the die ports the ingress input delay is 410 ps and the ready output delay
  450 ps. The egress output delay is 320 ps and the ready input delay 360 ps.
* Every slice port is registered on both sides, and the slice's port budgets
  give each side about half the period. Input delay is 450 ps and output delay
  450 ps at most, measured from the clock at the registers outside the slice,
  which the clock plan balances to the slice's own registers. That leaves
  432 ps inside the slice from pin to register or register to pin. Minimum
  input and output delays are 0 ps, and hold across the boundary is closed flat.

Power grid and IR drop
======================

* The slice has M1 and M2 rails and M5 and M6 straps, with its supply pins on
  M6.
* The top has M7 straps onto the slice pins and an M8 and M9 mesh. The block
  is fed from bumps at a 50 um pitch (about 98 sites over the die, half for
  each supply). Each bump is a 16 um pad, and the M9 points under it are the
  sources.
* The IR budget at the SS supply of 0.63 V is 1% in the slice (6.3 mV), 2% in
  the top (12.6 mV) and 3% in all (18.9 mV).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Macro power (estimate)
     - Each (mW)
     - Slice (mW)
     - Top (mW)
     - Block (mW)
   * - ``fakeram_256x128``
     - 3
     - 24
     - 0
     - 96
   * - ``fakeram7_256x32``
     - 1.5
     - 6
     - 0
     - 24
   * - Two-port regfiles
     - 2
     - 16
     - 0
     - 64
   * - ``fakeram7_64x256``
     - 3
     - 0
     - 12
     - 12
   * - ``fakeram7_2048x39``
     - 4
     - 0
     - 8
     - 8
   * - Total
     -
     - 46
     - 20
     - 204

Cell power comes from the activity of the sustained workload run.

Threshold voltages and hold buffers
===================================

* LVT for flops, clock gates and most logic.
* SLVT for clock trunk and tree buffers and for critical paths only, at most
  28% of cells at each level.
* Hold buffers use the ``HB`` delay cells and stay under 7% of cell area. Scan
  stitching adds hold buffers too, so the hold-buffer area is measured at the
  first clock tree of each level.

Verification
============

A transaction-level reference model comes first. The self-checking testbench is
written from the interface specification and this plan by an author other than
the RTL's. Its runs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Exercises
   * - workload
     - Sustained workload, prints the ingress and egress figures
   * - latency
     - Seal-to-egress bound
   * - backtoback
     - Appends to one destination every cycle from one and two ports, repeats
       at distances 0 to 5
   * - interleave
     - D, E, D patterns in one state macro
   * - scattered
     - First messages at full rate
   * - exhaust
     - Pool exhaustion, hold and recovery
   * - sweep
     - Sweep with a state macro's read port kept busy
   * - seals
     - Timeout, pressure and flush sealing
   * - stall
     - One egress port stalled while the other flows
   * - errors
     - Single and double injected errors in every slot
   * - config
     - Configuration writes, dropped kinds, address table rewrites
   * - reset
     - Reset in mid-traffic, access in the first cycle after

Two Murphi models are checked before the slice RTL: the chunk life model (free,
open, sealed, evicting, free, with its messages) and the append pipeline model
(cycle by cycle, with the regfile's read-after-write timing, forwarding, lanes,
the row FIFO and hold loop, reservations and maintenance operations).

Changes from the reviewed plan
==============================

A second review of the architecture found six cases, listed in the design
review as S1 to S6. The design now has:

* forwarding from the previous five dispatch cycles (A1 to A5), newest first,
  instead of A1 to A3,
* one 12-row FIFO per slice instead of per-lane buffers, with hold above 2 rows,
  a simulation check against overflow and the hold loop counted against a
  9-cycle budget,
* a descriptor write queue with entries reserved in A0, and descriptor reads
  forwarded over the regfile's two-cycle window, for the allocator and the
  reader,
* 10 flit credits and 10-flit buffers per slice, with the credit loop counted
  from reservation at reader start to reuse, port waiting included,
* the flush carried as ``append_flush`` behind port 0's messages, with no
  separate flush port, starting a full sweep pass when its row has left A0,
* the seal-to-egress count redone with every stage, 17 of 18 cycles.

Two further changes came with this specification and have not yet had the same
review:

* A0 skips the state read when forwarding supplies the state, so that appends
  to one destination are accepted in every cycle without the sweep's forced
  idle cycle.
* Bank write and read queues are separate and writes are taken first, so that
  two lanes streaming to one destination do not stall A0 on a bank that the
  reader also needs.

RTL freeze
==========

RTL freeze is not yet declared. At freeze the outline, ``LANES`` and the slice
port budgets are fixed, and the outline joins the sign-off limits.
