Slice trial placement and the outline
=====================================

The slice of commit ``d610e76`` was placed in the planned outline of 150.12 x 247.05 um with scan
flops, clock gates, 5% OCV and 27 ps of setup uncertainty at the slow corner.

::

   Design area 26725 um^2 74% utilization.
   SLVT cells: 7429 of 62186 (11.9%)
   worst slack max 7.3
   tns max 0.0

The clock tree on the same placement gave 29.8 ps of setup slack and 5.1 ps of hold slack, with
hold buffers at 1.8% of the cell area. Timing was met, but the floorplan check failed:

::

   FAIL utilization 73.8% (cells 12025 um2, macros 14700 um2, core 36234 um2), target 62 +- 2

The cells take 12,025 um2 against the 8,300 um2 of the plan's estimate. The 12-row input buffer
(6,420 flops) and the bank write queues (9,216 data bits) make most of the difference. Two trials
on the same netlist show that density alone does not settle the outline: a denser placement
target of 0.66 lost 18.6 ps of setup slack, and a taller outline that reached 62% placed the banks
further from the append logic and missed by 105.5 ps.

Fix. The outline grows in both directions to hold the cells at 62%: 162.054 x 272.16 um (3,001
sites by 1,008 rows, a core of 43,171 um2 for 26,725 um2 of cells and macros, 61.9%). The die
grows with it to 770.4 x 385.2 um and stays twice as wide as tall, with the strip at 113.04 um.

.. list-table::
   :header-rows: 1

   * - Outline
     - Utilization
     - Setup WNS at placement
   * - 150.12 x 247.05 um
     - 73.8%
     - +7.3 ps
   * - 150 um wide, taller (trial)
     - 62%
     - -105.5 ps
   * - 162.054 x 272.16 um
     - see the run table
     - see the run table
