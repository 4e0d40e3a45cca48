# Wragby-AMC

Wragby-AMC is the active-message conveyor of a graph accelerator's NIC. Compute clusters send
32-byte active messages for 4,096 destinations on four ingress ports; the conveyor packs them per
destination into 128-byte chunks drawn from a shared pool and sends each sealed chunk as one
packet on one of two 512-bit egress ports. It is built in ASAP7 at 1.1 GHz as one top level,
`wragby_amc`, holding four copies of one hardened slice, `amc_slice`, with 86 SRAM macros in all.

![Routed top level](doc/images/wragby_amc_small.png)

The routed top level in its 770.4 x 385.3 um die (release 1.0, run i5, run record Release 1.0),
drawn without wires: the four slices along the north edge, the two address tables in the east column,
the four egress staging macros at the east end of the south strip, and the top's standard cells in the
strip below the slices (grey). The same layout with its wiring at 1,000 pixels is
`doc/images/wragby_amc_routed.png`, and the routed slice alone is `doc/images/amc_slice_routed.png`.

## Targets and results

Release 1.0 is commit `50d6973`. Both of its levels end in SIGNOFF PASS under the release bars
(`make signoff RELEASE=1` from a clean checkout, run record Release 1.0), and the project's own checks
pass on it but for the clock figures listed below. Its layouts are those of run i5: the slice of
commit `13f296c` and the top of commit `2ef00cf`, which the commits from `2ef00cf` to `e0545fc` build,
with 15 pads on 13 of the top's outputs for the flat view's hold at FF. Every figure in this table is
of the release run on i5 unless named; the layouts that the later commits build, and their figures,
are in section Layouts i1 and i6 below and in the run records Clock targets, Seal slot and crossbar
turns, Sign-off parasitics, Output buffers and clock gates, and Whole runs of i6 and the slice's clock
by place.

Paths that start or end at an SRAM are estimates, since every SRAM view of the kit is characterized
at the typical corner only (sign-off notes them so): at the top the address tables and the egress
staging SRAMs, in the slice the banks, the state macros and the descriptor queues. Power and IR drop
count the SRAMs by those views too.

| target | limit | measured | run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks (setup +39.8, hold +4.0 ps) | release run, `runs/signoff-excerpts.rst` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS under the release bars, 30 checks (setup +17.0, hold +1.2 ps, port skew 31.4 ps at FF) | release run, `runs/signoff-excerpts.rst` |
| Ingress throughput, sustained workload | 3,960 messages per 1,000 cycles | 4,000 | bench `workload` |
| Egress throughput, sustained workload | 1,980 flits per 1,000 cycles | 2,000 | bench `workload` |
| Seal-to-egress latency | 18 cycles | 17 worst | bench `latency` |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff --only coverage` |
| Mutants, all modules | 85% | 26 of 30 (slice), 30 of 30 (top) | `signoff --only mutants` |
| Slice utilization | 62% | 61.9% | floorplan check, placed slice |
| Top placed setup at SS, after the placement repair | -45 ps | +53.0 ps | top flow |
| Slice setup / hold at SS, flow final (flow mode) | 0 ps | +29.7 / +3.4 ps | slice flow |
| Top setup / hold, flow final (flow mode) | 0 ps | +8.1 ps, TNS 0 / +5.4 ps | top flow |
| Top setup / hold, sign-off | 0 ps | +17.0 ps at SS (`ingress1_data[38]` to its head register) / +1.2 ps at FF, in both modes; output hold +58.1 ps at FF | release run |
| Setup / hold across the hierarchy (flat), func | 0 ps | SS +4.1 / +24.0, FF +184.2 / +2.7 ps (i4, without the pads, read hold -8.9 ps at FF) | `make check-flat-timing` |
| Setup / hold across the hierarchy (flat), shift | 0 ps | SS +2,469.5 / +24.0, FF +2,662.9 / +2.7 ps | `make check-flat-timing` |
| Router violations | 0 | 0 at both levels | flow |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner and mode; worst slew 310.8 ps at SS against 320 ps; clock slew 42.6 ps at TT against 60 ps | release run |
| Static IR drop, top | 2% per rail | 1.15% VDD, 1.06% VSS; with the slice's, 1.97% and 1.72% against 3% | release run |
| Static IR drop, slice | 1% per rail | 0.82% VDD, 0.66% VSS | release run |
| Insertion delay, pin to every flop and SRAM | 650 ps | 656.4 ps (SS, flat) | `make check-clock-flat` |
| Skew within a slice | 60 ps | 61.0 ps SS, 49.6 ps FF | `make check-clock-amc_slice` |
| Skew across the hierarchy | 120 ps | 76.0 ps SS, 70.6 ps FF | `make check-clock-flat` |
| Slice clock taps at the top | 340 ps, within 20 ps | 332.5 to 347.6 ps (SS), spread 15.0 ps | `make check-clock-wragby_amc`, `make integration-table` |
| SRAM clock lead over their registers | 0 to 60 ps | slice -4.4 to 42.1 ps (8 of 48 pins under 0), top 17.1 to 37.3 ps (SS) | `make check-clock-*` |
| SLVT share | 28% | 4.4% slice, 14.6% top, 7.8% chip | `make check-slvt-*` |
| Hold buffers, at the first tree and at the end | under 7% of cell area | slice 0.86% / 1.66%, top 2.16% / 4.59% | `make check-hold-*` |
| Scan shift through all 40 chains of the routed netlists | every chain | all 40 | `make check-scan-shift` |
| No control output unknown after reset (four-state) | none | none, RTL and netlists | `make check-xprop`, `check-xprop-gates` |
| Equivalence, RTL to layout netlist | proved | slice: proved, 182 of 63,122 compare points by 20,000 random cycles (sign-off's note); top: proved with `scan_en` = 0 (1,158 outputs, 39,919 registers), and the tree step's netlist in CI | sign-off `equiv` |
| Die area | 44,200 um2 slice, 297,000 um2 top | 44,104.6 and 296,834.4 um2 | floorplan |
| Cells | about 285,000 | 4 x 52,942 + 86,439 = 298,207 synthesized | synthesis (`build/synth/LEVEL/cell_count.txt`) |

## Layouts i1 and i6

Commit `baf379b` builds layout i6; the commits after it change the pending list, run records,
documents and the probe patches in `runs/probes/` (which are not built), and `ad03e2f` takes out of
the top's clock balance a bound that binds nothing on i6. The whole sign-off runs of i6 were made at
`f13d27e`, which builds the same layout. Its slice is that of i1 (commit `b3c9545`); its top is i1's (commit `16c66d8`) with a
new clock tree below the trunk. Both are described, with the probes between them, in the run record
Output buffers and clock gates. Against h1 (commit `289dacc`, run record Sign-off parasitics), the
RTL and the constraints are unchanged; the layouts change in four ways:

- Slice: the driver of each output stands on the row beside its pin, and the repair buffers the net
  in front of it. On h1 a small buffer drove up to 170 um of wire to the pin, which the slice's view
  handed to the top as 340 ps of transition at the pin (`flow/common/output_buffers.tcl`).
- Slice: the macro grid's halo is 1 um on every side, so the core's strap pair over a row end beside
  a macro keeps both straps; on h1 one row end beside a state macro lost its VSS strap.
- Top: each clock gate over 40 um from the centre of its registers moves there before the placement
  repair; a gate that moves over 80 um keeps the few registers left within 60 um of it, and a copy of
  the gate on the same clock and enable takes the others (8 gates, `flow/wragby_amc/clock_gates.tcl`).
- Top (i6): the gates and registers in the west column beside slice 0, those of ingress ports 1 to 3,
  get clock taps of their own there, fed by repeaters from quarter 0's branch
  (`flow/wragby_amc/clock_trunk.tcl`).

Against release 1.0, the design that g2, h1, i1 and i6 lay out mends two RTL bugs and two gaps in
constraints and checks, and each bug has a bench section that failed before its mend and passes
after it:

- Sweep seals run in a slot of their own beside the append lanes, so a stream to one destination,
  from one port or two, is no longer held for a seal due in its own state macro (plan, sections
  Append unit, Timeout sweep and Hold loop). The backtoback run watches every stream port's ready
  in every cycle: before the mend a 200-message stream was held for 6 cycles, a 3,000-message one
  for 108, and two-port runs of 32 in 6 of 10; after it, none.
- The crossbar's round-robin pointer moves one past the first port granted, not the last, so no
  port of a slice is starved (plan, section Ingress and crossbar). In the interleave run's new
  section, ports 1 and 2 took 2 messages in 300 cycles before and 74 and 73 after.
- Both top modes derate the slices' register files by 10%, as the slice's constraints do.
- CI runs the top through detailed routing to its final step, gates its route DRC report and final
  timing, and proves the routed netlist equal to the RTL.

After g2, commit `2982740` starts the sweep's flush pass one cycle later, because a seal can defer
the state write of a message that rides with the flush marker, and commit `39c4a39` holds every net
of the slice to 64 loads, as the top's constraints do. Run h1 ends each level's route with a hold
repair on sign-off's own parasitics (at the top with sign-off's port hold budgets).

Sign-off of these layouts, with `--record` in a worktree inside the project's workspace so that the
lock check compared the limits:

- Slice of i1, which i6 keeps (37 min): **SIGNOFF OPEN**, open on the mutants bar alone (25 of 30
  against 26; the survivors change no output of the block). The static drop now passes (0.91%),
  setup +46.8 ps at SS, hold +5.6 ps at FF. Its figures are in `runs/signoff.csv`.
- Top of i1: the whole run was stopped by the machine's out-of-memory killer after 48 min, while two
  probe layouts were built beside it. The 20 checks that had reported passed, among them slack
  (setup and hold in both modes), electrical (every slew within 320 ps, where h1 failed 175),
  lvs, ir, equiv, rtl and gatesim; routing, drc, mutants, exceptions, clocks, constrained, sdc,
  levels and goals had not reported. It wrote no figures.
- Slice of i6 (the slice of i1), judged whole again on the very GDS file that i6's top reads (36 min,
  run record Whole runs of i6 and the slice's clock by place): **SIGNOFF OPEN** on the mutants bar
  alone, with the same figures.
- Top of i6 (3 h 52 min, the same run record): **SIGNOFF OPEN**, open on `levels` alone, because the
  slice's run is open; its other 28 checks pass. Setup +5.4 ps at SS and hold +7.6 ps at FF in both
  modes; port skew 19.2 / 17.4 / 16.7 ps at SS / TT / FF against 45.5 ps (h1: 65.4 ps at SS); worst
  slew 287.6 ps against 320 ps (h1: 412.8 ps); static drop 1.18% on VDD and 1.08% on VSS against 2%;
  drc, lvs, routing, equivalence and crossings pass; mutants 29 of 30. Its figures are in
  `runs/signoff.csv`; power there is 524.1 mW, since each slice now counts with the 107.2 mW of
  its own run.

CI (`.ci/run` with an empty home folder, on a clean clone of `baf379b`) passed 13 of 13 steps in
76 min at four threads; its final DEFs equal those of i6 built at eight threads, and its flow gate
read setup +17.0 ps after the tree and +4.9 ps at the top's final step. A second run, on `bdcfebe`
(the pending list without the top's flow rows), passed its first six steps and stopped in the top's
flow when the machine's disk filled (the parasitics step reported no space left on the device); the
flow gate, run by hand with that pending list on the first run's reports, passes. A third run, on
`88c07f1` (after the balance bound came out), passed 13 of 13 in 91 min, with the same final DEFs as
i6, and a fourth, on `03d24c0` (after the whole runs of i6), passed 13 of 13 in 71 min with those
DEFs again; the commits after it change documents and the pending rows' text.

The top's levels check needs the slice's whole run to say PASS on the same GDS, so with the slice's
mutants open the top can end at best in SIGNOFF OPEN. The figures below are the project's own checks
(`make checks` on i1; the top's checks on i6), at SS in `func` unless named, and sign-off's where
named. Paths at the SRAMs are estimates, since their views are typical only.

| target | limit | run h1 | run i1 | run i6 |
|---|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | **SIGNOFF FAIL** on the drop (VSS 1.06%); mutants open | **SIGNOFF OPEN** on the mutants alone; setup +46.8, hold +5.6 ps | the slice of i1, judged again on i6's GDS file: **SIGNOFF OPEN** on the mutants alone |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF FAIL**: electrical, clocks, levels | whole run stopped after 48 min (out of memory); the 20 checks that reported passed | **SIGNOFF OPEN** on levels alone; 28 checks pass; setup +5.4, hold +7.6 ps; drop 1.18% (2%) |
| Slew at the top (sign-off) | 320 ps | **412.8 ps** at slice outputs | 285.0 ps | 287.6 ps |
| Port skew at the top (sign-off) | 45.5 ps | **65.4 ps** (whole run) | **52.7 ps** at FF, 14 registers over (the route's sessions) | 19.2 ps (whole run) |
| Static IR drop, slice (sign-off) | 1% per rail | **VSS 1.06%** | 0.91% | the slice of i1 |
| Slice setup / hold, flow final | 0 ps | +31.2 / +9.4 ps | +40.9 / +8.0 ps | the slice of i1 |
| Top setup / hold, flow final | 0 ps | **-1.7** / +9.6 ps | +18.1 / +9.4 ps | +4.9 / +5.3 ps |
| Setup / hold across the hierarchy (flat), func | 0 ps | SS +14.9, FF +9.4 ps | SS +18.1, FF +8.0 ps | SS **-7.8**, FF +8.0 ps |
| Setup across the hierarchy (flat), shift | 0 ps | SS +2,475.5 ps | SS +2,474.0 ps | SS +2,443.2 ps |
| Insertion delay, pin to every flop and SRAM (flat) | 650 ps | **684.2 ps** | **660.2 ps** | **692.5 ps** |
| Slice clock taps at the top | 315 to 330 ps at SS, 235 to 250 ps at FF (plan, section Clock) | **337.3 to 345.2 ps** | 317.7 to 321.6 ps, 240.3 to 243.0 ps | **344.3 to 353.7 ps**, **262.5 to 272.7 ps** |
| Slice insertion, its own check | 306 ps (plan, section Clock) | **344.7 ps** | **344.7 ps** | the slice of i1 |
| Skew within a slice | 60 ps | **75.8 ps** | 52.1 ps | the slice of i1 |
| Skew across the hierarchy | 120 ps | 110.0 ps | 100.5 ps | 116.0 ps |
| SRAM clock lead over their registers | 0 to 60 ps | slice **-11.7** to 38.8 ps | slice **-0.5** to 23.0 ps (**-5.7** at FF), top 18.7 to 39.5 ps | top 25.9 to 49.8 ps |
| Hold buffers, at the first tree and at the end | under 7% of cell area | slice 1.17% / 2.43%, top 2.34% / 5.10% | slice 1.35% / 2.89%, top 2.20% / 3.90% | top 1.73% / 4.34% |
| SLVT share | 28% | 5.5% slice, 15.3% top, 8.7% chip | 9.2% slice, 16.0% top, 11.4% chip | 16.2% top, 11.5% chip |

The taps of i6 miss the window that i1 met: the trunk's split and branch legs, 172 um with one
buffer each, read 12 to 23 ps later there, and their routes move the taps by 10 to 25 ps between
layouts. The flat setup miss of i6 is the project's own count of the port budgets, from the top's
registers, on an egress input that carries 156 ps of hold cells for its FF budget; sign-off's slack
check of i6 passes at +5.4 ps. Both are listed in `signoff/pending` with the other misses. The
routed layouts are drawn in `doc/images/amc_slice_i1_routed.png`, `doc/images/wragby_amc_i1_routed.png`
and `doc/images/wragby_amc_i6_routed.png`, by `flow/common/picture.tcl` with the settings of
`make doc-images`; those of g2 and h1 are kept beside them.

## What is closed and what is open

Closed: release 1.0, with both levels signed off under the release bars from a clean checkout;
the specification, interface specification, design review table and protocol models;
the full RTL of both levels at `LANES` = 2, frozen, with the changes since the freeze and their
reasons in `doc/plan.rst` (section RTL freeze); the testbench and reference model (twelve runs,
coverage 100%, mutants over the bar at both levels, every top survivor caught); both levels routed
with no router marker and written to GDS, rebuilt exactly from clean checkouts; whole sign-off runs
of both levels on runs i4 and i5 (those of i5 under the release bars); the top's setup and hold met
at the end of its flow; hold closed by scripted ECOs on the routed layout of each level, and the flat
view's hold at FF by pads on 13 outputs; the scan chains stitched again after the tree; the top's power
grid and bumps designed to the slices' current; the hand-off views and their check (`make handoff`,
run from a clean checkout of the release commit), and the slice budget and tap table of the
integration notes, generated from the routed top.

Closed since release 1.0: on run f5, the slice's whole sign-off (SIGNOFF PASS with `--record`, the
drop at 0.73%), skew within a slice (55.6 ps), the slice SRAM clock lead (9.6 to 30.8 ps) and flat
timing (+6.6 ps at SS, +4.9 ps at FF); the flat view's port budgets counted from the top's own
registers, as the integration notes and sign-off's session of the top count them; the clock budget
derived again with a margin for sign-off's extraction; the cause of sign-off's later clock (its
extraction keeps each trunk wire as one resistor with its coupling at the far end, 16 to 18 ps at the
taps); the route ECO steps that rerouted an unchanged layout; one copy of the flat derates; the layer
check of the top. On run g2: the streams held for sweep seals of their own state macro (at `LANES` = 2;
the open list gives `LANES` = 1) and the ports
starved at the crossbar, each mended in the RTL with a bench section that failed before its mend; the
top's derate of the slices' register files; CI through the top's detailed routing; flat timing
(+11.8 ps at SS, +10.0 ps at FF); the ten points of the interface specification and the plan that a
reader had to guess.

On run h1: hold at sign-off at both levels (slice +9.2 ps at FF; the top's slack check passes in both
modes), by the route's last step on sign-off's own parasitics; the top's hold buffers at 5.10% of its
cell area at the end; the slice's scan enable tree at 64 loads a net or fewer.

On run i1: the slice's static drop (0.91% against 1%, sign-off's whole run), the top's slews at the
slice outputs (285.0 ps against 320 ps, sign-off's electrical check in the top's whole run before it
stopped), and the skew within a slice (52.1 ps against 60 ps). On run i6: the top's whole sign-off
fails no check (SIGNOFF OPEN on `levels` alone, which waits for the slice's mutants), with port skew
19.2 ps against 45.5 ps and every slew within 320 ps.

Open, each with its figure above; the misses of the layouts since f5 also stand in `signoff/pending`:

- Sign-off of the mended design: both levels of i6 end in SIGNOFF OPEN, not PASS. The slice is
  open on the mutants bar alone (25 of 30 against 26, `amc_slice:mutants`, one fewer than release
  1.0's 26 on an older draw): survivor 2 touches payload bits that the interface specification
  leaves undefined after a double error, and 5, 19, 20 and 28 change no output under the block's and
  the slice's port contracts, by reasoning, not proof; no new test catches one of them. The top is
  open on `levels` alone, since the slice's run is open (`wragby_amc:levels`).
- Clock: on i6 the taps at the top come 344.3 to 353.7 ps against the window of 315 to 330 ps, which
  i1 met at 317.7 to 321.6 ps: the trunk's 172 um legs, one buffer each, move the taps by 10 to 25
  ps between layouts. On i6 the balance step's estimate of the trunk is 97 ps short of its routes,
  74 ps of it in the three stages of 143 to 206 um from the last trunk buffer to the taps;
  probe t1, with shorter stages, brought the routed taps to 338.3 to 344.7 ps, still over the window
  (`runs/probes/top-trunk-t1.patch`, not built). The flat insertion is 692.5 ps against 650 ps
  (660.2 ps on i1). The slice's
  insertion is 344.7 ps against 306 ps, and its SRAM clock pins lead their registers by down to -0.5
  ps at SS (-5.7 ps at FF) against 0 to 60 ps. The cause is the slice's clock gates, each driving up
  to 535 registers spread over most of the slice. Probe k2 (a copy of each spread gate for every 80
  of its registers, four SRAM taps, 10 ps of SRAM lead) read 304.7 ps of insertion, 53.5 ps of skew
  and an SRAM lead of 2.0 ps at SS but -3.3 ps at FF (run record Whole runs of i6 and the slice's
  clock by place); its change, `runs/probes/slice-clock-by-place.patch`, is not built, and lands
  only with a new layout of both levels.
- Flat timing on i6: setup -7.8 ps at SS in `func` at egress port 1's staging enable, in the
  project's own count of the port budgets (from the top's registers); sign-off's slack check of i6
  passes at +5.4 ps (`check-flat-timing`).
- The egress staging writes: sign-off reads +33.2 ps at SS at egress port 1 on h1, but the flow's
  own figure reads +9.9 ps on i6 at port 1's staging enable (port 0 +52.8 ps) against the plan's 25
  ps, and the project's flat check reads -7.8 ps there (an estimate either way). A
  register for the write data beside each staging macro was built, verified and reviewed, and taken
  back: the 10 um channels between the staging macros hold no rows, so its flops stood 50 to 90 um
  away and the routed top missed setup by 347 ps. It needs wider channels.
- The top's flow, with both corners loaded in one session, counts the port budgets from another
  register than sign-off's one-corner sessions, and reads ingress and egress inputs up to 20 ps
  tighter (i6: +4.9 ps final; h1 had -1.7 ps final and -5.5 ps after the tree in CI). The route's
  last step takes sign-off's FF port hold budgets in place of its own. Both are a mend at the wrong
  depth: the constraints should give the flow the reference that sign-off picks at each corner. On
  i6 the flow meets setup at every stage in CI, so the rows `flow:wragby_amc:cts` and
  `flow:wragby_amc:final` are removed.
- Port timing: the project's timer reads an output's hold at FF 27 ps tighter than OpenROAD's timer,
  which sign-off runs, on the same files, so the own flat check is the stricter one on outputs; sign-off
  also reads the ingress inputs' hold about 8 ps tighter than either (record 12). The flow's input-port
  hold pass therefore keeps a 10 ps margin in its own view.
- The interface specification gives a stream into one state macro a hold of one cycle in 17; the
  bench measures about one in 5 (174 held cycles in 875) and holds the design only to its own
  behaviour after a change of TIMEOUT. Each idle cycle that the sweep forces on A0 makes the hold loop
  stop grants for about six cycles, and the specification's figure counts the idle cycle alone, so
  either the figure or the hold loop needs a decision (run record Release 1.0). The same probe found
  that the forced idle comes in the 18th cycle after a sweep read, one later than the plan says.
- Streams that take turns over two to five destinations of one state macro are held after a sweep
  seal in that macro, since a deferred write stays pending in every cycle in which they write and the
  seal then waits for forced idle cycles (plan, section Verification); no figure of the interface
  specification covers such streams. A stream over six or more destinations of one macro, each not
  used in the previous five cycles, is a stream into one state macro in the sense of the interface
  specification (section Throughput and latency) and has its figure of one held cycle in 17, against
  which the item above lists about one in 5.
- At `LANES` = 1 (the design is built at 2; the parameter is accepted from 1 to 3) a stream to one
  destination is still held for every sweep seal due in its own state macro: A0 dispatches a seal
  only while the lanes of the cycle carry fewer destinations than there are lanes, and the one lane
  carries the stream's destination in every cycle. The interface specification's promise for such a
  stream has no condition on `LANES`. Not mended; no bench run builds the design at `LANES` = 1.
- The bench relies on the banks' codeword layout for its single-bit upsets (`doc/plan.rst`,
  section Verification).

## Release

Release 1.0 is commit `50d6973`, on the layouts of run i5. `make signoff RELEASE=1` ran from a clean
checkout of it in 3 h 34 min: both levels rebuilt at eight threads to the same files as the earlier
clean build of i5, SIGNOFF PASS under the release bars at both levels (29 checks for the slice, 30 for
the top, the lock and the recorded figures compared), and the project's checks as listed above.
`make handoff` then wrote the 17 views from the same checkout in 47 s, and the view check passed at
both levels. `doc/release.rst` lists what 1.0 holds and every open item, the run record Release 1.0
gives the runs, and `doc/integration.rst` describes the views. The commits from `50d6973` to
`e0545fc` change documents, run records, the pending list and the simulator's bench targets, and no
layout input; from `7e8f566` on the commits build new layouts (runs f1 to f5 in run record Clock
targets, g1 and g2 in run record Seal slot and crossbar turns, h1 in run record Sign-off parasitics, i1 and i6 in section Layouts i1 and i6), and the
release's layout is built from a checkout of `50d6973`. The release notes list the changes after 1.0
(section After release 1.0: layouts g2, h1, i1 and i6).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `amc_pkg.sv`, wrappers in `common/`, macro simulation models in `macros/`, the slice in `slice/`, the top in `top/` |
| `tb/`, `model/` | self-checking testbench (12 runs), transaction-level reference model, Murphi models of the chunk life and the append pipeline |
| `doc/` | the specification (`plan.rst`), the interface specification, the design review table, the protocol-model notes and the integration notes |
| `constraints/` | SDC of each level by mode |
| `flow/` | floorplan, macro, pin, power-grid, scan and clock scripts of each level, on OpenROAD-flow-scripts |
| `checks/`, `scripts/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the project's synthesis, place-and-route, simulation and equivalence tools: see `tools/README.rst` |

## Building and testing

The project needs the installed sign-off command `signoff`, which judges every level, and the
tools named in `tools/README.rst`, with OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 kit.

| command | what it does |
|---|---|
| `make test` | the continuous checks, as CI runs them (`.ci/run`) |
| `make sim` | the twelve testbench runs in the project's simulator, from reset and from random start state; `make sim-verilator` runs them in the bench build that sign-off uses |
| `make model` | the Murphi models (about three minutes, outside CI; needs Debian's `rumur`) |
| `make place`, `make route` | the flow of both levels |
| `make signoff` | both levels rebuilt to GDS at eight threads (the count of the recorded layouts), a whole sign-off run of the slice, then of the top, then the project's own target checks (`make checks`); `RELEASE=1` applies the release bars |
| `make handoff` | GDS, netlist, SPEF, SDC, LEF and one Liberty view a corner (SS, TT, FF) of each level in `build/handoff/`, held to the final DEF, with a manifest |
| `make integration-table` | the slice budget and clock tap tables of `doc/integration.rst`, from the routed top |
| `make doc-images` | the layout pictures of `doc/images/` (needs ImageMagick's `convert` for the README picture) |
| `make checks` | the project's own target checks on the final layouts |
| `make report-clock-stages` | arrival and slew at every buffer of the top's clock trunk and each trunk net's wire by layer, for the run records |
