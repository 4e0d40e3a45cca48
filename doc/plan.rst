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
     - One row per cycle, bit i marks lane i valid. Valid lanes need not be
       contiguous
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
     - Corrected flit data. Slots that the packet lacks are zero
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
more than 2 rows. A row's slot is freed one cycle after its last lane leaves
A0, because A1 still reads its payload. A0 dispatches only from the head row,
lower lane first, and a copy of the head row's lanes and destinations sits in
flops so that A0 starts from registers. A row may be split over several cycles,
but nothing from a later row dispatches before the head row is gone. This keeps
every port's order and the crossbar's grant order. The RTL checks in simulation
that the FIFO never overflows and that no lane dispatches ahead of a lower one.

All flow control inside the slice acts by not dispatching from this FIFO, so
nothing from A0 on ever stalls. A0 cannot yet know whether a message opens or
seals a chunk, so for every message it needs a free entry in the write queue of
every bank, a free descriptor-queue entry and a prefetched chunk from a free
list that no lower lane takes in the same cycle. The queue levels are
registered a cycle ahead, with the operations in A1 counted as used, so a
reservation that A1 does not use is free again two cycles later.

Append unit
-----------

One pipeline per lane, three stages:

* A0 drives the state read of the dispatched message.
* A1 forms the new state (chunk pointer, fill count, open time), decides a seal
  and encodes the payload into four (72,64) SEC-DED words.
* A2 writes the state with the half's write mask, queues the bank write and
  passes a seal to the pool allocator.

State is 32 bits per destination in four ``fakeregfile_128x64`` macros,
addressed by state macro, word and half as in the Names table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 0
     - Open
   * - 8:1
     - Chunk
   * - 10:9
     - Messages in the open chunk, 1 to 3
   * - 22:11
     - Open time in ticks
   * - 31:23
     - Spare, zero

The regfile returns the old word for a read taken in the cycle of a write and in
the two cycles after, and the new word from the third cycle on. A state write
can also wait one cycle behind a sweep seal's write (see below). A1 therefore
forwards the results of the previous six dispatch cycles of every lane and of
the seal slot (held in A1, A2 and the results kept as A3 to A6), newest first,
and within one stage the higher lane's result before the lower lane's and the
lanes' results before the seal slot's. Lanes of one cycle on
one destination start from the same forwarded word, and each counts the lower
lanes ahead of it, so no lane waits for the state formed below it. A lower lane
that opens a chunk hands that chunk to the higher lanes of its group.
Back-to-back appends, D, E, D patterns and two lanes on one destination all see
the latest state.

When the destination of a message matches one dispatched in the previous six
cycles, or a lower lane of the same cycle, A0 does not read the macro, because
forwarding supplies the state. This leaves the read port to the timeout sweep
and its seals, so a stream to one destination never triggers the sweep's forced
idle cycle and is accepted in every cycle. A simulation check in A1 fails if a
lane skipped its read without a forwarded result.

A0 never dispatches two lanes on one state macro with different destinations in
one cycle. The crossbar already forms rows that way, and A0 holds back the
higher lane if a row breaks the rule. Each macro has one read and one write
port, and A2 writes the highest lane's state when several lanes of a cycle share
a macro, which is correct only because they share the destination.

Sweep seals run in a seal slot of their own beside the lanes, with the same
three stages, so they never take a lane from the messages. A0 dispatches one
seal a cycle, in turn over the macros, when:

* no lane reads the seal's macro in that cycle,
* no earlier seal of that macro is in A1 or A2, and no write to it is deferred,
* the lanes dispatched in that cycle carry fewer destinations than there are
  lanes,
* the descriptor queue has room for it as well as for the lanes.

The seal decides again in A1 on the forwarded state. In A2 its state write goes
first. A lane's write to another destination of that macro waits one cycle in
the macro's deferred write, and a deferred write in turn goes ahead of a lane's
write to another destination. So no write waits longer than one cycle, and
forwarding over six dispatch cycles still covers every state that the regfile
does not yet return. Each destination among the lanes seals at most one chunk a
cycle, so the third condition leaves a free seal output, and the seal takes the
lowest lane's output that carries no seal of its own. A lane on the seal's own
destination in the same cycle sees the seal first. If the seal closes the
chunk, the lane's message opens a new one.

Timeout sweep
-------------

Each slice keeps a 12-bit tick counter that advances every 16 cycles. One sweep
pointer per state macro walks its 128 words. A read covers both halves of a
word, so a pass is 128 reads per macro. The sweep reads a macro in cycles in
which no lane and no maintenance operation needs its read port. The word is
captured in the next cycle and judged in the cycle after, and each half that
holds an open chunk is sealed when one of these holds:

* its age exceeds the timeout (TIMEOUT not 0),
* the slice's free chunks are below the pressure level,
* the read belongs to a flush pass.

The age must exceed the timeout rather than equal it, so that tick rounding
never seals a chunk before ``O + 16 T`` (the interface specification, section
Timeout). A1 applies the same rule.

A seal goes to A0's seal slot (section Append unit). It decides again in A1 on
the current state, so a chunk that was filled or sealed meanwhile is left alone,
and an append racing the seal either joins the chunk before it or opens a new
chunk after it.

After 16 cycles without a read, A0 leaves the lanes idle for the next cycle, and
the read takes the port in that cycle. A seal that has waited 4 cycles without
dispatch makes A0 idle from the next cycle until it dispatches. The 4 cycles
cover the other macros' seals ahead of it in turn and the previous seal of its
own macro, so only a lane that reads its macro, lanes on two destinations, a
chain of deferred writes (lanes that take turns over destinations of its macro)
or a full descriptor queue hold a seal back for longer. Once A0 is idle, the
seal and the deferred write in flight on its macro clear within 3 cycles, and
the other macros' seals ahead of it take at most 3 more, so a seal waits at most
11 cycles, or longer only while the descriptor queue drains, one entry a cycle.
A word then takes at most 3 cycles to read and judge, 22 for its two seals and 2
to the next read, and a pass at most 128 x 27 = 3,456 cycles, within 4,096
cycles. Because the timeout is at most 2,048 ticks and a destination is visited
at least every 256 ticks, an age never wraps before it is seen.

A flush marker starts a complete pass of all four pointers 5 cycles after its
row has left A0. The pass covers the next 128 reads of every pointer, wherever
it stands. The delay is needed because the sweep reads the regfile without
forwarding. The marker row's last write is taken two cycles after A0, or three
if a seal defers it, and becomes visible to reads from the third cycle after
that. Every chunk open when the pass starts is sealed when its destination is
visited. A later marker restarts the count of 128.

Pool allocator
--------------

The slice has 256 chunks. Chunk ``c`` is row ``c`` of every data bank. There are
four free lists, one per ``fakeregfile_64x64`` macro (chunk ``c[7:6]``), linked
through the descriptors, which also hold the destination, the message count and
the sealed-list link. Each list keeps two prefetched free chunks in flops, so an
allocation never waits for a macro read. A0 gives every lane its own list,
starting from a list that rotates every cycle.

The free lists are last in, first out. A chunk that returns from the reader goes
straight into the prefetch flops of its list when they have room, and is
otherwise pushed onto the list head, which costs one descriptor write. A push
waits while a refill read of its list is in flight.

The sealed list keeps its head and tail in flops. The tail's own descriptor
(destination and count) also stays in flops and is written, together with its
link, when the next chunk is sealed. So every seal costs one descriptor write,
and the reader takes the tail's descriptor straight from the flops.

Descriptor writes go through a queue of ``3 x LANES + 6`` entries that drains
one write per cycle. A0 reserves one entry per operation, for the seal slot as
for each lane, and keeps one free for a returned chunk's push. Descriptor reads,
for the allocator's refills and for the reader's next head, take the newest
matching queued write, then the writes of one and two cycles before, then the
regfile, which covers the regfile's two-cycle window. The pressure level is at
least 16 chunks. The free count takes openings one cycle late, which only shifts
the pressure threshold.

Data banks
----------

Four banks, each two ``fakeram_256x128`` and one ``fakeram7_256x32`` macros:
288 bits a row, one message as four SEC-DED words. Message slot ``k`` of chunk
``c`` is in bank ``(k + c[7:6]) mod 4``, so first messages spread over the
banks.

Each bank has a write queue of ``3 x LANES + 2`` entries, reserved in A0, which
covers the messages between A0 and A2, and a read queue of 10 entries. A chunk
has one slot in each bank and takes at least one credit, so the reader never has
more than 10 reads waiting in a bank. A bank takes the oldest queued write
whenever there is one, and otherwise the oldest read. A read also waits while
the macro output still holds the previous read's word, because the macro keeps
its output only until its next read. A chunk's reads are queued only after all
its writes, and a write always belongs to an open chunk while a read belongs to
a sealed one, so a read never passes a write of its own chunk. Taking writes
first keeps A0 from stalling when the reader and two lanes load the same bank.
One such case is two lanes streaming to one destination while chunks come from
lists one apart, where one bank is asked for two accesses in every cycle.

A chunk returns to its free list only after its last read, so no append can
write it while it is read. The RTL checks in simulation that neither queue
overflows.

Eviction reader
---------------

Sealed chunks leave in seal order. When the reader starts a chunk it sends the
seal notice, reserves the chunk's flit credits (1 or 2) and queues the reads of
slots 0 and 1. Slots 2 and 3 are queued in the next cycle. Each flit's two words
are corrected in the cycle the read data arrives, the uncorrectable-error flag
is formed in a stage of its own and one 512-bit flit per cycle goes to the
output register. The chunk returns to its free list with its last flit, once
every read of it is done. The slice has 10 flit credits and regains one per
``credit_return``. Notices are bounded by the credits, so they need no flow
control of their own.

Top
===

Ingress and crossbar
--------------------

Each ingress port has a two-entry skid buffer, so ``ingressN_ready`` comes from
a flop. Per slice, an arbiter grants up to ``LANES`` port heads whose state
macros differ or whose destinations are equal, round robin between ports. The
next turn goes to the port after the first one granted in the cycle, so a
requesting port is granted within four cycles of grants. A port's messages stay
in order, and messages of one destination from different ports are appended in
grant order, lower lane first within a cycle. The crossbar output is
registered, and one strip register next to each slice's pins carries the row
into the slice.

Configuration
-------------

Configuration writes are decoded at the head of port 0's skid buffer. TIMEOUT
is clamped to 2,048 and PRESSURE to at least 16 before they are registered.
TIMEOUT, PRESSURE and INJECT are sent to every slice on the ``config_`` ports
and are in use in A1 five cycles after the write is accepted. A FLUSH waits at
the head of port 0 until no slice holds, and is then passed to all four as
``append_flush``. Writes on ports 1 to 3 and unknown kinds are dropped as they
are accepted.

Sealing scheduler and address table
-----------------------------------

The scheduler keeps one header queue per slice with 10 entries, one per flit
credit, so the credits bound it. Each queue takes its slice's seal notices in
order and reads the destination address table for each, 11 cycles after the
sealing message was accepted at the earliest. The table is two
``fakeram7_2048x39`` macros split on ``d[0]``, so each serves two slices, which
it takes in turn. An ADDRESS write takes the macro ahead of a header read. When
it does not wait behind port 0's earlier messages it is written 3 cycles after
acceptance, within the interface specification's bound. The interface
specification, section Address table writes, states which packets a write
reaches.

Eviction engine and egress staging
----------------------------------

The top has a 10-flit buffer per slice, equal to the slice's credits. The
engine starts a packet only when all its flits are in the slice's buffer and its
header has been read, so the header's error bit covers every flit and the flits
leave back to back. A slice's packet goes to the port of the slice's previous
packet while any flit of that packet is still in the block, otherwise to a free
port, one with no flit waiting or staged, whatever its ready. When both ports
are free it goes to egress 0, unless egress 0 takes another slice's flit in that
cycle. So the packets of one destination leave in seal order on one port at a
time. A flit leaving the buffer returns its credit.

Each egress port has an output register, a one-flit skid register and a 64-flit
staging buffer of two ``fakeram7_64x256``. While the port flows, flits go
straight into the output register. The first flit of a two-flit packet enters
the output register only when its second flit is in the skid register, in the
staging read data or arriving, so the two leave back to back. Without the skid
register a stall of one cycle put a gap inside a two-flit packet. While the port
is stalled, packets still arriving for it are written to the staging. The
macros hold flit data only, and the headers of staged packets are kept in 32
flop entries per port, one per two-flit packet, so that two-flit packets can
fill the staging. Once ``egressM_ready`` returns the staging drains one flit per
cycle, and the port takes no new packets until it is empty, since a single-port
pair cannot be read and written in one cycle. ``egressM_ready`` reaches the wide
output registers through clock-gate enables to keep its fanout small.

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
packet's flits, occupy each stage of the RTL, with no contention, for a chunk of
four messages. The specification's limit is 18 cycles (the interface
specification, section Throughput and latency).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycle
   * - Sealing message accepted at the ingress port
     - 0
   * - Ingress skid register, crossbar arbitration
     - 1
   * - Crossbar output register, strip wire
     - 2
   * - Register next to the slice pins
     - 3
   * - Slice input register, row FIFO written
     - 4
   * - A0, dispatch from the head row, state read
     - 5
   * - A1, new state, seal decided
     - 6
   * - A2, state write, bank write queued, seal joins the sealed list
     - 7
   * - Reader start, notice, credits reserved, slots 0 and 1 queued
     - 8
   * - Bank access of slots 0 and 1, slots 2 and 3 queued
     - 9
   * - Read data of slots 0 and 1 with correction, bank access of slots 2 and 3
     - 10
   * - Error stage of the first flit
     - 11
   * - Slice output register, first flit
     - 12
   * - Register next to the slice pins, first flit
     - 13
   * - Register next to the slice pins, second flit
     - 14
   * - Both flits in the top's buffer, packet start, egress output register
       loaded
     - 15
   * - First flit valid at egress
     - 16
   * - Margin against 18 cycles
     - 2

Inside the slice the first flit reaches the output register 8 cycles after the
row reached the input register. Two pairs of steps share a cycle. Correction
follows the macro read in the same cycle (240 ps read, an estimate from the
typical macro views, and about 300 ps of decode), and the engine starts a
packet and loads the egress output register in one cycle. A packet of one or
two messages starts one cycle earlier, since the engine waits only for a
packet's last flit. The notice leaves the slice in cycle 9 and the table is read
in cycle 11, so the header is ready before the flits. In simulation the chunk
of four messages takes the 16 cycles of the table, and the latency run of the
testbench reports 17 cycles as its worst over 24 packets. Every stage that
timing closure adds goes into this table and into the credit loop below.

Credit loop
-----------

Counted for the last flit of a two-flit packet, from the reservation at reader
start to the cycle in which the credit can be used again, with the cycles of
the table above.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycle
   * - Reader start, credits reserved
     - 8
   * - Slots 2 and 3 queued
     - 9
   * - Bank access of slots 2 and 3
     - 10
   * - Read data with correction
     - 11
   * - Error stage
     - 12
   * - Slice output register
     - 13
   * - Register next to the slice pins
     - 14
   * - Top flit buffer, first flit leaves
     - 15
   * - Second flit leaves
     - 16
   * - Credit register at the buffer
     - 17
   * - Strip wire west, register next to the slice pins
     - 18
   * - Slice input register, credit counter updated
     - 19
   * - Credit usable at a reader start
     - 20

A credit is free again 12 cycles after its reservation (11 for the first flit),
plus any time the packet waits for a port. At the workload a packet may wait
for one packet of another slice, 2 cycles, which makes 14. The workload needs
0.5 flit per cycle from each slice, so the loop needs 7 credits. 10 credits cover
a loop of 20 cycles at that rate, which leaves 6 cycles for further port waiting
and for stages added in closure. A slice alone, with no waiting, sends fewer
than 0.9 flit per cycle, which is why a stream of two messages per cycle to one
destination, which needs one flit per cycle, cannot be held up indefinitely.

Hold loop
---------

Counted from the cycle ``h`` in which a row is written that brings the input
FIFO above 2 rows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycle
   * - Row written, ``append_hold`` flop set from the occupancy
     - h
   * - ``append_hold`` at the slice pin, register next to the slice pins
     - h + 1
   * - Strip wire west, hold register at the crossbar
     - h + 2
   * - Crossbar sees the hold and grants no more rows
     - h + 3
   * - Last row granted (in h + 2) written into the FIFO
     - h + 5

Rows granted up to cycle ``h + 2`` arrive in cycles ``h + 1`` to ``h + 5``, so
at most 5 rows follow the third and the FIFO holds at most 8 of its 12 rows. The
append pipeline model checked a longer loop, 4 cycles from the hold flop to the
grant decision and 5 from a grant to the FIFO, which needs all 12 rows (the
protocol models, section Findings).

Every idle cycle of A0 within a stream that fills a row each cycle leaves one
more row in the FIFO. Once the FIFO holds more than 2 rows, the hold costs the
ports about six cycles, so one idle cycle holds the stream for six. This is why
sweep seals have a slot of their own (section Append unit): a stream to one
destination, on one lane or two, leaves the seal its read port and a seal
output, and the sweep never idles A0 for it.

Lanes
=====

``LANES`` may be 1 to 3. One lane still carries the sustained workload, which
sends one message per cycle to each slice. Two lanes let two ports append to one
slice in the same cycle. Three lanes take the strip's widest cut to about 73% of
its tracks. The slice was synthesized at each value, and the total adds the top's
about 78,000 cells from the synthesis of the top RTL (section Area and
utilization) to four slices.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``LANES``
     - Slice cells (synthesis of the slice)
     - Four slices and the top
   * - 1
     - about 35,000
     - about 218,000
   * - 2
     - 52,942
     - about 290,000
   * - 3
     - about 72,400
     - about 368,000

``LANES`` stays at 2, whose total is the nearest to the specification's 285,000
cells. The outline frozen at RTL freeze holds only that value.

Floorplan
=========

M7 is vertical in the top and M8 and M9 carry power, so the top cannot route
east to west over a slice. All east-west traffic runs in a strip along the
south edge. The die is 770.4 x 385.2 um, twice as wide as tall.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West column
     - 0 to 30
     - 0 to 385.2
     - Ingress pins, skid buffers, configuration decode
   * - Slice s (s = 0 to 3)
     - 30 + 172.05 s to 192.05 + 172.05 s
     - 113.04 to 385.2
     - ``u_slice0`` to ``u_slice3``, all R0, 10 um channels between them
   * - East column
     - 708.2 to 770.4
     - 113.04 to 385.2
     - Address table macros side by side, pins facing west, each into a
       channel (10 um beside slice 3, 8 um between the two)
   * - South strip
     - 30 to 770.4
     - 0 to 113.04
     - Crossbar at the west end, lane, flit and credit registers, scheduler,
       eviction engine, and at the east end the staging macros in one row
       along the south edge and the egress registers

The strip's height is the die height less the slice height (385.2 - 272.16 um).
The floorplan script snaps every coordinate to the placement grid (0.054 um
sites, 0.27 um rows) and the slice origins to the top's M3 and M5 track grids,
so the channels come out within a few tenths of a micron of 10 um.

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


A slice has 14,700 um2 of macros. The first placement of the slice at ``LANES``
= 2, in the earlier outline of 150.12 x 247.05 um, has 12,025 um2 of cells, an
average of 0.227 um2 for each of the 52,942 cells of the first synthesis. With
the macros that is 26,725 um2, 73.8% of the 36,234 um2 core against the 62%
target, and the floorplan check failed on it. The earlier estimate of 8,300 um2
(62,000 cells at 0.134 um2) is replaced by the placed figure.

The slice outline is now 162.054 x 272.16 um (3,001 sites by 1,008 rows). With
the core inset of 1.08 um on every side the core is 159.894 x 270.0 um, which
is 43,171 um2, and the 26,725 um2 of cells and macros fill 61.9% of it. The
cell area is taken from the placement in the earlier outline, so the figure is
confirmed at the first placement in the new one.

The top has 13,000 um2 of macros. The synthesis of the top RTL gives about
78,000 cells, well above the earlier estimate of 36,000, and about half of
them are flops:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group (synthesis of the top RTL)
     - Cells
     - Flops
   * - Flit buffers
     - 31,012
     - 20,560
   * - Egress ports
     - 16,794
     - 6,064
   * - Header queues
     - 10,373
     - 2,620
   * - Crossbar
     - 7,122
     - 2,153
   * - Strip registers
     - 4,508
     - 4,368
   * - Ingress ports
     - 4,360
     - 2,158
   * - Eviction engine
     - 2,905
     - 54
   * - Configuration and the rest
     - 527
     - 141
   * - Sum of the groups
     - 77,601
     - 38,118

At the slice's placed average of 0.227 um2 a cell this is about 17,700 um2, an
estimate until the top is placed with this RTL. The top's area is set by the
strip's wiring and the slice row, not by its cells.

Strip
-----

The strip carries everything that runs east or west. M4 has a 48 nm pitch and
M6 a 64 nm pitch, so 113.04 um gives 2,355 M4 and 1,766 M6 tracks, 4,121 in
all. The new outline keeps the strip's height. The widest cut is between slices
0 and 1:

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
   * - Share of 4,121 tracks
     - 54%
     - 73%

Congestion is judged at the first global route of the top.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Edge
     - Pins
     - Signals and spacing
   * - Die west (385.2 um)
     - 1,096
     - Four ingress ports (1 + 272 + 1 each), one band of about 95 um per
       port with port 0 nearest the strip, a pin about every 0.35 um, M4 and
       M6 in turn
   * - Die east (385.2 um)
     - 1,156
     - Two egress ports (1 + 512 + 64 + 1 each), within the strip's height,
       a pin about every 0.094 um, M4 and M6 in turn, so every fourth M4 track
       and every third M6 track
   * - Die south (770.4 um)
     - 83
     - ``clk``, ``rst_n`` and ``scan_en`` at the west end, the top's 8 chain
       pairs one below each eighth of the die, each slice's 16 chain pins
       below that slice, all on M5
   * - Die north
     - 0
     -
   * - Slice south (162.054 um)
     - 1,111
     - Every slice signal pin (844 at ``LANES`` = 1, 1,378 at 3), spread
       evenly about 0.14 um apart, M5 and M3 in turn, ``clk`` at the middle
   * - Slice west, east, north
     - 0
     - Supply pins only (M6)

A slice's south edge has 3,376 M5 tracks, so 1,111 pins would take 107 um of
the 162 um even at every other track. With all signal pins on one edge the four
placements see the same pin access.

Clock
=====

One clock enters at the south-west corner. The top's tree runs east along the
strip and taps each slice's clock port at the middle of its south edge. The
split of the 650 ps insertion limit at SS, as the project's sessions read it on
the flow's extraction, is:

* 315 to 330 ps from the die pin to every slice clock port (235 to 250 ps at
  FF), the four taps within 15 ps of each other,
* 300 ps from the slice clock port to its latest register, which the slice's own
  check reads as 306 ps since it drives the port through the SDC's port buffer,
* the top's own registers balanced to the slices' registers,
* 20 ps of margin.

The margin covers the difference between the flow's extraction and sign-off's.
Sign-off keeps each wire of the trunk as one resistor with its coupling at the
far end, and reads the slice clock ports 15.7 to 17.7 ps later at SS than the
flow's extraction does (15 to 17 ps at FF), and the slice's own tree 1.5 ps later
(run record Clock targets). Skew is held within 60 ps in a slice and 120 ps
across the hierarchy. The integration notes give the tap window as the slice's
clock latency budget and list the measured latency of each tap.

The taps are limited by the wire. Every slice port lies about 880 um of wire from
the pin, and the shortest way to slice 3 is no shorter, so the taps rest on the
trunk's delay per micron. On M6 and M7 at their least width (the router keeps no
wider rule on this kit) the trunk costs 0.36 to 0.40 ps/um with its repeaters,
and its routes vary by up to 21 ps from one layout to the next. Trunk and tree
buffers are SLVT, counted in the 28% limit.

The top's trunk is built by script before the tree: SLVT BUFx12f repeaters
about every 120 um up the west column and along the top of the strip to its
middle, a split buffer for each branch, a branch buffer for each pair of slices,
and below each slice a tap for its clock port beside three taps for the top's
own clock gates, registers and SRAMs of that quarter, each behind a tee buffer.
The six rows above the trunk's row carry no cells, so that the trunk's M6 wires
cross no via stack of the M7 grid. The tree builder grows a tree under each top
tap and each clock gate but balances each on its own, so once the trees exist
every group is delayed to one target by a chain of delay cells in front of it.
The target is the arrival at the slice clock pins plus the slice's insertion,
so that the top's registers meet the slices' registers. A group of the top's
that comes later than that keeps its own arrival, rather than delaying every
other group after it.

Inside the slice a trunk from the clock pin feeds taps near the clock gates, the
SRAMs and the other registers, and the tree builder balances the branches below
them. A register that its leaf reaches only round an SRAM's pin edge gets a copy
of that leaf buffer beside it after global routing, since its clock slew would
break sign-off's limit at TT. The slice's insertion is about 260 to 317 ps,
because most clock gates drive registers spread over the whole slice; copies of
those gates by region did not shorten it (run record Clock targets).

SRAM clock pins are clocked about 30 ps ahead of the flops of their level,
within the slice skew, because every fakeram input needs 50 ps of hold. This
applies to the top's table and staging macros as well. Clocking the top's
write-critical SRAMs later was tried and taken back: the staging SRAMs' write
data are hold-critical at FF on the same pins, and the delayed address tables
went over the insertion limit (run record Closure round).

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
die's south edge. Shift runs at 5.0 ns (200 MHz) with ``scan_en`` = 1.

Each chain ends on the flop nearest its ``scan_out`` pin, since the last
stage's path to the port is timed at the functional period as well (the ports
carry the block's functional output budget). The top's ports of each slice's
chains sit on the die edge straight below that slice's own scan pins.

Timing budgets
==============

* Period 909 ps, setup uncertainty 27 ps, hold uncertainty 8 ps, 5% OCV, SS and
  FF corners.
* Macro views are typical only and carry a 10% derate, so a macro read costs
  240 ps. Figures that rest on them are estimates.
* The top's SRAM inputs (the egress staging and address-table writes) need
  25 ps of setup slack at SS beyond the views' setup time of 50 ps, for a slower
  setup at SS than the typical view gives. The address tables keep it; the
  staging writes of egress port 1 keep about 5 ps. A register for the write
  data beside each staging macro was built and taken back, since the routed top
  then missed setup by 347 ps on detoured wires (run record Clock targets).
* Crossbar arbitration and its 268-bit mux fill one cycle, and the strip wire
  of up to about 600 um another.
* A bank read and its SEC-DED correction fill one cycle (an estimate, since it
  rests on the macro views). The uncorrectable error flag (870 to 950 ps after
  the read in LVT) gets a stage of its own.
* At the die ports the ingress input delay is 410 ps and the ready output delay
  450 ps. The egress output delay is 320 ps and the ready input delay 360 ps.
* Every slice port is registered on both sides, and the slice's port budgets
  give each side 0.45 of the period. Input and output delays are at most 409 ps
  in ``func`` and 2,250 ps in ``shift``, measured from the clock at the
  registers outside the slice, which the clock plan balances to the slice's own
  registers. That leaves 473 ps inside the slice from pin to register or
  register to pin in ``func``. The minimum input delay is 30 ps, the top
  register's clock-to-output at FF, and the minimum output delay is 0 ps. Hold
  across the boundary is closed flat. The integration notes give the port
  drivers and loads.

Power grid and IR drop
======================

* The slice has M1 and M2 rails and M5 and M6 straps, with its supply pins on
  M6. The M5 straps stop 1 um from a macro, inside the rows' 2 um keep-out, so
  that they reach the outer rail of the last row beside it, and the buffers of
  the slice's clock trunk and taps stand on a VDD strap, since each draws more
  current than any other cell.
* The top has M7 straps onto the slice pins and an M8 and M9 mesh. M7 runs at
  10.755 um, a sixteenth of the slice pitch, with a VDD and VSS pair on each
  slice's middle and 28-cut V6 arrays onto the slice's M6 pins, since the drop
  analysis draws each slice's current along that line. In the strip VSS stands a
  quarter pitch east of VDD. M8 and M9 are 2 um wide every 6 um per net.
* The bumps stand in alternating VDD and VSS columns 21.51 um apart, eight to a
  slice pitch, with each slice's middle between a VDD and a VSS column, which
  gives 119 bumps of each supply. Each bump is a 16 um pad, and the M9 points
  under it are the sources (``signoff/wragby_amc.power.toml``, generated by
  ``make sources-wragby_amc``). The earlier 50 um grid gave 120 VDD and 105 VSS
  bumps, up to 23 um from a slice's middle, and 2.47% and 3.19% of drop at the
  top (run record Closure round).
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

Cell power comes from the activity of the sustained workload run. The Liberty
views of the slice's SRAMs give more than these figures on the workload, and so
does that of ``fakeram7_64x256``. That of ``fakeram7_2048x39`` gives 3.15 to
3.17 mW, so the top's sign-off adds 0.85 mW to each (``macro_mw``).

Threshold voltages and hold buffers
===================================

* LVT for flops, clock gates and most logic.
* SLVT for clock trunk and tree buffers and for critical paths only, at most
  28% of cells at each level.
* Hold buffers use the ``HB`` delay cells and stay under 7% of cell area. Scan
  stitching adds hold buffers too, so the hold-buffer area is measured at the
  first clock tree of each level. The first clock tree of the slice, in the
  earlier outline, has 1.8%.

Hold closure
============

Hold is repaired at three steps, each against the port budgets that count from
the registers' mean clock arrival once the tree is built:

* after the tree, with placement estimates, setup first and then hold, with a
  margin of 10 ps at the top and 5 ps in the slice;
* after global routing, with its estimates, setup and hold in calls of their own
  (one call left about a third more hold buffers on the same top);
* on the routed layout, with extracted parasitics: hold buffers are taken back
  where hold keeps 20 ps, on setup-failing paths in the slice and on paths
  within 20 ps of a setup miss at the top, whose ingress inputs the flat view
  reads 11 ps under the flow. At the top, setup is then repaired with a 10 ps
  margin, for the paths that only extraction shows short. The hold misses that
  only extraction shows are padded, with a margin just under zero at the top,
  so that met endpoints are not padded as well, and 8 ps in the slice. At the
  top, each input endpoint within 10 ps of a hold miss at FF then gets one
  buffer where setup at SS keeps 30 ps: sign-off times one corner at a time and
  read those inputs up to 9 ps tighter than the flow's two-corner session. In
  the slice, each SRAM input within 20 ps of a hold miss at FF gets up to two
  pads, since sign-off clocks the SRAMs' taps later than the flow and read
  their write data 5.5 ps short where the flow read +10.7 ps (run record Clock
  targets);
* at the top, last, the routed top is timed flat at FF in each mode with the
  slice's own netlist and wires, and each output that reads under 5 ps of hold
  gets pads in front of its port buffer (13 outputs, 15 pads on the final
  layout).

The scan chains are stitched again after the tree, branch by branch and leaf net
by leaf net, so that shift paths do not cross the skew between clock-gate
branches where they can stay on one. On the layouts of commit ``13f296c`` the
hold buffers are 0.86% of the slice's cell area after the tree and 1.66% at the
end, and 2.16% and 4.59% at the top (the same on the final layouts of
``90dabc3`` and of release 1.0). Most of them stand on functional paths: on a
trial top the scan order cut the hold buffers on scan inputs from 3,986 to 968
of 20,754 and 12,105 (run record Closure round). Sign-off reads hold at FF +1.2
ps at the top in both modes, on a path between two of the top's registers, and
+4.0 ps in the slice. Release 1.0's flat view counted the output budgets from
the mean over the slices' registers too, which needed 15 output pads. Since then
the flat view counts them from the top's own registers, as the integration notes
state and as sign-off's session of the top does, and no output has needed a pad
(run record Clock targets).

Results so far
==============

The timing figures rest on the typical-only macro views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - First synthesis of the slice, ``LANES`` = 2
     - 52,942 cells, of which 32,716 logic cells without buffers and 20,125
       registers, macros and clock gates
   * - First placement of the slice, outline 150.12 x 247.05 um
     - Setup slack +7.3 ps, no negative slack in total, hold slack -14 ps,
       utilization 73.8% (floorplan check failed)
   * - First clock tree of the slice, same outline
     - Setup slack +29.8 ps, hold slack +5.1 ps, hold buffers 1.8% of cell area
   * - Synthesis of the top RTL
     - About 78,000 cells (section Area and utilization)
   * - First placement of the top, an earlier top RTL in the former
       720 x 360 um die
     - Setup slack -176 ps, -16.5 ps after a trial of timing repair

Every figure in the table was taken before the outline change.

Verification
============

A transaction-level reference model comes first. The self-checking testbench is
written from the interface specification and this plan, not from the RTL. Its
runs:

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
       at distances 0 to 5; such streams while the sweep seals chunks of their
       own state macro (timeout 1, pressure 256, a 3,000-message stream), each
       port's ready checked in every cycle; random bursts into one state macro
       while the sweep seals its chunks; runs to two destinations of one macro
       that differ in one bit of their state word, while seals defer their
       writes
   * - interleave
     - D, E, D patterns in one state macro, and four ports on one slice taken
       in turn
   * - scattered
     - First messages at full rate
   * - exhaust
     - Pool exhaustion, hold and recovery; churn with egress released in
       bursts, then a count of the chunks that one state macro can open,
       against the count taken right after reset
   * - sweep
     - Sweep with a state macro's read port kept busy
   * - seals
     - Timeout, pressure and flush sealing; 128 short chunks in each of two
       timeout windows (100 and 40 ticks), each held to both bounds of the
       interface specification's Timeout section
   * - stall
     - One egress port stalled while the other flows
   * - errors
     - Single and double injected errors in every slot
   * - config
     - Configuration writes, dropped kinds, address table rewrites
   * - reset
     - Reset in mid-traffic, access in the first cycle after; 32 resets of
       minimum length with appends in flight at stepped offsets

All 12 runs pass on the current RTL. The workload run measures 4,000 messages
in and 2,000 flits out per 1,000 cycles.

The random bursts of the backtoback run go from one or two ports to a few
destinations of one state macro, with gaps of 0 to 8 cycles and repeats at
distances 1 to 7, beside rows that carry two destinations and first messages
that read the macro. They run at a timeout of one tick and then at a pressure
level of 256, so the sweep seals lone chunks of the macro and the bursts' own
chunks while the seal slot, the deferred writes and forwarding from A6 are in
use. Only the reference model checks them. Their ports are not held to any
bound, because a stream that takes turns over two or more destinations of one
macro keeps a deferred write pending in every cycle after a seal, and each
further seal in that macro then waits for forced idle cycles.

The SRAM models start every run with random contents and a random read output,
drawn from a seed and the instance path (``+macro_random_init``), as the macros
power up. The bank models also store every write with one bit inverted
(``+macro_upset``), in bits 63:0 on even rows and 127:64 on odd rows, so that
the correction paths run in eleven of the twelve runs; the errors run leaves
them out, since INJECT and an upset in one codeword would make a double error.
That split was found by trial, as upsets anywhere in the word gave double
errors, so the bench relies on how the bank lays its codewords out and fails
loudly if that changes.

The chunk count of the exhaust run is held to the count taken right after
reset rather than to the 256 chunks of a pool, because the top takes more
flits from a stalled slice than its 10 credits imply (251 chunks opened every
time after reset). The specification bound of 241 chunks alone would not
catch a lost chunk. A count one short is taken again, up to three times.

Two Murphi models are checked before the slice RTL: the chunk life model (free,
open, sealed, evicting, free, with its messages) and the append pipeline model
(cycle by cycle, with the regfile's read-after-write timing, forwarding, lanes,
the row FIFO and hold loop, reservations and maintenance operations).

Changes from the reviewed plan
==============================

A second review of the architecture found six cases, listed in the design
review as S1 to S6. The design now has:

* forwarding from the previous six dispatch cycles (A1 to A6), newest first,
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
* the seal-to-egress count redone with every stage, 17 of 18 cycles in the
  plan, 16 in the RTL.

Two further changes came with this specification and have not yet had the same
review:

* A0 skips the state read when forwarding supplies the state, so that appends
  to one destination are accepted in every cycle without the sweep's forced
  idle cycle.
* Bank write and read queues are separate and writes are taken first, so that
  two lanes streaming to one destination do not stall A0 on a bank that the
  reader also needs.

The completed RTL settled further points, which the sections above describe.
Where it departs from the protocol models, the protocol models, section Where
the RTL differs, says why and which check covers it.

* Every message reserves an entry in every bank's write queue
  (``3 x LANES + 2``), and the 10-entry read queues are served after the
  writes. A chunk returns to its free list only after its last read.
* A seal costs one descriptor write, because the tail's descriptor stays in
  flops until the next seal writes it with its link. The queue has
  ``3 x LANES + 6`` entries, one reserved per operation.
* The free lists are last in, first out, and a returned chunk goes straight into
  the prefetch flops when they have room.
* A sweep seal runs in a seal slot beside the lanes. It needs its macro's read
  port, and its state write can defer a lane's write by one cycle, which is why
  forwarding reaches A6. A seal that cannot dispatch for 4 cycles makes A0
  idle until it dispatches.
* The flush pass starts 5 cycles after the marker row leaves A0.
* A sweep read covers both halves of a word, 128 reads per macro and pass.
* A chunk is sealed by age when its age exceeds the timeout.
* A0 never dispatches two lanes on one state macro with different destinations.
* Each egress port has a one-flit skid register, and 32 staged headers per port
  are kept in flops.
* The slice outline grew to 162.054 x 272.16 um and the die to
  770.4 x 385.2 um, after the first placement of the slice.

RTL freeze
==========

RTL freeze is declared on the RTL of commits ``d610e76`` (slice) and
``7863575`` (top), which no later commit has changed. The clock trees, routing
and sign-off runs of both levels after the trial placements called for no RTL
change. Fixed with it:

* ``LANES`` = 2.
* The slice outline, 162.054 x 272.16 um (44,104.6 um2), with a core inset by
  1.08 um on every side (43,171 um2) and cells and macros at 61.9% of the core
  after placement.
* The die, 770.418 x 385.29 um (296,834 um2), with the four slices in a row
  along the north edge and a strip of 113.1 um below them.
* The slice port budgets of section Timing budgets.

From here an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. The outlines are recorded with the run that
measured them in the run records (RTL freeze).

Changes since the freeze, each with its reason:

* The slice's own checks (assertions, not synthesised) start only once reset has
  been held for its minimum length of 8 cycles. The top's gate-level runs start
  from random states, and the reset pipelines' first outputs then showed the
  slice a cycle of reset while the top's side was not yet reset. Netlists are
  unchanged.
* The top's flit buffers hand out their head flit from a register of its own,
  so the eviction engine's path to the egress staging starts at a flop instead
  of behind the ten-way read select (the first routed top's worst path). The
  latency is unchanged.
* The clock gates of the top's ingress entry registers open on registered state
  and the crossbar's pop only, not on the arriving transfer, whose valid and
  kind bits came too late for a gate clocked ahead of its registers.
