Sign-off parasitics
===================

Layout g2 (record 15) missed hold at sign-off by 3.0 ps on one path of the top, and the slice that
``39c4a39`` builds by 0.8 ps on one SRAM write-data pin, where the flow read both above +6 ps. Run
h1 ends the route of each level with a hold repair read on sign-off's own parasitics. The RTL and
the constraints are those of ``39c4a39``; only the flow's last route step is new. Timing figures
are at SS in ``func`` unless named.

The hold step on sign-off's parasitics
--------------------------------------

Sign-off extracts the routed layout with its own settings and reads some long clock wires later
than the flow's extraction (record 15, section The top's hold at sign-off). The flow cannot read
that difference from its own files, so a new last step of the route (``5_7_signoff_hold``, commits
``17e4058`` and ``cf36964``) asks sign-off for it:

1. the route's database so far is written as DEF (``LEVEL_prehold.def``), which each level's sign-off
   configuration names when its variable ``layout`` is ``prehold``;
2. ``signoff run --only parasitics -D layout=prehold`` extracts it and times it; this takes 5 min at
   the slice and 22 min at the top, almost all of it in the timing sessions, so it has a stamp of its
   own (``289dacc``);
3. ``flow/common/signoff_hold.tcl`` loads the same database, reads sign-off's SS and FF SPEF at the
   slow and fast corners in place of the flow's own, repairs every hold endpoint under 3 ps while
   setup keeps its slack, and routes the new cells' nets again.

On the slice the step read exactly what sign-off's slack check had read on the same layout: hold
-0.8 ps at FF at ``u_append.g_state[0].u_state.u_macro/wdata_in[25]``. It inserted 370 hold
buffers and resized 27 cells (0.1% of the area) and left +9.2 ps; sign-off then read +9.2 ps too.

On the first top of this run the step read +2.6 ps as its worst hold at FF, while sign-off's timing
of the same layout read -4.1 ps at ``ingress3_valid`` into ``g_ingress[3].u_port.head_valid_q``.
That path starts at an input port. Sign-off sets the port budgets of its configuration against the
register nearest the mean clock arrival, which it picks in a session of one corner; the flow's
session loads both corners and picks another register, so at FF the budgets count from different
clock arrivals. At the top, the step now sets each minimum port delay as sign-off's FF session of
``func`` wrote it (``2cacd93``, only where ``LEVEL_SIGNOFF_HOLD_PORTS`` is set). The slice's inputs
met hold at sign-off without this, and its step runs as before: the slice built again at ``289dacc``
has the same final DEF as the one at ``17e4058`` (MD5 ``3430de28``).

Run h1
------

Both levels were built from synthesis at eight threads in the main checkout, the slice at
``17e4058`` and again, unchanged, at ``289dacc``, and the top at ``289dacc``. The top's final setup
in the flow's own timing is -1.7 ps, on ``ingress3_data[207]`` into
``g_ingress[3].u_port.skid_q[207]``: the hold step padded that input's minimum path against
sign-off's FF budget, and the flow counts its maximum budget from another register than sign-off
does. Sign-off's slack check of this layout passes at SS in both modes. The flow gate takes the
figure from the project's own row ``flow:wragby_amc:final``, and the top's setup of -5.5 ps after
the tree in CI's four-thread build from ``flow:wragby_amc:cts`` (commit ``29d9651`` gave the gate
these keys).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Synthesized cells
     - 56,781
     - 86,806
   * - Flow final setup / hold (ps)
     - +31.2 / +9.4
     - -1.7 / +9.6
   * - Sign-off hold step: worst hold at FF before / after, on sign-off's parasitics (ps)
     - -0.8 / +9.2
     - -4.2 / +9.4
   * - Hold buffers and resized cells of that step
     - 370 and 27
     - 602 and 37

Continuous integration
----------------------

``.ci/run`` with an empty home folder, on a clean clone of ``29d9651`` (the flow of ``289dacc`` and
the gate's new keys), passed 13 of 13 steps in 88 min 50 s at four threads, 36 min more than before,
almost all of it in the two parasitics checks. Its final DEF of each level equals that of h1 built
at eight threads (MD5 ``3430de28`` for the slice, ``23764a64`` for the top). Its gate read the top's
setup at -5.5 ps after the tree and -1.7 ps at the final step, both under the pending row
``wragby_amc:slack`` of that commit; the rows ``flow:wragby_amc:cts`` and ``flow:wragby_amc:final``
that replace it (``094d717``) pass the same reports through ``scripts/flow_gate.py``. A second run on
``85b12ed``, with those rows, passed 13 of 13 in 87 min 7 s with the same DEFs; the commits after it
change documents and the pending list only.

The project's checks of h1
--------------------------

``make checks`` on the layouts of h1 in the main checkout (9 min 47 s). Every check passed but the
three clock checks:

.. list-table::
   :header-rows: 1

   * - Check
     - g2
     - h1
   * - Slice insertion at SS (306 ps)
     - 318.2 ps
     - 344.7 ps, at a write entry of bank 3
   * - Skew within a slice at SS (60 ps)
     - 54.9 ps
     - 75.8 ps (58.9 ps at FF)
   * - Slice SRAM clock lead (0 to 60 ps)
     - 0.5 to 29.6 ps
     - -11.7 to 38.8 ps, 9 of 48 pins under 0, all at the descriptor queues
   * - Slice taps at the top, SS (315 to 330 ps)
     - 327.3 to 341.5 ps
     - 337.3 to 345.2 ps, spread 7.9 ps
   * - Flat insertion at SS (650 ps)
     - 653.8 ps
     - 684.2 ps
   * - Skew across the hierarchy (120 ps)
     - 90.0 ps
     - 110.0 ps
   * - Flat timing, func: setup at SS / hold at FF
     - +11.8 / +10.0 ps
     - +14.9 / +9.4 ps
   * - Hold buffers after the tree / at the end (7%)
     - slice 1.02 / 1.86%, top 2.15 / 7.36%
     - slice 1.17 / 2.43%, top 2.34 / 5.10%
   * - SLVT share (28%)
     - 6.1% slice, 14.4% top, 9.0% chip
     - 5.5% slice, 15.3% top, 8.7% chip

The hold step moved, resized or added no clock cell at either level (each level's DEF before and
after the step were compared cell by cell), so the slice's tree is that of ``39c4a39``. Between g2
and h1 the slice's inputs changed in ``2982740`` (the flush delay, a few gates) and ``39c4a39`` (a
limit of 64 loads on every net, the tree's nets among them). A probe build of the slice at
``094d717`` without that limit, and without the hold step, at eight threads, read an insertion of
322.7 ps (22 ps less), a skew of 74.1 ps and SRAM leads down to -7.6 ps at SS (8 of 48 pins under 0
at FF): the limit costs insertion, and the skew and SRAM lead came with the layout of ``2982740``'s
RTL. The next layout should hold only the scan enable tree to 64 loads. The worst clock slew in the
slice is 133 ps at the input of one of the leaf copies that the global-route step adds for bank 3's
write entries, whose registers are the latest.

The top's hold buffers end at 5.10%: the hold take-back removed 1,322 of them, and the step on
sign-off's parasitics added 602.

Sign-off of the slice
---------------------

``signoff run signoff/amc_slice.toml --record -j 7`` ran on the slice of ``bca7de6`` (the layout of
``17e4058``, copied into a worktree inside the project's workspace, so that the lock check
compared the limits) in 37 min. It ended in SIGNOFF FAIL on one item, with the mutants check open:

* ``ir``: the static drop on VSS is 1.06% (7.42 mV) against 1%, and 0.93% on VDD, both at
  ``clkbuf_0_clock_register`` (105.1, 56.7 um), the root buffer of the slice's register tree. The
  tree builder put it at the west end of a row segment that starts 2 um east of state macro 3 and
  lies under the check macro of bank 2. The core's M5 straps stand 5.4 um apart; the one that would
  fall over that end lies inside the macro grid's 2 um halo and is cut, so the segment's M1 and M2
  rails are fed from the strap 4.3 um to the east alone. Elsewhere the drop stays under 4.3 mV. The
  slice of g1 passed this check with the same floorplan and grid, with no such buffer at a row end.
  The next slice layout should put a strap pair over each row end beside a macro; it is listed in
  ``signoff/pending``.
* ``mutants`` (open, as listed): 25 of 30 against 26, the survivors of record 15.
* Every other check passed: setup +25.3 ps at SS, hold +9.2 ps at FF, 0 router violations, the
  layout netlist proved equal to the synthesized one and, but for 640 compare points taken over
  20,000 random cycles, to the RTL, power 106.9 mW at TT on the workload.

Its figures went to ``runs/signoff.csv``.

Sign-off of the top
-------------------

``signoff run signoff/wragby_amc.toml --record -j 10`` ran on the top of ``50f76dd`` (the layouts of
``289dacc``, copied into a worktree inside the project's workspace) from 08:13, and ended after 4 h
9 min in ``SIGNOFF FAIL (failed: clocks, electrical, levels)``. Its audits at SS run single-threaded
over every port twice; the first pass took 2 h 16 min in ``func`` (about 6 s a port on the ingress
inputs). The timing-constraint and clock groups reported: PASS exceptions; FAIL clocks; PASS
constrained; PASS sdc. ``clocks`` fails on port skew: 65.4 ps at SS against 45.5 ps, 280 of 4,560
port registers over, the latest ``g_ingress[3].u_port.head_q[199]`` at 664.3 ps against a mean of
598.9 ps. ``levels`` fails since no run of the slice's own judged the slice GDS that the top read:
the slice's run judged a copy of its first build's GDS, and the top read the rebuild's, whose DEF is
the same; whether the two GDS files differ only in time stamps was not checked. Both stand in
``signoff/pending``.

* ``slack`` passes in both modes at every corner: the hold step's reading of sign-off's parasitics
  and port budgets holds. Setup at SS in ``func`` is +28.0 ps (``ingress1_data[210]`` into its head
  register), hold at FF +9.4 ps (between two registers of one egress buffer entry).
* ``electrical`` fails on slew: 175 pins over the 320 ps limit at SS (82 at TT, 48 at FF) in both
  modes, each a slice output of ``flit_data`` bits 137 and 387 to 422 or the top buffer that it
  drives, the worst ``u_slice3/flit_data[406]`` at 412.8 ps. These outputs are driven inside the
  slice by a ``BUFx3`` output buffer about 167 um from the pin edge, next to their registers, and the
  slice's view gives such a pin 340 ps of transition at SS at its least load, with 38.0 fF of wire
  on the pin (bit 406; the view of g2 gave 135 ps with 23.8 fF). The slice's own sign-off reads every
  port within the limit. The top's side of each net is short: a buffer stands 4 um below the slice's
  edge. The output buffers should stand at their pins, which is a change of the slice's layout; the
  miss is listed in ``signoff/pending``, added after the run started, so the run itself reads it as a
  failure.
* Every other check passed: lock, size, design, structure, placement,
  bench, coverage, crossings, equiv, rtl, grid, parasitics, macros, corners, power, lvs, gatesim,
  mutants (29 of 30 caught, control logic 18 of 20, the same survivors as on g2), ir (with the
  slices' own power from their views), routing and drc. lvs traced the GDS's metal to the cells'
  pins, as on every ASAP7 run (the kit has no LVS deck).

Its figures went to ``runs/signoff.csv``.

Not checked, and weaknesses found
---------------------------------

* The hold step repairs what sign-off's extraction shows on the layout before the step. The nets
  that it routes again are extracted by sign-off only in the sign-off run itself, so a few ps can
  move there; the step keeps 3 ps for that.
* On the slice the repair went on for six more passes after the worst endpoint had reached +9.2 ps,
  and inserted most of its 370 buffers then; which endpoints those passes served was not examined.
* ``make sim`` passed its 24 runs at ``475d334``; sign-off's bench check passed in both whole runs.
* At the top, the step sets the minimum port delays as sign-off's FF session wrote them, and checks
  only that each is read; the maximum delays, and the budgets at SS, stay as the flow's session
  counts them.
* The parasitics check times the layout in six sessions as well as extracting it. Continuous
  integration runs it at both levels, which adds about half an hour.
* The slice's static drop is over its limit at one row end (above). The trunk legs of the top stay
  172 um long, one buffer each; the step mends the hold that sign-off reads across them, not the
  lumping of the leg's wire.
