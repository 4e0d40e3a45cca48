Slice routing and clock tree
============================

Routing
-------

The first detailed route of the grown slice left 30 violations, all on M4, and extraction stopped
on its four shorts. They lay in two places:

* At the pin edge of the east column of register files (x = 94.0 um), where the pins had been put
  midway between two M5 tracks. Half of them were reached from the inner track, and the via's M4
  enclosure came within the spacing of the macro's M4 obstruction, 0.1 um inside its edge. The
  west column, whose pin centres lie 6 nm outside an M5 track, had none.
* At the seams of stacked macros: the pin-side corners of every abutted bank seam, and the whole
  width of the 32 nm seam between the two descriptor files.

Fix (commit ``69276ec``). The east column takes the west column's phase on the M5 grid, and
stacked macros stand 0.48 um (ten M4 tracks) apart. The next route had no violation, and the
whole sign-off run of the slice that followed passed every check but the pending mutants and the
run record (``runs/signoff-excerpts.rst``).

Clock tree
----------

Figures from the project's clock-tree check on the routed slice, slow corner, func mode. Skew
counts every register and SRAM clock pin; the SRAM lead is the mean register arrival less the
SRAM pin's arrival.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Skew (ps)
     - SRAM lead (ps)
   * - One tree, ``-max_skew 90``, leaves aiming at 33 ps of slew
     - 274 to 356
     - 82
     - not measured
   * - Separate roots for clock gates, registers and SRAMs, groups delayed to the latest
     - 309 to 403
     - 94
     - not measured
   * - One tree, ``-max_skew 50 -max_slew 55``
     - 236 to 312
     - 77
     - -7 to 45
   * - Same, SRAM pins given -15 ps, ``-latency_as_skew``
     - 300 to 339
     - 39
     - -3 to 20
   * - One tree, ``-max_skew 50 -max_slew 55``, 30 fF on the scan outputs (taken)
     - 265 to 337
     - 72
     - -2 to 49

The tree builder already balances the branches behind the clock gates against the rest of the
tree. Separate roots gave every gate a shallow tree of its own, but the builder then grew six
and seven levels below a gate of 280 registers, and the groups, delayed to the latest, came later
than on one tree. A slew aim of 55 ps at the leaves in place of 33 ps took one to two levels off
every branch. Giving the SRAM clock pins a lead through ``-latency_as_skew`` kept the skew within
60 ps but delayed the whole tree by 30 to 60 ps.

The same settings gave maxima 25 ps apart on two placements of the same RTL, so the insertion
figures carry that much noise. None of the trees meets both the 60 ps skew and the slice's share
of the insertion (310 ps, which the 340 ps budget at the slice clock port leaves of 650 ps). The
taken tree misses both, by the SRAM pins that lead by more than 30 ps and by 27 ps of insertion;
both stand in ``signoff/pending``.
