# Wragby-AMC

Wragby-AMC is the active-message conveyor of a graph accelerator's NIC. Compute clusters send
32-byte active messages for 4,096 destinations on four ingress ports; the conveyor packs them per
destination into 128-byte chunks drawn from a shared pool and sends each sealed chunk as one
packet on one of two 512-bit egress ports. It is built in ASAP7 at 1.1 GHz as one top level,
`wragby_amc`, holding four copies of one hardened slice, `amc_slice`, with 86 SRAM macros in all.

![Routed top level](doc/images/wragby_amc_routed.png)

The routed top level in its 770.4 x 385.2 um die: the four slices along the north edge, the
address tables in the east column, the staging macros at the east end of the south strip, and the
strip's wiring below the slices' pin edges (layout of commit `dc482c3`, with the hold take-back ECO,
record 07; the top's last whole sign-off run was of the layout before the ECO, commit `1c0d1f7`). The
routed slice alone is in `doc/images/amc_slice_routed.png` (layout of commit `6f09baf`).

## Targets and results

Figures come from the runs named in the last column and in `runs/` (record 07 for this round).
The slice is signed off: its whole `signoff` run on the layout of commit `6f09baf` ends in SIGNOFF
PASS. The top is not: its whole run on the layout of commit `1c0d1f7` is summed up below and in
`runs/signoff-excerpts.rst`. The project's own checks ran on the layout of commit `f011999`, which
adds the hold take-back ECO to the top's route step.

| target | limit | measured | run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks | whole `signoff` run, layout of `6f09baf` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 18 checks pass; setup, slew, IR drop and port skew open; gate-level simulation, DRC, LVS, sdc, constrained, exceptions and levels passed every item but their stale pending rows, since removed | whole `signoff` run, layout of `1c0d1f7` |
| Ingress throughput, sustained workload | 3,960 messages per 1,000 cycles | 4,000 | bench `workload` |
| Egress throughput, sustained workload | 1,980 flits per 1,000 cycles | 2,000 | bench `workload` |
| Seal-to-egress latency | 18 cycles | 17 worst | bench `latency` |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff --only coverage` |
| Mutants, all modules | 85% | 26 of 30 (slice), 28 of 30 (top) | `signoff --only mutants` |
| Slice utilization | 62% | 61.9% | floorplan check, placed slice |
| Top placed setup at SS, after the placement repair | -45 ps | +74.2 ps (-181.0 before the repair) | top flow, record 07 |
| Slice setup / hold at SS, signed off | 0 ps | +40.8 / +7.1 ps | slice sign-off |
| Top setup / hold, signed off | 0 ps | -31.3 ps at SS (988 endpoints) / +0.9 ps | top sign-off, layout of `1c0d1f7` |
| Top setup at SS, flow's final report | 0 ps | -42.8 ps, TNS -6,864 ps after the hold take-back (-25,057 before) | top flow, `f011999` |
| Setup / hold across the hierarchy (flat), SS and FF, func | 0 ps | SS -42.8 / +21.6, FF +188.1 / +0.5 ps | `make check-flat-timing` |
| Setup / hold across the hierarchy (flat), shift | 0 ps | SS +2,434.8 / +21.6, FF +2,652.7 / +0.5 ps | `make check-flat-timing` |
| Router violations | 0 | 0 at both levels | flow |
| Insertion delay, pin to every flop and SRAM | 650 ps | 692.0 ps (SS, flat) | `make check-clock-flat` |
| Skew within a slice | 60 ps | 61.8 ps SS, 48.8 ps FF | `make check-clock-amc_slice` |
| Skew across the hierarchy | 120 ps | 79.3 ps SS, 76.1 ps FF | `make check-clock-flat` |
| Slice clock taps at the top | 340 ps, within 20 ps | 362.4 to 375.9 ps (SS) | `make check-clock-wragby_amc` |
| SLVT share | 28% | 5.7% slice, 12.3% top, 8.0% chip | `make check-slvt-*` |
| Hold buffers, at the first tree and at the end | under 7% of cell area | slice 0.9% / 1.8%, top 2.9% / 6.8% | `make check-hold-*` |
| Scan shift through all 40 chains of the routed netlists | every chain | all 40 | `make check-scan-shift` |
| No control output unknown after reset (four-state) | none | none, RTL and netlists | `make check-xprop`, `check-xprop-gates` |
| Equivalence, RTL to layout netlist | proved | proved at both levels | `make equiv-LEVEL`, sign-off `equiv` |
| Cells | about 285,000 | 4 x 52,922 + 86,344 = 298,032 synthesized (the top grew by 3,869 with the flit buffers' head registers) | synthesis (`build/synth/LEVEL/cell_count.txt`) |

## What is closed and what is open

Closed: the specification, interface specification, design review table and protocol models;
the full RTL of both levels at `LANES` = 2, frozen, with the changes since the freeze and their
reasons in `doc/plan.rst` (section RTL freeze); the testbench and reference model (twelve runs,
coverage 100%, mutants over the bar at both levels); the slice, routed clean and signed off; the
top, placed within the placed-timing target, routed with no router marker, written to GDS; at the
top's sign-off, gate-level simulation, DRC and LVS now pass; scan at both levels with all 40
chains shifted on the routed netlists; flat hold at both corners; equivalence of both levels'
layout netlists with the RTL; the hand-off and sign-off targets in the Makefile.

Open, each with its figure above and, where sign-off judges it, a row in `signoff/pending`:

- Top setup: -31.3 ps at SS at sign-off (-42.8 ps in the flow), at the egress staging's write
  data. The path runs from the header queues' flags through the eviction engine's arbitration and
  port select across the strip; the staging SRAMs' clock comes about 110 ps before the launching
  registers' at SS with the derates, of which about 30 ps is the SRAM lead that the tree gives on
  purpose.
- Slew: 7 pins over 320 ps at SS on long strip wires (worst 342 ps).
- Static IR drop: 2.47% on VDD and 3.19% on VSS against 2%. The drop is read at the slices'
  centres, where the drop analysis draws each slice's current.
- Port skew at FF: 48.2 ps against 45.5 ps for 8 of 4,559 registers on port paths, the worst an
  ingress head register clocked 48 ps after the mean.
- Clock insertion 692 ps flat against 650 ps; slice taps at 362 to 376 ps against 340 ps; skew
  within a slice 61.8 ps at SS against 60 ps, with two SRAMs of the slice clocked up to 8 ps after
  their registers (the slice's check asks for a lead of 0 to 60 ps).
- Hold buffers: the global-route repair adds hold buffers on ingress inputs that the extracted
  layout does not need (record 07); the take-back ECO removes those on failing setup paths, but the
  cause is not found.
- Survivors left by the mutants: slice 2 (a double-error compare), 5 (equivalent), 17 and 18
  (reset and initialisation, not visible at the ports); top 5, 13 and 101.
- The bench relies on the banks' codeword layout for its single-bit upsets (`doc/plan.rst`,
  section Verification).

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
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools: see `tools/README.rst` |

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
