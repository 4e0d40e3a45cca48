Release 1.0
===========

Release 1.0 is commit ``50d6973`` and the layouts it builds, which are those of run i5 (record 12).
This record covers the release run, the hand-off from the same checkout, and the cause of the stream
hold that differs from the interface specification.

The release run
---------------

``make signoff RELEASE=1`` ran in a clean clone of ``50d6973`` inside the project's workspace, so
that sign-off's lock check could compare the limits with their locked copy (the whole runs of records
10 and 12 ran in clones outside it, where that check is not applicable). The target rebuilt both
levels to GDS at eight threads, ran ``signoff run --release`` on the slice and then on the top, and
then the project's own checks (``make checks``). A first start in a clone outside the workspace was
stopped during the slice's sign-off, since its lock check was not applicable there. The run below
took 3 h 34 min in all; the wall time of each
step below is read from the times of its output files.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Both levels, synthesis to GDS
     - 9 min 34 s (slice GDS after 2 min 11 s)
     - no router marker; the same files as the clean build of run i5 (below)
   * - ``signoff run signoff/amc_slice.toml --release -j 8``
     - 20 min 16 s
     - **SIGNOFF PASS**, 29 checks (lock and record among them)
   * - ``signoff run signoff/wragby_amc.toml --release -j 8``
     - 2 h 57 min 45 s
     - **SIGNOFF PASS**, 30 checks (lock, levels and record among them)
   * - ``make checks``
     - 6 min 38 s
     - every check passes but the three clock checks, which fail as listed in ``signoff/pending``,
       so the target ends with exit status 2

The build gave the same files as the clean build of ``2ef00cf`` in record 12 (run i5), compared by
checksum: the slice's final DEF, netlist, SPEF, LEF and Liberty views, and the top's final DEF, netlist
and SPEF. Both GDS files are equal once the time stamps of their records are set to zero.

Sign-off of the slice
---------------------

Every figure equals the whole run of record 10, so the record check passed on all 18 figures: setup
+39.8 ps at SS (``u_append.g_state[1].u_state.u_macro/rdata_out[43]`` to ``u_append.a2_state[0][1]``),
hold +4.0 ps, port skew 22.0 ps at FF (45.5 allowed), clock slew 41.4 ps at TT (60), drop 0.82% on VDD
and 0.66% on VSS (1%), power 105.2 mW, mutants 26 of 30 (26 needed). The equivalence check is still not
a full proof: 182 of 63,122 compare points rest on 20,000 random cycles.

Sign-off of the top
-------------------

The top's figures equal those of the whole run on run i4 in record 12, so the record check passed
on all 18 figures. The levels check read the slice's run just made. The output pads of i5 show only in the output hold, which is +58.1 ps at FF
(``scan_out[4]``), where i4 read +46.6 ps. An excerpt is in ``runs/signoff-excerpts.rst``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, worst, SS func
     - +17.0 ps, ``ingress1_data[38]`` to ``g_ingress[1].u_port.head_q[38]``
   * - Hold, worst, FF func and shift
     - +1.2 ps, ``g_strip[1].u_strip.flit_data_q[340]`` to ``u_engine.g_buffer[1].u_buffer.g_entry[0].data_q[340]``
   * - Output hold, worst, FF
     - +58.1 ps, ``u_engine.g_buffer[2].u_buffer.g_entry[8].data_q[97]`` to ``scan_out[4]``
   * - Port skew at FF (45.5 ps allowed)
     - 31.4 ps, ``g_ingress[3].u_port.head_q[258]`` at 456.0 ps against the mean of 424.7 ps
   * - Clock slew at TT (60 ps allowed), signal slew at SS (320 ps)
     - 42.6 ps, 310.8 ps (``g_strip[1].u_strip.flit_data_q[381]``)
   * - Static drop (2% allowed), with the slice's (3%)
     - 1.15% on VDD and 1.06% on VSS, 1.97% and 1.72% with the slice's
   * - Power on the workload at TT
     - 516.1 mW, each slice counted with the 105.2 mW of its own run
   * - Equivalence
     - 1,158 outputs and 39,919 registers proved, with ``scan_en`` = 0
   * - DRC, LVS, routing, gate-level simulation, mutants
     - pass; DRC on 609 of 3,042 windows, LVS traces metal to the cells' pins (the kit has no deck),
       mutants 30 of 30

The project's own checks
------------------------

``make checks`` gave the figures of record 12 for run i5, unchanged. The flat timing check passes
in both modes (setup +4.1 ps at SS, hold +2.7 ps at FF), and so do the SLVT share (4.38% slice, 14.60%
top, 7.79% chip), the hold-buffer share (slice 0.86% and 1.66%, top 2.16% and 4.59%), the scan shift
through all 40 chains, the two four-state checks and both floorplan checks. The three clock checks
fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure at SS (limit)
   * - ``check-clock-amc_slice``
     - skew 61.0 ps (60), insertion 318.6 ps (the check's 310), 8 of 48 SRAM clock pins clocked up to
       4.4 ps after their registers (a lead of 0 to 60 ps); at FF 12 pins, up to 3.4 ps
   * - ``check-clock-wragby_amc``
     - taps of slices 2 and 3 at 347.6 and 346.6 ps (340); passes at FF
   * - ``check-clock-flat``
     - insertion 656.4 ps (650), skew within each slice 61.0 ps (60), skew across the hierarchy
       76.0 ps (120)

Record 12 said that two SRAMs were clocked after their registers; the check's count is eight
clock pins of the 48 at SS (some SRAMs have two), which the README and ``signoff/pending`` now say.

Hand-off
--------

``make handoff`` then ran in the same checkout and took 47 s. It wrote the 17 files of record 11,
each with the size of record 12's i5 hand-off, and the view check passed at both levels::

   PASS check_views amc_slice: 1113 pins, 3 Liberty views
   PASS check_views wragby_amc: 2337 pins, 3 Liberty views
   handoff_manifest: 17 files of commit 50d6973 in build/handoff/MANIFEST.tsv

``make integration-table`` (17 s) rewrote the tables of ``doc/integration.rst`` with the same figures,
naming commit ``50d6973``.

The stream hold
---------------

The interface specification (section Throughput and latency) lets a stream into one state macro be
held one cycle in 17. The bench's sweep run measures 174 held cycles in 875 on every slice and state
macro, about one in 5. ``make sim-sweep`` gives that figure (the Verilator build, now
``make sim-verilator-sweep``), and the project's simulator gives the same count. A probe of slice 1, state macro 0 with display statements in a scratch copy
of the bench counted, over the 875 cycles, 698 cycles in which A0 issued a message, 29 in which the sweep
forced it idle and 148 in which the input buffer was empty. No cycle was blocked by a bank, descriptor,
list or lane, and no seal was requested.

The pattern repeats every 30 cycles. The sweep forces one idle cycle at A0. The row that A0 did not
take lifts the input buffer above its hold level of two rows, and the hold reaches the crossbar three
cycles later (slice output, strip register, crossbar). The crossbar then grants nothing for six cycles,
and the buffer runs empty for five, since a grant takes three cycles to reach it. The sweep reads the
macro in those empty cycles, so its starvation count starts again and the next forced idle comes 30
cycles later. The one spare row of the buffer covers one of the six cycles, which gives 6 held cycles
in 30.

The RTL follows the plan (sections Input buffer, Timeout sweep and Hold loop). The stream meets the
specification's condition, since every one of its 128 destinations differs and every message read the
macro. The specification's figure counts the forced idle cycle alone and leaves out the hold loop,
which turns it into about six held cycles at the port. Either the figure or the hold loop (its level
or the buffer's depth) must change. A trial with a hold level of six rows measured 48 held cycles in
749 (1 in 15.6), but it leaves no room in the 12-row buffer for the longer loop that the protocol
models check, so it was not kept. The item stays open in ``signoff/pending``.

The probe also showed that the forced idle comes in the 18th cycle after a sweep read rather than the
17th: the starvation count reaches 16 one cycle after 16 cycles without a read, and the idle request is
registered. A pass of 128 destinations then takes 2,304 cycles rather than the plan's 2,176, still
within the 4,096 that the 12-bit age allows. This is listed with the stream hold.

The simulator's bench targets failed every run on the warning counts that the simulator prints after
the bench's verdict, and ran without the power-up and upset settings that sign-off gives each run.
Commit ``57f90b1`` mends both: all twelve runs pass in the simulator from reset and from random
power-up state. ``make sim`` now runs all 24 there, and the Verilator build moves to
``make sim-verilator``; a run name that ``design.json`` does not list now fails, where before the
bench ran its default test and passed. The verdict still fails a log that ends in BENCH FAIL, or whose verdict is followed by
any other line.

What was not run
----------------

* The clock misses stand: no further clock attempt was made, since any change to the clock makes a
  layout that this run would not cover.
* The stream hold was measured on the bench's sweep run alone; streams with seals in the macro and
  other values of ``LANES`` were not probed.
* Sign-off's DRC ran on 609 of the top's 3,042 windows and 96 of the slice's 476, as its defaults
  draw them.
