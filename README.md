# Wragby-AMC

Wragby-AMC is the active-message conveyor of a graph accelerator's NIC. Compute clusters send
32-byte active messages for 4,096 destinations on four ingress ports; the conveyor packs them per
destination into 128-byte chunks drawn from a shared pool and sends each sealed chunk as one
packet on one of two 512-bit egress ports. It is built in ASAP7 at 1.1 GHz as one top level,
`wragby_amc`, holding four copies of one hardened slice, `amc_slice`, with 86 SRAM macros in all.

![Routed top level](doc/images/wragby_amc_routed.png)

The routed top level in its 770.4 x 385.2 um die: the four slices along the north edge, the
address tables in the east column, the staging macros at the east end of the south strip, and the
strip's wiring below the slices' pin edges (layout of commit `1c0d1f7`, record 07, the layout of the
top's last whole sign-off run). The routed slice alone is in `doc/images/amc_slice_routed.png`.

## Targets and results

Figures come from the runs of commit `67a8cac` (flow) and `5eaccaa` (bench), each named in
`runs/`. The slice is signed off: its whole `signoff` run ends in SIGNOFF PASS. The top is not.

| target | limit | measured | run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks, on commit `67a8cac`; not repeated after the RTL check change of `9e17530` | whole `signoff` run, `runs/signoff-excerpts.rst` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 18 checks pass, setup open; gatesim, electrical, IR, DRC, LVS and levels fail; the SDC, exception, constraint and clock checks timed out | whole `signoff` run, `runs/signoff-excerpts.rst` |
| Ingress throughput, sustained workload | 3,960 messages per 1,000 cycles | 4,000 | bench `workload` |
| Egress throughput, sustained workload | 1,980 flits per 1,000 cycles | 2,000 | bench `workload` |
| Seal-to-egress latency | 18 cycles | 17 worst | bench `latency` |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff --only coverage` |
| Mutants, all modules | 85% | 26 of 30 (slice), 28 of 30 (top) | `signoff --only mutants` |
| Slice utilization | 62% | 61.9% | floorplan check, placed slice |
| Slice setup / hold at SS, signed off | 0 ps | +46.8 / +6.0 ps | slice sign-off |
| Top setup / hold at SS, flow's final report | 0 ps | -124.1 / +6.1 ps | top, record 06 |
| Setup / hold across the hierarchy (flat), SS and FF, func | 0 ps | SS -118.0 / +15.2, FF +84.8 / -26.4 ps | `make check-flat-timing` |
| Setup / hold across the hierarchy (flat), shift | 0 ps | SS +2,333 / +15.2, FF +2,560 / -26.4 ps | `make check-flat-timing` |
| Router violations | 0 | 0 (slice), 0 after the router ECO (top) | flow, `route_eco.tcl` |
| Insertion delay, pin to every flop and SRAM | 650 ps | 764 ps (SS, flat) | `make check-clock-flat` |
| Skew within a slice | 60 ps | 67.2 ps SS, 58.1 ps FF | `make check-clock-amc_slice` |
| Skew across the hierarchy | 120 ps | 93.5 ps SS, 74.3 ps FF | `make check-clock-flat` |
| Slice clock taps at the top | 340 ps, within 20 ps | 428.4 to 434.4 ps (SS) | `make check-clock-wragby_amc` |
| SLVT share | 28% | 4.8% slice, 17.7% top, 9.3% chip | `make check-slvt-*` |
| Hold buffers, at the first tree and at the end | under 7% of cell area | slice 0.9% / 1.7%, top 2.5% / 5.4% | `make check-hold-*` |
| Scan shift through all 40 chains of the routed netlists | every chain | all 40 | `make check-scan-shift` |
| No control output unknown after reset (four-state) | none | none, RTL and netlists | `make check-xprop`, `check-xprop-gates` |
| Equivalence, RTL to layout netlist | proved | proved at both levels | `make equiv-LEVEL` |
| Cells | about 285,000 | 4 x 52,942 + 82,475 = 294,243 synthesized | synthesis (`build/synth/LEVEL/cell_count.txt`) |

## What is closed and what is open

Closed: the specification, interface specification, design review table and protocol models;
the full RTL of both levels at `LANES` = 2, frozen (`doc/plan.rst`, section RTL freeze, and
`runs/05-rtl-freeze.rst` with the outlines); the testbench and reference model (twelve runs,
coverage 100%, mutants over the bar at both levels); the slice, routed clean and signed off; the
top, placed, clock-tree built, routed and written to GDS; scan at both levels with all 40 chains
shifted on the routed netlists; equivalence of both levels' layout netlists with the RTL; the
hand-off and sign-off targets in the Makefile.

Open, each with its figure above and, where sign-off judges it, a row in `signoff/pending`:

- The top's whole sign-off run (commit `d87e415`'s layout) fails; its failing checks stand in
  `signoff/pending`: setup (-104.2 ps at SS, the egress staging's write data and a few slice scan
  outputs), slew on long strip wires (53 pins over 320 ps), static IR drop (2.47% on VDD and
  3.18% on VSS against 2%), and gate-level simulation, where one of three random starts stops on
  the slice's flit credit check about 2,000 ns in (a top register that reset does not clear is
  suspected, not found).
  DRC fails too: 25,600 wires, vias and pins of the database are missing from the GDS, because
  `scripts/block_gds.py`, which put the slice's own GDS back to mend LVS (record 06), also
  overwrites the top's via cells with the slice's same-named ones; LVS fails on the same wires,
  though the slice cell now matches its own GDS. The SDC, exception, constraint and clock checks
  could not run: the timing audit at SS did not finish within 60 minutes, and the top's
  configuration now sets patience = 6, not yet tried. Routing passed. The levels check fails
  because the slice's PASS predates the change that makes the slice's RTL checks wait for reset
  (commit `9e17530`, same netlists); the slice's whole run has not been repeated since.
- Clock insertion is 764 ps against 650 ps. The trunk from the south-west pin reaches the slice
  ports at 428 to 434 ps after routing (347 ps estimated at the tree), and the slice adds 269 to
  336 ps. The tree was balanced on wire estimates that came out 60 to 100 ps short after routing.
- Skew within the slice is 67.2 ps at SS against 60 ps, because the SRAM clock pins lead the
  registers by up to 49 ps; giving them a lead on purpose kept the skew within 60 ps but cost
  30 to 60 ps of insertion (record 04).
- The top misses setup by 124 ps at SS, almost all at the egress staging's write data, whose
  path from the eviction engine crosses up to 600 um of strip in one cycle (record 06). A register
  stage in front of the staging write would serve, at a cycle of latency; it is not made.
- Flat hold misses by 26.4 ps at FF.
- Survivors left by the mutants: slice 2 (a double-error compare), 5 (equivalent), 17 and 18
  (reset and initialisation, not visible at the ports); top 5, 13 and 101 (timing only).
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
| `make handoff` | GDS, netlist, SPEF, SDC, LEF and one Liberty view a corner of each level in `build/handoff/` |
| `make doc-images` | the layout pictures of `doc/images/` |
