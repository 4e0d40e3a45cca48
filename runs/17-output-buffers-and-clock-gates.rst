Output buffers and clock gates
==============================

Layout h1 (record 16) failed three sign-off items that came from the layout alone: the slice's
static drop at one row end, 175 slews at the slice's outputs as the top reads them, and the port
skew at ingress port 3. Layout i1 mends the first two in the slice and moves the top's clock gates to
their registers against the third; i6 (section Layout i6) completes that mend in the top's clock
tree. The RTL and the constraints are those of h1. Timing figures are at SS in ``func``
unless named.

Changes
-------

* Slice, output buffers (``b3c9545``): placement left each output's port buffer beside the register
  that feeds it, up to 170 um from the pin (128 of 539 outputs lay 150 um or more away), so the
  buffer drove the whole wire, and the slice's view gave the pin that wire's transition at the top:
  340 ps at SS at its least load on ``flit_data[406]``. A hook before the placement repair,
  ``flow/common/output_buffers.tcl``, moves each cell that drives an output alone onto the row beside
  its pin; the repair then buffers the net in front of it. All 539 output drivers of i1 lie within
  25 um of their pins.
* Slice, power grid (``b3c9545``): the macro grid's halo is 1 um on every side, where it was 2 um
  across the rows. A strap pair of the core's M5 grid that fell astride the 2 um line lost its VSS
  strap, and the row end under it, beside state macro 3, was fed from 4.3 um away (1.06% of drop on
  VSS on h1). The rows keep 2 um from each macro, so a strap between 1 and 2 um from a macro lies over
  no row, and every strap over a row stays.
* Top, clock gates (``16c66d8``): placement left a clock gate beside the logic of its enable. Ingress
  port 3's head gate stood 260 um from most of its 269 registers, which run up the west column, and
  on h1 the routed tree below it came 63 ps after the mean of the port registers, which the tree
  step's estimate of the trunk and its legs had not shown. A hook before the top's placement repair,
  ``flow/wragby_amc/clock_gates.tcl``, moves each gate that stands over 40 um from the centre of its
  registers there (80 gates), and the repair buffers the longer enable nets; the enables of the
  ingress gates had 205 to 305 ps of setup slack on h1.

Run i1
------

Both levels were built from the floorplan on (synthesis unchanged) at eight threads in the main
checkout: the slice at ``b3c9545`` and the top at ``16c66d8``, whose slice inputs are the same. ``9cffefa`` changes the
pending list only.

.. list-table::
   :header-rows: 1

   * - Figure
     - h1
     - i1
   * - Slice flow final setup / hold (ps)
     - +31.2 / +9.4
     - +40.9 / +8.0
   * - Top flow final setup / hold (ps)
     - -1.7 / +9.6
     - +18.1 / +9.4
   * - Slice output drivers 150 um or more from their pins
     - 128 of 539
     - none; all within 25 um
   * - Worst slew at the top, sign-off's timing of the route's parasitics step (320 ps)
     - 412.8 ps (the whole run)
     - 285.0 ps, on a crossbar lane register
   * - Port skew at the top, the same timing sessions (45.5 ps)
     - 65.4 ps (the whole run)
     - 49.1 ps at SS, 50.5 ps at TT, 52.7 ps at FF; 14 registers over

The port skew figures of i1 and of the probes below are read from the clock arrivals that
sign-off's own timing sessions of the route's parasitics step write (each register's arrival at its
clock pin, against the register that sign-off picks nearest the mean of the port registers), over
the 8,228 registers of the ingress and egress port blocks; sign-off's own list of port registers
(4,560 on h1) was not read, and these figures are not its verdict, which only a whole run gives.

The project's checks of i1
--------------------------

``make checks`` on the layouts of i1 in the worktree of the sign-off runs. Every check passed but
the slice's and the flat clock checks:

.. list-table::
   :header-rows: 1

   * - Check
     - h1
     - i1
   * - Slice insertion at SS (306 ps)
     - 344.7 ps
     - 344.7 ps
   * - Skew within a slice at SS (60 ps)
     - 75.8 ps
     - 52.1 ps (47.5 ps at FF)
   * - Slice SRAM clock lead (0 to 60 ps)
     - -11.7 to 38.8 ps
     - -0.5 to 23.0 ps at SS, -5.7 to 11.4 ps at FF
   * - Slice taps at the top, SS (315 to 330 ps) and FF (235 to 250 ps)
     - 337.3 to 345.2 ps, 257.3 to 264.4 ps
     - 317.7 to 321.6 ps, 240.3 to 243.0 ps; passes
   * - Flat insertion at SS (650 ps)
     - 684.2 ps
     - 660.2 ps
   * - Skew across the hierarchy (120 ps)
     - 110.0 ps
     - 100.5 ps
   * - Flat timing, func: setup at SS / hold at FF
     - +14.9 / +9.4 ps
     - +18.1 / +8.0 ps
   * - Hold buffers after the tree / at the end (7%)
     - slice 1.17 / 2.43%, top 2.34 / 5.10%
     - slice 1.35 / 2.89%, top 2.20 / 3.90%
   * - SLVT share (28%)
     - 5.5% slice, 15.3% top, 8.7% chip
     - 9.2% slice, 16.0% top, 11.4% chip

The slice's clock tree builds on the same trunk and limits as h1's; its skew and SRAM lead moved
with the placement that the output buffers changed. The slice's SLVT share rose from 5.5% to 9.2%:
the repair now buffers and sizes the long nets between the output registers and their buffers at
the pins.

Sign-off of the slice of i1
---------------------------

``signoff run signoff/amc_slice.toml --record -j 6`` ran on the slice of ``fd2f0fd`` (the layout of
``b3c9545``, copied into a worktree inside the project's workspace) in 37 min and ended in
``SIGNOFF OPEN``, open on the mutants bar alone (25 of 30 against 26, the survivors of record 15,
which change no output of the block). ``ir`` passes at 0.91% (6.4 mV), so the row
``amc_slice:ir:drop/VSS`` was removed (``fd2f0fd``) before the run. Setup +46.8 ps at SS, hold
+5.6 ps at FF, power 107.2 mW at TT on the workload, 0 router violations, port skew 17.0 ps. Its
figures went to ``runs/signoff.csv``; the excerpt is in ``runs/signoff-excerpts.rst``.

Sign-off of the top of i1
-------------------------

``signoff run signoff/wragby_amc.toml --record -j 8`` started on the top of ``9cffefa`` in the same
worktree, on the slice GDS that the slice's run had judged. After 48 min the machine's
out-of-memory killer stopped it (exit 137; the kernel log names its process, at 14.7 GB), while two
of the probe layouts below were built beside it. By then 20 checks had passed: lock, size, design,
structure, placement, bench, crossings, coverage, equiv, rtl, grid, electrical, parasitics,
corners, slack, power, macros, lvs, gatesim and ir. ``electrical`` passed in both modes at every
corner, so the slews at the slice outputs (412.8 ps on h1) are mended. routing, drc, mutants,
exceptions, clocks, constrained, sdc, levels and goals had not reported, and the run wrote no
figures. There was no time left in the session for another run of about 4 h 10 min.

Port skew after i1: probes i2 to i5
-----------------------------------

Each probe built the top alone at eight threads on the slice of i1, and was judged by sign-off's
timing sessions of the route's parasitics step (section Run i1). Figures are the latest port
register after the mean at SS / TT / FF, and the registers over 45.5 ps.

.. list-table::
   :header-rows: 1

   * - Probe
     - Change on top of i1
     - Result
   * - (no name)
     - the tree builder's legs held to 60 um (``-distance_between_buffers 60``)
     - stopped after the tree: the gated trees came deeper and later, ingress port 3's skid group
       642.5 ps against the slices' target of 539.8 ps (583.2 ps on i1)
   * - i2
     - the balance target follows the latest group to within 18 ps (``CLOCK_GROUP_SPAN``)
     - every other group 23 ps later; 40.4 / 44.2 / 46.4 ps, 6 registers over at FF, where the delay
       cells of the other groups are faster and the wire to ingress port 3 is not; flow final setup
       -7.6 ps on an egress input
   * - i3
     - i2, and a copy of each gate that moves over 100 um for the registers it leaves beside the
       crossbar (5 gates)
     - ingress port 3 at +4 to +18 ps; now the registers that ingress port 0's gates kept beside the
       crossbar came 47.5 ps late at SS (10 over; 38.8 ps at FF): quarter 0's gate tree reached them
       by a leaf buffer of 105 ps, balanced against the gates up the west column
   * - i4
     - i3 without the bound on the latest group
     - stopped after the tree, which was that of i3: no group came more than 18 ps after the target
   * - i5
     - i3, and taps of their own for the west column
     - 43.4 / 37.5 / 35.8 ps, none over, but ingress port 1's head group (its gate moved 92 um and
       kept 13 registers behind) came last
   * - i6
     - i5, with gates copied from 80 um of move (8 gates)
     - 17.3 / 14.4 / 15.2 ps at the latest, -17.7 ps at the earliest; none over

The copies change the netlist: the equivalence check proved i5's routed top equal to the RTL
(``make equiv-wragby_amc``, 30 s), and sign-off's equiv, rtl, structure and crossings checks, run
alone on i5, passed. The bound on the latest group came out of the flow again (``ad03e2f``): on i6 no group of the
top's comes later than the slices' target, so it bound nothing, and the copies and the column taps
mend the cause that it only hid.

Layout i6
---------

``baf379b`` builds i6: the slice of i1 and the top with the three clock changes of i5 and i6. The
top was built at eight threads in a worktree, and built again there unchanged by ``make
integration-table`` (the same taps and port skew to 0.1 ps); ``doc/integration.rst`` is generated
on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - i1
     - i6
   * - Top flow setup after the tree / final, hold final (ps)
     - +18.1 / +18.1, +9.4
     - +17.0 / +4.9, +5.3
   * - Port skew at SS / TT / FF, sign-off's timing sessions (45.5 ps)
     - 49.1 / 50.5 / 52.7 ps
     - 17.3 / 14.4 / 17.7 ps
   * - Worst slew at SS (320 ps)
     - 285.0 ps
     - 287.6 ps
   * - Sign-off's slack check alone: setup at SS / hold at FF
     - +46.8 / +5.6 ps (slice); the top's whole run passed slack
     - +5.4 / +7.6 ps, electrical passes
   * - Slice taps at SS (315 to 330 ps)
     - 317.7 to 321.6 ps
     - 344.3 to 353.7 ps
   * - Top's own insertion, SS (650 ps)
     - 647.0 ps
     - 654.5 ps
   * - Flat insertion at SS (650 ps)
     - 660.2 ps
     - 692.5 ps
   * - Skew across the hierarchy (120 ps)
     - 100.5 ps
     - 116.0 ps
   * - Flat timing, func: setup at SS / hold at FF
     - +18.1 / +8.0 ps
     - -7.8 / +8.0 ps
   * - Top hold buffers after the tree / at the end (7%)
     - 2.20 / 3.90%
     - 1.73 / 4.34%

The taps moved with the trunk: on i6 the split buffer's output reads 11.7 ps later than on i1, the
branch buffers' 17 to 19 ps, and the taps 20 to 23 ps, on the same buffers; the 172 um legs, one buffer
each, are routed afresh in every layout. The flat check's miss is on ``egress1_ready`` into the enable
of egress port 1's low staging macro: the project's flat check counts the port budgets from the
top's registers (its reference at 626.7 ps), the staging macro's clock arrives at 507.6 ps, and the
input path carries four hold cells (156 ps) for its FF budget. Sign-off counts the same budget from
the port registers' mean and reads +5.4 ps as the top's worst setup.

Continuous integration
----------------------

``.ci/run`` with an empty home folder, on a clean clone of ``baf379b``, passed 13 of 13 steps in
76 min at four threads. Its final DEFs equal those of i6 built at eight threads (MD5 ``c04dfba3``
for the slice, ``36ade05d`` for the top), its equivalence step proved the routed top with its eight
gate copies equal to the RTL, and its flow gate read the top's setup at +17.0 ps after the tree and
+4.9 ps at the final step, so the rows ``flow:wragby_amc:cts`` and ``flow:wragby_amc:final`` are
removed; the gate passes on the same reports without them. Its sign-off timing sessions read the
same port skew as i6's (17.7 ps at FF at the latest).

A second run, on a clean clone of ``bdcfebe`` (the pending list without those rows), passed its
first six steps (``signoff-quick`` to ``check-floorplan-selftest-amc_slice``) and failed in
``flow-top``: the parasitics step stopped with no space left on the device, since the machine's disk
had filled with the builds of this record. ``scripts/flow_gate.py``, run by hand on the first run's
reports with that pending list, passes. The disk was then cleared, and a third run, on a clean clone
of ``88c07f1`` (after ``ad03e2f``), passed 13 of 13 steps in 91 min with the same final DEFs as i6
(top ``36ade05d``, slice ``c04dfba3``).

Not checked, and weaknesses found
---------------------------------

* No whole run of the top has reached a verdict on i1 or i6. The port skew figures of this record
  come from the timing sessions that the route's parasitics step runs, read against the register
  that sign-off picks nearest the mean; sign-off's clocks check reads the same arrivals, but only a
  whole run gives its verdict.
* The top's whole run of i1 died because two probe builds ran beside it on a machine of 47 GB; a
  whole run of the top needs about 15 GB and should run with at most the continuous checks beside it.
* i6's slice is that of i1, and the slice's whole run judged the GDS of i1's build. A slice built
  again must be judged again before the top's levels check can find its run: the slice that ``make
  integration-table`` built again in i6's worktree has the same DEF as i1's (MD5 ``c04dfba3``) and a
  GDS of the same size that differs in 1,242 bytes, the build times that the GDS writer stamps into
  the library and each cell. A GDS written without time stamps would let a rebuilt slice keep its
  run; the flow does not do that yet.
* The clock gates' copies: the equivalence check and sign-off's equiv and rtl checks passed on i5
  (five copies). On i6 (eight copies) sign-off's size, placement, structure, crossings, equiv and
  rtl checks passed, run alone; the same run's lvs, routing, grid and macros checks had not
  reported when the out-of-memory killer stopped it, with a run of mutants and drc and the continuous
  checks beside it, and the mutants and drc run was then stopped to leave the continuous checks room.
  A third run, of lvs, grid and macros alone, passed all three. A fourth, of routing and power,
  passed power and was stopped before routing reported, to leave the continuous checks the machine.
  No routing, drc, mutants or ir check has reported on i6.
* ``ad03e2f`` takes the bound on the latest group and an unused variable out of the top's clock
  scripts; the tree step's log of i6 shows the bound unused, and the final DEFs of CI's build of the
  closing commit equal i6's (section Continuous integration).
* The taps at the top depend on the routes of the trunk's 172 um legs, which move them by 10 to 25 ps
  between layouts, so the tap window can be met on one layout (i1) and missed on the next (i6).
* The project's flat check and the flow count the top's port budgets from other registers than
  sign-off does; on i6 the flat check reads -7.8 ps where sign-off reads +5.4 ps.
* The slice's SLVT share rose from 5.5% to 9.2% with the buffers at the pins; which nets took the new
  SLVT cells was not examined.
