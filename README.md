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
are in section Layout h1 below and in the run records Clock targets, Seal slot and crossbar turns and
Sign-off parasitics.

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

## Layout h1

Commit `289dacc` builds run h1 (run record Sign-off parasitics); the commits after it up to this
README's change the pending list, the flow gate's own rows and documents, and build the same
layouts. Against g2 (commit `267298a`, run record Seal slot and crossbar turns) the RTL and the
constraints are those of `39c4a39`, and each level's route ends with one more scripted step: the
routed layout is handed to sign-off's parasitics check, and the hold endpoints that sign-off's own
extraction reads under 3 ps are repaired on those parasitics and routed again (at the top with
sign-off's port hold budgets). Sign-off's extraction reads some long clock wires later than the
flow's, which had left g2's top at -3.0 ps and the slice of `39c4a39` at -0.8 ps at FF. Every ECO of
the layout is a scripted stage of the flow (router ECO, hold take-back, flat hold pads, hold on
sign-off's parasitics), so no script or patch outside the build applies to it.

Against release 1.0, the design that g2 and h1 lay out mends two RTL bugs and two gaps in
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
of the slice to 64 loads, as the top's constraints do, since the slice's scan enable tree had reached
66.

Both levels had whole sign-off runs with `--record` on h1, in worktrees inside the project's
workspace so that the lock check compared the limits; their figures are in `runs/signoff.csv`.
Neither passes:

- Slice (37 min): **SIGNOFF FAIL** on the static drop alone, 1.06% on VSS against 1% at the root
  buffer of the register tree, at a row end beside a state macro whose rails are fed from one strap;
  the mutants bar is open (25 of 30 against 26). Setup +25.3 ps at SS, hold +9.2 ps at FF.
- Top (4 h 9 min): **SIGNOFF FAIL (failed: clocks, electrical, levels)**. Its slack check passes (setup +28.0 ps at SS, hold +9.4 ps
  at FF); its electrical check fails on 175 slews over the limit at slice outputs (412.8 ps against
  320 ps); failed checks: electrical, clocks, levels.

The figures are the project's own checks on h1 (`make checks`), at SS in `func` unless named, and
sign-off's where named. Paths at the SRAMs are estimates, since their views are typical only.

| target | limit | run g2 | run h1 |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | not run whole (g1: FAIL on mutants alone) | **SIGNOFF FAIL** on the drop (VSS 1.06%); mutants open; setup +25.3, hold +9.2 ps |
| Sign-off, top | SIGNOFF PASS | **fails hold** at FF, -3.0 ps; stopped after 3 h 9 min | **SIGNOFF FAIL**, failed: electrical, clocks, levels; slack passes (setup +28.0, hold +9.4 ps) |
| Hold at sign-off, FF | 0 ps | slice -0.8 ps (`39c4a39`), top -3.0 ps | slice **+9.2 ps**, top **+9.4 ps** |
| Slice setup / hold, flow final | 0 ps | +22.5 / +10.6 ps | +31.2 / +9.4 ps |
| Top setup / hold, flow final | 0 ps | +10.6 / +10.0 ps | **-1.7** / +9.6 ps (an ingress input, by the flow's own port budget; sign-off's slack check passes) |
| Setup / hold across the hierarchy (flat), func | 0 ps | SS +11.8, FF +10.0 ps | SS +14.9, FF +9.4 ps |
| Setup across the hierarchy (flat), shift | 0 ps | SS +2,462.8 ps | SS +2,475.5 ps |
| Static IR drop, slice (sign-off) | 1% per rail | not run | VDD 0.93%, **VSS 1.06%** |
| Slew at the top (sign-off) | 320 ps | met | **412.8 ps** at slice outputs, 175 pins at SS |
| Insertion delay, pin to every flop and SRAM (flat) | 650 ps | 653.8 ps | **684.2 ps** |
| Slice clock taps at the top | 315 to 330 ps at SS, 235 to 250 ps at FF, within 15 ps (plan, section Clock) | 327.3 to 341.5 ps | **337.3 to 345.2 ps** at SS, **257.3 to 264.4 ps** at FF, spread 7.9 ps |
| Slice insertion, its own check | 306 ps (plan, section Clock) | 318.2 ps | **344.7 ps** |
| Skew within a slice | 60 ps | 54.9 ps | **75.8 ps**, 58.9 ps at FF |
| Skew across the hierarchy | 120 ps | 90.0 ps | 110.0 ps |
| SRAM clock lead over their registers | 0 to 60 ps | slice 0.5 to 29.6 ps, top 21.4 to 43.2 ps | slice **-11.7** to 38.8 ps (9 of 48 pins under 0), top 21.5 to 43.1 ps |
| Staging write setup slack at SS, beyond the views' setup time (estimate) | 25 ps (plan, section Timing budgets) | +11.9 ps (flow) | +33.2 ps (sign-off, egress port 1); the flow's figure not read |
| Hold buffers, at the first tree and at the end | under 7% of cell area | slice 1.02% / 1.86%, top 2.15% / **7.36%** | slice 1.17% / 2.43%, top 2.34% / 5.10% |
| Scan enable tree, loads on a net | 64 | slice **66**, top 64 or less | 64 or less at both levels |
| SLVT share | 28% | 6.1% slice, 14.4% top, 9.0% chip | 5.5% slice, 15.3% top, 8.7% chip |
| Cells, synthesized | about 285,000 | 4 x 56,154 + 88,732 = 313,348 | 4 x 56,801 + 86,806 = 314,010 |

The slice's clock figures are worse than g2's although the hold step moved no clock cell: the tree
of h1 is that of `39c4a39`. A probe build without `39c4a39`'s limit of 64 loads on every net, which
also binds the tree's nets, read the slice's insertion at 322.7 ps (22 ps less), its skew at 74.1 ps
and its SRAM lead down to -7.6 ps, so the limit costs insertion and the rest came with the layout of
`2982740`'s RTL. The top's slews come from the slice's view: these outputs are driven inside the
slice by a small buffer about 167 um from the pin edge, and the view gives such a pin 340 ps of
transition at SS at its least load, with 38 fF of wire on the pin (`flit_data[406]`; g2's view gave
135 ps), while the slice's own sign-off reads every port within the limit. The output buffers should stand at their pins. Both, and the drop, are listed in
`signoff/pending` with their next steps. The routed top of h1 is drawn in
`doc/images/wragby_amc_h1_routed.png` and its slice in `doc/images/amc_slice_h1_routed.png`, by
`flow/common/picture.tcl` with the settings of `make doc-images`; g2's are kept beside them.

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
check of the top. On run g2: the streams held for sweep seals of their own state macro and the ports
starved at the crossbar, each mended in the RTL with a bench section that failed before its mend; the
top's derate of the slices' register files; CI through the top's detailed routing; flat timing
(+11.8 ps at SS, +10.0 ps at FF); the ten points of the interface specification and the plan that a
reader had to guess.

On run h1: hold at sign-off at both levels (slice +9.2 ps at FF; the top's slack check passes in both
modes), by the route's last step on sign-off's own parasitics; the top's hold buffers at 5.10% of its
cell area at the end; the slice's scan enable tree at 64 loads a net or fewer.

Open, each with its figure above; the misses of the layouts since f5 also stand in `signoff/pending`:

- Sign-off of the mended design: neither level has a whole run that passes on one layout of the
  commits since f5. On h1 the slice fails the static drop on VSS (1.06% against 1%) at the root
  buffer of its register tree, which stands at a row end beside a state macro whose rails are fed
  from one strap 4.3 um away (`amc_slice:ir`); the next slice layout should put a strap pair over
  each row end beside a macro. The slice's mutants stand at 25 of 30 against 26 (`amc_slice:mutants`).
  On h1 the top's slack check passes, and its electrical check fails on 175 slews at slice outputs
  (412.8 ps against 320 ps, `wragby_amc:electrical`): each is driven by a small buffer 167 um inside
  the slice, which the slice's view gives 340 ps of transition; its output buffers should stand at
  their pins.
- The top's whole run of h1 also fails port skew (65.4 ps against 45.5 ps at ingress port 3's
  registers, `wragby_amc:clocks`) and levels (the slice's run judged another copy of its GDS,
  `wragby_amc:levels`).
- Clock on h1, worse than on g2: the slice's insertion is 344.7 ps against 306 ps, its skew 75.8 ps
  against 60 ps, and 9 of 48 SRAM clock pins at the descriptor queues lag their registers by up to
  11.7 ps; the taps at the top come 337.3 to 345.2 ps against the window of 315 to 330 ps, and the
  flat insertion 684.2 ps against 650 ps. The tree of h1 is that of `39c4a39`. A probe build of the
  slice without `39c4a39`'s limit of 64 loads on every net, which also binds the tree's nets, read
  322.7 ps, 74.1 ps and -7.6 ps: the limit costs about 22 ps of insertion, and the skew and SRAM lead
  came with the layout of `2982740`'s RTL. The next layout should hold only the scan enable tree to
  64 loads. With the difference of sign-off's extraction measured on i5 (about 18 ps) the
  flat insertion would read about 700 ps.
- The egress staging writes: sign-off reads +33.2 ps at SS at egress port 1 on h1, but the flow's
  own figure, which read +11.9 ps on g2 against the plan's 25 ps, was not read on h1 (an estimate
  either way). A register for the write data beside each staging macro was built, verified and
  reviewed, and taken back: the 10 um channels between the staging macros hold no rows, so its flops
  stood 50 to 90 um away and the routed top missed setup by 347 ps. It needs wider channels.
- The top's flow reads its final setup at -1.7 ps, and -5.5 ps after the tree in CI's four-thread
  build, on ingress inputs: the flow's session, with both corners loaded, counts the port budgets from
  another register than sign-off's one-corner sessions. The flow gate takes these from the project's
  own rows `flow:wragby_amc:cts` and `flow:wragby_amc:final`.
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
- Streams that take turns over two or more destinations of one state macro are held after a sweep
  seal in that macro, since a deferred write stays pending in every cycle in which they write and the
  seal then waits for forced idle cycles (plan, section Verification); no figure of the interface
  specification covers such streams.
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
targets, g1 and g2 in run record Seal slot and crossbar turns, h1 in section Layout h1), and the
release's layout is built from a checkout of `50d6973`. The release notes list the changes after 1.0
(section After release 1.0: layouts g2 and h1).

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
