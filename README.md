# Wragby-AMC

Wragby-AMC is the active-message conveyor of a graph accelerator's NIC. Compute clusters send
32-byte active messages for 4,096 destinations on four ingress ports; the conveyor packs them per
destination into 128-byte chunks drawn from a shared pool and sends each sealed chunk as one
packet on one of two 512-bit egress ports. It is built in ASAP7 at 1.1 GHz as one top level,
`wragby_amc`, holding four copies of one hardened slice, `amc_slice`, with 86 SRAM macros in all.

![Routed top level](doc/images/wragby_amc_small.png)

The routed top level in its 770.4 x 385.3 um die (layout of commit `3e2a398`, run i4 of the run record
Closure round): the four slices along the north edge, the address tables in the east column, the staging
macros at the east end of the south strip, and the strip's wiring below the slices' pin edges. The
standard cells are too small to draw at this width; the signal wiring marks where they stand. The
same layout at 1,000 pixels is `doc/images/wragby_amc_routed.png`, and the routed slice alone is
`doc/images/amc_slice_routed.png`.

## Targets and results

The design is not signed off. Every figure below is of the layouts of commit `3e2a398` (run i4 of
the run record Closure round, which reran the route ECO step on a copy of run i3, built in a clean
clone of commit `13f296c`; the slice's layout is that of commit
`13f296c`, which the later commits leave as it is, and the top's differs from that of `13f296c`
(run i3) by the 57 hold buffers of the last route ECO step). The project's own checks ran on i4. The
slice's whole `signoff` run is recorded in `runs/signoff-excerpts.rst`. At the top, the sign-off
groups `slack`, `electrical`, `ir` and `power` were run on i4; the top's last whole run is of the
layout of commit `1c0d1f7` (record 07), since a whole top run takes about four and a half hours,
most of it in the clocks and constraint audit.

| target | limit | measured | run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks (setup +39.8, hold +4.0 ps) | whole `signoff` run |
| Sign-off, top | SIGNOFF PASS | not run whole on this layout; the groups slack, electrical, ir and power pass every item (their only failures were the stale pending rows, since removed) | `signoff --only slack,electrical,ir,power` |
| Ingress throughput, sustained workload | 3,960 messages per 1,000 cycles | 4,000 | bench `workload` |
| Egress throughput, sustained workload | 1,980 flits per 1,000 cycles | 2,000 | bench `workload` |
| Seal-to-egress latency | 18 cycles | 17 worst | bench `latency` |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff --only coverage` |
| Mutants, all modules | 85% | 26 of 30 (slice), 30 of 30 (top) | `signoff --only mutants` |
| Slice utilization | 62% | 61.9% | floorplan check, placed slice |
| Top placed setup at SS, after the placement repair | -45 ps | +53.0 ps | top flow |
| Slice setup / hold at SS, flow final (flow mode) | 0 ps | +29.7 / +3.4 ps | slice flow |
| Top setup / hold, flow final (flow mode) | 0 ps | +8.1 ps, TNS 0 / +5.4 ps | top flow |
| Top setup / hold, sign-off | 0 ps | +17.0 ps at SS (`ingress1_data[38]` to its head register) / +1.2 ps at FF, in both modes | `signoff --only slack` |
| Setup / hold across the hierarchy (flat), func | 0 ps | SS -4.4 / +24.0, FF +186.0 / -13.1 ps | `make check-flat-timing` |
| Setup / hold across the hierarchy (flat), shift | 0 ps | SS +2,479.6 / +24.0, FF +2,658.8 / -13.1 ps | `make check-flat-timing` |
| Router violations | 0 | 0 at both levels | flow |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner and mode; worst slew 310.8 ps at SS against 320 ps (was 342 ps over on 7 pins) | `signoff --only electrical` |
| Static IR drop, top | 2% per rail | 1.15% VDD, 1.06% VSS (was 2.47% and 3.19%); with the slice's, 1.97% and 1.72% against 3% | `signoff --only ir` |
| Static IR drop, slice | 1% per rail | 0.82% VDD, 0.66% VSS | slice sign-off |
| Insertion delay, pin to every flop and SRAM | 650 ps | 656.4 ps (SS, flat) | `make check-clock-flat` |
| Skew within a slice | 60 ps | 61.0 ps SS, 49.6 ps FF | `make check-clock-amc_slice` |
| Skew across the hierarchy | 120 ps | 76.0 ps SS, 70.6 ps FF | `make check-clock-flat` |
| Slice clock taps at the top | 340 ps, within 20 ps | 332.5 to 347.6 ps (SS), spread 15.1 ps | `make check-clock-wragby_amc`, `make integration-table` |
| SRAM clock lead over their registers | 0 to 60 ps | slice -4.4 to 42.1 ps, top 17.1 to 37.3 ps (SS) | `make check-clock-*` |
| SLVT share | 28% | 4.4% slice, 14.6% top, 7.8% chip | `make check-slvt-*` |
| Hold buffers, at the first tree and at the end | under 7% of cell area | slice 0.86% / 1.66%, top 2.16% / 4.59% | `make check-hold-*` |
| Scan shift through all 40 chains of the routed netlists | every chain | all 40 | `make check-scan-shift` |
| No control output unknown after reset (four-state) | none | none, RTL and netlists | `make check-xprop`, `check-xprop-gates` |
| Equivalence, RTL to layout netlist | proved | slice: proved, 182 of 63,122 compare points by 20,000 random cycles (sign-off's note); top: the tree step's netlist proved in CI on `13f296c`, the routed netlist last proved by sign-off on the layout of `1c0d1f7` | sign-off `equiv` |
| Die area | 44,200 um2 slice, 297,000 um2 top | 44,104.6 and 296,834.4 um2 | floorplan |
| Cells | about 285,000 | 4 x 52,942 + 86,439 = 298,207 synthesized | synthesis (`build/synth/LEVEL/cell_count.txt`) |

## What is closed and what is open

Closed: the specification, interface specification, design review table and protocol models;
the full RTL of both levels at `LANES` = 2, frozen, with the changes since the freeze and their
reasons in `doc/plan.rst` (section RTL freeze); the testbench and reference model (twelve runs,
coverage 100%, mutants over the bar at both levels, every top survivor now caught); both levels
routed with no router marker and written to GDS; the top's setup and hold met at the end of its
flow; hold closed by a scripted ECO on the routed layout of each level; the scan chains stitched
again after the tree; the top's power grid and bumps designed to the slices' current; the
hand-off views and their check (`make handoff`), and the slice budget and tap table of the
integration notes, generated from the routed top.

Open, each with its figure above and, where sign-off judges it, a row in `signoff/pending`:

- Top sign-off: no whole run on this layout (about four and a half hours). The groups slack,
  electrical, power and ir were run; the clocks audit (port skew, clock slew), sdc, constrained,
  exceptions, DRC, LVS, gate-level simulation and equivalence of the routed top were not, and stand
  as last judged on the layout of commit `1c0d1f7` (record 07). The capture registers of ingress
  port 3 are clocked about 86 ps after the input budgets' reference register at FF, which the
  port-skew check may fail.
- Flat timing: hold -13.1 ps at FF on output ports (`scan_out[6]`, `egress0_header[59]`) and
  setup -4.4 ps at SS on one ingress input. In the flat view the port budgets count from a slice
  register near the whole block's mean arrival, which at FF comes about 70 ps after the top's own
  registers; the top balances its registers to the slices at SS only.
- Clock: flat insertion 656.4 ps against 650 ps; two slice taps at 346.6 and 347.6 ps against
  340 ps (the trial of record 09 reached 310 to 316 ps on the earlier power grid and scan order; the
  cause of the difference is not found);
  skew within a slice 61.0 ps against 60 ps, with two slice SRAMs clocked up to 4.4 ps after their
  registers. A trunk inside the slice cut its skew to 54 ps but broke sign-off's clock slew limit
  and was taken back (record 08).
- Port skew at FF (sign-off `clocks`): not run at the top on this layout; 48.2 ps against 45.5 ps
  on the layout of record 07, and 27 ps by a scratch measure (not a project check) on the trial of
  record 09.
- The egress staging SRAMs' write path has no room left for a later SRAM clock (record 10); it
  meets timing on this layout, where the top's worst setup slack is +8.1 ps in the flow and
  +17.0 ps at sign-off, but with no margin planned for it.
- Survivors left by the mutants at the slice: 2 (a double-error compare of a data bit whose
  correction only a weight-4 syndrome reaches), 5, 17 and 18; each is argued equivalent in record
  10, and the slice is at 26 of 30 against 26 needed.
- The specification gives a stream into one state macro a hold of one cycle in 17; the bench
  measures about one in 5 (174 held cycles in 875) and holds the design only to its own behaviour
  after a change of TIMEOUT. Either the RTL or the specification needs a decision.
- The bench relies on the banks' codeword layout for its single-bit upsets (`doc/plan.rst`,
  section Verification).
- Release 1.0 is not made: `make handoff` and `make signoff` have not run from a clean checkout on
  a signed-off commit, and `signoff run --release` has run at the slice only (see Release below).

## Release

No release has been made. `signoff run signoff/amc_slice.toml --release` on the slice's final layout
ends in SIGNOFF PASS (28 checks, the recorded figures compared); an earlier try failed only its
`record` check, against a figures table that had been reset in its scratch clone. The release run
of the top has not been made, since its whole run has not. The hand-off (`make handoff`) was built
and checked on the layouts of run i3 (before the last route ECO step) in a clean clone in 48 s
(`runs/11-handoff.rst`), and
`doc/integration.rst` describes the views. Release 1.0 waits for a commit whose whole sign-off
runs pass at both levels.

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
| `make sim` | the twelve testbench runs |
| `make model` | the Murphi models (about three minutes, outside CI; needs Debian's `rumur`) |
| `make place`, `make route` | the flow of both levels |
| `make signoff` | both levels rebuilt to GDS, a whole sign-off run of the slice, then of the top, then the project's own target checks (`make checks`) |
| `make handoff` | GDS, netlist, SPEF, SDC, LEF and one Liberty view a corner (SS, TT, FF) of each level in `build/handoff/`, held to the final DEF, with a manifest |
| `make integration-table` | the slice budget and clock tap tables of `doc/integration.rst`, from the routed top |
| `make doc-images` | the layout pictures of `doc/images/` |
| `make checks` | the project's own target checks on the final layouts |
