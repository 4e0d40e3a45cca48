# Wragby-AMC

Wragby-AMC is the active-message conveyor of a graph accelerator's NIC. Compute clusters send
32-byte active messages for 4,096 destinations on four ingress ports; the conveyor packs them per
destination into 128-byte chunks drawn from a shared pool and sends each sealed chunk as one
packet on one of two 512-bit egress ports. It is built in ASAP7 at 1.1 GHz as one top level,
`wragby_amc`, holding four copies of one hardened slice, `amc_slice`, with 86 SRAM macros in all.

![Placed top level](doc/images/wragby_amc_placed.png)

The top level placed in the 770.4 x 385.2 um die, with the four slices along the north edge, the address table in the east column and the staging macros at the east end of the south strip (placement run of commit `3ce9310`, before its clock tree).

## Targets and results

Figures come from commits `49c50b7` to `3ce9310`; each names its run (see `runs/`). Nothing is
signed off: no level has had a whole `signoff` run yet.

| target | limit | measured | run |
|---|---|---|---|
| Ingress throughput, sustained workload | 3,960 messages per 1,000 cycles | 4,000 | bench `workload` |
| Egress throughput, sustained workload | 1,980 flits per 1,000 cycles | 2,000 | bench `workload` |
| Seal-to-egress latency | 18 cycles | 17 worst (16 designed) | bench `latency` |
| Back-to-back appends to one destination | every cycle | every cycle, asserted | bench `backtoback` |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff --only coverage` |
| Mutants, all modules | 26 of 30 | 24 (slice), 25 (top) | `signoff --only mutants` |
| Mutants, control logic | 14 of 20 | 20 (slice), 18 (top) | `signoff --only mutants` |
| Slice utilization | 62% | 62.0% | slice placement, floorplan check |
| Slice setup at SS, placed, with scan and 5% OCV | WNS no worse than -45 ps | +5.1 ps | slice placement |
| Slice setup / hold at SS after the clock tree | 0 ps | +33.9 / +5.1 ps | slice clock tree |
| Slice router violations | 0 | 30 | slice detailed route |
| Top setup at SS, placed, after one repair pass | no worse than -45 ps | -25.8 ps | top placement |
| Top setup at SS after its clock tree | 0 ps | -199.2 ps | top clock tree (trial) |
| Slice clock taps at the top | 340 ps, within 20 ps | 351.1 to 352.0 ps | top clock tree (trial) |
| Insertion delay | 650 ps | slice 299 ps inside; top registers up to 714 ps | clock-tree check (trial) |
| Skew per slice / across the hierarchy | 60 / 120 ps | 60.6 ps (slice, SS) / not measured flat | clock-tree check (trial) |
| SLVT share | 28% | 15.1% (slice after its tree) | slice clock tree |
| Hold buffers | under 7% of cell area | 0.9% (slice), 5.9% (top, earlier die) | hold-buffer check at the clock tree |
| Cells | about 285,000 | 4 x 52,942 + 81,817 = 293,585 synthesized | first synthesis |
| Top cells | 72,000 (locked) | 81,817 synthesized, 104,766 placed | top synthesis and placement |

## What is closed and what is open

Closed: the specification, interface specification, design review table and protocol models;
the full RTL of both levels at `LANES` = 2; the testbench and reference model (all twelve runs
pass, with coverage at 100%); the slice placed at 62% in its grown outline and routed; the top
placed in the grown die within 5% of the period after one repair pass.

Open, each listed in `signoff/pending` where sign-off judges it:

- Mutants miss their bar at both levels (24 and 25 of 30). Three slice survivors sit in SEC-DED
  codeword 2, which the INJECT setting cannot reach; the others change only timing or are hidden
  by correction.
- The slice's detailed route leaves 30 router violations, 4 of them shorts, at the pin edges of
  the register files; extraction of the routed slice stops on the shorts, so the routed slice has
  no timing yet.
- The top after its trial clock tree misses setup by 199 ps. The tree builder leaves ungated
  registers about 120 ps ahead of gated ones, and the slice taps are 12 ps over their budget.
  The top is not routed and has no GDS.
- CI runs lock, design, bench, coverage and mutants at both levels and the slice's flow through
  detailed routing with its floorplan check. It does not yet run the top's flow, `signoff --early`
  or equivalence, none of which has been seen to pass from a clean checkout: the top's floorplan
  check needs a variant for three pin edges, and equivalence of the layout netlists gave no answer
  within its budget.
- No whole `signoff` run, flat timing at both corners, scan shift on routed netlists, IR drop or
  hand-off views from a routed top. RTL freeze is not declared.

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
| `make signoff` | a whole sign-off run of the slice, then of the top |
