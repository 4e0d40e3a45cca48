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

Every view is built per level under ``build/flow/<level>/results/asap7/<level>/base``
by the make targets below, which take the level through routing first. Neither
level has been routed in its current outline yet, so none of the final views
exists so far.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - View
     - Files
     - Make target
   * - Layout
     - ``6_final.gds`` of each level
     - ``abstract-amc_slice``, ``abstract-wragby_amc``
   * - Abstracts
     - ``amc_slice.lef``, ``wragby_amc.lef``
     - ``abstract-amc_slice``, ``abstract-wragby_amc``
   * - Timing views per corner
     - ``<level>_slow.lib`` (SS) and ``<level>_fast.lib`` (FF)
     - ``abstract-amc_slice``, ``abstract-wragby_amc``
   * - Netlists
     - ``6_final.v`` of each level, and the synthesis netlist
       ``build/synth/<level>/<level>.v``
     - ``abstract-<level>``, and ``synth-amc_slice`` or ``top-synth`` for the
       synthesis netlist
   * - Parasitics
     - ``6_final.spef`` of each level
     - ``abstract-<level>``
   * - Constraints per mode
     - ``constraints/wragby_amc/func.sdc`` and ``shift.sdc``, and
       ``constraints/amc_slice/amc_slice.sdc``, which selects ``func`` or
       ``shift`` by the ``SIGNOFF_MODE`` environment variable
     - Sources, no target

The top is synthesized, placed and given its clock tree by the targets of
``tools/top_flow.mk`` (``top-synth`` to ``top-cts``) until the common synthesis
target reads the slice's timing view. ``route-wragby_amc`` and
``abstract-wragby_amc`` have not been run on the top yet.

Not built yet:

* a typical-corner timing view of the slice,
* a top layout with the slice layouts merged in, since the top's flow settings
  name no slice layout yet,
* one target that collects the views (``handoff`` is declared in the Makefile
  but has no rule yet).

Slice ports
===========

Every slice port is registered next to its pin inside the slice, and the top
registers every slice-facing signal next to the slice pins, so no combinational
path crosses the boundary. The slice's timing views are built to these budgets,
measured from the clock at the registers outside the slice.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget
     - ``func`` (909 ps)
     - ``shift`` (5.0 ns)
   * - Input delay, maximum
     - 409 ps
     - 2,250 ps
   * - Input delay, minimum
     - 30 ps
     - 30 ps
   * - Output delay, maximum
     - 409 ps
     - 2,250 ps
   * - Output delay, minimum
     - 0 ps
     - 0 ps
   * - Driver of every input
     - ``BUFx4f_ASAP7_75t_R``
     - ``BUFx4f_ASAP7_75t_R``
   * - Load on every output
     - 4 fF
     - 4 fF

The maximum delays are 0.45 of the period. All 1,111 signal pins of a slice are
on its south edge, on M5 and M3, with ``clk`` at the middle of that edge.

Clock
=====

The block has one clock, ``clk``, at 1.1 GHz in ``func`` and 200 MHz in
``shift``. It enters at the south-west corner of the die, and the top's tree
runs east along the strip to a tap at each slice's clock pin. The budget at SS
is:

* 340 ps from the die pin to each slice clock port, the four taps within 20 ps
  of each other,
* 280 ps inside the slice,
* SRAM clock pins about 30 ps ahead of the flops of their level.

The slice's timing views carry the 340 ps as one latency budget, which all four
taps must meet. On the routed top of run record Top setup round (layout of
commit ``f011999``, ``make check-clock-wragby_amc``) the taps measure, with
extracted wires:

.. list-table::
   :header-rows: 1

   * - Slice
     - SS (ps)
     - FF (ps)
   * - ``u_slice0``
     - 362.8
     - 269.9
   * - ``u_slice1``
     - 362.4
     - 269.5
   * - ``u_slice2``
     - 374.8
     - 280.1
   * - ``u_slice3``
     - 375.9
     - 281.1

They lie within 14 ps of each other but miss the 340 ps budget by up to 36 ps.
With the slice's own insertion of 264 to 326 ps, the latest slice registers see
the edge 692 ps after the die pin, over the 650 ps limit (764 ps on the first
routed top, record First routed top).

Reset
=====

``rst_n`` is synchronous and active low, and must be held low for at least 8
cycles. Every ``ingressN_ready`` stays low until the slices have finished
initialisation, 128 cycles after reset leaves them. The interface
specification, section Reset and initialisation, gives the cycle counts.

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
pins on M6, which the top's M7 straps reach. The top's M8 and M9 mesh is fed
from bumps on a 50 um grid per supply, 120 for ``VDD`` and 105 for ``VSS``. The
IR drop budget at the SS supply of 0.63 V is 1% in the slice (6.3 mV) and 2% in
the top (12.6 mV).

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
