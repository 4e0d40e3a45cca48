Protocol models
===============

Two parts of the slice are model-checked in Murphi before their RTL is written.
The chunk life model covers a chunk from the free list to the egress port and
back, with the messages between the slice units and the top. The append
pipeline model follows the append unit cycle by cycle, with the regfile's
read-after-write timing, forwarding, the two lanes, the reservations made in A0
and the descriptor write queue. Both run with rumur (two threads) and a
generated verifier compiled with ``cc -O2 -mcx16``.

``make -C model`` builds into ``build/model`` and runs the three runs below. A
run passes only if its verifier ends by itself within 300 s and reports no
error, so a missing tool or a time-out fails. ``make -C model bugs`` builds the
bug variants, each with one constant changed, and fails if any of them is not
caught with the expected error.

Chunk life model
----------------

The model (``model/chunk_life.m``) has every unit step as one atomic rule, so
the units interleave freely.

.. list-table::
   :header-rows: 1

   * - Item
     - Model size
   * - destinations
     - 2, with 5 messages each, so every chunk is reused
   * - chunks
     - 3, chunk ``c`` in free list ``c mod 2``
   * - free lists
     - 2, linked through the descriptors, one prefetched chunk each
   * - chunk
     - 4 messages, sealed when full (1 or 2 messages make one flit, 3 or 4 make two)
   * - flit credits
     - 3, with a 3-flit buffer and a 3-entry notice store in the top

The append unit opens a chunk from any list's prefetch register, fills it and
seals it. One maintenance rule seals any open chunk at any time and stands for
timeout, pressure and flush seals. The sealed list is linked through the
descriptors with head and tail pointers. The reader starts the sealed head only
when it holds credits for all of the chunk's flits, sends the seal notice, reads
two slots per flit and returns the chunk to the tail of its free list after the
last read. The top starts a packet once the notice and all its flits are present
and returns one credit per flit.

The model checks the following.

* Every rule first checks that the chunk is in the state that its message
  expects (a seal of an open chunk, a return of an evicting chunk and so on),
  and stops with an error otherwise.
* Ownership. Every chunk has exactly one owner among the free lists with their
  prefetch registers and the return path, the open pointers, the sealed list and
  the reader.
* Data. At egress every message of a destination arrives exactly once and in
  the order it was appended.
* Order. Packets of a destination leave in seal order, checked with a packet
  number given at the seal.
* Credits are conserved, and neither the flit buffer nor the notice store
  overflows.
* Deadlock. The only state without a successor that is allowed is the one in
  which every message has been delivered (rumur's ``stuck`` detection).

The model leaves out the timing of the units, the two egress ports and the port
choice, the address table, error correction and the descriptor regfile's
read-after-write timing (the pipeline model has it). Each list keeps one
prefetched chunk rather than two, and any lane may take any list's chunk.

Append pipeline model
---------------------

One rule of ``model/append_pipeline.m`` is one clock cycle. Its choices are the
head row's contents when a new row is needed and whether the eviction reader
takes the sealed head in that cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - Pipeline run
     - Hold loop run
   * - lanes
     - 2
     - 2
   * - destinations
     - 2, one in each state macro
     - 1
   * - chunks
     - 3
     - 2
   * - chunk
     - 2 messages
     - 2 messages
   * - row buffer
     - head row only, a new row or none each cycle
     - 12 rows, hold above 2 rows, 9-cycle loop
   * - forwarding
     - A1 to A5
     - A1 to A5
   * - descriptor write queue
     - 4 entries, one write a cycle
     - 4 entries, one write a cycle

The regfile returns the old word for a read taken in the cycle of a write and in
the two cycles after it. A0 reads the state, A1 forms the new state from the
newest forwarded result or else the read word, and A2 writes it. The results
stay in the pipeline for A3, A4 and A5 after the write. A0 dispatches from the head
row only, lower lane first, and a row may be split over cycles. For every
append it reserves a prefetched chunk, a bank-queue entry and two
descriptor-queue entries, and A1 returns what the operation did not use. An
empty row carries the flush marker, and once it has left A0 the sweep dispatches one
seal operation per destination from A0 ahead of the head row. A seal writes two
descriptors through the queue, and the reader reads the sealed head's
descriptor with forwarding from the queue and from the two previous writes.

The hold loop run sets ``HOLD_LOOP_RUN``. Four cycles pass from the hold flop
to the crossbar's grant decision and five from a grant to the write into the
row buffer. The crossbar grants a row in every cycle in which it sees hold low,
which is the worst case for the buffer. One destination and two chunks let A0
stall on the pool.

The model checks the following.

* The state formed in A1 agrees with a ghost model updated at dispatch (fill count,
  and chunk pointer of an open chunk).
* No message is lost or duplicated. A slot is never written twice, every slot
  below the sealed length is written and none above it.
* No chunk is sealed twice, and no append goes to a chunk that is not open.
* The row buffer, the bank queue and the descriptor queue never overflow, and
  the reserved chunks exist.
* The reader finds the sealed chunks in seal order, with the destination, length
  and link that were written.
* Deadlock. From every state the head row can still dispatch (in the hold loop run,
  the buffer can still drain to the hold level), checked as a liveness property.

The model leaves out the following.

* Message ids are reduced to one value (``IDS`` is 1), so data is checked by the
  slot marks and the fill counts. A run with two ids passes but takes longer
  than the limit (see Runs).
* Chunks hold 2 messages, not 4.
* Two destinations in one state macro are not modelled, so the read-port rule
  between lanes is taken as the crossbar's job. Forwarding matches on the
  destination, so a third destination adds no new forwarding case.
* Timeout and pressure seals are the same operation as the sweep's seal and
  are covered by the flush passes. The flush marker travels on an empty row
  only, and there is one sweep pointer instead of one per macro.
* The four bank queues are one queue that drains one write a cycle unless the
  reader reads. The order of eviction reads against writes is not modelled.
* The allocator's free-list reads are not modelled. A chunk returns to the pool
  when the reader takes it.
* The hold loop run has one destination, and the pipeline run has no row
  buffer.

Decisions
---------

The models fix these points. The RTL follows them except where the next
section says otherwise.

* A1 forwards, newest first, from the lower lane of the same cycle (A1), the
  two results in A2, and the results written one, two and three cycles earlier
  (A3, A4, A5). Within a stage lane 1 is newer than lane 0. A read in A0 sees
  writes from three or more cycles earlier.
* A0 cannot know whether an append opens or seals a chunk, so it reserves a
  chunk, a bank-queue entry and two descriptor-queue entries for every append,
  and two descriptor-queue entries for every maintenance seal. A1 returns what
  was not used, and A0 sees the return one cycle later.
* A seal makes two descriptor writes, its own descriptor (destination and
  count) and the link in the previous tail. Head and tail of the sealed list are
  flops, and the head is set directly when the list is empty.
* A descriptor read takes the newest matching queue entry, then the writes of
  the previous two cycles, then the regfile.
* A0 dispatches from one row per cycle. A sweep seal takes lane slot 0, and the
  head row's next message goes to slot 1 if it is for the same destination or
  another state macro.
* The flush pass starts in the cycle after the marker's row has left A0.
  A later marker restarts the pass at the first destination.
* A maintenance seal that finds no open chunk writes nothing.
* The reader sends the seal notice and reserves all of the chunk's flits when it
  starts the chunk. The chunk returns to the tail of its own free list after the
  last read.
* The top's notice store holds one notice per credit, because every notice is
  sent under credits.

Where the RTL differs
---------------------

The completed RTL departs from some of the decisions above. The models were not
rerun for these points. Each item says where the RTL differs, why, and which
check covers it. The runs named are those of the testbench (the plan, section
Verification), and the simulation checks are the RTL's own assertions.

* Bank queues. The model has one bank queue that drains one write a cycle, and
  in the pipeline model a chunk returns to the pool when the reader takes it.
  The RTL has per bank a write queue of ``3 x LANES + 2`` entries, reserved in
  A0, and a 10-entry read queue, and serves writes first so that the reader
  never stalls A0. A chunk returns to its free list only after its last read,
  as in the chunk life model, whose early-free variant shows the failure
  otherwise. Covered by the bank queue overflow checks in simulation and the
  scattered, backtoback and exhaust runs.
* Descriptor writes. The model makes two writes per seal (the chunk's own
  descriptor and the link in the previous tail) and reserves two queue entries
  per operation. The RTL keeps the tail's descriptor in flops and writes it,
  with its link, when the next chunk seals, so a seal costs one write. A0
  reserves one entry per operation in a queue of ``3 x LANES + 6`` entries that
  drains one write a cycle, and one entry stays free for a returned chunk's
  push. Reads forward from the newest queued write and then from the writes one
  and two cycles back, as in the model. One write per seal halves the queue
  traffic at a flush. Covered by the descriptor queue overflow check and the
  seals, scattered and exhaust runs, in which the reference model checks every
  packet's destination, count and place in its destination's stream.
* Free lists. The model returns a chunk to the tail of its list. The RTL lists
  are last in, first out, and a returned chunk goes straight into the prefetch
  flops when they have room, which saves a descriptor write and a read. Chunk
  order within a list has no effect on the protocol. Covered by the prefetch
  check in simulation (no chunk taken from an empty prefetch) and the exhaust
  run.
* Maintenance operations. The model puts a sweep seal in lane 0 ahead of the
  head row. The RTL gives it a seal slot beside the lanes, which needs its
  macro's read port, no earlier seal of the macro in A1 or A2, no deferred
  write to the macro, and fewer destinations among the lanes of the cycle than
  lanes, so that a seal output is free in A2. Its state write goes first, and a
  lane's write to another destination of the macro waits one cycle in a
  deferred write. A lane on the seal's destination in the same cycle sees the
  seal first. So a stream to one destination is never delayed by a seal. A
  seal that cannot dispatch for 4 cycles makes A0 idle until it dispatches,
  so it cannot wait for ever. Covered by the sweep, seals and backtoback runs, and by the
  simulation checks on the forwarding in A1, the free seal output and the
  deferred write.
* Forwarding depth. Because a state write can wait one cycle in the deferred
  write, the RTL forwards one stage further than the model, from A1 to A6.
* Flush start. The model starts the pass in the cycle after the marker row has
  left A0. The RTL starts it 5 cycles after, because its sweep reads the
  regfile without forwarding and must wait until the writes of that row and
  the rows before it are visible, a write deferred behind a seal included. Covered by the seals run (flush), which checks
  that the messages sent on port 0 before a FLUSH leave within the flush
  deadline.
* Sweep reads. The model has one sweep pointer that dispatches one seal per
  destination. The RTL has one pointer per state macro, and each read covers
  both halves of a word, so a pass is 128 reads per macro. The forced idle
  cycle comes after 16 cycles without a read. Covered by the sweep run.
* Timeout. The model does not model time. The RTL seals by age when the age
  exceeds the timeout, not when it equals it, so tick rounding cannot break the
  lower bound of the interface specification, section Timeout. Covered by the
  seals run (timeout).
* Lanes on one state macro. The model leaves the read-port rule between lanes
  to the crossbar. The RTL's A0 also never dispatches two lanes on one state
  macro with different destinations in one cycle, because A2 writes one state
  word per macro and cycle. Covered by the interleave and backtoback runs.
* Lanes on one destination. In the model the higher lane forwards the lower
  lane's result formed in A1. In the RTL both lanes start from the same
  forwarded word and the higher lane counts the lower lanes ahead of it, which
  gives the same state without a chain through A1. Covered by the backtoback
  run and the forwarding check in A1.

Findings
--------

Each bug variant changes one constant. The runs named in the first column are
made by ``make -C model bugs``. The forwarding to A4 and the 11-row buffer were
run once outside the make targets.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Failure found
     - Test
   * - ``append_pipeline_forward_to_a3``
     - forwarding A1 to A3
     - Two appends to one destination three dispatch cycles apart, with another
       destination or no dispatch between them. The second reads the regfile in
       the cycle after the first's write, gets the old word and does not find
       the result, which is in A4. Its fill count disagrees with the ghost, so
       it would overwrite a slot and could seal twice.
     - review case 1, appends to one destination at distances 0 to 5
   * - forwarding to A4
     - forwarding A1 to A4
     - The same at four dispatch cycles apart, with the result in A5. A5 is
       needed, not a margin.
     - review case 1
   * - ``append_pipeline_buffer_9``
     - 9-row buffer
     - The pool is empty, A0 stalls and the crossbar keeps granting until it
       sees hold. The buffer overflows. An 11-row buffer overflows too, and 12
       rows is exactly enough for the 9-cycle loop.
     - review case 3, pool exhaustion with grants every cycle and the overflow
       assertion
   * - ``append_pipeline_no_descriptor_queue``
     - one descriptor write per cycle, no queue
     - A flush pass seals one destination, then the other. The second seal
       writes its own descriptor and the link in the first, one write is lost
       and the reader finds no link.
     - review case 4, two seals in one cycle, and a seal followed by the
       reader's start
   * - ``chunk_life_early_free``
     - chunk returned when the reader starts it
     - The chunk is on its way back to the free list while the reader still
       reads it, so it has two owners. The allocator could give it to a new
       append, which would overwrite it before the read.
     - pool exhaustion with the reader busy
   * - ``chunk_life_notice_at_seal``
     - seal notice sent at the seal
     - Three sealed chunks and a reused fourth send four notices to a 3-entry
       store, which overflows.
     - review finding R2, egress stalled under the sustained workload with every
       header checked
   * - ``chunk_life_one_credit``
     - one credit
     - A two-flit chunk can never start and the model deadlocks. This shows that
       the deadlock check works.
     - none

Runs
----

Made with ``make -C model`` (the ``all`` target).

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
   * - ``chunk_life``
     - 4,336,682
     - 14,592,684
     - 43 s
   * - ``append_pipeline``
     - 1,885,413
     - 10,206,086
     - 79 s
   * - ``append_pipeline_hold_loop``
     - 41,338
     - 100,345
     - 1 s

The whole target took 2 min 14 s. The pipeline run with two message ids
(``IDS`` of 2) also found no error, with 7,541,652 states and 40,824,344 rules
fired in 329 s. That is over the limit, so the make target keeps one id.

The bug runs stop at the first error. Their state counts change from run to run
because two threads search at once.

.. list-table::
   :header-rows: 1

   * - Run
     - States at the error
   * - ``chunk_life_early_free``
     - 28
   * - ``chunk_life_notice_at_seal``
     - 6,642
   * - ``chunk_life_one_credit``
     - 9,133
   * - ``append_pipeline_forward_to_a3``
     - 836
   * - ``append_pipeline_buffer_9``
     - 1,132
   * - ``append_pipeline_no_descriptor_queue``
     - 205
   * - forwarding to A4
     - 2,873
   * - 11-row buffer
     - 7,218

``make -C model bugs`` took 20 s.
