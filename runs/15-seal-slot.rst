Seal slot and crossbar turns
============================

Two RTL bugs showed at the block's ports, and the top's constraints and continuous checks were
weaker than the plan and the requirements. All four changes went into one layout of both levels,
run g2 (commit ``267298a``), built from synthesis at eight threads. Run g1 (commit ``7054155``) was
the same but for the forced idle rule below. Timing figures are at SS in ``func`` unless named.

Streams held by sweep seals
---------------------------

A sweep seal was dispatched only on a state macro for which the head row had no pending message,
and in the lowest lane that carried none. A stream to one destination keeps its macro busy in every
cycle, so a seal due in that macro waited, the sweep forced an idle cycle of A0 at once, and the
idle cycle lifted the input FIFO above its hold level of 2 rows. The hold loop then stopped the
crossbar for about six cycles. With two ports on one destination no lane was free at all.

The bench gained checks that drive these cases and watch each stream port's ready in every cycle
(backtoback run, commit ``46c979d``). On the RTL before the mend, with seed 1:

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After (``267298a``)
   * - 200 messages to 0x235 beside a lone chunk of 0xA75, TIMEOUT 1
     - 6 cycles held (99 to 104 of the run)
     - none held
   * - the same at TIMEOUT 0, PRESSURE 256
     - 6 cycles held (87 to 92)
     - none held
   * - four random streams of 500 messages, TIMEOUT 1 / PRESSURE 256
     - 6 cycles each / 6 to 12 cycles
     - none held
   * - two ports, 32 messages each, beside 20 due lone chunks (10 runs)
     - 6 of 10 runs held, 12 to 24 port cycles
     - none held
   * - 3,000 messages beside 32 lone chunks timing out
     - 108 cycles held
     - none held

The mend gives sweep seals a slot of their own beside the lanes (plan, sections Append unit and
Timeout sweep). A seal needs its macro's read port, which a forwarded stream leaves free, and a
seal output in A2, which one destination among the lanes leaves free. Its state write goes first,
and a lane's write to another destination of the macro waits one cycle in a deferred write, so
forwarding now reaches A6. A lane on the seal's own destination sees the seal first. The
descriptor queue grew to ``3 x LANES + 6`` entries.

Run g1 kept the old forced idle: a seal that had waited 4 cycles idled A0 for one cycle and let the
lanes take the next. A probe of the bench's random bursts then measured up to 17 cycles from a
seal's request to its dispatch, because lanes that take turns over destinations of the seal's
macro keep a deferred write pending in every cycle in which they write. The plan's bound on a sweep
pass did not follow from that. In g2 a starving seal keeps A0 idle until it dispatches, so a seal
waits at most 11 cycles and a pass at most 3,456 cycles, within the 4,096 of the visit bound.

Port starvation at the crossbar
-------------------------------

The crossbar's round-robin pointer moved one past every port it granted, so it ended one past the
last port of the cycle. With ports 0 and 3 on one destination and ports 1 and 2 on two others of one
state macro, the pointer came back to port 0 in every cycle, and ports 1 and 2 took nothing once
their buffers were full. The pointer now moves one past the first port granted. The interleave run's
new section (commit ``c00a1a5``) runs four fixed patterns from every port's turn and eight random
ones: before the mend 28 errors (ports taking 288, 2, 2 and 288 messages in 300 cycles), after it
145, 74, 73 and 145, no port passed over more than three times in one wait.

Register files in the top's constraints
---------------------------------------

Both top modes derated only the SRAM views by 10%, while the slice's constraints derate
``{*/fakeram* */fakeregfile*}``. The flat timing check links the slice netlists under the top's
constraints, so its 32 register files, where the slice's worst setup path starts, carried only the
cells' 5%. Both top modes now derate both kinds.

The top in the continuous checks
--------------------------------

CI ran the top through its clock tree only, and proved the tree step's netlist. ``make flow-top``
now runs the top through detailed routing, the router ECO and the routed hold and setup steps to
its final step, the flow gate reads the top's route DRC report and final timing, and equivalence
proves the routed netlist. On commit ``39c4a39``, built at four threads as CI builds it, ``.ci/run``
with an empty HOME passed its 13 steps in 53 min. The top ended at +0.9 ps setup and +3.1 ps hold
with no router violation, and the routed netlist was proved equal to the RTL. After the clock tree
it read hold -0.6 ps, which the gate passed as listed, since the top's slack row in
``signoff/pending`` covers it.

The flush pass
--------------

A FLUSH leaves port 0 with the rows of its cycle, so the marker row can carry messages of ports 1
to 3, which the flush covers. With the seal slot, such a message's state write can wait one cycle
behind a seal's write and then becomes visible to the sweep only 6 cycles after the marker row left
A0, while the pass started reading in the fifth. Commit ``2982740`` starts the pass a cycle later.
The case was found by reading the RTL; no bench run reaches it. This change came after g2, so the
layout of g2 does not have it.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - f5 (``743e533``)
     - g1 (``7054155``)
     - g2 (``267298a``)
   * - Slice setup / hold, flow final (ps)
     - +19.5 / +11.6
     - +30.7 / +10.6
     - +22.5 / +10.6
   * - Top setup / hold, flow final (ps)
     - +8.2 / +4.9
     - +19.7 / +3.2
     - +10.6 / +10.0
   * - Slice design area, flow final
     - 27,251 um2, 63%
     - 27,721 um2, 64%
     - 27,690 um2, 64%
   * - Slice cells, synthesized
     -
     - 56,204
     - 56,154

On g1 the slice's worst path ran from the head row's destination through the forwarding compare
and the seal selection into the state macro's read address (+11.6 ps after routing on the first
build). A macro with a pending seal is now read at the seal's word whenever no lane reads it, so
the selection left that path (commit ``c22598a``), and the slice closed at +30.7 ps.

Checks on g2 (``make checks``): flat timing passes (``func`` +11.8 ps at SS, +10.0 ps at FF;
``shift`` +2,462.8 ps at SS), and so do SLVT (6.1% slice, 14.4% top, 9.0% chip), scan shift,
four-state and the top's floorplan. Four checks fail, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - f5
     - g2
   * - Flat insertion (650 ps)
     - 654.4 ps
     - 653.8 ps
   * - Slice taps at SS (315 to 330 ps)
     - 326.7 to 340.4 ps, slices 2 and 3 late
     - 327.3 to 341.5 ps, slices 0 and 1 late
   * - Slice insertion (306 ps)
     - 313.9 ps
     - 318.2 ps
   * - Top hold buffers at the end (7% of cell area)
     - pass
     - 7.36%
   * - Loads on a net of the slice's scan enable tree (64)
     - pass
     - 66

The slice's scan enable tree: the top's constraints hold every net to 64 loads, the slice's set no
limit, and the placement repair buffered the enable tree by slew and load alone, which kept within
64 loads only while the slice had fewer scan flops (66 on g2, 67 in the continuous checks' build at
four threads). Commit ``39c4a39`` sets the same limit in the slice's constraints. The slice that it
builds at eight threads has at most 64 loads on a net of the tree, and closes at +34.2 ps setup and
+6.6 ps hold in the flow. Sign-off's electrical and slack checks alone on it pass the fanout limit on
every net, setup at +25.3 ps, and fail hold at FF by 0.8 ps on one SRAM write-data pin
(``u_append.deferred_state[0][25]`` to the state macro's ``wdata_in[25]``), which the routed slice's
pads at SRAM inputs did not reach.

The top's hold buffers: the hold repair after global routing pads 3,103 endpoints that meet hold
with under 10 ps where the tree has skew on purpose, mostly scan links of the egress buffers and the
crossbar, with 10,383 buffers, and the share ends at 7.36%. The staging writes of egress port 1 keep
+11.9 ps at SS beyond the views' setup time (port 0 +51.3 ps, the address tables +98.6 ps), against
the plan's 25 ps.

The top's hold at sign-off
--------------------------

Sign-off's whole run of the top on g2 reads hold at FF -3.0 ps on one endpoint in both modes, from
``u_crossbar.g_slice[3].g_lane[1].lane_q[73]`` to ``g_strip[3].u_strip.g_lane[1].lane_q[73]``. The
flow's session reads the same path at +17.5 ps. The launch clock runs through the trunk's west leg
(``clock_split_buffer_0`` to ``clock_branch_buffer_0``), the capture clock through the east leg:

.. list-table::
   :header-rows: 1

   * - Stage at FF (ps)
     - Flow
     - Sign-off
   * - ``clock_branch_buffer_0`` (launch), delay
     - 63.3
     - 64.0
   * - ``clock_branch_buffer_1`` (capture), delay
     - 61.7
     - 78.2
   * - launch clock at the register
     - 370.5
     - 387.9
   * - capture clock at the register
     - 428.9
     - 465.7

Both extractions give each leg about the same total resistance and capacitance (east: 2,396 and
2,406 ohm, 34.7 and 34.8 fF). The east leg runs 162 um straight on M6, and sign-off's extraction
keeps that run as few resistors (14 in all, against the flow's 51), with its coupling at the far
end, so the branch buffer there sees a slower input. The west leg steps between M6 and M7 at every
strap and is cut into 68 resistors there, 76 in the flow's. The next layout should repeat the legs, which are
longer than the trunk's own 120 um spacing of repeaters, or pad the paths that cross from the west
branch to the east one. The miss stands in ``signoff/pending``.

Sign-off
--------

Both whole runs were made in the main checkout with ``--record``; neither passed, so their figures
were not committed to ``runs/signoff.csv``. The top's run was stopped after 3 h 9 min so that the
session could land between runs, with lvs, routing and the timing-constraint and clock groups not yet
reported. Their lines are in ``runs/signoff-excerpts.rst``.

* Slice of g1: SIGNOFF FAIL on the mutants bar alone, 27 checks passed, setup +33.1 ps at SS, hold
  +10.3 ps at FF. The slice of g2 differs only in the forced idle rule and had no whole run.
* Top of g2: fails hold at FF (above), stopped before its verdict, setup +8.7 ps at SS on ``ingress0_data[10]``, drop
  1.24% on VDD and 1.20% on VSS.

The mutants check of the slice drew 30 mutants, 7 of which survived g1's bench. Better bench runs
caught two: one merging a deferred write with a lane write that differs in word bit 6 (the
deferred-write runs), and one losing a job in the reader's queue when 8 flits wait and one leaves as
another enters (a full-rate random mix into one slice in the interleave run). Five survive, 25 of 30
against 26, and none changes an output of the block:

* 2 and 5, as argued in run record Closure round;
* 19, the reset of ``a1_valid`` lost: from the first reset cycle on, ``init_active`` keeps every
  lane idle, and the one stale operation reaches only the banks and the allocator while they are
  still in reset;
* 20, the sweep's forced idle raised during initialisation: it holds back only lanes, and the input
  buffer is empty then, since the top grants to the slice only once its hold has fallen;
* 28, a seal's state write kept when a lane of the same cycle writes the same destination: the
  lane's newer state then waits one cycle in the deferred write, which forwarding covers.

The top's mutants check passes (29 of 30, control logic 18 of 20).

Not checked, and weaknesses found
---------------------------------

* No bench run reaches the flush case above; the mend rests on reading the RTL.
* Streams that take turns over two or more destinations of one state macro keep a deferred write
  pending in every cycle after a seal, so each further seal in that macro waits for forced idle
  cycles, and the stream is held. No figure of the interface specification covers such streams, and
  the bench holds them to none.
* The catch of the reader's job-queue mutant rests on 14 qualifying cycles that one seed's random
  traffic produces.
* The seal slot's bound of 11 cycles a seal and 3,456 cycles a pass is derived in the plan, not
  measured; the bench measured up to 17 cycles a seal on g1, before the forced idle rule changed.
* The whole runs of this round are on g1 and g2. The layouts that ``2982740`` and ``39c4a39`` build
  had only the continuous checks, the slice's flow and floorplan check, and sign-off's electrical and
  slack checks on the slice.
