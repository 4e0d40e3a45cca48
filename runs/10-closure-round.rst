Closure round: hold repair, SRAM clocks, scan order, slew
==========================================================

This round went after the top's misses class by class on the netlist of record 07. The slice and top
clock trunks have records of their own (records 08 and 09). All figures are at SS in func mode from
the flow's own reports unless named otherwise. Trial runs named m3 to m7 were full top runs from the
floorplan in the main build; their settings are given with each, and none of them is a commit of its
own. The integrated runs i1 to i3 were built in clean clones of the commits named with them. Run i4
reran only the route ECO step and the final step on a copy of i3, with the ECO script of commit
``3e2a398`` (whose comment was reworded after the run), so its layouts are those of that commit.

Hold repair and its view of the ports
-------------------------------------

Record 07 found hold buffers on ingress inputs that the extracted layout did not need, and the suspect
was the port budgets: the SDC counts them from the registers' mean clock arrival only once the tree
is known to be built, and a step that read the SDC before that would see the edge about 435 ps early.
One path was followed through every step on the layout of ``dc482c3`` (``ingress0_data[0]`` to
``g_ingress[0].u_port.head_q[0]``, hold at FF):

.. list-table::
   :header-rows: 1

   * - Step and view
     - Reference of the input delay
     - Hold slack (ps)
   * - Tree step, placement estimate, after its own repair
     - ``u_engine.g_buffer[3]...data_q[35]/CLK``, 369.8 ps
     - +26.6
   * - Global route, its own estimate, before repair
     - the same register, from the tree step's SDC
     - +20.2
   * - Global route, after design repair and after setup repair
     - the same
     - +19.0
   * - Final layout, extracted, committed SDC read afresh (as sign-off)
     - ``u_engine.g_buffer[0]...data_q[107]/CLK``, 395.9 ps
     - +91.8, with five hold buffers that global routing added

Every step counts from a register near the mean arrival, so the early-edge hypothesis does not hold:
the SDC that the tree step writes keeps its reference pins, and later steps read that SDC with the
clock propagated. The five buffers came from the global-route step's single repair call, which repairs
setup and then hold. Run on the same database with setup and hold in calls of their own (as the tree
step does), the same step left this input alone and inserted 4,484 hold buffers in all, against 13,525
by the single call. The repair also pads endpoints that meet hold narrowly for coupling and variation,
up to 3% of the area when the tree has skew on purpose; that padding is left on, since the margin it
keeps is what the extracted layout uses up.

The global-route step now repairs setup and hold in separate calls
(``flow/common/global_route_repair.tcl``, ``5a50511``). On the placed top of run m5 the single call
left 14,687 hold buffers and the split calls 10,870 (run v2), at the same worst setup slack at that
step (-149 ps).

Two more causes were found on the way:

* ``flow/common/port_buffers.tcl`` held every buffer and inverter of the design against repair, since
  its last loop also walked the supply nets (``d6a96d4``). From the tree step on, no repair could size
  or remove a buffer placed before it, including the weak drivers of the slew misses below and the
  hold buffers that the take-back ECO could not remove (35 kept by the resizer on a trial database).
* The scan chains were stitched before the tree, so neighbouring flops hung on different leaf nets and
  branches. They are now stitched again after the tree over the same flops, branch by branch and leaf
  net by leaf net (``flow/common/scan_reorder.tcl``, ``1622cc4``). A walk over leaf nets alone raised
  the slice's hold buffers from 1,418 to 2,292 at the tree step, because it crossed clock-gate branches
  more often, so branches come first.

.. list-table::
   :header-rows: 1

   * - Scan order, top
     - Before
     - After
   * - Consecutive flops on different leaf nets
     - 18,285
     - 2,613
   * - On different clock-gate branches
     - 291
     - 291
   * - Shift wire estimate (Manhattan)
     - 337.7 mm
     - 149.8 mm
   * - Slice, same figures
     - 3,733 leaf changes, 120.4 mm
     - 1,677 leaf changes, 90.2 mm

On a trial top built on the netlist of record 07 (the scan order alone), the hold buffers that feed
scan inputs fell from 3,986 of 20,754 to 968 of 12,105 at the end of the flow, and those at the tree
step from 1,694 to 460; most hold buffers stand on functional paths.

Hold misses that only extraction shows (a shift link between branches read +10 ps at global routing
and -28.6 ps routed, on a trial) are now repaired by the route ECO with extracted parasitics, after the
hold take-back, and routed again (``23f4043``). On a trial database hold went from -22.9 to +4.7 ps with
63 buffers and no router marker. Its margin stays just under zero: at zero or above, the repair pads
every narrowly met endpoint as well. The slice runs the same ECO (``7085af2``): a shift link there read
-1.1 ps at the end of the flow, +2.9 ps after 4 buffers.

SRAM clock offsets
------------------

The top's SRAMs all have far more setup slack on their outputs than on their inputs (layout of
``dc482c3``, SS):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Setup in (ps)
     - Setup out (ps)
     - Hold in at FF (ps)
   * - Egress staging, four macros
     - -42.8 to +5.2
     - 467 to 518
     - 30 to 61
   * - Address tables, two macros
     - +33.0, +49.6
     - 437, 514
     - 86, 94

A fixed lag of 40 ps on every top SRAM (run m3) made setup worse, not better: the staging write data
are hold-critical at FF on the same pins and nets as they are setup-critical at SS, and the tree step's
hold repair padded them, which costs about twice at SS what it gives at FF. The worst path became the
engine's head register to the staging write data at -118 ps at global routing.

A second try delayed each write-critical SRAM on its own, by half the setup difference at most and only
as far as its inputs' hold slack at FF allowed with 10 ps kept (``20b4631``). The staging SRAMs had 3
to 18 ps of hold slack at that point and kept their lead; the address tables were delayed by 8 cells.
Their chain of BUFx2 cells stood at the macros' origin, far from the clock pin, and the routed tables
came 270 ps after their registers, at 881 ps of insertion against the 650 ps limit, with 283 ps of
clock slew, while their write data had 60 ps of slack to give. The change was taken back
(``13f296c``): every SRAM leads by 30 ps again. What remains for the staging write path is an RTL
change, a register for the write data beside each staging macro, which this round did not make.

Slew
----

The seven pins over 320 ps of the last sign-off sit on nets of 38 to 85 um driven by INVx1, BUFx2 and
HB1xp67 cells: buffers and inverters that setup repair had sized down or inserted after the last
design repair, and that the hold on every buffer (above) kept from being sized up again. A slew margin
of 20% for every repair (runs m3 to m5) cost 70 to 100 ps of setup at global routing, through chains
of slew buffers on the strip's long wires, and was dropped. The global-route step now runs design
repair again after its timing repair, aiming 10% under the limit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Worst setup at global route (ps)
     - Final setup WNS / TNS (ps)
     - Final hold (ps)
   * - Record 07, ``f011999``
     - single repair call, lead 30 ps
     - -49.9
     - -42.8 / -6,864
     - -3.0
   * - m3
     - split calls, 40 ps SRAM lag, slew margin 20%
     - -118.3
     - -120.6 / -29,702
     - +5.1
   * - m4
     - single call, 40 ps SRAM lag, slew margin 20%
     - -118.3
     - not routed
     -
   * - m5
     - single call, lead 30 ps, slew margin 20%
     - -149.1
     - not routed
     -
   * - m7
     - split calls, write-critical SRAMs, scan order, port buffers freed, hold ECO
     - -86.6
     - -42.6 / -746
     - +2.0
   * - i1, ``7085af2``
     - m7 with the slice trunk (record 08), the top trunk (record 09) and the SRAM delays
     -
     - -38.2 / -490
     - +4.0
   * - i2, ``5fa0127``
     - i1 with the top grid and bumps below
     -
     - +3.0 / 0
     - +5.4
   * - i3, ``13f296c``
     - i2 with the slice tree and SRAM leads as before (taken back, records 08 and 10)
     -
     - +8.1 / 0
     - +5.4
   * - i4, ``3e2a398``
     - i3 with input-port hold buffers in the route ECO
     -
     - +8.1 / 0; sign-off +17.0
     - +5.4; sign-off +1.2

Runs i1 to i3 were built in a clean clone of each commit. On i3 the route ECO found 51 hold misses in
the extracted top and padded them with 75 buffers; the slice's ECO found none. Hold buffers are
2.16% of the top's cell area after the tree step and 4.59% at the end (7.6% before the take-back in
record 07), and 0.86% and 1.66% in the slice (``make check-hold-*``).

Power grid
----------

The last whole sign-off read 2.47% of static drop on VDD and 3.19% on VSS. The analysis draws each
slice's current (105.3 mW, the slice's own sign-off figure) at one node on each of its M6 supply pins,
all on the slice's middle line. The old grid reached that line through one M7 strap per net that lay
0 to 5.4 um away, through 6-cut V6 arrays, and the 50 um bump grid put 105 VSS bumps against 120 VDD
ones, up to 23 um from a slice's middle. The top's grid now has M7 at a sixteenth of the slice pitch
with a VDD and VSS pair on each slice's middle and 28-cut V6 arrays, M8 and M9 at 2 um every 6 um,
and 119 bumps of each supply in alternating columns with each slice's middle between two of them
(``5fa0127``). On a trial layout the drop was 1.83% on VDD and 1.32% on VSS, the worst node now a
cell row above the egress SRAMs. On i4 sign-off read 1.15% on VDD and 1.06% on VSS, both at the middle
of slice 2; with the slice's own 0.82% and 0.66% the sums are 1.97% and 1.72% against 3%. The address tables count with the specification's 4 mW
(``macro_mw``), since their Liberty gives 3.15 to 3.17 mW on the workload; the slice's SRAMs and the
staging SRAMs exceed their figures in Liberty already. The figures of i3 are in the README.

Mutants
-------

Three directed checks were added to the bench (``b36ceb7``): two ports sending into one state macro
while a third sends alone must never hold the lone port (``backtoback``, catches top mutant 13); the
held cycles of streams into one macro must not change by more than 20 in equal windows before and
after TIMEOUT changes from 0 to 64, and no chunk may be sealed short (``sweep``, catches top 5); two
slices sharing an address table, released together under ADDRESS writes, must each send a third of
the pair's packets before the other finishes (``stall``, catches top 101). Each check was seen to fail
on its mutant applied by hand to a scratch copy of the RTL and to pass on the design. The top's
mutants are now 30 of 30. The slice's survivors are argued equivalent:

* 2: the mutated compare belongs to data bit 13 alone and adds a correction only for syndrome 0x69,
  of weight 4, which is always an uncorrectable double error, whose payload the interface
  specification leaves undefined; the bench's upsets put at most one flip into a codeword.
* 5: forcing bit 0 of ``prefetch_held + refill_pending`` low turns 1 into 0 or 3 into 2, which leaves
  the compare ``< 2`` unchanged, and 3 needs ``refill_pending``, which blocks ``spill``.
* 17: the bank's ``a1_valid`` keeps its value at the first reset edge only; from the second edge
  ``init_active`` clears it, and every reader is in reset itself or overwritten before use. Only a
  one-cycle reset could show it, and the specification asks for eight.
* 18: the forced-idle stall can only toggle during initialisation and its first cycle after, while the
  top delivers no row to A0 until about six cycles after initialisation ends.

Sign-off's own mutant run of the slice lists 26 of 30 caught, 2 proved equivalent and 1 set aside, at
the bar of 26. The bench also found that a stream into one state macro is held about one cycle in 5
(174 held cycles in 875), where the interface specification gives one in 17; the new sweep check
therefore compares the design with itself before and after the change of TIMEOUT, and the
difference from the specification is listed as open.

Sign-off groups on the top
--------------------------

On i3 the slack group passed setup but read hold -2.1 ps at FF on six ingress inputs (for example
``ingress3_data[235]`` to ``g_ingress[3].u_port.skid_q[235]``), where the route ECO had read at least
+5.4 ps: sign-off times one corner at a time, and its input budgets at FF counted from another
register (``u_engine.g_buffer[0].u_buffer.g_entry[3].data_q[399]``, 397.4 ps) than the flow's
two-corner session (``g_egress[1].u_port.out_data_q[103]``, 382.3 ps). The route ECO now gives each
input endpoint within 10 ps of a hold miss one buffer where setup allows (``3e2a398``, 57 buffers, run
i4). On i4:

::

   FAIL  electrical   19 of 20 items passed, 1119 s
           fail pending/*: nothing fails under the pending row wragby_amc:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 1123 s
           fail pending/*: nothing fails under the pending row wragby_amc:slack: remove the row
   PASS  power        3 of 3 items passed, 1175 s
           note: each amc_slice counts with the 105.2 mW of its own run
   FAIL  ir           2 of 3 items passed, 2099 s
           fail pending/*: nothing fails under the pending row wragby_amc:ir: remove the row

Setup +17.0 ps at SS and hold +1.2 ps at FF in both modes; worst slew 310.8 ps at SS against 320 ps.
The three rows were removed from ``signoff/pending``. The same capture registers of ingress port 3 are
clocked about 86 ps after the input budgets' reference register at FF, which the port-skew check
(not run) may judge.

Not run on i3 or i4: the top's whole sign-off (the clocks, sdc, constrained and exceptions audit takes about
four hours), so port skew and the top's DRC and LVS are not judged on this layout.
