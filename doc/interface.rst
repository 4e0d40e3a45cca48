==================================
Wragby-AMC interface specification
==================================

Wragby-AMC takes 32-byte active messages on four ingress ports, packs them per
destination into chunks of up to four messages and sends each sealed chunk as
one packet on one of two egress ports. There are 4,096 destinations. A chunk is
sealed when it holds four messages, when it has been open longer than the
timeout, when its slice runs short of free chunks, or on a flush. Configuration
arrives in band on ingress port 0.

The destinations are divided among four slices by destination bits 1:0, and
each slice appends up to LANES messages per cycle on its append lanes (LANES is
planned at 2, see the plan, section Lanes). Everything below is seen at the
ports of ``wragby_amc``. One clock ``clk`` drives the block, and every port is
sampled or driven on its rising edge. Cycle counts are counts of ``clk`` cycles.
A transfer happens in a cycle in which valid and ready are both high at the
sampling edge.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Clock, 1.1 GHz in functional mode, 200 MHz for scan shift
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low (see Reset and initialisation)
   * - ``ingressN_valid`` (N = 0 to 3)
     - in
     - 1
     - An ingress word is offered
   * - ``ingressN_data``
     - in
     - 272
     - Ingress word (see Ingress words)
   * - ``ingressN_ready``
     - out
     - 1
     - The port takes the word in this cycle if valid is high. Driven by a flop
   * - ``egressM_valid`` (M = 0, 1)
     - out
     - 1
     - A flit is offered
   * - ``egressM_data``
     - out
     - 512
     - Flit data (see Packets at egress)
   * - ``egressM_header``
     - out
     - 64
     - Packet header on a packet's first flit, zero on its second flit
   * - ``egressM_ready``
     - in
     - 1
     - The receiver takes the flit in this cycle if valid is high
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 40
     - Scan chain inputs (see Scan)
   * - ``scan_out``
     - out
     - 40
     - Scan chain outputs

Ingress words
=============

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Use
   * - kind
     - 271:268
     - Word type (table below)
   * - destination
     - 267:256
     - Destination 0 to 4,095. Bits 1:0 select the slice that owns it
   * - payload
     - 255:0
     - Message payload, or the configuration write for kind 1

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Kind
     - Name
     - Handling
   * - 0
     - Message
     - Appended to the open chunk of its destination
   * - 1
     - Configuration write
     - Taken on port 0 only, in order with port 0's messages. On ports 1 to 3
       it is accepted and dropped
   * - 2 to 15
     - Not used
     - Accepted and dropped on every port

A dropped word completes its handshake like any other and has no effect on the
block or on the order of the port's other words. It is not stored, so it takes
no place in the port's buffer.

Configuration registers
=======================

A configuration write selects its register with payload bits 255:252 and
carries its value in payload bits 38:0. Value bits above a register's width are
ignored. The destination field is used only by the ADDRESS register, as the
table index. The registers cannot be read back.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 48 20

   * - Reg
     - Name
     - Value bits
     - Meaning
     - Reset value
   * - 0
     - ADDRESS
     - 38:0
     - Network address of destination ``destination``, placed in bits 38:0 of
       that destination's packet headers
     - Not reset. An entry never written gives an undefined address field
   * - 1
     - TIMEOUT
     - 11:0
     - Timeout in ticks of 16 cycles. 0 turns timeout sealing off. Values
       above 2,048 are taken as 2,048
     - 64 (1,024 cycles)
   * - 2
     - PRESSURE
     - 8:0
     - Free-chunk level per slice below which open chunks are sealed. Values
       below 16 are taken as 16
     - 16
   * - 3
     - FLUSH
     - none
     - Seals the open chunks (see Flush). The value is ignored
     - none
   * - 4
     - INJECT
     - 3:0
     - Error injection. Bit 0 enable, bit 1 double (0 flips one bit, 1 flips
       two), bits 3:2 message slot (see Errors and error injection)
     - 0
   * - 5 to 15
     - none
     - none
     - Writes are ignored
     - none

When configuration takes effect
-------------------------------

A configuration write waits in port 0's buffer behind the words port 0
accepted before it, and a FLUSH also waits until every slice can take its
marker. The cycle counts in this document that start at a configuration write
assume that the write did not wait. Port 0 is called clear for a write when
every message that port 0 accepted before the write has left at egress (the last
flit of its packet has been transferred), and port 0 accepted no FLUSH after the
last of those messages (or since reset, if there are none). Register writes and
dropped words on port 0 do not matter, because they never wait at the head of
the port.

With port 0 clear, the RTL must meet these bounds, counted from the cycle
``W`` in which the write is accepted:

* TIMEOUT, PRESSURE and INJECT are in use in every slice from cycle ``W + 6``.
* An ADDRESS write is in the table from cycle ``W + 10``.

Packets at egress
=================

One packet carries one sealed chunk of one destination. A packet of one or two
messages is one flit. A packet of three or four messages is two flits, sent
back to back on one port. Message slot ``k`` of a chunk holds the chunk's
``k``-th appended message, so slots are filled in append order from slot 0.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Flit
     - Data bits
     - Contents
   * - First
     - 255:0
     - Payload of slot 0
   * - First
     - 511:256
     - Payload of slot 1, zero if the packet has one message
   * - Second
     - 255:0
     - Payload of slot 2
   * - Second
     - 511:256
     - Payload of slot 3, zero if the packet has three messages

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Header field
     - Bits
     - Contents on the first flit
   * - address
     - 38:0
     - Network address from the ADDRESS entry of the destination (see Address
       table writes for which value a packet carries)
   * - destination
     - 50:39
     - Destination, all 12 bits
   * - count
     - 53:51
     - Number of messages, 1 to 4
   * - start
     - 54
     - 1
   * - error
     - 55
     - 1 when a word of the chunk had an uncorrectable error
   * - reserved
     - 63:56
     - 0

On a second flit the whole header is zero. While valid is low the data and
header outputs carry no meaning.

Handshakes
==========

Ingress:

* The block takes a word in every cycle in which ``ingressN_valid`` and
  ``ingressN_ready`` are both high, and at no other time.
* ``ingressN_ready`` comes from a flop and does not depend on valid or data in
  the same cycle. It can be high while valid is low.
* The block puts no rule on the sender. Valid may fall, and data may change, in
  any cycle without a transfer.

Egress:

* A flit is transferred in every cycle in which ``egressM_valid`` and
  ``egressM_ready`` are both high.
* ``egressM_valid`` does not depend on ``egressM_ready`` in the same cycle.
* Once valid is high it stays high, and data and header stay unchanged, until
  the flit is transferred.
* The second flit of a packet is offered in the cycle after the first flit's
  transfer, so valid does not fall inside a packet.
* The receiver may hold ready low for any number of cycles, and ready may
  depend on valid.

Order of messages and packets
=============================

The block guarantees the following, and a testbench may check each of them:

* Every message accepted after initialisation leaves exactly once, in a packet
  of its own destination, unless a reset intervenes.
* The messages of one port to one destination are appended in the order the
  port accepted them.
* Messages of one destination from different ports are appended in the order
  the crossbar grants them. When two of them are granted in one cycle, the one
  on the lower lane is appended first.
* Inside a packet the messages stand in append order, slot 0 first.
* The packets of one destination leave in the order their chunks were sealed,
  and that is their append order. A packet's first flit is transferred only
  after the last flit of the destination's previous packet, so a destination
  never has flits on both ports at once. The next packet may use either port.
* A chunk of four messages is sealed when its fourth message is appended.
  A packet of fewer messages comes only from a timeout, pressure or flush seal.

So a testbench can rebuild each destination's message stream by taking its
packets in the order their first flits leave and reading the slots in order.
The part of that stream from each port must match the port's own order.

The testbench must not assume:

* any order between ports. The arbitration between ports is round robin, but
  the grant order and the lane a message takes are free, and a port that waits
  for a busy slice does not hold back the others.
* any order between packets of different destinations, or which egress port a
  packet takes.
* where a chunk boundary falls in a stream that is sealed by timeout, pressure
  or flush.

Sealing
=======

Full chunks
-----------

The fourth message of a chunk seals it. The next message for that destination
opens a new chunk.

Timeout
-------

Each chunk records its open time in ticks of 16 cycles. A slice's sweep visits
every destination at least once in 4,096 cycles and seals a chunk whose age
exceeds TIMEOUT ticks. Let ``O`` be the cycle in which the chunk's first message
was accepted and ``F`` the cycle in which its first flit is valid at egress.
With TIMEOUT = ``T`` (not 0) and not changed while the chunk is open, a chunk
that is sealed by its timeout satisfies

    ``O + 16 T  <=  F  <=  O + 16 T + 4,160``

The lower bound always holds, because the age must exceed ``T`` and tick
rounding therefore cannot seal early. The upper bound is one the RTL must meet
when the egress ports are ready and no other traffic delays the seal or the
packet. The 4,160 cycles cover the tick rounding and the one tick by which the
age must exceed ``T`` (32), the sweep pass (4,096) and the pipelines on either
side. With other traffic the seal still comes within 4,096 cycles of the age
exceeding ``T``, and the packet then waits only for its slice's earlier packets
and bank writes, the address table and the egress ports.

With TIMEOUT = 0 no chunk is sealed by age. Ages are kept modulo 4,096 ticks.
When TIMEOUT is changed to ``T`` (not 0) with port 0 clear, a chunk that is
already open is sealed no later than ``16 T + 4,160`` cycles after the write was
accepted, under the same conditions as the upper bound above. It may be sealed
sooner if it is already older than the new timeout.

Pressure
--------

A slice's free chunks are its 256 chunks less those holding messages (open,
sealed or being read). While a slice has fewer free chunks than PRESSURE, its
sweep seals every open chunk it visits, whatever its age. A testbench can
exercise this with PRESSURE at 256 or more, which puts a slice under pressure
whenever it holds a chunk. Every chunk is then sealed with ``F <= O + 4,160``
under the conditions of the timeout bound. The exact threshold at other values
must not be checked, because the free count moves with the pipeline.

Flush
-----

A FLUSH write is carried to every slice behind port 0's earlier messages. Four
cycles after the marker has left a slice's dispatch stage, the slice starts a
full sweep pass and seals every chunk that is open at that point, including
chunks that receive further messages before the pass reaches them. A flush that arrives during a
pass extends it to a full pass from its own arrival. Guarantees:

* Every message accepted on port 0 before the FLUSH is in a packet sealed no
  later than that flush's pass.
* Each slice finishes its pass within 4,096 cycles of the marker's arrival.
* With the egress ports ready and no ingress traffic after the FLUSH, every
  packet sealed by it has left within 8,192 cycles of the write's acceptance.

A message of ports 1 to 3 that has left its ingress port by the cycle in which
the FLUSH leaves port 0 is covered. One that still waits at its ingress port
when the FLUSH leaves port 0, and every message accepted after the FLUSH, may or
may not be covered.

Address table writes
--------------------

A packet takes the ADDRESS entry present when its header is read from the table,
which happens after its chunk is sealed. Let ``W`` be the cycle in which an
ADDRESS write is accepted:

* A packet that holds a message accepted on port 0 after the write carries the
  new address.
* With port 0 clear, a packet that holds a message accepted on any port in or
  after cycle ``W`` carries the new address.
* With port 0 clear, and both egress ports ready in every cycle from
  ``W - 64`` until the packet's first flit leaves, a packet whose first flit
  leaves after cycle ``W + 96`` carries the new address.
* A packet whose first flit is valid in or before cycle ``W + 2`` carries the
  old value.
* Every other packet may carry either value.

These rules rest on two bounds that the RTL must meet. An ADDRESS write with
port 0 clear is in the table by cycle ``W + 10``, and a packet's header is read
no earlier than 11 cycles after the acceptance of any of its messages. Two
writes to one entry take effect in their port 0 order.

Errors and error injection
==========================

Every message is stored as four (72,64) SEC-DED codewords. Codeword ``j`` holds
payload bits ``64 j + 63`` to ``64 j``. A single-bit error in a codeword is
corrected without trace. A double-bit error sets the header's error bit (bit 55)
of the packet, and the 64 payload bits of that codeword are undefined. The other
words of the packet are exact.

The INJECT register makes this visible. While bit 0 is set, every bank write of
a message into slot ``k`` (bits 3:2) has bit 0 of its first codeword flipped
after encoding, and bit 1 as well when bit 1 of INJECT is set. The injection
applies in every slice. So:

* With bit 1 clear, the packets carry exact data and the error bit stays clear.
* With bit 1 set, every packet with a message in slot ``k`` has its error bit
  set, and payload bits 63:0 of that slot are undefined. Packets with fewer than
  ``k + 1`` messages are not affected.

Let ``W`` be the cycle in which an INJECT write is accepted. The new value
affects every message accepted on port 0 after the write, and with port 0 clear
every message accepted on any port in or after cycle ``W``.
Messages accepted earlier may or may not be affected. To avoid this window a
testbench changes INJECT while the block holds no message.

Throughput and latency
======================

Sustained workload. The block takes four messages and sends two flits per cycle
under this workload: all four ingress ports valid in every cycle, the four
messages of a cycle going to four different slices, each destination receiving
a run of four messages (one full chunk) on one port, and both egress ports
ready. Measured over 4,000 cycles after the pipeline has filled, the block must
reach at least 3,960 messages in and 1,980 flits out per 1,000 cycles.

Back-to-back appends. A port that sends a message to one destination in every
cycle has every message accepted in the cycle it is offered, for a stream of
any length, while the egress ports are ready. Two ports that send to one
destination in the same cycles have both messages accepted in every cycle for
runs of at least 32 messages each, when LANES is 2 or more. Longer runs can be
held, because such a stream needs one flit per cycle from one slice and a slice
sends fewer (the plan, section Credit loop).

A stream in which every message goes to one state macro of one slice (equal
destination bits 3:0), each to a destination not used in the previous five
cycles, can be held for one cycle in 17, and for one more cycle for each chunk
that the sweep seals in that macro, because the timeout sweep and its seals must
read the macro.

Seal-to-egress latency. Without contention, the first flit of a packet is valid
at egress no later than 18 cycles after the cycle in which the chunk's sealing
(fourth) message was accepted. Without contention means that the block holds no
other traffic, both egress ports are ready and the packet's slice has no other
packet waiting. The design takes 16 cycles for a chunk of four messages and
15 for a chunk of one or two (the plan, section Pipeline and latency).

Flow control and stalls
=======================

A slice holds at most 256 chunks. When it has no free chunk, a message that
needs a new chunk waits, and so does every later message for that slice. The
slice raises its hold, the crossbar stops granting to it, and a port whose next
message is for that slice lowers ready once its two-entry buffer is full. Ports
whose messages go to other slices keep flowing until they too meet a waiting
slice. No message is lost and no order changes. Open chunks are still sealed by
timeout, pressure or flush while the slice waits.

When one egress port is stalled, the other keeps flowing. Packets already
committed to the stalled port wait in its staging buffer (64 flits). A slice
whose previous packet still has a flit in the block sends its next packet to the
same port, so that slice waits with the stalled port. A slice whose previous
packet has left takes a port with no flit waiting or staged, whatever its ready.
When both ports qualify it takes egress 0, unless egress 0 takes another slice's
flit in that cycle. Once a flit waits on the stalled port, other slices use the
flowing one. A long stall can in the end fill every slice and hold every
ingress port. When ready returns, the staged flits leave first, one per cycle,
and nothing is lost.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two lanes carry messages for one destination in one cycle
     - Both are appended, lower lane first. If the lower lane's message fills
       the chunk, the other opens a new chunk. Which port gets the lower lane is
       free.
   * - Several ports send to one destination
     - Appended in grant order. The interleaving of ports is free, each port's
       own order is kept.
   * - A timeout or pressure seal meets an append to the same destination
     - The seal enters the append pipeline like an append. The message
       either joins the chunk before the seal or opens a new chunk after it.
       Which one is free. It is never lost or duplicated.
   * - A flush meets traffic
     - See Flush.
   * - An ADDRESS write meets open or sealed chunks of that destination
     - See Address table writes.
   * - An eviction read meets the bank write of the same chunk
     - The read never passes the chunk's writes, so every packet carries the
       data of every message appended to it.
   * - One egress port stalled, the other ready
     - See Flow control and stalls.
   * - A slice's pool is exhausted
     - Messages wait, ready falls through the slice's hold, nothing is lost.
   * - Configuration write on port 1, 2 or 3, or a word of kind 2 to 15
     - Accepted and dropped, with no effect.
   * - Configuration write to register 5 to 15
     - Accepted and ignored.
   * - INJECT, TIMEOUT or PRESSURE changed during traffic
     - See Errors and error injection, Timeout and Pressure.
   * - Two writes to one register
     - The later one on port 0 wins.
   * - Reset during traffic
     - See Reset and initialisation.

Reset and initialisation
========================

``rst_n`` is synchronous and active low and must be held low for at least 8
cycles. Count the first cycle in which ``rst_n`` is low as reset cycle 0. The
reset reaches the ports' logic through a register pipeline, so in reset cycles 0
to 2 ready and egress valid may still be high and transfers may still happen.
From reset cycle 3 every ``ingressN_ready`` and every ``egressM_valid`` is low.

A reset clears the block:

* Every message in the block, every open or sealed chunk and every packet not
  yet fully sent is lost. A packet cut by the reset may have sent its first
  flit only. Nothing accepted before the reset leaves after it.
* TIMEOUT, PRESSURE and INJECT return to their reset values, and a pending flush
  is dropped.
* The address table keeps its contents. An ADDRESS write accepted in the 10
  cycles before reset cycle 0, or in reset cycles 0 to 2, may or may not be
  applied. A write still waiting in port 0's buffer when the reset begins may be
  lost.

Count the first cycle in which ``rst_n`` is high again as cycle 0. Each slice
then builds its free lists and clears its destination state, which takes 128
cycles. No port accepts a transfer while the logic behind it is in reset or
initialising. Every ``ingressN_ready`` stays low through cycle 127 and rises no
later than cycle 160 (a bound the RTL must meet), and egress valid stays low
until a packet leaves. A word
offered in cycle 0 waits until ready rises and is then taken normally.

Scan
====

In functional operation ``scan_en`` is held low and ``scan_in`` is ignored.
``scan_out`` carries no functional meaning. With ``scan_en`` high the flops form
40 chains. Bits 7:0 of ``scan_in`` and ``scan_out`` are the top's own chains,
and bits ``8 + 8 s + k`` are chain ``k`` of slice ``s``. The chains exist only
in the netlist after scan insertion, and in the RTL ``scan_out`` bits 7:0 are
tied low.
