=============================
Wragby-AMC integration notes
=============================

Wragby-AMC is delivered as one hardened block, ``wragby_amc``, of
770.4 x 385.2 um in ASAP7. It holds four placed copies of the hardened slice
``amc_slice`` (162.054 x 272.16 um) along its north edge and a strip of top
logic along its south edge. The NIC places the block as a macro and connects
its ports as the interface specification describes. These notes list what is
handed off and the budgets that the block and its slices are built to.

Hand-off
========

``make handoff`` collects what the integrator takes of each level in
``build/handoff/<level>/``. The abstract, the timing views and the netlist are
written afresh from the level's final database, each Liberty corner in a
session of its own, and the log of every session is kept in
``build/handoff/logs/``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Files
     - Made from
   * - Layout
     - ``<level>.gds``
     - The final GDS. The top's holds the slice's own GDS in each slice cell.
   * - Abstract
     - ``<level>.lef``
     - The final database, with every layer in use blocked over the die
   * - Timing views
     - ``<level>_slow.lib`` (SS), ``<level>_typical.lib`` (TT) and
       ``<level>_fast.lib`` (FF)
     - The final database and SPEF, with the SDC read without its port driver
   * - Netlist
     - ``<level>.v``
     - The final database, without physical-only cells. The top's netlist
       instantiates ``amc_slice`` as a black box.
   * - Parasitics
     - ``<level>.spef``
     - The extraction of the final step
   * - Constraints
     - ``amc_slice.sdc``, ``wragby_amc_func.sdc`` and ``wragby_amc_shift.sdc``
     - The committed SDC. The slice's selects ``func`` or ``shift`` by the
       ``SIGNOFF_MODE`` environment variable.

``build/handoff/MANIFEST.tsv`` lists every file with its size, SHA-256, the
commit (``git describe --always --dirty``) and the step that made it.

* ASAP7's extraction rules hold one RC set, so each level has one SPEF, which
  serves SS, TT and FF alike. No corner-specific parasitics are delivered.
* The area of each Liberty cell is the die area, not the sum of its cells.
* The timing views are written in the flow's mode, with ``scan_en`` free and no
  setup check from it, so their arcs cover both ``func`` and ``shift``.
* The SDCs count port delays from the registers' mean clock arrival with
  procedures that the sign-off installation provides and the SDCs source.
* Before the manifest is written, ``scripts/check_views.py`` holds each level's
  LEF and Liberty views to its final DEF. Every DEF pin must be in the LEF with
  the same direction and layer, inside the macro and under a LEF pin shape, the
  LEF's size must be the die's, and each Liberty cell must have exactly the
  DEF's signal pins, with the same directions and bus widths, and the die area.
  A mismatch fails the hand-off. ``make check-views-selftest`` shows the check
  failing on copies of the slice's views with a LEF pin renamed, the LEF's size
  changed or a Liberty pin renamed.

Slice ports
===========

Every slice port is registered next to its pin inside the slice, and the top
registers every slice-facing signal next to the slice pins, so no combinational
path crosses the boundary. The slice's sign-off drives every input with
``BUFx4f_ASAP7_75t_R`` and loads every output with 4 fF (30 fF on ``scan_out``,
whose chains run to the die's south edge). Its port budgets are 0.45 of the
period on each side, and they are listed by port group in section Slice budgets.
All 1,111 signal pins of a slice are on its south edge, on M5 and M3, with
``clk`` at the middle of that edge.

Clock
=====

The block has one clock, ``clk``, at 1.1 GHz in ``func`` and 200 MHz in
``shift``. It enters at the south-west corner of the die, and the top's tree
runs east along the strip to a tap at each slice's clock pin. The budget at SS
is:

* 315 to 330 ps from the die pin to each slice clock port (235 to 250 ps at FF),
  the four taps within 15 ps of each other,
* 300 ps inside the slice,
* SRAM clock pins about 30 ps ahead of the flops of their level,
* 20 ps of margin against the 650 ps limit, for the later clock that sign-off's
  extraction reads on the trunk (16 to 18 ps).

The slice's timing views carry the tap window as one latency budget, which all
four taps must meet. The taps of the current layout are listed in section Slice
budgets. At the die pin the chip's clock must arrive with the SDC's source
latency of 0 and a transition no worse than the SDC's port driver gives.

The egress staging and address-table SRAMs have typical-only timing views, so
every path that starts or ends at them is an estimate. The plan asks their write
inputs for 25 ps of setup slack at SS beyond the views' setup time; the staging
writes of egress port 1 keep about 5 ps of it.

Slice budgets
=============

.. BEGIN generated: slice budgets

The two tables below are generated by ``scripts/slice_budget_table.py``
(``make integration-table``) from the routed top and the slice's own views,
layout of commit ``4a1064a``. They are rewritten whole on every run,
so changes belong in the script.

The slice's sign-off holds each port to these delays (ps), counted from the
clock at the slice register nearest the mean clock arrival. They are the
budgets that the slice's timing views were built to.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Ports
     - Direction
     - ``func`` max
     - ``func`` min
     - ``shift`` max
     - ``shift`` min
   * - ``append_destination[19:0]``, ``append_flush``, ``append_payload[511:0]``, ``append_valid[1:0]``
     - input
     - 409.05
     - 30
     - 2250
     - 30
   * - ``append_hold``
     - output
     - 409.05
     - 0
     - 2250
     - 0
   * - ``config_inject[3:0]``, ``config_pressure[8:0]``, ``config_timeout[11:0]``
     - input
     - 409.05
     - 30
     - 2250
     - 30
   * - ``credit_return``
     - input
     - 409.05
     - 30
     - 2250
     - 30
   * - ``flit_data[511:0]``, ``flit_first``, ``flit_last``, ``flit_poison``, ``flit_valid``
     - output
     - 409.05
     - 0
     - 2250
     - 0
   * - ``rst_n``
     - input
     - 409.05
     - 30
     - 2250
     - 30
   * - ``scan_en``, ``scan_in[7:0]``
     - input
     - 409.05
     - 30
     - 2250
     - 30
   * - ``scan_out[7:0]``
     - output
     - 409.05
     - 0
     - 2250
     - 0
   * - ``seal_destination[9:0]``, ``seal_length[2:0]``, ``seal_valid``
     - output
     - 409.05
     - 0
     - 2250
     - 0

The arrival (ps) of the rising clock edge at the four slice clock pins of the
routed top is the late arrival with extracted wires and with the SDC's derates
and port driver. Each mode and corner is timed in a session of its own, with
the slice's view of that corner.

.. list-table::
   :header-rows: 1

   * - Slice
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
     - Against the window
   * - ``u_slice0``
     - 330.1
     - 251.5
     - 330.1
     - 251.5
     - 0.1 ps late in ``func`` at SS, 1.5 ps late in ``func`` at FF, 0.1 ps late in ``shift`` at SS, 1.5 ps late in ``shift`` at FF
   * - ``u_slice1``
     - 330.8
     - 252.0
     - 330.8
     - 252.0
     - 0.8 ps late in ``func`` at SS, 2.0 ps late in ``func`` at FF, 0.8 ps late in ``shift`` at SS, 2.0 ps late in ``shift`` at FF
   * - ``u_slice2``
     - 325.0
     - 246.4
     - 325.0
     - 246.4
     - met
   * - ``u_slice3``
     - 324.3
     - 245.7
     - 324.3
     - 245.7
     - met

2 of the 4 taps lie within the budget of 315 to 330 ps at SS, 235 to 250 ps at FF.
At SS the taps lie within 6.5 ps of each other, and 15 ps are allowed.

.. END generated: slice budgets

Port budgets of the block
=========================

The block's SDCs (``constraints/wragby_amc/func.sdc`` and ``shift.sdc``, handed
off as ``wragby_amc_func.sdc`` and ``wragby_amc_shift.sdc``) hold its ports to
these delays, in ps, counted from the mean clock arrival at the top's registers
at each corner (the register nearest that mean is the reference pin). Every
minimum is 0: the outside changes an input no earlier than the edge and takes an
output no later than it. Inputs are driven by a ``BUFx4f`` in the SDC and
outputs carry 4 fF; setup uncertainty is 27 ps and hold 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Mode
     - Ports
     - Input, at most
     - Output, at most
   * - ``func``, 909 ps
     - ``ingress*_valid``, ``ingress*_data``, and ``rst_n``, ``scan_en``,
       ``scan_in``
     - 410
     -
   * - ``func``
     - ``ingress*_ready`` and ``scan_out``
     -
     - 450
   * - ``func``
     - ``egress*_ready``
     - 360
     -
   * - ``func``
     - ``egress*_valid``, ``egress*_data``, ``egress*_header``
     -
     - 320
   * - ``shift``, 5,000 ps, ``scan_en`` = 1
     - every input but ``clk``, every output
     - 2,000
     - 2,000

Reset
=====

``rst_n`` is synchronous and active low, and must be held low for at least 8
cycles. The reset reaches the ports through a register pipeline: in the first
three cycles of reset a ready or an egress valid may still be high and a
transfer may still happen; from the fourth every ``ingressN_ready`` and every
``egressM_valid`` is low. After ``rst_n`` rises the slices initialise for 128
cycles: every ``ingressN_ready`` stays low through cycle 127 and rises no later
than cycle 160, and egress valid stays low until a packet leaves. A word offered
before ready rises waits and is then taken normally. Messages, chunks and
packets in the block are lost at reset; the address table keeps its contents.
The interface specification, section Reset and initialisation, gives the
details.

Scan
====

The block has 40 scan chains, 8 in each slice and 8 in the top. Bits 7:0 of
``scan_in`` and ``scan_out`` are the top's chains, and bits ``8 + 8 s + k`` are
chain ``k`` of slice ``s``. The scan flops are ``SDFH`` cells, which have only an
inverted output, so the chains invert. Shift runs at 200 MHz with ``scan_en`` =
1. The chains exist only in the netlists after the layout flow, and the RTL ties
``scan_out`` low.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. The slices have their supply
pins on M6, which the top's M7 straps reach with a ``VDD`` and ``VSS`` pair on
each slice's middle. The top's M8 and M9 mesh is fed from 119 bumps of each
supply, 16 um pads in alternating ``VDD`` and ``VSS`` columns 21.51 um apart
(``signoff/wragby_amc.power.toml`` lists the feed points). The IR drop budget at
the SS supply of 0.63 V is 1% in the slice (6.3 mV) and 2% in the top
(12.6 mV). Sign-off measured 0.82% on ``VDD`` and 0.66% on ``VSS`` in the slice
and 1.15% and 1.06% at the top, both at the middle of slice 2, so 1.97% and 1.72%
of the 3% that the two levels share (layouts of run i4; run record Sign-off of
the final layouts).

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Die edge
     - Pins
     - Signals
   * - West
     - 1,096
     - ``ingress0_`` to ``ingress3_``, port 0 nearest the south edge
   * - East
     - 1,156
     - ``egress0_`` and ``egress1_``, within the lowest 113 um
   * - South
     - 83
     - ``clk``, ``rst_n`` and ``scan_en`` at the west end, ``scan_in`` and
       ``scan_out``
   * - North
     - 0
     -

What is open
============

Release 1.0 of the block passes sign-off at both levels, under the release bars
(run record Release 1.0). Its open items, each with its figure, are in the
README and in the release notes. Those that reach the integrator:

* The clock of release 1.0 misses the 650 ps insertion limit by 6.4 ps at SS in
  the flat view, and skew inside its slice is 61.0 ps at SS against 60 ps. The
  layouts built since (run f2, section Slice budgets) meet both, at 642.0 and
  56.5 ps, but two taps lie up to 0.8 ps at SS and 2.0 ps at FF outside the
  window, and with the difference of sign-off's extraction measured on i5 the
  flat insertion would read about 660 ps.
* On the slice of run f2 the static drop on VDD reaches 1.38% against 1% at one
  clock buffer; release 1.0's slice reads 0.82%.
* The staging writes of egress port 1 keep about 5 ps of the 25 ps of setup
  margin that the plan asks for them (an estimate, see section Clock).
* A stream of messages into one state macro of one slice is held about one
  cycle in 5 at its ingress port, where the interface specification gives one
  in 17 (section Throughput and latency).
