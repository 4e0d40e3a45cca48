Top clock trunk
===============

The routed top of record 07 reached the four slice clock pins at 362 to 376 ps against the budget of
340 ps. Sign-off also found the port registers at FF up to 48.2 ps from their mean, against the bound
of 45.5 ps. This round built the trunk five ways on the same netlist and placement. All figures are at
SS, func mode, from ``make check-clock-wragby_amc`` on the routed top, unless named otherwise.

Budget
------

The specification's insertion limit is 650 ps. The plan divides it as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - SS (ps)
   * - Die pin to each slice clock pin, taps within 20 ps
     - 340
   * - Slice clock pin to its registers
     - 280
   * - Margin
     - 30

Every slice pin is about 730 um from the south-west clock pin along any path, so the tap budget is a
budget of delay per micron, about 0.44 ps/um once the tap buffer is paid.

Cause
-----

Stage by stage on the routed layout of record 07, the path to ``u_slice3/clk`` took 211 ps from the
pin to the split buffer through six BUFx16f repeaters 79 um apart, 33 ps in the split buffer, 46 ps on the unbuffered 172 um leg to the
branch buffer, 39 ps in the branch buffer with its eight taps, 22 ps on the 86 um leg and 24 ps in the
tap. Routing added 28 ps to the 348 ps that the tree step had estimated with M5's resistance.

Timing trials on the clock-tree database, with the wire estimated on M5, chose the cells and the
spacing:

::

   trunk buffers BUFx16f, repeaters every 79 um   taps 347.8 ps
   trunk buffers BUFx24                           taps 380.2 ps
   repeaters BUFx12f every 79 um                  taps 336.6 ps
   repeaters BUFx12f every 118 um                 taps 321.8 ps
   repeaters BUFx12f every 157 um                 taps 322.1 ps, 91 ps of slew at the split

BUFx24 is slower than BUFx16f here and BUFx12f quicker, since each stage drives the next one's input.

Attempts
--------

1. Repeaters every 118 um (four BUFx12f), and the trunk nets under a non-default rule of twice the
   width and spacing. The router drew these wires at the least width all the same (all 1,551 um of
   them), so the rule acts only on global routing and on the estimate, which prices such nets on the
   upper layers and read 267 ps at the taps. Routed: 332.5 to 341.3 ps.
2. A spine from the pin to slice 3, with the nearer slices' taps delayed by the balance step.
   Rejected at the tree: the delay cells in front of the slice taps left them 26.1 ps apart (284.5
   to 310.6 ps), over the 20 ps that the slice views allow, and slice 3 gained only 15 ps.
3. Attempt 1 without the rule, the trunk nets held to M6 and M7 at global routing by a hook of the
   router's own. The wires detoured in the band under the slices: 350.5 to 367.3 ps, worse than
   attempt 1. Record 06 met the same with ``MIN_CLK_ROUTING_LAYER = M5``.
4. Attempt 1 with one split buffer for each 172 um leg and a tee buffer that carries each quarter's
   gate, register and SRAM taps off the branch (6.5 and 2 ps at the tree), and the ingress clock gates
   moved to the middle of their registers behind a spur from the west column. Taps 315.8 to 325.7 ps,
   but the spur sits 250 ps ahead of the target, and the delay cells that filled the gap left the
   ingress registers up to 100 ps early (68.7 ps from the port mean at FF).
5. Attempt 4 without the spur and without moving the gates. This is the change kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Routed top
     - Record 07
     - Attempt 1
     - Attempt 3
     - Attempt 4
     - Attempt 5
   * - Slice taps, SS (ps)
     - 362.4 to 375.9
     - 332.5 to 341.3
     - 350.5 to 367.3
     - 315.8 to 325.7
     - 309.9 to 316.3
   * - Slice taps, FF (ps)
     - 269.5 to 281.1
     - 250.8 to 257.3
     - 265.7 to 280.9
     - 240.0 to 247.3
     - 235.1 to 239.4
   * - Top sinks, SS (ps)
     - 612.8 to 674.4
     - 579.0 to 633.4
     - 602.8 to 659.1
     - 518.0 to 621.1
     - 554.4 to 616.4
   * - Flat insertion, SS (ps)
     - 692.0
     - not measured
     - not measured
     - not measured
     - 632.4
   * - Skew of the top's sinks, SS (ps)
     - 61.6
     - 54.4
     - 56.3
     - 103.0
     - 62.0
   * - Port registers from their mean, FF (ps)
     - 48.2 (sign-off)
     - 29.2
     - not measured
     - 68.7
     - 26.7
   * - Setup WNS / TNS (ps)
     - -42.8 / -25,056.6
     - -58.2 / -14,872.3
     - -79.9 / -13,667.5
     - -53.4 / -3,246.9
     - -25.3 / -370.6
   * - Hold WNS, flow mode (ps)
     - -3.0
     - -12.1
     - -2.5
     - -3.7
     - -4.0
   * - Router violations
     - 0
     - 0
     - 0
     - 0
     - 0

Setup and hold are from the flow's final report. The port skew of the attempts is the project's own measure
(the registers that the data ports reach or are reached from, 4,548 of them, clock gates and SRAMs left
out, on the flow's SPEF), not the sign-off figure. At SS attempt 5 gives 28.7 ps by the same measure.

The clock check of the top now passes at both corners in both modes. The flat check
(``make check-clock-flat``) puts the latest slice register at 632.4 ps, within the 650 ps limit; it
still fails on the slice's own skew (61.8 ps against 60) and on SRAM leads inside the slice, as before. The worst
setup paths are again the egress staging writes (-25.3 ps at ``u_staging_high/wd_in[214]``), and the
crossbar's lane registers of slice 3 (-24.0 ps).

What failed or was not checked
------------------------------

* The port skew of the sign-off ``clocks`` group is not known for any attempt. On attempt 1 the run
  with ``--only clocks`` was still in the timing audit at SS after 80 minutes, as the whole run of
  record 07 was, and was stopped. On attempt 5 the machine ran out of memory after 24 minutes and
  killed the timer of shift mode at SS, so the group stayed open. The port figures above are the project's own
  measure.
* The router keeps no wide wire on this kit, so the trunk rule of attempts 1, 4 and 5 is a rule in
  name. The tree step reads about 75 ps less at the taps than the routed layout because of it, and
  the balance step aligns the top's groups to that estimate.
* Slew on signal nets: the final report of attempt 5 shows 404 ps against the limit of 320 ps at
  ``load_slew27918/A`` (365 ps in record 07).
* The hold take-back ECO and GDS were not checked beyond the flow's report; no whole sign-off run
  was made.
