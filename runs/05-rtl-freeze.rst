RTL freeze
==========

RTL freeze is declared on the RTL of commits ``d610e76`` (slice) and ``7863575`` (top), with
``LANES`` = 2. The outlines below are those of the routed layouts of the same RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
     - Utilization behind it
   * - ``amc_slice``
     - 162.054
     - 272.160
     - 44,104.6
     - 61.9% of the 43,171 um2 core (12,027 um2 of cells, 14,700 um2 of macros), placed
   * - ``wragby_amc``
     - 770.418
     - 385.290
     - 296,834.4
     - 71.0% of the 296,003 um2 core, the four slices counted as macros (20,714 um2 of cells,
       189,417 um2 of slices and SRAMs), placed

Both figures are the project's floorplan check on the placed DEF of the run that led to the
first routed top (``make check-floorplan-amc_slice``, ``make check-floorplan-wragby_amc``).
