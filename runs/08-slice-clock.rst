Slice clock tree
================

The slice's clock pin sits at the middle of its south edge and reaches 20,083 sinks: 18,004
registers behind 50 clock gates, 2,051 free registers and 28 SRAM clock pins. At SS the clock has
340 ps from the die pin to each slice clock pin, which is the top's trunk, and 300 ps inside the
slice, which leaves 10 ps of margin against the 650 ps insertion limit. Skew inside the slice must
stay within 60 ps. Figures are from the project's clock-tree check on the routed slice (func mode,
with the SDC's derates) and from the flow's final timing report, unless named otherwise.

Cause
-----

The registers of most clock gates are spread over the whole slice. Each of the input FIFO's twelve
row gates clocks 535 registers over about 110 x 210 um, and each write-entry gate of a bank clocks
296 registers over up to 110 x 190 um. Behind such a gate the tree needs three buffer levels and
150 to 170 ps at SS, after the 135 to 207 ps that it took to reach the gate. Every one of the latest
registers was behind a gate::

   u_input_fifo.g_row[9].u_row_gate.u_gate       ICGx2     CLK 159.5
   clkbuf_0__021728_                             BUFx8     A   179.3  slew 11.7
   clkbuf_2_0__f__021728_                        BUFx12f   A   226.1  slew 65.2
   clkbuf_leaf_0__021728_                        BUFx8     A   275.9  slew 69.2
   u_input_fifo.g_row[9].stored_payload[113]     SDFHx1    CLK 325.8

The earliest sinks were SRAM clock pins, up to 42 ps ahead of the register mean, so they set the
skew of 61.8 ps, while six other SRAM pins came after the mean.

Attempts
--------

* **Own trunk and delayed groups**, as at the top. A BUFx16f trunk from the pin, taps for clusters
  of about ten gates, one for the free registers and one for the SRAMs, the tree builder given the
  tap and gated nets only, and each group then delayed to the latest by ``clock_balance.tcl``. Built
  net by net, the trees behind the input FIFO's gates came out 160 to 185 ps deep, and the gates
  stayed where placement had left them, a median of 54 um and at most 152 um from their registers'
  centre. The groups were delayed to 326 ps at the tree step, and routing spread them
  to 102 ps of skew.
* **Stronger root and a non-default rule.** A BUFx16f root, and double width and spacing on every
  tree net above the leaves, since the root drives about 130 um and the stages behind the gates 40
  to 110 um. At the tree step the latest register came 16 ps earlier, but in the routed slice only
  6 ps, while setup slack fell by 24 ps.
* **Trunk and taps under the stock balance (taken).** The trunk and taps of the first attempt, held,
  with the tree builder run without a list of nets. It then keeps them, adds its own buffers below
  where a wire is long and balances the gated branches against the rest. Each group now starts
  from a tap near it, and the SRAMs from one tap of their own. ``flow/amc_slice/clock_trunk.tcl``
  builds it, in place of ``flow/common/pre_cts.tcl``.

.. list-table::
   :header-rows: 1

   * - Routed slice
     - Before
     - Own trunk, delayed groups
     - Root and rule
     - Trunk and taps (taken)
   * - Insertion SS (ps)
     - 264.0 to 325.8
     - 291.4 to 393.5
     - 259.0 to 319.3
     - 265.9 to 322.1
   * - Skew SS / FF (ps)
     - 61.8 / 48.8
     - 102.0 / 93.4
     - 60.3 / 55.0
     - 56.3 / 45.9
   * - Insertion FF (ps)
     - 176.5 to 225.3
     - 184.9 to 278.3
     - 169.8 to 224.8
     - 180.0 to 225.9
   * - SRAM lead SS / FF (ps)
     - -8.4 to 42.2 / -6.2 to 29.3
     - -18.6 to 10.4 / -25.7 to -6.4
     - -3.0 to 32.2 / 3.5 to 23.5
     - 6.3 to 30.3 / 6.2 to 20.7
   * - Worst clock slew SS (ps)
     - 109.5
     - 199.4
     - 110.2
     - 110.6
   * - Hold buffers at the tree step
     - 1,513
     - 2,654
     - 1,616
     - 1,665
   * - Hold buffer area, final
     - 224 um2 (1.8%)
     - 431 um2 (3.4%)
     - 274 um2 (2.2%)
     - 238 um2 (1.9%)
   * - Final setup / hold slack (ps)
     - +35.4 / +7.4
     - +18.1 / -24.4
     - +11.6 / +6.9
     - +36.3 / +7.7
   * - Slow view, clock tree path max / min (ps)
     - 297.9 / 232.2
     - 366.7 / 257.1
     - 294.4 / 228.7
     - 298.7 / 237.6
   * - Flow, floorplan to views
     - 4 min 36 s
     - 5 min 32 s
     - 4 min 48 s
     - 4 min 5 s

The views' figures are the rise values of the clock pin's clock tree paths at an input slew of 0,
without derates. The fast view of the taken tree reads 211.3 ps and 162.3 ps (209.2 and 158.6
before). The check's own lines for the taken tree::

   FIGURE clock_insertion_max_ps_func_slow 322.1
   clock_tree: insertion 322.1 ps at g_bank[3].u_bank.g_write_entry[4].stored_data[51]$_DFF_P_/CLK, over 310 ps
   FIGURE clock_skew_ps_func_slow 56.3
   FIGURE clock_sram_lead_min_ps_func_slow 6.3
   FIGURE clock_sram_lead_max_ps_func_slow 30.3

The check passes at FF in both modes.

Sign-off's timing group on the taken layout passed slack, electrical, parasitics and corners.
Setup is as before and hold is 3 to 8 ps thinner, the worst at an input port's register, which now
hangs from the register tap and comes after the mean arrival that the port budgets count from. Flat
timing read hold inside a block 4 to 6 ps worse than the block alone, so the top may miss hold here:

.. list-table::
   :header-rows: 1

   * - Sign-off slack (ps)
     - Before
     - Taken
   * - Setup func SS
     - +40.8
     - +41.7
   * - Hold SS / TT / FF
     - +13.9 / +11.6 / +7.1
     - +5.6 / +4.0 / +4.1

The registers on port paths lie 18.9 ps before to 11.3 ps after the mean register arrival at SS
(own count over the routed slice). The first sign-off run failed parasitics on the seven tap nets
and hold by up to 13.7 ps: each tap net had the name of its buffer, so the extracted net's inner
nodes were read as that buffer's pins and the net was timed without its wire. The flow's timer
read the same SPEF without fault. The nets are now named apart from the cells.

What failed
-----------

The taken tree meets the skew and the SRAM lead at both corners, with the flow's setup and hold as
before, but its insertion is 22 ps over the slice's 300 ps and 12 ps over the check's 310 ps. It still
passes the latest gate's clock through a repeater that the tree builder added under the trunk (118
ps at the gate's tap, 156 ps at the gate), and the 166 ps behind the gate are as before. The
project's clock check therefore still fails at SS, on insertion alone.

* Splitting the trunk at the centre of the gates (every 90 um) in place of hanging the taps from
  the nearest repeater gave 271.4 to 330.1 ps and a hold miss of -15.7 ps at the end.
* SRAM pins leading by more than about 34 ps were to get BUFx2 cells after the tree. The flow's own
  estimate put every SRAM pin 13 to 26 ps ahead, against 16 to 40 ps in the check, so none was
  delayed, and the step was dropped.
* At the tree step, with placement estimates, the tree as it was read 314.9 ps of insertion and
  61.9 ps of skew at SS. A slew aim of 70 ps gave 302.0 and 58.2 ps, and 296.5 and 65.2 ps over
  the taken trunk. Leaf clusters of 24 sinks within 30 um, driven by BUFx12f, gave 315.9 and
  64.9 ps. One hand-built root at the sinks' centre, with the second attempt's settings, gave 313.6
  and 43.1 ps. The tree builder's option to copy clock gates made no copy.
* Estimates at the tree step ran 11 to 21 ps below the routed figures, nearly all of it behind the
  gates, so trials there were judged at the end of the flow.

The latest branch behind a gate spans the slice, and every tree of this kind ended between 300
and 330 ps in the routed slice. Copies of each wide gate by region, proved by equivalence, would
shorten those branches. That changes the netlist and was not tried.

Taken back
----------

The taken tree was integrated with the scan order and the hold repair of record 10 (commit
``b8fb65d``) and its whole sign-off run was started on that layout. The clocks check failed before the
run was stopped: two clock pins at 66.5 ps of slew at TT against 60 ps
(``g_bank[0].u_bank.g_write_entry[3].stored_data[119]`` among them), behind the leaf buffer of the SRAM
tap. The project's clock check read the same layout at 315.2 ps of insertion and 54.2 ps of skew at
SS. With the sign-off miss and no gain in insertion, the slice went back to one tree from the clock
pin (``5d50070``), and its skew of 61.8 ps against 60 ps stays open. A trunk that keeps the slew would
need a second look at the SRAM tap's leaf buffers, which this round did not take.
