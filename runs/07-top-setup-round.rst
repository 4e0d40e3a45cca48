Top setup round
===============

This round took the first routed top (record 06) apart path by path. Each change below has its
commit; the slice was rebuilt once (scan stitching) and the top three times from placement. All
figures at SS, func mode, unless named otherwise.

Slice
-----

Scan chains now end on the flop nearest their ``scan_out`` pin (``6f09baf``). The chain's tail used
to be wherever its last clock-gate group ended, up to 270 um from the pin, and the slice's clock to
``scan_out[0]`` in its slow view was about 620 ps; it is now 440 to 470 ps. The slice's flow: placed
+23.6 ps, after the tree +33.3 ps, final +35.4 / +7.4 ps, no router violation. Its whole sign-off
run then passed again (sign-off excerpts), with setup +40.8 ps and hold +7.1 ps.

Top
---

Placement of the netlist with the flit buffers' head registers (``3c06303``), before any timing
repair, read -513.3 ps: the destination bits of ingress port 2's skid register had been pulled
110 um towards the crossbar, and the wire from the pin's select to them came out of placement as a
chain of slew buffers. The placer's sizing mends only slew, so the flow now repairs setup right
after detailed placement, with ideal clocks (``79394c5``)::

   Setup before the placement timing repair:
   worst slack max -181.0
   tns max -25145.9
   ...
   worst slack max 74.2
   tns max 0.0

(second placement, which also has the ingress gate change below.) Placed setup is thus +74.2 ps
after repair, against the placed target of -45 ps.

After the tree the worst paths ran from ``ingressN_valid`` and the kind bits to the enables of the
ingress entry registers' clock gates (-160.8 ps), since a gate is clocked about 230 ps before the
registers it feeds, while the port budget counts from the mean register arrival. The gates now open
on registered state and the crossbar's pop only (``eebddc2``); after that the tree step ended at
-0.8 ps, TNS -0.8 ps.

Routing: global routing left 0.4% of the die over 100% (2.8% in record 06), and detailed routing
ended with no marker. The flow's final report::

   Design area 214481 um^2 72% utilization.
   SLVT cells: 17237 of 141594 (12.2%)
   hold buffers: 1966 of 24760 um2 of cells (7.9%)
   clock arrival at flops: 614.5 to 674.4 ps
   clock arrival at macros: 612.8 to 628.2 ps
   worst slack max -42.8
   tns max -25056.6

The egress staging's write data, the first routed top's worst paths (-104 ps at sign-off), are now
at -42.8 ps at worst. Most failing endpoints are the ingress skid registers' data bits at about
-35 ps: each input passes nine hold buffers (about 330 ps at SS) that the repairs of the tree step
and of global routing added, while the finished layout shows 117 ps of hold slack on the same path
at FF. The global-route step alone added 13,525 hold buffers, most of them on shift paths (``SI``
pins) between branches of the tree, and brought the hold-buffer share from 3.7% after the tree to
7.9%, over the 7% target. Why the repair at global route saw input hold misses that the extracted
layout does not show is not yet found.

A scripted ECO on the routed database (``flow/common/hold_takeback.tcl``, ``14df334``) now takes
back hold buffers on setup-failing paths while the hold slack through each, less its own delay,
keeps 20 ps. Run on a copy of this round's routed top (extracted parasitics, both corners)::

   hold_takeback: before
   worst slack max -42.8
   tns max -25056.7
   worst slack min -3.0
   hold_takeback: 8342 hold buffers on paths that miss setup
   hold_takeback: 1169 hold buffers taken back, 1179 kept by the resizer (margin 20.0 ps)
   hold_takeback: after
   worst slack max -42.8
   tns max -6863.9
   worst slack min -3.0

The router then ended with no marker (32 markers after its first pass). The resizer keeps a
buffer that it counts as a port's feed-through or as held, which the first version of the script
counted as removed (2,348 in its commit message). A try before that read no parasitics (the timer
sees an extraction only through a SPEF, or with ``-for_timing``) and found no candidate. The whole sign-off run below is of the layout before this stage.

GDS
---

The top's merge now leaves the slice's cell empty, and ``scripts/block_gds.py`` copies the slice's
own GDS into it (``796cba8``): 31 cells copied, one of them renamed (a via that the slice draws
differently under the same name), 162 standard cells and vias taken from the top.
