Sign-off excerpts
=================

Whole run of the slice
----------------------

``signoff run signoff/amc_slice.toml -j 6 --record`` on the slice's layout of commit ``6f09baf``
(chains ending next to their output pins) with the RTL checks of commit ``9e7f30a``; the record
figures went to ``runs/signoff.csv``. Notes of the checks are left out here.

::

   signoff 1.6d: amc_slice (block, asap7); logs in build/signoff/amc_slice
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  crossings    2 of 2 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  lvs          7 of 7 items passed, 279 s
   PASS  parasitics   3 of 3 items passed, 580 s
   PASS  electrical   13 of 13 items passed, 580 s
   PASS  corners      11 of 11 items passed, 582 s
   PASS  slack        36 of 36 items passed, 583 s
   PASS  coverage     3 of 3 items passed, 693 s
   PASS  bench        15 of 15 items passed, 1039 s
   PASS  rtl          7 of 7 items passed, 1209 s
   PASS  routing      6 of 6 items passed, 1232 s
   PASS  macros       19 of 19 items passed, 1362 s
   PASS  power        3 of 3 items passed, 1409 s
   PASS  exceptions   3 of 3 items passed, 1569 s
   PASS  constrained  19 of 19 items passed, 1570 s
   PASS  clocks       10 of 10 items passed, 1570 s
   PASS  sdc          20 of 20 items passed, 1571 s
   PASS  gatesim      24 of 24 items passed, 1609 s
   PASS  ir           2 of 2 items passed, 1655 s
   PASS  drc          3 of 3 items passed, 1922 s
   PASS  mutants      2 of 2 items passed, 1955 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_workload_window_start_ns=407 bench_workload_window_end_ns=4043 bench_ingress_messages_per_kcycle=4000 bench_egress_flits_per_kcycle=2000 synth_cells=52922 die_area_um2=44105 core_area_um2=43171 cell_area_um2=12289 wire_length_um=9.1775e+05 power_mw=105.27 period_ns=0.909 setup_slack_ns=0.040769 hold_slack_ns=0.007139 timed_endpoints=85638 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS amc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Whole run of the top
--------------------

``signoff run signoff/wragby_amc.toml -j 8 --record`` on the layout of commit ``d87e415`` (the
top's GDS with the slice's own GDS put back). The lines below are those the run had printed
ended after 120 minutes.

::

   signoff 1.6d: wragby_amc (block, asap7); logs in build/signoff/wragby_amc
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 56 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 117 s
   PASS  design       14 of 14 items passed, 156 s
   PASS  bench        15 of 15 items passed, 164 s
   PASS  placement    4 of 4 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 217 s
   PASS  crossings    2 of 2 items passed, 337 s
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  grid         7 of 7 items passed, 411 s
   PASS  rtl          6 of 6 items passed, 466 s
   PASS  power        3 of 3 items passed, 1866 s
   FAIL  gatesim      0 of 24 items passed, 1955 s
           fail synth/test=workload,seed=1,macro_random_init=1,macro_upset=1: fails from seed2: %Error: amc_eviction_reader.sv:283: Assertion failed in wragby_amc_tb.dut.u_u_slice3.u_reader: flit credit 
   PASS  macros       15 of 15 items passed, 1985 s
   FAIL  electrical   13 of 19 items passed, 2309 s
           fail slew/func/SS: 53 pins over; worst g_strip[3].u_strip.g_lane[1].lane_q[19]$_DFF_P_/D 0.6254 ns (at most 0.32), u_crossbar.g_slice[2].g_lane[1].lane_q[214]$_DFF_P_/SI 0.5579 ns (at most 0.3
   PASS  parasitics   3 of 3 items passed, 2321 s
   OPEN  slack        34 of 36 items passed, 2331 s
           fail setup/func/SS: -0.10424 ns (at least 0), u_engine.g_buffer[0].u_buffer.read_select_q[0]$_DFFE_PP_/QN to g_egress[1].u_port.u_staging_high.u_macro/wd_in[11]; 1445 of 79299 endpoints miss, 
           fail output_setup/func/SS: -0.08613 ns (at least 0), u_slice3/scan_out[5] to scan_out[37]; 7 of 1198 endpoints miss, by 0.1861 ns in all [open: -25.8 ps setup at placement after one repair pas
   PASS  corners      11 of 11 items passed, 2331 s
   PASS  mutants      2 of 2 items passed, 2605 s
   FAIL  ir           0 of 2 items passed, 2609 s
           fail drop/VDD: 2.4689 % (at most 2), 17.3 mV at u_slice2 (455.139, 247.407)
           fail drop/VSS: 3.1846 % (at most 2), 22.3 mV at u_slice3 (627.219, 247.023)
   FAIL  drc          2 of 3 items passed, 5312 s
           fail gds/wires: 25600 wires, vias or pins of the database are missing from the GDS: on M4 at 719.224 146.178 um, ...
   ERROR sdc          0 of 1 items passed, 6015 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/wragby_amc/timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 6015 s
   ERROR constrained  0 of 1 items passed, 6015 s
   ERROR clocks       0 of 1 items passed, 6015 s
   FAIL  lvs          6 of 7 items passed, 6230 s
           fail gds/wires: 25600 wires, vias or pins of the database are missing from the GDS: on M4 at 719.224 146.178 um, ...
   PASS  routing      6 of 6 items passed, 7223 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail amc_slice: build/signoff/amc_slice/report.json says PASS, but changed since: rtl/slice/amc_input_fifo.sv, ...
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL wragby_amc (not signed off): 18 passed; failed: gatesim, ir, drc, lvs, clocks, electrical, sdc, constrained, exceptions, levels; open: slack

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
