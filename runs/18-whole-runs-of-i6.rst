Whole runs of i6 and the slice's clock by place
===============================================

Layout i6 (record 17) is built by commit ``baf379b``; the commits after it up to ``f13d27e`` change
documents and the pending list only, and CI rebuilt the same final DEFs from ``88c07f1``. The top's
``levels`` check needs a whole run of the slice that judged the very GDS file that the top reads, so
the slice's whole run of this record was made in one checkout of ``f13d27e`` whose build held one
copy of i6 (slice GDS MD5 ``28237dbf``, slice DEF ``c04dfba3``, top DEF ``36ade05d``), and the top's
whole run followed on the same build, with the probes of this record beside it.

Whole sign-off of the slice
---------------------------

``signoff run signoff/amc_slice.toml --record -j 8``, 36 min: ``SIGNOFF OPEN``, open on the mutants bar
alone; 27 checks passed (setup +46.8 ps at SS, hold +5.6 ps at FF, static drop within 1% on both
rails, 107.2 mW). The record step wrote the same 16 figures as the run of i1, so
``runs/signoff.csv`` did not change. The lines are in the sign-off excerpts (section Whole run of
the slice of run i6).

Mutants
~~~~~~~

The draw is that of record 15; the five survivors, with sign-off's own description of each:

* 2, ``syndrome[5]`` stuck at 0 in the decoder's compare for data bit 13 of one reader word: it adds
  a correction only for syndrome 0x69, a double error, whose 64 payload bits the interface
  specification (section Errors and error injection) leaves undefined. A bench check on those bits
  would hold the design to more than its specification.
* 5, bit 0 of ``prefetch_held + refill_pending`` stuck at 0 in the allocator: the sum is compared
  with 2 only, and 1 becomes 0 or 3 becomes 2, so the compare never changes (record 10).
* 19, the reset of the append unit's ``a1_valid`` lost: lanes are idle while ``init_active`` is high,
  so the one stale operation of the first reset cycle reaches only units that are still in reset.
* 20, ``init_active`` stuck at 0 in one macro's sweep request: the sweep's forced idle then rises
  during initialisation and holds A0 idle in the first cycle after it. ``append_hold`` is registered
  from ``init_active`` or the input buffer's level, so it falls one cycle after initialisation at the
  earliest, and the slice's port
  contract (a row only four cycles after a low hold) brings the first row in the fifth cycle at the
  earliest; the idle cycle has passed by then.
* 28, the seal's state write kept when a lane of the same cycle writes the same destination: the
  lane's state then waits one cycle in the deferred write, which forwarding covers, and the macro
  takes no new seal in that cycle. The sweep raises the next request of that macro no earlier than
  four cycles after a dispatch (read, capture, judge, request), and the second half of a word waits
  one more cycle for its dispatch, within the patience of 4 cycles before a seal forces idle cycles.
  The data never change; a ready or a valid changes only where lane reads, a full descriptor queue or
  lanes on two destinations hold that second seal for two more cycles in the same few cycles, which
  no bench run produced.

No bench run catches any of the five, and no test was written for them in this round: 2 would test
undefined bits, and 5, 19, 20 and 28 change no output under the block's and the slice's port
contracts, by the reasoning above (not a proof; sign-off's own equivalence analysis left them
undecided after its time limit). The catch stays 25 of 30 against 26, one fewer than release 1.0's
26 on the draw over the RTL before the seal slot; the pending row says so.

Whole sign-off of the top
-------------------------

``signoff run signoff/wragby_amc.toml --record -j 8`` on the same build, 3 h 52 min:
``SIGNOFF OPEN``, open on ``levels`` alone (the slice's run says OPEN on the same GDS file); 28 checks
passed. On the mended design, h1's whole run of the top ended in FAIL and i1's was stopped; this is
the first that fails no check. The slice probes and two top probes (j1 and t1) of the sections below
were built beside it, at four threads, with the out-of-memory killer pointed at them first.

* Timing: setup +5.4 ps at SS, hold +7.6 ps at FF, both modes, by the slice's views (not flat).
* Port skew (``clocks``): 19.2 / 17.4 / 16.7 ps at SS / TT / FF against 45.5 ps, none of the 4,560
  port registers over (h1 failed at 65.4 / 68.6 / 70.9 ps).
* Slew (``electrical``): worst 287.6 ps at SS against 320 ps, no pin over (h1: 175 pins, 412.8 ps).
* Static drop: 1.18% on VDD and 1.08% on VSS against 2%; drc, lvs, routing and equivalence pass.
* Mutants at the top: 29 of 30, control logic 18 of 20.
* Power: 524.1 mW, in which each slice counts with the 107.2 mW of its own run, since the slice's run
  now judged the same GDS (h1's record, 96.4 mW, was the top's own cells alone).

``runs/signoff.csv`` holds these figures; the lines are in the sign-off excerpts (section Whole run of
the top of run i6).

Staging write margin on i6
--------------------------

The plan (section Timing budgets) asks 25 ps of setup slack at SS at the egress staging writes. A
session of the top's flow on i6's final database and parasitics (both corners loaded, as in the
flow's final report) read the worst setup slack over the input pins of each staging macro: +9.9 ps at
egress port 1 (``u_staging_low`` chip enable ``ce_in``) and +52.8 ps at port 0 (``u_staging_low``
write data). Port 1's figure is the path that the project's flat check reads at -7.8 ps
(``check-flat-timing``), which counts the port budget of ``egress1_ready`` from another reference;
sign-off's slack check reads the block's worst setup at +5.4 ps. An estimate, since the SRAM views are
typical only.

Top trunk: estimate and routes
------------------------------

i6's slice taps read 344.3 to 353.7 ps at SS routed, against the plan's window of 315 to 330 ps, where
the balance step had set them on placement estimates (M5's resistance for clock wires). A session of
the top's flow on i6's final database read the arrival at each trunk cell's output at SS, once on the
final parasitics and once on the placement estimates of the tree step:

.. list-table::
   :header-rows: 1

   * - Trunk cell output
     - Routed (ps)
     - Estimate (ps)
     - Routed wire of the net it drives
   * - ``clock_trunk_buffer_0`` to ``_3`` (about 120 um apart)
     - 23.3, 61.1, 109.7, 153.5
     - 26.3, 60.0, 95.4, 131.1
     - 117 to 143 um, on M6 and M7
   * - ``clock_split_buffer_0`` / ``_1``
     - 219.0 / 219.5
     - 170.4 / 170.4
     - 206 / 180 um, mostly M6
   * - ``clock_branch_buffer_0`` / ``_1``
     - 310.1 / 304.1
     - 224.1 / 223.2
     - 188 / 179 um, mostly M6
   * - ``clock_slice_tap_0`` to ``_3``
     - 353.2, 349.3, 347.1, 343.7
     - 256.5, 254.6, 253.5, 253.3
     - 5 um

The estimate is 97 ps short at the taps, and 74 ps of that lies in the three stages from the last
trunk buffer to the taps, whose wires run 143 to 206 um (routed 65, 91 and 43 ps a stage, estimated
39, 54 and 32 ps). The
same session with the extraction rules loaded into the estimator read the taps 10 ps earlier still
(239.4 to 243.2 ps), so the estimate's resistance per micron is not the cause. The final parasitics
of ``clock_split_0``, the leg from the split buffer to branch 0 (172 um apart), give 205.6 um of
wire, 2.9 kOhm and 38.3 fF, of which 15.4 fF is coupling: half of that RC alone is 56 ps, and a
wire's own delay grows with the square of its length, so the detours and the coupling that the
placement estimate does not see weigh most on the long stages. The repeater spacing that the
trunk's comment records (every 118 um best) was chosen on the estimates, so probe t1 tried
shorter stages.

Probe t1 built i6's top again from the floorplan at four threads with a trunk repeater every 90 um
(120 before) and a repeater in the middle of each leg (``runs/probes/top-trunk-t1.patch``), on i6's
slice, to the GDS. Each leg then routes as two wires of 86 to 91 um, but the taps gain little:

.. list-table::
   :header-rows: 1

   * - Routed arrival at SS (ps)
     - i6
     - t1
   * - split buffers
     - 219.0 / 219.5
     - 220.8 / 220.6
   * - branch buffers
     - 310.1 / 304.1
     - 297.8 / 302.4
   * - slice taps
     - 343.7 to 353.2
     - 337.7 to 344.2
   * - the top's latest register (650 ps)
     - 654.5
     - 650.5

The shorter trunk stages are no quicker from the pin to the split (about 33 ps for every 80 um), and
the branch stage, one BUFx16f driving some 180 um of wire to two slice taps and their tee buffers,
still takes 43 to 46 ps. The balance step's target rose from 542.2 to 574.0 ps, since its estimate
counts the added repeaters' delay and not the wires' gain. Final setup +6.8 ps and hold +10.0 ps in the
flow. The project's clock check reads t1's taps at the slice clock pins at 338.3 to 344.7 ps (i6:
344.3 to 353.7 ps), still 8 to 15 ps over the window, so t1 is not taken; a mend needs a quicker
distribution from the pin (fewer, stronger stages on the upper layers), which was not tried.

Slice clock by place
--------------------

The slice's insertion (344.7 ps at SS against its budget of 306 ps), its SRAM lead (down to -0.5 ps
at SS and -5.7 ps at FF against 0 to 60 ps) and the flat insertion above it are open since h1. These
probes looked for the cause on i6's slice and tried mends for the next layout; none of them is part of
the build, and no figure of this section is a sign-off figure.

Cause
~~~~~

On i6's routed slice the latest register (344.7 ps at SS) is one of bank 0's write entry 1; its gate
drives 296 registers that placement spread over 66 x 186 um, and the tree below the gate takes three
levels of long wires (about 100 ps at SS). The twelve gates of the input buffer's rows drive 535
registers each over about 135 x 175 um, the two codeword gates 288 each over up to 104 x 162 um, and
the gates stand up to 107 um from the centre of their registers (measured on the placed slice, before
the tree). The tree builder balances every other branch to the latest of these, adding delay cells
ahead of the gates that stand near the pin.

Probes on the placed slice
~~~~~~~~~~~~~~~~~~~~~~~~~~

A script ran the slice's trunk hook and the tree builder on i6's placed database and read the latest
register arrival at SS with the placement's wire estimates (19 s a run, no repair after the tree; the
flow's own tree step read 321.4 ps on the same layout with the project's clock check):

.. list-table::
   :header-rows: 1

   * - Probe
     - Latest arrival, SS (ps)
   * - i6's trunk and tree settings
     - 319.9
   * - leaves at 65 or 75 ps of slew, where they aim at 55
     - 322.0, 320.9
   * - a non-default rule on every level of the tree
     - 319.9
   * - BUFx16f and BUFx24 among the tree's cells
     - 317.2
   * - the tree builder's own copies of clock gates (53 copies)
     - 322.7
   * - one copy of each widely spread gate for every 80 of its registers, split by place
       (192 copies of 50 gates)
     - 288.1
   * - the same, and the ungated registers on taps of 400 or 150 registers by place
     - 297.2, 294.2

The settings of the tree builder move the latest register by 3 ps at most; copies of the gates move
it by 32 ps. Taps by place for the ungated registers gain nothing.

With the copies, the SRAM clock pins came within -7.1 to 7.4 ps of their registers at SS (the
project's clock check on the probe's database, placement estimates), since the tree builder balances
them to the registers and their one tap drives a branch across the slice. Asking the tree builder for
a lead on those pins (a latency of -10 or -20 ps set on them, which it builds as skew and then
removes) and giving the SRAMs taps by place read:

.. list-table::
   :header-rows: 1

   * - SRAM taps, lead asked
     - Insertion SS (ps)
     - Skew SS (ps)
     - SRAM lead SS / FF (ps)
   * - one tap, none
     - 281.2
     - 29.6
     - -7.1 to 7.4 / -9.3 to 2.8
   * - one tap, 20 ps
     - 315.7
     - 52.8
     - 16.7 to 37.8 / 1.0 to 20.0
   * - four taps, none
     - 282.0
     - 41.6
     - 3.1 to 26.6 / -1.2 to 10.8
   * - four taps, 10 ps
     - 290.4
     - 47.0
     - 9.2 to 30.3 / 4.6 to 17.6
   * - four taps, 20 ps
     - 319.5
     - 52.1
     - 20.0 to 37.4 / 6.7 to 20.6
   * - six taps, 10 ps
     - 315.1
     - 43.3
     - 6.9 to 26.5 / 6.1 to 14.7
   * - eight taps, none
     - 277.1
     - 40.4
     - -5.5 to 25.6 / -3.6 to 11.3
   * - eight taps, 20 ps
     - 290.5
     - 64.4
     - 18.8 to 42.3 / 8.5 to 26.0

A lead asked of the tree builder can take the whole tree 30 ps later, and its answer moves by 20 ps
or more between neighbouring settings; four taps with 10 ps asked was the one setting that read both
leads above 0 and the insertion under 300 ps.

Flow probes
~~~~~~~~~~~

The slice's flow from the floorplan on, from i6's synthesis, at four threads, with the gate copies in
a hook before the placement repair (so that the repair buffers the longer enable nets) and the SRAM
taps in the trunk hook. The figures after the tree are the flow's timing and the project's clock check
with placement estimates; the final ones are the flow's final timing and the project's clock check on
the flow's final parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - i6
     - k1: copies
     - k2: copies, four SRAM taps, 10 ps lead
     - k3: as k2, 18 ps lead
   * - After the tree: setup / hold (ps)
     - +22.1 / +4.5
     - +39.8 / +5.7
     - not read
     - not read
   * - After the tree: insertion SS, skew SS (ps)
     - 321.4, 53.8
     - 278.4, 45.2
     - 282.2, 48.0
     - not read
   * - After the tree: SRAM lead SS / FF (ps)
     - 6.8 to 30.6 / 0.7 to 15.9
     - -1.9 to 32.0 / 2.7 to 22.1
     - 9.8 to 33.3 / 2.8 to 14.9
     - not read
   * - Final setup / hold (ps)
     - +40.9 / +8.0
     - not run
     - +53.2 / +10.6
     - +52.7 / +10.6
   * - Final hold buffers
     - 2.9%
     - not run
     - 1.8%
     - 2.1%
   * - Final insertion SS (306) / FF (ps)
     - 344.7 / 239.8
     - not run
     - 304.7 / 211.0
     - 341.7 / 238.4
   * - Final skew SS / FF (60)
     - 52.1 / 47.5
     - not run
     - 53.5 / 41.6
     - 39.8 / 39.1
   * - Final SRAM lead SS / FF (0 to 60)
     - -0.5 to 23.0 / -5.7 to 11.4
     - not run
     - 2.0 to 35.1 / -3.3 to 21.2
     - 6.2 to 25.9 / -10.3 to 21.2

k2 meets the slice's insertion budget (304.7 ps, the figure before h1 was 313.9 ps) and its skew
limit, gains 12 ps of setup and needs fewer hold cells, and misses the SRAM lead at FF by 3.3 ps at
three pins (bank 1's check macro, allocator descriptor macros 2 and 3), where the routed slice reads
6 to 8 ps less lead than the tree step. k3 asked 18 ps of lead to cover that, and the tree builder
answered with a tree 37 ps later and a worse lead at FF, as in the probes above.

``runs/probes/slice-clock-by-place.patch`` is k2's change to the flow (``git diff`` of the probe's
checkout, written by it and committed unchanged; its comments were reworded after the run): the hook
``flow/amc_slice/clock_gate_copies.tcl`` and ``flow/amc_slice/pre_resize.tcl``, the SRAM taps and
lead in ``flow/amc_slice/clock_trunk.tcl``, and ``flow/amc_slice/config.mk``. It applies with
``git apply`` to ``f13d27e``, and a second build of the slice from it as committed, at four threads,
gave k2's final DEF again (MD5 ``848499af``).
It is not part of the build or of CI: the slice's views change with it, so it lands only with a new
layout of both levels, a CI run and whole runs of both levels.

The top on k2's slice
~~~~~~~~~~~~~~~~~~~~~

Probe j1: the top's flow of ``f13d27e`` on k2's slice and its views, from synthesis to the tree step,
at four threads (k2's slice view gives a clock path of 282 to 307 ps at SS, against 320 to 344 ps for
i6's). The tree step read setup -59.9 ps at SS (TNS -2,957 ps; i6: +17.0 ps), worst from
``egress1_ready`` into the enable of a copy of egress port 1's skid gate, and hold +9.6 ps. The
balance step kept its target (542.1 ps; i6 542.2 ps), but its latest group was now strip 0's flit
gate at 596.7 ps, where i6's was slice 0's tap at the target. The project's clock check with placement
estimates read the slice taps at 226.8 to 227.9 ps at SS, as on i6 at the same step (225.6 to 227.8
ps, where i6's routed taps read 344.3 to 353.7 ps: the trunk's placement estimate is about 120 ps
short of its routes), and the top's own registers at up to 554.5 ps (i6: 509.4 ps). The top was
synthesized again for the new slice view, so the late flit gate group and the egress miss may come
from the new netlist's placement as much as from the view; that was not separated. k2's slice cannot
land on the top as it stands: the strip's flit gate and the egress port inputs have to be settled in
the same layout. The probe was not routed.

CI
--

``.ci/run`` on a clean clone of ``03d24c0`` with an empty home folder passed 13 of 13 steps in 71 min
at four threads; its final DEFs equal i6's (slice ``c04dfba3``, top ``36ade05d``).

Not checked, and weaknesses found
---------------------------------

* The top was built on k2's slice only to the tree step (probe j1), so the routed top, the flat
  insertion and the flat timing with k2 are not known; sign-off ran on no probe.
* Gate copies change the netlist's clock gates (192 more). The top's 8 copies of i6 passed the
  equivalence check, sign-off's ``equiv``, ``rtl``, ``structure`` and ``crossings``; k2's copies
  were not put to any of them.
* k2 still misses the SRAM lead at FF (-3.3 ps); the lead that the tree builder builds is not stable
  against its setting, so the next mend should move the three late pins by a scripted step after
  routing rather than ask the tree builder for more.
* k2's patch writes again what the flow has: its k-means proc repeats ``clusters`` of the slice's
  trunk hook, and its gate copies repeat the copy block of the top's ``clock_gates.tcl``. It also
  keeps two override variables (``GATE_GROUP``, ``GATE_SPREAD``) that nothing sets and a loop over
  one kind (``foreach kind {register}``). The patch is kept as run, since it rebuilds k2 exactly; the
  layout that takes it should share one cluster proc and one gate-copy proc in ``flow/common`` for
  both levels.
* The SRAM lead in k2 is asked of the tree builder by a latency set inside the trunk hook, a
  constraint in a layout script whose answer moves with its setting (k3); the lead belongs in the
  trunk's structure, with the SRAM taps fed from an earlier point than the registers' taps.
* The slice's and the top's flow settings pass the tree builder's own options for skew and slew (and
  k2's for a pin's latency) in their configuration, not only OpenROAD's; they belong with the tool's
  other options (tools/).
* The slice's share of SLVT cells (9.2% of cells on i6, 5.5% on h1) was examined by stage on i6: 5,271
  cells after placement, 3,213 after the tree step's repair (1,342 of them the tree's own buffers,
  which the flow takes from SLVT), and 6,523 after the global route's repair, which adds 3,310; the
  rise from h1 was not traced further.
