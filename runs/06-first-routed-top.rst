First routed top
================

The top of commit ``67a8cac`` was built on the slice's own views (LEF and one Liberty view a corner,
written from the routed slice) through detailed routing, the router ECO and GDS. Figures at the
slow corner, func mode, from the flow's final report.

::

   Design area 213506 um^2 72% utilization.
   SLVT cells: 24271 of 137376 (17.7%)
   hold buffers: 1296 of 23786 um2 of cells (5.4%)
   clock arrival at flops: 689.7 to 741.3 ps
   clock arrival at macros: 670.6 to 687.4 ps
   worst slack max -124.1
   tns max -53591.8
   router violations 0

Routing
-------

Global routing left horizontal overflow (M2, M4 and M6) in a band under the slices' pin edges,
where every slice port leaves on M3 or M5 and its wires turn along the strip::

   [INFO GRT-9011] Tightest area (551.8, 112.9) (554.0, 115.1) um: 134% of what detailed routing can fill; 2.8% of the die is above 100%.

Detailed routing still converged, to two markers after its last round, and the scripted router
ECO (``flow/common/route_eco.tcl``) mended them in two rounds on the routed database. The
layout picture shows the cause: the placer packs the strip's logic into the band under the
slices and towards the egress end, and leaves the south-west part of the strip nearly empty.

Clock
-----

At the tree, with wires estimated at M5's resistance, the groups of the top came within 27 ps of
each other at about 620 ps. Routed and extracted, the top's registers arrive 60 to 100 ps later
(690 to 741 ps) and its SRAM clock pins 20 ps ahead of them, so the insertion limit of 650 ps is
missed at the top's own registers. A trial with the clock nets kept on M5 and above
(``MIN_CLK_ROUTING_LAYER = M5``, same netlist and placement) made it worse: registers at 739 to
970 ps and setup -260 ps, since the clock wires then detour round the congested band.

Setup
-----

All but a few of the failing endpoints are the write data of the egress staging macros. Their
paths start at the eviction engine's flit buffers in the middle of the strip, pass a select of
about six levels and then run up to 600 um east on weak drivers, to SRAM clock pins that the
routed tree clocks earlier than the launching registers. The plan gives the ingress side's strip
wire a cycle of its own (section Timing budgets); this egress path has none. That calls for a register stage in front of the
staging write; it is not made, since it costs the seal-to-egress latency a cycle (17 of 18 today)
and would need the bench, the mutants and both levels' layout again.

Sign-off
--------

The first whole sign-off run failed LVS at once: the GDS merge had read the kit's standard cells
and the slice's GDS into one layout and added up the cells both hold, so the slice in the top's
GDS did not match its own GDS::

   fail gds/cells: 1 cells differ between the GDS and the database: amc_slice is not drawn as in its library

``scripts/block_gds.py`` now reads the slice's GDS again over the merged one, after which the
slice cell matches its own GDS shape for shape (23,778,155 shapes in both). The same run stopped
every gate-level run at time 0 on the slice's input buffer check, because the slice's RTL started
from a random state before reset had acted; the slice's checks now wait for reset. The second
run's results are in the sign-off excerpts.
