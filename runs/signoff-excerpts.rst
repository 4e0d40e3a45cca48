Sign-off excerpts
=================

From the source-level runs of commit `49c50b7` (`signoff run ... --only coverage` and `--only mutants`).

::

   PASS  coverage     3 of 3 items passed, 54 s
   SIGNOFF PARTIAL amc_slice (not signed off): 1 passed; not run: lock, design, bench, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, powe
   PASS  coverage     3 of 3 items passed, 55 s
   SIGNOFF PARTIAL wragby_amc (not signed off): 1 passed; not run: lock, design, bench, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, pow
   FAIL  mutants      1 of 2 items passed, 290 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside); see /var/cache/wragby/build/signoff/amc_slice.mutants/mutants/mutants.csv
   SIGNOFF FAIL amc_slice (not signed off): 0 passed; failed: mutants; not run: lock, design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing
   FAIL  mutants      1 of 2 items passed, 979 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/wragby/build/signoff/wragby_amc.mutants/mutants/mutants.csv
   SIGNOFF FAIL wragby_amc (not signed off): 0 passed; failed: mutants; not run: lock, design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routin
