Top trial placement
===================

The top was placed from an earlier state of its RTL (before commit ``7863575``) in the planned die
of 720 x 360 um, with the slices as abstracts made from a floorplan-only slice.

::

   Design area 182099 um^2 71% utilization.
   worst slack max -176.1
   tns max -19285.1
   worst slack min 13.7

The failing paths start at ``egressM_ready``, which arrives 360 ps into the cycle by the
specification's budget and selects the hold path of every bit of the port's output register
(about 580 flops). Repair after placement took the worst path to -16.5 ps (TNS -25.2 ps),
still from ``egress0_ready``.

Fix. The next runs use the committed top RTL, in which the output register and a one-flit skid
register stand behind ``egressM_ready``; the run table records the result.
