Sign-off of the final layouts
=============================

This record covers a clean rebuild of both levels that showed which commit the final layouts of
record 10 belong to, the project's own checks on them, a last route step at the top for the flat view's
output hold, the hand-off views written from clean checkouts, and the whole sign-off run of the top.
Two layouts are named:

* run i4: the slice of commit ``13f296c`` and the top of commit ``3e2a398`` (record 10). A clean build
  of commit ``9286be8`` at eight threads gives the same files, and so do the commits after it up to
  ``83c79ee``, which change documents, ``make`` targets and one comment of the route ECO script (that
  step was run again and wrote the same database). The whole sign-off run of the top is of this layout.
* run i5: i4 with 15 pads on 13 outputs of the top (commit ``2ef00cf``); the slice is unchanged. The
  commits after it up to this record make no other layout.

A slice step that did not match its sign-off
--------------------------------------------

Commit ``3e2a398`` made the route ECO give every input endpoint within 10 ps of a hold miss at FF one
buffer. The script is shared by both levels, so the pass ran at the slice too, where it padded three
inputs. The slice's whole sign-off (record 10) had been run on the slice of ``13f296c``, before that
pass existed, and passed hold at the slice's inputs without it. The difference showed when the files of
two build folders were compared: the slice's GDS, LEF and Liberty views were those of ``13f296c``,
while its final database, netlist and SPEF had been rewritten by a later picture target that ran the
changed ECO step again. A clean build of ``3e2a398`` would therefore have given a slice that no sign-off
run had judged, and a top built on its views.

Commit ``9286be8`` runs the input pass only at a level that asks for it (``HOLD_TAKEBACK_PAD_INPUTS``,
set by the top). A clean clone of that commit, built with ``FLOW_THREADS=8`` (the count of runs i1 to
i4), gave these files, compared by checksum; for the GDS files the two time stamps of each library and
structure record were set to zero first, since the stream writer puts the time of writing there:

.. list-table::
   :header-rows: 1

   * - File
     - Compared with
     - Result
   * - slice ``6_final.def``, ``6_final.v``, ``6_final.spef``, ``amc_slice.lef``, Liberty SS, TT, FF
     - the clean build of ``13f296c`` (run i3)
     - equal
   * - slice ``6_final.gds``
     - the same
     - equal but for the time stamps
   * - top ``5_4_route_eco.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``, final DEF
     - run i4
     - equal
   * - top ``6_final.gds``
     - run i4
     - equal but for the time stamps

Commit ``90dabc3`` changes only ``make signoff``: it now builds both levels at eight threads, the count
that made these layouts (a layout repeats exactly only at the thread count that made it), and takes
``RELEASE=1`` to apply the release bars.

The own checks read the wires before the constraints
-----------------------------------------------------

The project's timing and clock checks read the SDC before the SPEF, so the port budgets' reference
register, which the SDC picks as the register nearest the mean clock arrival, was picked from
arrivals without wires. Sign-off's sessions read the SPEF first and again after the SDC. Commit
``98537d8`` does the same in ``checks/read_design.tcl``. On the final layouts the flat timing check
went from setup -4.4 ps at SS and hold -13.1 ps at FF to setup +4.1 ps (met) and hold -8.9 ps; the
clock figures did not change. The check's own self-test, which reads no wires, still fails on the
synthesized netlists as it must.

The project's own checks on the final layouts
---------------------------------------------

``make checks`` ran in the clean clone of ``90dabc3`` (run i4) and in a copy of it carried to run i5
(below). The figures are of i5; i4 differs only in the flat timing check (hold -8.9 ps at FF in both
modes, total -29.9 ps, failed) and in 15 fewer standard cells at the top. Every figure is at SS unless
named.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - SLVT share
     - 4.38% slice, 14.60% top, 7.79% chip (28% allowed)
     - pass
   * - Hold buffers, tree step / end
     - slice 0.86% / 1.66%, top 2.16% / 4.59% of cell area (7% allowed); the check counts the repair's
       hold buffers, not the 15 output pads (about 1.1 um2)
     - pass
   * - Slice clock (``check-clock-amc_slice``)
     - insertion 318.6 ps (check's 310), skew 61.0 ps (60); FF 222.3 and 49.6 ps; SRAM leads -4.4 to
       42.1 ps (0 to 60)
     - fail
   * - Top clock (``check-clock-wragby_amc``)
     - taps 333.7, 332.5, 347.6, 346.6 ps (340), spread 15.0 ps; skew 57.6 ps; FF taps 254.2 to
       266.7 ps
     - fail at SS, pass at FF
   * - Flat clock (``check-clock-flat``)
     - insertion 656.4 ps (650), skew across the hierarchy 76.0 ps SS and 70.6 ps FF (120), within each
       slice 61.0 ps (60)
     - fail
   * - Flat timing (``check-flat-timing``)
     - func: setup +4.1 / hold +24.0 ps at SS, setup +184.2 / hold +2.7 ps at FF; shift: +2,469.5 /
       +24.0 ps at SS, +2,662.9 / +2.7 ps at FF
     - pass
   * - Scan shift, routed netlists
     - 40 of 40 chains (longest 4,990 flops, 10,020 cycles)
     - pass
   * - No unknown control output after reset, RTL and netlists
     - 0 unknown cycles in 600
     - pass
   * - Floorplans
     - slice 61.9% utilization, top 71.3%, pins, macros, scan, layers
     - pass

Port timing in the project's sessions and in sign-off
-----------------------------------------------------

On the layout of run i4 the flat check's hold misses are on eleven outputs at FF (total -29.9 ps),
the worst ``scan_out[6]`` from ``g_egress[0].u_port.out_data_q[18]``. The same paths were timed at FF in func mode in three views of
the final layout:

.. list-table::
   :header-rows: 1

   * - View
     - Output budgets counted from
     - ``scan_out[6]`` hold (ps)
     - ``ingress3_data[38]`` hold (ps)
   * - Sign-off's top run (slack group; its timing sessions, one corner each)
     - ``g_egress[1].u_port.g_header[9].header_q[2]``, the register nearest its mean of 424.7 ps
     - +46.6
     - +2.4
   * - The project's top-only session, one corner, the check's reader and derates
     - ``u_engine.g_buffer[1].u_buffer.g_entry[2].data_q[56]`` (mean 409.6 ps)
     - +19.0
     - +11.4
   * - The project's flat check
     - ``u_slice0/u_input_fifo.g_row[1].stored_payload[275]``, near the mean over all 120,343 registers
     - -8.9
     - (met)
   * - OpenROAD's timer (which sign-off's sessions run), top only, one corner, the same libraries,
       final DEF, SPEF, SDC and derates as the project's top-only session
     - ``u_engine.g_buffer[2].u_buffer.g_entry[8].data_q[350]`` (mean 409.6 ps)
     - +46.1
     - +10.7

The flat view's reference lies later at FF than the top's, since the slices' registers, two thirds of
all, arrive later there than the top's own (the flow's session puts the flat mean 12.1 ps after the
top's at FF and 3.7 ps after it at SS). The flat check reads ``scan_out[6]`` 27.9 ps tighter than the
top-only session: its reference arrives 14.2 ps later (450.6 against 436.4 ps, late arrivals) and earns
13.7 ps less reconvergence credit (13.6 against 27.3 ps), since its clock path shares less with the
launching register's. Between the top-only session and sign-off the output differs by a further
27.6 ps. The last row shows where: on the same inputs, with the same mean arrival, the two timers pick
different reference registers and time the output's hold against them differently. OpenROAD's counts
from the reference register's early arrival (382.0 ps) with no reconvergence credit; the project's
timer counts from its late arrival (436.4 ps) less 27.3 ps of credit, and so reads the output 27.1 ps
tighter. The input reads alike in both (10.7 and 11.4 ps). Sign-off itself reads the input 8.3 ps
tighter still and puts the mean register arrival at FF 15.1 ps later (424.7 ps); its sessions
annotate wires of their own (its ``parasitics`` check), and that part was not examined further. The
project's flat check, which runs on the project's timer, is therefore stricter on outputs than sign-off
would be on the same view.

Three attempts at the flat hold miss were made:

1. The own checks read the wires before the SDC (``98537d8``, above): -13.1 to -8.9 ps.
2. A route ECO that moved each port path's slack in the flow's two-corner session by the offset
   between that session's reference register and each view's mean arrival (the flat mean from the
   slices' register counts and mean arrivals, written by their abstract step) found no port short of
   a 5 ps margin in either view, since the session's offsets (12.1 ps at FF) leave out the
   reconvergence and late-arrival terms above. It padded nothing and was not committed.
3. A fourth route step at the top (``f324641``, ``2ef00cf``) times the routed top flat at FF in each
   mode, as the flat check does, with the slice's own final netlist and wires, and pads each output
   that reads under 5 ps with BUFx2 cells in front of its port buffer until the pads have added the
   shortfall in the flow's own session, at most three, where setup at SS keeps 30 ps. On the layout
   of run i4 it listed 13 outputs in each mode (``scan_out[6]`` at -8.9 ps to ``scan_out[2]`` at
   +4.3 ps) and added 15 pads (two each on ``scan_out[6]`` and ``scan_out[5]``). This is run i5.

On run i5 the flat check passes in both modes: hold +2.7 ps at FF, now on a path from the strip into
slice 2 (``g_strip[2].u_strip.g_lane[0].lane_q[92]`` to ``u_slice2/g_input_lane[0].stored_payload[92]``),
with ``scan_out[4]`` at +5.4 ps; setup +4.1 ps at SS, as before. The flow's final slacks stay +8.1 ps
setup and +5.4 ps hold, with no router marker. Sign-off's whole run below is of run i4; run i5 adds
only the 15 pads and their nets.

Where the slice taps' time goes
-------------------------------

The clock checks fail as in record 10 (taps of slices 2 and 3 at 347.6 and 346.6 ps against 340 ps,
flat insertion 656.4 ps against 650 ps, skew within the slice 61.0 ps against 60 ps); the output pads
do not touch the clock. Stage by stage on i4 (late arrivals at SS, func mode, the project's one-corner
session on the final wires):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wire (um)
     - To slice 0 (ps)
     - To slice 3 (ps)
   * - pin and four trunk repeaters (BUFx12f, about 118 um apart)
     - 117 to 130 each
     - 157.8
     - 157.8
   * - split buffer (BUFx12f)
     - 126
     - 57.0
     - 57.4
   * - leg to the branch buffer (BUFx16f)
     - 184 and 195
     - 76.9
     - 90.4
   * - branch net to the slice tap (five loads)
     - 185 and 183
     - 41.2
     - 40.2
   * - tap buffer to the slice pin
     - 5
     - 0.8
     - 0.8
   * - at the slice pin
     -
     - 333.7
     - 346.6

Per micron of wire the unrepeated legs from the split buffers to the branch buffers (0.42 and
0.46 ps/um) cost about what the repeated trunk does (0.32 to 0.45 ps/um a stage), so the taps follow
the wire length from the south-west pin, about 880 um to each slice tap; slice 3's leg is 11 um longer
and 13.5 ps slower than slice 0's. The slices' own trees add 308.8 ps to the latest register in the
flat view. No further clock change was made here, since any change to the clock makes a new top layout
that the whole sign-off run below would not cover.

Sign-off groups on run i5
-------------------------

``signoff run signoff/wragby_amc.toml --only slack,electrical -j 2`` in the clean clone of ``93cacba``
(layout of run i5), with its own output folder::

   PASS  electrical   19 of 19 items passed, 1521 s
   PASS  slack        36 of 36 items passed, 1524 s
   figures: period_ns=0.909 setup_slack_ns=0.016959 hold_slack_ns=0.00123

Setup +17.0 ps at SS (``ingress1_data[38]`` to ``g_ingress[1].u_port.head_q[38]``) and hold +1.2 ps
at FF, as on i4; the worst output hold at FF is now +58.1 ps (``scan_out[4]``, was +46.6 ps on
``scan_out[6]``); worst slew 310.8 ps at SS against 320 ps. The other groups were not run on i5.

Hand-off from a clean checkout
------------------------------

``make handoff`` ran in the clean clone of ``90dabc3`` on the layouts of run i4 and took 72 s of wall
time (the views written with four threads), and again in the clean clone of ``93cacba`` on those of
run i5, where it took 70 s. Each time it wrote the 17 files of record 11, and the view check passed at
both levels; on i5::

   check_views: build/flow/amc_slice/amc_slice_final.def: amc_slice, die 162.054 x 272.160 um, 1113 pins
   PASS check_views amc_slice: 1113 pins, 3 Liberty views
   check_views: build/flow/wragby_amc/wragby_amc_final.def: wragby_amc, die 770.418 x 385.290 um, 2337 pins
   PASS check_views wragby_amc: 2337 pins, 3 Liberty views
   handoff_manifest: 17 files of commit 93cacba in build/handoff/MANIFEST.tsv

On i5 the top's GDS is 400,495,562 bytes, its LEF 426,454, its Liberty views 5,866,247 (SS),
5,765,736 (TT) and 5,756,206 (FF) bytes, its netlist 17,841,209 and its SPEF 374,689,969; the slice's
files are those of record 11. ``make integration-table`` on both layouts gave the tables of
``doc/integration.rst`` unchanged but for the commit they name.

Run i5 from a clean checkout
----------------------------

A clean clone of ``2ef00cf`` built at eight threads gave the same slice files as run i4 and the same
top files as the copy of i4 that the flat hold step was first run on (``5_5_hold_takeback.odb``,
``5_6_flat_hold.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef`` and the final DEF by checksum,
the GDS but for its time stamps). The project's checks above were run on that copy. The later commits
up to this record change documents, pictures and ``make`` targets that make no layout, except
``0bf02d8`` and ``10914f1``, which move the opening and the routing tail that the two route ECO steps
shared into ``flow/common/eco_route.tcl``: the top rebuilt with them, and both steps rerun, gave
byte-identical ``5_5_hold_takeback.odb``, ``5_6_flat_hold.odb`` and final files.

Whole sign-off run of the top
-----------------------------

``signoff run signoff/wragby_amc.toml --record -j 10`` ran on run i4 in a clean clone of ``b8ac42b``
(whose build held the layouts of i4, the same files as the clean build of ``9286be8``), with the slice's
whole run of record 10 beside it for ``levels``. It took 3 h 44 min and ended in **SIGNOFF PASS**
(28 checks passed; lock, frozen, antenna, rebuilt, faults and record not applicable; the lock is
compared only inside the project's workspace). The excerpt is in ``runs/signoff-excerpts.rst``; the
figures went to ``runs/signoff.csv``. The main figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, worst, SS func
     - +17.0 ps, ``ingress1_data[38]`` to ``g_ingress[1].u_port.head_q[38]``
   * - Hold, worst, FF func and shift
     - +1.2 ps, ``g_strip[1].u_strip.flit_data_q[340]`` to ``u_engine.g_buffer[1]...data_q[340]``
   * - Port skew at FF (45.5 ps allowed)
     - 31.4 ps, ``g_ingress[3].u_port.head_q[258]`` at 456.0 ps against the mean 424.7 ps; 0 of 4,560
       port registers over (48.2 ps on the layout of record 07)
   * - Clock slew at TT (60 ps allowed)
     - 42.6 ps
   * - Signal slew at SS (320 ps allowed)
     - 310.8 ps
   * - Static drop (2% allowed)
     - 1.15% on VDD, 1.06% on VSS, both at the middle of slice 2
   * - Power on the workload at TT
     - 516.1 mW
   * - DRC, LVS, routing, antenna
     - pass (DRC on 609 of 3,042 windows; LVS traces metal to the cells' pins, the kit has no deck;
       the kit has no antenna rules)
   * - Gate-level simulation, equivalence, mutants, coverage
     - pass (equivalence with ``scan_en`` = 0; mutants 30 of 30)

With the slice's whole run of the same slice (SIGNOFF PASS, record 10), both levels of run i4 are
signed off. Run i5, which the later commits build, adds the 15 output pads; sign-off's slack and
electrical groups pass on it (above), and the other checks were not run on it.

