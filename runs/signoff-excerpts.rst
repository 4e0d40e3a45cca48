Sign-off excerpts
=================

Whole run of the slice
----------------------

``signoff run signoff/amc_slice.toml -j 6 --record`` on commit ``67a8cac`` (the slice's layout of the
flow at that commit; the record figures went to ``runs/signoff.csv``).

::

   signoff 1.6d: amc_slice (block, asap7); logs in build/signoff/amc_slice
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  crossings    2 of 2 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 322 s
   PASS  parasitics   3 of 3 items passed, 606 s
   PASS  electrical   13 of 13 items passed, 606 s
   PASS  corners      11 of 11 items passed, 607 s
   PASS  slack        36 of 36 items passed, 610 s
   PASS  equiv        6 of 6 items passed, 688 s
   PASS  bench        15 of 15 items passed, 952 s
   PASS  rtl          7 of 7 items passed, 1004 s
   PASS  coverage     3 of 3 items passed, 1059 s
   PASS  routing      6 of 6 items passed, 1348 s
   PASS  exceptions   3 of 3 items passed, 1518 s
   PASS  constrained  19 of 19 items passed, 1519 s
   PASS  clocks       10 of 10 items passed, 1519 s
   PASS  sdc          20 of 20 items passed, 1520 s
   PASS  macros       19 of 19 items passed, 1557 s
   PASS  power        3 of 3 items passed, 1601 s
   PASS  ir           2 of 2 items passed, 1775 s
   PASS  gatesim      24 of 24 items passed, 1887 s
   PASS  drc          3 of 3 items passed, 2099 s
   PASS  mutants      2 of 2 items passed, 2163 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_workload_window_start_ns=407 bench_workload_window_end_ns=4043 bench_ingress_messages_per_kcycle=4000 bench_egress_flits_per_kcycle=2000 synth_cells=52922 die_area_um2=44105 core_area_um2=43171 cell_area_um2=12295 wire_length_um=9.2091e+05 power_mw=105.11 period_ns=0.909 setup_slack_ns=0.046774 hold_slack_ns=0.006047 timed_endpoints=85638 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS amc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Earlier source-level runs
-------------------------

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
