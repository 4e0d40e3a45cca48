Clock targets
=============

Release 1.0 missed four clock figures: flat insertion 656.4 ps at SS against 650 ps, the taps of
slices 2 and 3 at 347.6 and 346.6 ps against 340 ps, skew within a slice 61.0 ps against 60 ps, and
8 of the slice's 48 SRAM clock pins clocked up to 4.4 ps after their registers. This round looked
for where the top's taps had lost their time, brought the slice's trunk back, explained why sign-off
reads the clock later than the project's sessions, and derived the clock budget again. Figures are
late arrivals at SS in ``func`` mode from the project's sessions on the flow's extraction (``make
check-clock-*``, ``make report-clock-stages``), unless named otherwise. Every trial was built at eight
threads.

Where the taps' time went
-------------------------

Attempt 5 of record 09 (commit ``cd549a4``) was built again from its own checkout, with its own slice.
It gave taps of 316.3 to 325.7 ps, not the 309.9 to 316.3 ps of that record, and a flow setup slack of
-37.2 ps. Beside the layout of release 1.0 (run i5), stage by stage to ``u_slice3/clk``:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``cd549a4`` rebuilt (ps)
     - Run i5 (ps)
   * - pin to the split buffer's input (trunk_0 to trunk_3)
     - 175.0
     - 186.8
   * - split buffer
     - 27.8
     - 28.4
   * - leg to the branch buffer (``clock_split_1``)
     - 37.7 (174.3 um, 2,247 ohm)
     - 49.9 (194.7 um, 19.1 um of it on M7, 2,625 ohm)
   * - branch buffer (input slew)
     - 37.4 (118 ps)
     - 40.5 (153 ps)
   * - branch net, tap buffer and tap net
     - 41.3
     - 41.0
   * - at the slice pin
     - 319.2
     - 346.6

Two causes stand out. The first comes from the top grid of record 10 (M7 straps at a sixteenth of the
slice pitch, each with a via stack onto every rail of its net), which attempt 5 did not have. The trunk runs on M6 in the row 4 um
below the slices, and at every strap the via stack's M6 pad left no straight track: the routed trunk of
i5 stepped up to M7 and back at each strap, four cuts a strap pair (``clock_trunk_2`` at x = 212 to
250 um, one M6 track down and up again every 10.755 um). The trunk nets read 1,881 to 2,041 ohm for
123 to 130 um, against 1,687 to 1,807 ohm in the rebuilt attempt 5, and 12 ps more to the split. The
second is the unrepeated leg to slices 2 and 3, which detoured 20 um over M7 in i5. Neither layout
routes the trunk at double width: every trunk segment carries the router's ``TAPER`` mark, so the
trunk rule acts only on global routing, as record 09 found.

Attempts at the top
-------------------

Each was built on the slice below (trunk and taps, with leaf copies), from placement to GDS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Taps SS (ps)
     - Pin to split (ps)
     - Flow setup / hold (ps)
     - Hold buffers
   * - t1
     - the trunk rule removed
     - 329.3 to 334.3
     - 179.8
     - +2.8 / +8.2
     - 5.9%
   * - t2
     - six rows above the trunk's row removed, so no rail or via stack lies there (rule kept)
     - 324.3 to 330.8
     - 180.5
     - +5.1 / +9.2
     - 6.0%
   * - t3
     - t2 without the rule
     - 325.9 to 339.5
     - 173.6
     - -0.4 / +1.5
     - 6.2%
   * - t4
     - t3 with the SRAM setup margin (below)
     - 342.0 to 351.2
     - 191.4
     - -0.1 / +5.6
     - 6.1%
   * - t5
     - three rows removed on each side, and the trunk's buffers held on the sites of its row
     - 332.6 to 334.8
     - 186.4
     - +0.1 / +7.0
     - 4.8%
   * - t6
     - t5 with the SRAM setup margin (below)
     - 336.5 to 358.2
     - 190.3
     - -2.3 / +1.0
     - 4.0%
   * - t7
     - t2 and the margin, with a repeater in the middle of each leg
     - 333.6 to 338.1
     - 185.3
     - -21.3 / +5.4
     - 4.9%
   * - f1
     - t2 and the margin, the full build of ``62af8e4``
     - 337.2 to 351.9
     - 191.1
     - -19.8 / +5.7
     - 6.0%

The channel of t2 took the middle of the trunk off the via stacks (``clock_trunk_2`` straight on M6
inside the channel, 1,666 ohm), but the ends of the trunk and the legs, whose buffers stand in the row
below, still stepped at the straps. Holding the buffers in the trunk's row (t5) balanced the taps
within 2.2 ps but made them no earlier. A repeater in each leg (t7) gave both legs the same 80 ps from
the split buffer to the branch buffer, where unrepeated legs took 67 to 90 ps from one layout to the
next, and so removed the spread but not the delay. With the wire at its least width on M6 and M7
(about 13.6 ohm/um) the trunk costs 0.36 to 0.40 ps/um with its repeaters over the 880 um to each tap,
and the routes of one design differ by up to 21 ps between layouts that differ elsewhere (t2 against
f1, which only added the margin, or t5 against t6). The change kept is the channel of t2 (``b84b113``).
The trunk rule stays, since t1 and t3 were no better without it.

The slice
---------

The trunk and taps of record 08 (``b8fb65d``) came back, with one addition. Sign-off had rejected
them for two register clock pins at 66.5 ps of slew at TT. The project's TT session found the same pins
at 67.5 ps, on ``clknet_leaf_5__021759_``, a leaf of a bank's write-entry gate, not of the SRAM tap as
record 08 thought. The leaf's driver stood 31 um from those two registers, across the pin edge of
``g_bank[1].u_bank.u_high``, and the router took that net 40 um north round the macro: 145 um of wire,
78 um of it on M5. The estimate on the global routes shows it (94 ps at SS), so a step after global
routing (``flow/common/clock_leaf_copies.tcl``) now gives every sink over 75 ps at SS a copy of its leaf
buffer beside it, fed from the leaf's own input. On the routed slice it copied two leaves.

.. list-table::
   :header-rows: 1

   * - Routed slice
     - Release 1.0 (one tree)
     - Trunk and taps
     - With leaf copies (kept)
     - With gate copies
   * - Insertion SS (ps)
     - 258 to 318.6
     - 261.0 to 315.2
     - 260.1 to 316.7
     - 272.1 to 319.6
   * - Skew SS / FF (ps)
     - 61.0 / 49.6
     - 54.2 / 43.9
     - 56.5 / 45.9
     - 47.5 / 42.1
   * - SRAM lead SS (ps)
     - -4.4 to 42.1
     - 7.0 to 32.9
     - 4.7 to 32.5
     - -3.2 to 27.8
   * - Worst clock slew at a clock pin, TT (ps)
     - 41.4 (sign-off)
     - 67.5
     - 43.6
     - not read
   * - Flow setup / hold (ps)
     - +29.7 / +3.4
     - not read
     - +33.6 / +3.6
     - +22.5 / +3.2

Copies of the wide clock gates by region were the attempt on the slice's insertion. The input FIFO's
twelve row gates and the 32 write-entry gates of the banks each clock registers over up to 113 x 213
um; every gate whose registers span more than 50 um got a copy for each cluster of its registers by
place, about 50 um across (168 copies). Skew fell to 47.5 ps, but the latest register moved 3 ps later:
with 23 gate taps spread over the slice, the tree builder hung two buffers of its own under the trunk
on the way to them (47.6 and 29.0 ps on the latest path), and two SRAM pins came after their registers.
The copies were not kept, and their netlist was not taken to equivalence.

Two extractions
---------------

Sign-off extracts the layout again and reads clock arrivals later than the project's sessions, which
read the flow's SPEF. Both use the kit's one rule set and the same via resistances; the difference is
in how a wire is cut. The flow's extraction cuts every wire into pieces of 50 ohm at most; sign-off's
keeps each wire between two branch points as one resistor (up to 1,624 ohm at the slice, 256 to 1,007
ohm on the top's trunk) and puts all its coupling capacitance at the far end. With sign-off's SPEF
read into the project's timer, the project reads what sign-off reads within 0.15 ps at every pin, so
the timers add nothing. On the layout of run i5:

.. list-table::
   :header-rows: 1

   * - Figure, sign-off's SPEF against the flow's
     - SS (ps)
     - FF (ps)
   * - slice registers, mean (the slice alone)
     - +1.5
     - +2.8
   * - slice clock ports at the top
     - +15.7 to +17.7
     - +14.9 to +16.9
   * - the top's register mean, the figure of record 12
     - +15.2
     - +15.1

At the top, 15.0 ps at SS of the difference arises on the trunk, up to the tee buffers: about 10 ps
from the far-end coupling on its long single resistors (half of each coupling moved to the near end
takes 10 ps off) and 5 ps from the larger coupling capacitance that sign-off's extraction finds on
the trunk (+26%). The slices' register arrivals at the top are not in these figures, since the slices
enter by their views, which are written from the flow's SPEF. Sign-off's parasitics group took 54 min
at the top. The budget's margin now carries the difference (plan, section Clock).

The budget
----------

.. list-table::
   :header-rows: 1

   * - Part (SS)
     - Release 1.0 plan
     - Now
   * - Die pin to each slice clock port
     - 340 ps, within 20 ps
     - 315 to 330 ps (235 to 250 at FF), within 15 ps
   * - Slice clock port to its latest register
     - 280 ps
     - 300 ps (306 ps in the slice's own check, with the port driver)
   * - Margin
     - 30 ps
     - 20 ps, for sign-off's extraction (16 to 18 ps on the trunk, 1.5 ps in the slice)

The layout kept
---------------

Commit ``4a1064a`` builds run f2: the slice with its trunk, taps and leaf copies, and the top with the
trunk channel of t2. A clean clone built both levels at eight threads to the same final DEF as t2
(by checksum). ``make checks`` on f2:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``check-clock-flat``
     - passes, both modes and corners
     - insertion 642.0 ps at SS (650 ps), skew 78.7 ps across (120 ps), 56.5 ps in each slice (60 ps),
       SRAM leads 4.6 to 38.2 ps
   * - ``check-clock-wragby_amc``
     - fails on the tap window
     - taps 324.3 to 330.8 ps at SS (315 to 330 ps), 245.7 to 252.0 ps at FF (235 to 250 ps), spread
       6.5 ps; slices 0 and 1 are 0.1 and 0.8 ps late at SS, 1.5 and 2.0 ps at FF
   * - ``check-clock-amc_slice``
     - fails on insertion
     - 316.7 ps at SS (306 ps); skew 56.5 ps, SRAM leads 4.7 to 32.5 ps, both met
   * - ``check-flat-timing``
     - fails at SS in ``func``
     - setup -8.5 ps (TNS -94.2 ps) from ``ingress2_data[184]`` to ``g_ingress[2].u_port.head_q[184]``;
       hold +3.6 ps at FF; ``shift`` passes
   * - SLVT, hold buffers, scan shift, four-state, floorplans
     - pass
     - top hold buffers 6.0% of cell area in the flow's report

The flat setup miss is new: release 1.0 passed with +4.1 ps. The path carries eight hold pads, four
before the port buffer and four after its mux, and the flat view counts the input delay from the mean
clock arrival over all registers (609.5 ps), which lies 78 ps after the head register's own clock. The
top's own sessions count from the mean of the top's registers and do not see it.

The slice's whole sign-off run on f2 (``signoff run signoff/amc_slice.toml -j 6 --record`` in the
main checkout, so that the lock was compared) ended in SIGNOFF FAIL on ``ir`` alone, 27 checks passed:
setup +32.4 ps at SS, hold +2.9 ps at FF, clock slew 42.4 ps at TT, port skew 15.1 ps at FF (excerpt in
``runs/signoff-excerpts.rst``). Equivalence passed with
the note that 640 of 63,122 compare points rest on 20,000 random cycles (182 on i5). The drop on VDD is 1.38%
against 1% at ``clkbuf_2_2_0_clock_register`` (106.2, 58.1 um). That BUFx12f of the register tap's
tree stands at the west end of a row piece beside a state macro, and the piece's rails are fed from
its east end only: the voltage along the row rises linearly eastward from 0.6903 V. Release 1.0's one
tree had 0.82%. The first start of this run, and the first build of f1, stopped when the disk filled
with the trial builds; both were run again.

Staging write margin
--------------------

The address tables and the egress staging SRAMs have typical-only views, so sign-off notes every path
at them as an estimate, and the plan now asks their write inputs for 25 ps of setup slack at SS beyond
the views' 50 ps setup time. The margin was put into the top's SDC as a derate of 1.5 on the SRAMs'
setup checks (``62af8e4``). On the layout of i5 the staging writes would have kept +5.1 ps under it.
The flow did not keep it: trials t4 and t6 and the full build f1 (``62af8e4``, trunk channel and
margin) ended with setup at -0.1, -2.3 and -19.8 ps, the last on the staging write data of egress
port 1 (``u_staging_low/wd_in[166]``), and f1's taps came 337.2 to 351.9 ps. The derate was taken out
again (``4a1064a``). The kept layout holds the margin at the address tables (+48.9 and +80.8 ps with
it) but not at egress port 1's staging writes (-19.9 and -9.1 ps with it, so about 5 and 16 ps of real
margin). The register beside each staging macro (record 10) is what would give them room; it is an RTL
change with its own verification, and was not made in this round.

Second round: runs f3 to f5
---------------------------

The layouts were built again on a new machine, and f2 came back the same (top flow +5.1 / +9.2 ps,
flat setup -8.5 ps). This round mended the slice's drop, the flat setup miss and the staging margin,
and then met two sign-off hold misses in the slice and two causes of a late top clock that the new
layouts showed.

**Slice supply.** The row piece that sign-off named on f2 lies under bank 2's halo: the core's M5 straps
stopped 2 um from the macro (at y = 57.5 um) and missed the VDD rail at 58.05 um, the top rail of the
last row, which was then fed only from its far end. The straps now stop 1 um from a macro, inside the
rows' 2 um keep-out (``e60d7f1``), and reach that rail. With that alone, ``signoff run --only ir`` moved
the peak to the register tap, a BUFx12f placed at its registers' centroid 4.4 um from the cut end of a
rail beside a state macro: 1.16% on VDD and 1.00% on VSS. Every buffer of the slice's own trunk and
taps now stands on the nearest VDD strap that crosses its row. The next ``--only ir`` run read 0.73%
on VDD (at a leaf buffer of the register tree) and 0.64% on VSS, and asked for the pending row to go.
Slice skew and SRAM leads did not change (55.3 ps, 9.6 to 30.8 ps); insertion went from 316.7 to
313.9 ps.

**Staging write register.** Each egress port got a register for the staging macros' write slot,
address and data (519 flops, ``87aa6ac``), with the staging read held off while a delayed write uses
the macros. Every bench test passed in both simulators, the worst seal-to-egress latency stayed 17
cycles, coverage of the top stayed 100%, all 30 mutants were caught, and a review with cycle tables
found no fault. The layout did not take it: placement read -15.0 ps where the same top without it
read +78.6 ps, global routing's repair passes left 15,150 to 16,118 gcell edges over their adjusted
capacity (6,373 to 13,819 on f2) with 10% more wire, and the routed top read -346.7 ps at SS on the
address tables' inputs through detoured wires. The port
1 write registers stood 50 to 90 um above their macros, because the 10 um channels between the
staging macros hold no rows. The register was taken out again (``896a572``). Giving it room needs
channels of 14 um or more between the staging macros, a floorplan change that this round did not
make.

**Flat port reference.** The integration notes count the block's port budgets from the register
nearest the mean clock arrival at the top's registers, as sign-off's session of the top does. Linked
flat, the SDC's helper drew that mean over the slices' registers as well, 8.3 ps later at SS. The flat
sessions now define ``port_reference``, which the SDCs call where it exists (``0201e85``); on f2 the
ingress path read -0.2 ps instead of -8.5 ps. The rest of that miss came from four hold pads after the
input mux that keep 81 ps of hold at FF once routed. On f5 the flat check passes (+6.6 ps at SS). The take-back step now also takes back hold
buffers on paths within ``HOLD_TAKEBACK_SETUP`` (20 ps at the top) of a setup miss (``04fe0fc``).

**Routed setup repair.** On f3 (``896a572``) the routed top read -34.0 ps before the take-back and
-8.0 ps after it, on egress port 1's staging write data, a path that global routing's estimates had
passed. The take-back step now repairs setup with a 10 ps margin where a level sets
``ROUTED_SETUP_MARGIN`` (the top), ahead of the last hold repair (``4fdaa67``): +10.3 ps after it and
+9.8 ps at the end of the flow. Its ECO routing now also strips the nets of a resized cell; the slice
rebuilt to the same DEF and netlist.

**Slice hold at sign-off.** The slice's whole run on the layout of ``e60d7f1`` passed 27 checks and
failed ``slack`` on hold alone: 4 of 42,280 endpoints, -5.5 ps at FF on bank SRAM write data, which the
project's FF session read at +10.7 ps and more. Padding every macro input under 20 ps there
(``02e2e45``, 157 pins) cleared those, and the next run read -1.8 ps on one shift link into the sweep's
pointers (+2.9 ps in the project's session). The routed slice's last hold repair now keeps 8 ps
(``26d817f``); the third run passed ``slack``.

**Top clock balance.** The top's taps and flat insertion moved with every slice change, because the
slice's views steer the top's timing-driven placement: f3 read taps of 338.2 to 348.2 ps and flat
insertion 667.6 ps, f4 363.7 to 365.6 ps and 707.3 ps. Two causes were found.

* The balance step delays every group to the latest. On f4 one clock gate of the strip (512
  registers) stood 33 ps beyond the slice taps' aligned arrival, and every tap followed it. The
  slices' aligned arrival now sets the target, and a later group of the top keeps its own arrival
  (``743e533``): on f4's slice (trial t8) the taps came to 322.6 to 324.5 ps at SS and 244.4 to
  246.5 ps at FF, inside the window, with 351 delay cells in place of 508.
* The latest top group was then an ingress port's head gate, placed by its enable 100 um east of its
  269 registers. The tree's first wire from it read 172 to 232 ps of slew at SS (47 ps at most at any
  register's clock pin at TT), and its registers set the flat insertion: 671.1 ps on f4's slice and
  654.4 ps on f5. Trial t9 moved every clock gate to the centre of its registers before the tree. The
  head gate's group stayed the latest (553.1 ps at the balance step against a target of 540.2 ps), the
  taps came 341.9 to 352.1 ps and the flat insertion 663.4 ps, so the move was not kept.

Commit ``743e533`` builds run f5, the layouts that the whole sign-off runs below read. ``make checks``
on f5, at SS in ``func`` unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - f2
     - f5
   * - Flat insertion
     - 650 ps
     - 642.0 ps
     - **654.4 ps** (``g_ingress[3].u_port.head_q[265]``)
   * - Slice taps
     - 315 to 330 ps, 235 to 250 ps at FF
     - 324.3 to 330.8 ps, 245.7 to 252.0 ps
     - **326.7 to 340.4 ps**, **247.4 to 258.8 ps**, spread 13.7 ps
   * - Slice insertion
     - 306 ps
     - 316.7 ps
     - **313.9 ps**
   * - Skew in a slice, across the hierarchy
     - 60 ps, 120 ps
     - 56.5 ps, 78.7 ps
     - 55.6 ps (45.4 ps at FF), 79.9 ps
   * - SRAM lead, slice and top
     - 0 to 60 ps
     - 4.7 to 32.5 ps, 20.9 to 38.2 ps
     - 9.6 to 30.8 ps, 17.8 to 38.5 ps
   * - Flow final, slice and top
     - 0 ps
     - +33.6 / +3.6 ps, +5.1 / +9.2 ps
     - +19.5 / +11.6 ps, +8.2 / +4.9 ps
   * - Flat setup / hold, ``func``
     - 0 ps
     - -8.5 ps, +3.6 ps at FF
     - +6.6 ps, +4.9 ps at FF
   * - Slice drop on VDD (sign-off)
     - 1%
     - 1.38%
     - 0.73%

The east taps come 10 to 13 ps after the west ones on f5, where the balance step had them equal on its
estimates: the routes of the trunk's east leg again differ from one layout to the next, as in the
trials of the first round. The staging writes of egress port 1 keep +12.9 ps of setup beyond the
views' setup time at SS, against the plan's 25 ps (port 0 +44.6 ps, the address tables +70.2 ps;
estimates, since the views are typical only).

**Sign-off of f5.** The slice's whole run (``--record``, in the main checkout, so that the lock was
compared) ended in SIGNOFF PASS with 28 checks in 29 min: setup +12.2 ps at SS, hold +7.3 ps at FF,
clock slew 47.4 ps at TT, port skew 20.2 ps at FF, drop 0.73% on VDD and 0.64% on VSS. The top's whole run followed on the same checkout. When this record landed it had passed 23
checks, among them slack (setup +14.6 ps at SS, hold +0.3 ps at FF on ``ingress3_data[235]`` into its
head register), electrical, ir (1.09% on VDD and 0.87% on VSS, 1.82% with the slice's against 3%),
lvs, drc and mutants; the timing-constraint and clock groups, levels and the record were still
running, so the top's rows of ``runs/signoff.csv`` were not written. Both runs' excerpts are in
``runs/signoff-excerpts.rst``.

Also mended
-----------

* The route ECO step passes the fill database on unchanged when detailed routing left no marker, and
  the hold take-back and flat hold pad steps pass theirs on when no cell changed and no net was named
  (``e77ae0f``, ``2e76fbd``). On i5 the top's rebuild gave the same DEF, netlist and SPEF.
* The flat derates stand once, in ``checks/derates.tcl`` (``a5b271a``).
* ``-cap_margin 10`` of the global-route repair was removed (``adfe722``): on the placed top of i5 the
  second design repair inserted 142 buffers and resized 126 cells with and without it, and the routed
  database was identical.
* The floorplan check holds signal pins and wires to M7 at the top (M6 at the slice) and the supply to
  M9, and fails on a copy of the placed top with one signal pin lifted to M8 (``6c5bf43``,
  ``62c1c36``); sign-off's routing check is given the same layers.
* Not changed: the flat hold step's netlist and SPEF are written from the database before its pads,
  and the final step's after them, so neither can stand in for the other; ``scan_reorder.tcl`` has no
  location helper that a shared file also holds.
