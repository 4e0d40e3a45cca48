======================
Wragby-AMC release 1.0
======================

Release 1.0 of Wragby-AMC is commit ``50d6973``. Its layouts are those of run i5: the slice of commit
``13f296c`` and the top of commit ``2ef00cf``, which the commits up to ``e0545fc`` build. It holds the RTL of
both levels at ``LANES`` = 2, the testbench and reference model, the constraints, the flow, and the
hand-off views that ``make handoff`` writes from the final layouts. Both levels and the hand-off were
built for the release from a clean checkout of ``50d6973`` (run record Release 1.0).

Sign-off
========

Both levels were signed off with the release bars (``make signoff RELEASE=1``, which runs
``signoff run --release`` on each). Those bars also hold the main figures to the recorded whole runs
(``runs/signoff.csv``) and the limits to their locked copy, and both passed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Verdict
     - Main figures
   * - ``amc_slice``
     - SIGNOFF PASS, 29 checks
     - Setup +39.8 ps at SS, hold +4.0 ps at FF, port skew 22.0 ps at FF (45.5 ps), clock slew
       41.4 ps at TT (60 ps), drop 0.82% on VDD and 0.66% on VSS (1%), 105.2 mW, mutants 26 of 30
   * - ``wragby_amc``
     - SIGNOFF PASS, 30 checks
     - Setup +17.0 ps at SS, hold +1.2 ps and output hold +58.1 ps at FF, port skew 31.4 ps at FF
       (45.5 ps), slew 310.8 ps at SS (320 ps), clock slew 42.6 ps at TT, drop 1.15% on VDD and
       1.06% on VSS (2%), 1.97% and 1.72% with the slice's (3%), 516.1 mW, mutants 30 of 30
   * - Flat, both netlists
     - own check passes
     - Setup +4.1 ps at SS and hold +2.7 ps at FF in ``func``; setup +2,469.5 ps and hold +2.7 ps
       in ``shift``

The address tables and the egress staging SRAMs have timing views at the typical corner only, so
sign-off notes every path that starts or ends at them as an estimate, and so are the figures here that
rest on such paths. The power figures count these macros by their typical views too.

Sign-off has no flat timing check, so the project's own check (``make check-flat-timing``) stands in
for it. It runs on the project's timer, which reads output hold more tightly than sign-off's timer
does (see the open items).

Hand-off views
==============

``make handoff`` writes 17 files into ``build/handoff/``. For each level these are the GDS (the top's
holds the slice's own), the LEF abstract, Liberty at SS, TT and FF (one session a corner, from the SDC
without its port driver), the gate-level netlist, the SPEF (one RC set serves every corner) and the
SDC of each mode. A manifest gives each file's size, SHA-256, commit and step. On the release commit
the target took 47 s, and its view check passed at both levels. ``doc/integration.rst`` describes the
views together with the slice budgets, the per-tap clock latencies, the pins, power, reset and scan.

Open items
==========

Every item below also stands in the README with its figure. The clock and stream items stand in
``signoff/pending`` too. The figures are from the release run, at SS unless named.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Item
     - Figure (limit)
     - Reason
   * - Flat clock insertion
     - 656.4 ps (650 ps)
     - The trunk reaches each slice tap over about 880 um of wire from the south-west pin, and the
       slice's own tree adds up to 309 ps after the tap. Three trunk attempts are in the run records
       Slice clock tree and Top clock trunk.
   * - Slice clock taps
     - 347.6 and 346.6 ps for slices 2 and 3 (340 ps)
     - The taps follow the wire length from the pin, and slice 3's leg is 11 um longer than slice
       0's (run record Sign-off of the final layouts).
   * - Skew within a slice
     - 61.0 ps, 49.6 ps at FF (60 ps)
     - A scripted trunk inside the slice reached 54 ps, but it broke sign-off's clock slew limit and
       was taken back.
   * - Slice SRAM clock lead
     - 8 of 48 SRAM clock pins clocked up to 4.4 ps after their registers (a lead of 0 to 60 ps)
     - Sign-off's timing passes with them.
   * - Stream into one state macro
     - about 1 held cycle in 5 (1 in 17)
     - Each idle cycle that the sweep forces on A0 makes the hold loop stop grants for about six
       cycles. The interface specification's figure (section Throughput and latency) counts the idle
       cycle alone, so either that figure or the hold loop must change.
   * - Sweep idle cycle
     - in the 18th cycle after a read (the 17th)
     - The idle request is registered one cycle after the starvation count reaches 16. A pass still
       ends well within the 4,096 cycles that the age allows.
   * - Output hold in the project's flat view
     - met by 15 pads on 13 outputs
     - The project's timer counts an output's hold from the reference register's late arrival, less
       reconvergence credit. OpenROAD's timer, which sign-off runs, counts it from the early arrival.
       The pads therefore mend a miss that only the project's check reads.
   * - Clock arrivals in sign-off's sessions
     - 15 ps later at FF than in the project's
     - Sign-off annotates wires of its own. Examined after the release (run record Clock targets):
       its extraction keeps each trunk wire as one resistor with its coupling at the far end.
   * - Egress staging write path
     - met, with no planned margin; an estimate
     - The RTL has no register for the write data beside each staging SRAM, and the path ends at a
       macro whose view is typical only.
   * - Slice mutants
     - 26 of 30 (26 needed)
     - Survivors 2, 5, 17 and 18 are argued equivalent in run record Closure round, not killed.
   * - Slice equivalence
     - 182 of 63,122 compare points by 20,000 random cycles
     - Sign-off's proof did not close on them, so its note says that this is not a full proof.

After release 1.0: layouts g2, h1, i1 and i6
============================================

Commit ``267298a`` builds run g2, commit ``289dacc`` builds run h1, commit ``16c66d8`` builds run i1
and commit ``baf379b`` builds run i6; none is a release. Against
1.0 the design mends two RTL bugs and two gaps, each named in the run record Seal slot and crossbar
turns:

* Sweep seals run in a seal slot beside the append lanes. A stream to one destination, from one
  port or two, is no longer held for a seal due in its own state macro, as the interface
  specification's Throughput and latency section promises. The descriptor queue grew to
  ``3 x LANES + 6`` entries, forwarding reaches A6, and a starving seal keeps A0 idle until it
  dispatches.
* The crossbar's round-robin pointer moves one past the first port granted in a cycle, so no port
  of a slice is starved.
* Both top modes derate the slices' register files by 10%, as the slice's own constraints do. The
  hand-off's top SDC changes with them.
* CI runs the top through detailed routing and proves its routed netlist.

After g2 the sweep's flush pass starts one cycle later (``2982740``) and the slice's constraints hold
every net to 64 loads (``39c4a39``). Run h1 (run record Sign-off parasitics) adds one step to the end
of each level's route: the hold endpoints that sign-off's own extraction reads under 3 ps are
repaired on those parasitics, at the top with sign-off's port hold budgets. The RTL of the slice
and of the top changed, so both layouts, their views and the slice budgets of
``doc/integration.rst`` (generated on h1) are new. The ports, clocks and pins are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Verdict on h1
     - Main figures
   * - ``amc_slice``
     - not signed off
     - The whole run (``--record``) fails on the static drop alone, 1.06% on VSS against 1% at one
       row end beside a state macro; the mutants bar is open (25 of 30, 26 needed). Setup +25.3 ps
       at SS, hold +9.2 ps at FF.
   * - ``wragby_amc``
     - not signed off
     - The whole run (``--record``) ends in SIGNOFF FAIL (failed: electrical, clocks, levels). It
       passes slack (setup +28.0 ps at SS, hold +9.4 ps at FF) and fails electrical on 175 slews at
       slice outputs, up to 412.8 ps against 320 ps.
   * - Flat, both netlists
     - own check passes
     - Setup +14.9 ps at SS and hold +9.4 ps at FF in ``func``; setup +2,475.5 ps in ``shift``

Open items on h1, beyond those of 1.0 that still stand (``signoff/pending`` and the README list
them all with their figures):

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Item
     - Figure (limit)
     - Reason
   * - Static drop, slice
     - VSS 1.06%, VDD 0.93% (1%)
     - The root buffer of the register tree stands at a row end beside a state macro; the core's M5
       strap over that end falls in the macro grid's halo and is cut, so its rails are fed from one
       strap 4.3 um away.
   * - Slew at the top
     - 412.8 ps at slice outputs, 175 pins at SS (320 ps)
     - Each of these outputs is driven by a small buffer 167 um inside the slice, and the view gives
       the pin 340 ps of transition at its least load; the slice's own sign-off reads them within the
       limit.
   * - Slice mutants
     - 25 of 30 (26 needed)
     - Survivor 2 touches payload bits that the interface specification leaves undefined after a
       double error; 5, 19, 20 and 28 change no output under the port contracts, by reasoning
       (run records Closure round, Seal slot and crossbar turns, Whole runs of i6 and the slice's
       clock by place). No new test catches one of them.
   * - Clock
     - slice insertion 344.7 ps (306), skew 75.8 ps (60), SRAM lead down to -11.7 ps (0); taps
       337.3 to 345.2 ps (315 to 330); flat insertion 684.2 ps (650)
     - Worse than g2 at the slice. The limit of 64 loads on every net (``39c4a39``) costs about 22 ps
       of the slice's insertion (a probe without it read 322.7 ps); the skew and SRAM lead came with
       the layout of ``2982740``'s RTL.
   * - Staging write margin
     - +33.2 ps at SS in sign-off; the flow's own figure not read on h1 (25 ps); an estimate
     - The write register beside each staging SRAM needs wider channels between them.

Layouts i1 and i6
-----------------

Run i1 (run record Output buffers and clock gates) changes the layout alone, against h1: each
output of the slice is driven from the row beside its pin, the slice's macro grid keeps 1 um from a
macro on every side so that every core strap over a row stays, and each clock gate of the top stands
at the centre of its registers. Run i6 (``baf379b``) keeps i1's slice and gives the top copies of the
gates that move far, for the registers they leave behind, and clock taps of their own for the west
column. The RTL, the constraints, the ports, clocks and pins are those of h1; the views of both levels
and the tap table of ``doc/integration.rst`` (generated on i6) are new.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Verdict
     - Main figures
   * - ``amc_slice`` (i1, kept by i6)
     - not signed off: SIGNOFF OPEN
     - The whole run (``--record``) is open on the mutants bar alone (25 of 30, 26 needed); the drop
       passes at 0.91%. Setup +46.8 ps at SS, hold +5.6 ps at FF. A second whole run on the very GDS
       file that i6's top reads gave the same verdict and figures.
   * - ``wragby_amc`` (i1)
     - no verdict
     - The whole run (``--record``) was stopped by the out-of-memory killer after 48 min; the 20
       checks that had reported passed, electrical (the slice outputs' slews) and slack among them.
   * - ``wragby_amc`` (i6)
     - not signed off: SIGNOFF OPEN
     - The whole run (``--record``, 3 h 52 min) is open on ``levels`` alone, which waits for the
       slice's run to pass; its other 28 checks pass. Setup +5.4 ps at SS, hold +7.6 ps at FF; port
       skew 19.2 ps (45.5 ps); worst slew 287.6 ps (320 ps); drop 1.18% (2%).
   * - Flat, both netlists (i6)
     - own check fails setup
     - Setup -7.8 ps at SS in ``func`` at egress port 1's staging enable, by the project's count of the
       port budgets; hold +8.0 ps at FF; setup +2,443.2 ps in ``shift``

Open items on i6, beyond those of 1.0 that still stand (``signoff/pending`` and the README list
them all with their figures):

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Item
     - Figure (limit)
     - Reason
   * - Sign-off of the top
     - SIGNOFF OPEN on ``levels`` alone
     - The levels check gives no more than OPEN while the slice's run is open on its mutants.
   * - Slice mutants
     - 25 of 30 (26 needed)
     - Survivor 2 touches payload bits that the interface specification leaves undefined after a
       double error; 5, 19, 20 and 28 change no output under the port contracts, by reasoning
       (run records Closure round, Seal slot and crossbar turns, Whole runs of i6 and the slice's
       clock by place). No new test catches one of them.
   * - Clock
     - taps 344.3 to 353.7 ps (315 to 330); flat insertion 692.5 ps (650); slice insertion 344.7 ps
       (306); slice SRAM lead down to -0.5 ps (0)
     - The trunk's routes are 97 ps slower than the balance step's estimate, most of it in its three
       longest stages; shorter stages (probe t1) gave 338.3 to 344.7 ps. The slice's insertion comes
       from clock gates that drive registers spread over most of the slice; copies of them (probe
       k2) gave 304.7 ps, but the top on that slice misses setup after the tree. Neither probe is
       built.
   * - Flat setup
     - -7.8 ps at SS (0)
     - The project's flat check counts the port budgets from the top's registers, and the egress
       input carries 156 ps of hold cells for its FF budget; sign-off's slack check reads +5.4 ps.
   * - Staging write margin
     - +9.9 ps at SS in the flow's timing of i6 at egress port 1 (25 ps); an estimate
     - The write register beside each staging SRAM needs wider channels between them.
