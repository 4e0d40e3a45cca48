========================
Wragby-AMC design review
========================

The plan's design review (Wragby-AMC design review) read only the requirements
and the plan, in three independent passes, before any design work; each finding
below was shown with a concrete failing case and then fixed in the plan. Cases S1 to S6 come from a second review of the changes
made since and were added later.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Case
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - serious
     - D, E, D into one state macro. The second D reads the regfile in the
       cycle the first D's write is taken, gets the old word and finds the
       first D's result in neither A1 nor A2. It reuses the fill count and
       overwrites a message.
     - A1 also forwards the results written in the previous cycle. Extended
       to five dispatch cycles by S1.
     - interleave, append pipeline model
   * - R2
     - serious
     - Both egress ports stalled under the sustained workload. Slices keep
       sealing and send seal notices with no flow control, the top runs out
       of header space, and later headers go with another chunk's data.
     - The reader sends the notice when it starts a chunk, under the flit
       credits, so the notices outstanding per slice are bounded.
     - stall, exhaust
   * - R3
     - serious
     - A slice with 2 free chunks and both lanes opening chunks. The hold
       reaches the crossbar two to three cycles later, and 8 to 12 granted
       appends arrive with no chunk for them.
     - Input buffering sized for the hold loop, and A0 dispatches only with a
       chunk and a bank-queue entry reserved. Buffer reworked by S2 and S3.
     - exhaust, append pipeline model
   * - R4
     - serious
     - Four credits against a credit loop of 6 to 8 cycles give 0.5 to 0.67
       flit per cycle. The workload needs exactly 0.5, so any stage added in
       closure lowers the egress figure.
     - More credits and flit buffers, with the credit loop counted in the
       pipeline tables. Raised to 10 by S5.
     - workload
   * - R5
     - serious
     - Scattered first messages. With slot k always in bank k, both lanes
       write bank 0 in every cycle and its queue overflows in 4 cycles.
     - Slot k of chunk c is in bank (k + c[7:6]) mod 4, lanes that open
       chunks in one cycle take different free lists, and bank queues of
       3 x LANES + 2 entries are reserved in A0.
     - scattered
   * - R6
     - serious
     - A port streams to 0x000, 0x010, 0x020 and 0x030, so state macro 0 of
       slice 0 never has a free read port. A single sweep pointer stops there,
       0x104 is never sealed and a flush never ends. A 21-bit open time can
       also wrap during a long stall.
     - One sweep pointer per state macro, a dispatch slot left idle after 16
       busy cycles (a pass within 4,096 cycles), open time in 12-bit ticks of
       16 cycles and TIMEOUT limited to 2,048 ticks.
     - sweep, seals (timeout, flush)
   * - R7
     - serious
     - A four-message chunk with a double error in slot 2. The header leaves
       with its error bit clear before the second flit's poison arrives.
     - The eviction engine starts a packet only when all its flits are in the
       slice's buffer, and takes the error bit from all of them.
     - errors
   * - R8
     - serious
     - The top's registers (about 18,400 flops) exceed the cell area planned
       for the top, and 7% of that area is less than the expected hold
       buffers.
     - The top's area is derived from its registers, its SRAM clocks are
       early by 30 ps as in the slice, and hold-buffer area is measured at
       each level's first clock tree.
     - first synthesis cell count, first clock tree hold-buffer area
   * - R9
     - serious
     - The cut between slices 0 and 1 carries about 2,200 wires, and a 90 um
       strip gives 89% of its M4 and M6 tracks before turns and repeaters.
       A 150 x 260 um slice is at 59%, not 62%.
     - Slices of 150 x 247 um and a 113 um strip in the same die. The strip
       has 4,119 tracks, 54% used at LANES = 2. After the first placement of
       the slice the outline grew to 162.054 x 272.16 um and the die to
       770.4 x 385.2 um, with the strip kept at 113 um.
     - first global route of the top (run record First routed top): 2.8% of
       the die over 100% in a band under the slices' pin edges, routed with
       no marker left after the router ECO; the routed top of run i5
       (commit ``2ef00cf``, run record Sign-off of the final layouts) routes
       with no marker
   * - R10
     - serious
     - An LVT clock path costs about 335 ps to slice 3's port and about 300 ps
       inside a slice, 635 ps against the 650 ps limit.
     - SLVT trunk and tree buffers, 340 ps to the slice port and 280 ps
       inside, and a trial slice clock tree before RTL freeze.
     - the flat clock check of the routed top of run i5 (commit ``2ef00cf``,
       run record Sign-off of the final layouts), which misses: 656.4 ps at SS
       (692 ps in record 07, 764 ps on the first routed top), with the taps at
       332.5 to 347.6 ps and 258 to 319 ps inside; the trunk trials are in the
       run records Slice clock tree and Top clock trunk
   * - L1
     - lesser
     - The latency table left out the slice input register, the top's
       east-end register and the bank queue.
     - Recounted stage by stage, now 17 of 18 cycles, and 16 in the RTL.
     - latency
   * - L2
     - lesser
     - An address table split on d[11] gives one header read per cycle when
       traffic stays in one half of the destinations.
     - Split on d[0], so each macro serves two slices.
     - workload
   * - L3
     - lesser
     - Moving a slice to the next packet once the first flit was accepted
       either blocked the slice behind a stalled port or let a later packet
       of a destination pass on the other port.
     - A slice's packet follows its previous packet's port while any flit of
       that packet is in the block.
     - stall
   * - L4
     - lesser
     - An address-table write is not ordered with chunks that are already
       open.
     - No ordering added. The interface specification states which packets a
       write reaches.
     - config
   * - L5
     - lesser
     - The uncorrectable-error flag after a bank read and correction takes 870
       to 950 ps in LVT.
     - The flag gets a pipeline stage of its own.
     - latency
   * - L6
     - lesser
     - At LANES = 3 the widest strip cut uses over 70% of its tracks.
     - None. The outline frozen at RTL freeze holds only the LANES value
       chosen then.
     - first synthesis cell count, first global route of the top, congestion
       map
   * - S1
     - serious
     - Forwarding stops at A3 while the regfile keeps returning the old word
       for two more cycles, so a repeat to one destination a few dispatch cycles
       later reads a stale state.
     - A1 forwards the results of the previous five dispatch cycles (A1, A2 and
       written results kept as A3 to A5), newest first.
     - backtoback (distances 0 to 5), append pipeline model
   * - S2
     - serious
     - Separate lane buffers let a later message overtake an earlier one on
       the other lane, and two lanes then meet on one state macro in an order
       the crossbar never granted.
     - One row FIFO per slice. Rows dispatch in order, a split row lower lane
       first, and nothing from a later row before the head row is gone.
     - backtoback, interleave, append pipeline model
   * - S3
     - serious
     - When A0 stops dispatching, a lane buffer overflows by one entry before
       the hold takes effect.
     - A 12-row buffer with hold above 2 rows, the hold loop counted against
       a 9-cycle budget, and a simulation check that the buffer never
       overflows.
     - exhaust, append pipeline model
   * - S4
     - serious
     - Two seals in one cycle both need the single write port of the same
       descriptor regfile.
     - Descriptor writes go through a small queue with entries reserved in A0,
       and descriptor reads are forwarded from pending and recent writes over
       the regfile's two-cycle window, for the allocator and the reader.
     - seals (flush), scattered, append pipeline model
   * - S5
     - serious
     - The credit loop was counted without the reader, and with it six
       credits leave no margin at 0.5 flit per cycle.
     - 10 credits and 10-flit buffers per slice, with the loop counted from
       reservation at reader start to reuse, port waiting included.
     - workload
   * - S6
     - serious
     - A flush sent on its own wire can reach a slice ahead of a message that
       port 0 accepted before it, and miss that message.
     - The flush travels as a marker in the slice's row stream behind port 0's
       earlier messages, and the slice starts a full sweep pass once the
       marker's row has left A0.
     - seals (flush), chunk life model
