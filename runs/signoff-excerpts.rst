Sign-off excerpts
=================

Whole run of the slice
----------------------

``signoff run signoff/amc_slice.toml -j 4 --record`` on the slice's layout of commit ``13f296c``
(run i3, a clean clone outside the project's workspace, where the lock check finds no locked copy to
compare and is not applicable, as in CI; its line is left out). The record figures went
to ``runs/signoff.csv``. Notes of the checks are left out, except the items quoted below.

::

   signoff 1.6d: amc_slice (block, asap7); logs in build/signoff/amc_slice
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  lvs          7 of 7 items passed, 195 s
   PASS  crossings    2 of 2 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 379 s
   PASS  parasitics   3 of 3 items passed, 609 s
   PASS  electrical   13 of 13 items passed, 610 s
   PASS  slack        36 of 36 items passed, 611 s
   PASS  corners      11 of 11 items passed, 611 s
   PASS  coverage     3 of 3 items passed, 624 s
   PASS  rtl          7 of 7 items passed, 794 s
   PASS  macros       19 of 19 items passed, 1085 s
   PASS  bench        15 of 15 items passed, 1187 s
   PASS  routing      6 of 6 items passed, 1269 s
   PASS  exceptions   3 of 3 items passed, 1346 s
   PASS  constrained  19 of 19 items passed, 1346 s
   PASS  clocks       10 of 10 items passed, 1347 s
   PASS  sdc          20 of 20 items passed, 1347 s
   PASS  power        3 of 3 items passed, 1448 s
   PASS  ir           2 of 2 items passed, 1566 s
   PASS  gatesim      24 of 24 items passed, 1787 s
   PASS  drc          3 of 3 items passed, 2021 s
   PASS  mutants      2 of 2 items passed, 2101 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS pass 0.039783 ns (at least 0), u_append.g_state[1].u_state.u_macro/rdata_out[43] to u_append.a2_state[0][1]$_DFF_P_/D
   slack hold/func/SS pass 0.006438 ns (at least 0), append_destination[5] to input_destination[5]$_DFF_P_/D
   clocks slew/func/TT pass 41.352 ps (at most 60)
   clocks port_skew/func/FF/clk pass 0.022014 ns (at most 0.04545); 0 of 1097 port registers over
   ir drop/VDD pass 0.82014 % (at most 1), 5.74 mV
   ir drop/VSS pass 0.664 % (at most 1), 4.65 mV
   mutants all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
   equiv note: not a full proof: 182 of 63122 compare points rest on 20000 random cycles

Sign-off groups of the top
--------------------------

``signoff run signoff/wragby_amc.toml --only slack,electrical,ir,power --out build/signoff/wragby_amc.groups -j 8``
on the top's layout of commit ``3e2a398`` (run i4), with the slice's whole run of ``13f296c`` beside it
for the slice's power. Every item passed but the stale pending rows, since removed::

   FAIL  electrical   19 of 20 items passed, 1119 s
           fail pending/*: nothing fails under the pending row wragby_amc:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 1123 s
           fail pending/*: nothing fails under the pending row wragby_amc:slack: remove the row
   PASS  power        3 of 3 items passed, 1175 s
           note: each amc_slice counts with the 105.2 mW of its own run
   FAIL  ir           2 of 3 items passed, 2099 s
           fail pending/*: nothing fails under the pending row wragby_amc:ir: remove the row
   figures: power_mw=516.07 period_ns=0.909 setup_slack_ns=0.016959 hold_slack_ns=0.00123

   drop/VDD pass 1.1536 % (at most 2), 8.07 mV at u_slice2 (455.139, 247.407)
   drop/VSS pass 1.057 % (at most 2), 7.4 mV at u_slice2 (455.139, 247.023)
   setup func SS: 0.0170 ns, ingress1_data[38] to g_ingress[1].u_port.head_q[38]
   hold func FF: 0.0012 ns, g_strip[1].u_strip.flit_data_q[340] to u_engine.g_buffer[1]...data_q[340]
   max slew SS: g_strip[1].u_strip.flit_data_q[381]$_DFF_P_/D 0.3108 ns (limit 0.32)

Whole run of the top, final layout
----------------------------------

``signoff run signoff/wragby_amc.toml --record -j 10`` on the top's layout of run i4 (the layout that
every commit from ``9286be8`` to ``83c79ee`` builds; run record Sign-off of the final layouts), in a
clean clone outside the project's workspace, where the lock check finds no locked copy to compare and
is not applicable, as in CI (its line is left out), with the slice's whole run above beside it. The
record figures went to ``runs/signoff.csv``. Notes are left out. The run took 3 h 44 min, most of it in
the timing audit at SS (patience 6).

::

   signoff 1.6d: wragby_amc (block, asap7); logs in build/signoff/wragby_amc
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 49 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 91 s
   PASS  bench        15 of 15 items passed, 127 s
   PASS  placement    4 of 4 items passed, 153 s
   PASS  design       14 of 14 items passed, 158 s
   PASS  crossings    2 of 2 items passed, 237 s
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 303 s
   PASS  rtl          6 of 6 items passed, 443 s
   PASS  grid         7 of 7 items passed, 1046 s
   PASS  macros       15 of 15 items passed, 1231 s
   PASS  electrical   19 of 19 items passed, 1582 s
   PASS  parasitics   3 of 3 items passed, 1586 s
   PASS  slack        36 of 36 items passed, 1599 s
   PASS  power        3 of 3 items passed, 1599 s
   PASS  corners      11 of 11 items passed, 1600 s
   PASS  gatesim      24 of 24 items passed, 1685 s
   PASS  lvs          7 of 7 items passed, 1999 s
   PASS  mutants      2 of 2 items passed, 2453 s
   PASS  ir           2 of 2 items passed, 3093 s
   PASS  routing      6 of 6 items passed, 5108 s
   PASS  drc          3 of 3 items passed, 5358 s
   PASS  exceptions   3 of 3 items passed, 13454 s
   PASS  clocks       10 of 10 items passed, 13456 s
   PASS  constrained  19 of 19 items passed, 13457 s
   PASS  sdc          20 of 20 items passed, 13458 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wragby_amc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   port_skew/func/FF/clk pass 0.031369 ns (at most 0.04545), g_ingress[3].u_port.head_q[258]$_DFF_P_/CLK at 0.456, mean 0.4247
   slew/func/TT pass 42.573 ps (at most 60), u_engine.g_buffer[2].u_buffer.g_entry[5].data_q[482]$_DFF_P_/CLK
   drop/VDD pass 1.1536 % (at most 2), 8.07 mV at u_slice2 (455.139, 247.407)
   drop/VSS pass 1.057 % (at most 2), 7.4 mV at u_slice2 (455.139, 247.023)
   figures: setup_slack_ns=0.016959 hold_slack_ns=0.00123 power_mw=516.07 wire_length_um=2.7077e+06

Sign-off groups of the top on run i5
------------------------------------

``signoff run signoff/wragby_amc.toml --only slack,electrical --out build/signoff/wragby_amc.i5 -j 2``
on the layout of run i5 (commit ``2ef00cf``, built in a clean clone of ``93cacba``)::

   PASS  electrical   19 of 19 items passed, 1521 s
   PASS  slack        36 of 36 items passed, 1524 s
   figures: period_ns=0.909 setup_slack_ns=0.016959 hold_slack_ns=0.00123
   output_hold/func/FF pass 0.05812 ns (at least 0), u_engine.g_buffer[2].u_buffer.g_entry[8].data_q[97]$_DFF_P_/QN to scan_out[4]
   slew/func/SS pass 0 pins over; worst g_strip[1].u_strip.flit_data_q[381]$_DFF_P_/D 0.3108 ns (at most 0.32)

Earlier whole run of the top
----------------------------

``signoff run signoff/wragby_amc.toml -j 8 --record`` on the layout of commit ``1c0d1f7`` (before
the hold take-back ECO), with the slice's run above; the record figures went to
``runs/signoff.csv``. Notes are left out and long lines cut. The run took 4 h 27 min, most of it in
the timing audit (patience 6). It ended SIGNOFF FAIL because seven checks that passed still had a
pending row (gate-level simulation, DRC, LVS, sdc, constrained, exceptions, levels: "nothing fails
under the pending row"); those rows are removed since. Setup, slew, IR drop and port skew are open
and keep their rows in ``signoff/pending``.

::

   signoff 1.6d: wragby_amc (block, asap7); logs in build/signoff/wragby_amc
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 56 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 107 s
   PASS  bench        15 of 15 items passed, 134 s
   PASS  design       14 of 14 items passed, 153 s
   PASS  placement    4 of 4 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 247 s
   PASS  crossings    2 of 2 items passed, 315 s
   PASS  equiv        6 of 6 items passed, 339 s
   PASS  grid         7 of 7 items passed, 393 s
   PASS  rtl          6 of 6 items passed, 441 s
   PASS  power        3 of 3 items passed, 1789 s
   FAIL  gatesim      24 of 25 items passed, 1819 s
           fail pending/*: nothing fails under the pending row wragby_amc:gatesim: remove the row
   FAIL  lvs          7 of 8 items passed, 2138 s
           fail pending/*: nothing fails under the pending row wragby_amc:lvs: remove the row
   PASS  macros       15 of 15 items passed, 2230 s
   OPEN  electrical   17 of 19 items passed, 2264 s
           fail slew/func/SS: 7 pins over; worst rebuffer9212/A 0.342 ns (at most 0.32), g_strip[1].u_strip.flit_data_q[493]$_DFF_P_/D 0.3356 ns (at most 0.32) [open: 53 pins over the 320 ps slew limit at SS on the long strip wires into the slice strip and crossbar lane registers, worst 625 ps]
           fail slew/shift/SS: 7 pins over; worst rebuffer9212/A 0.342 ns (at most 0.32), g_strip[1].u_strip.flit_data_q[493]$_DFF_P_/D 0.3356 ns (at most 0.32) [open: 53 pins over the 320 ps slew limit at SS on the long strip wires into the slice strip and crossbar lane registers, worst 625 ps]
   PASS  parasitics   3 of 3 items passed, 2269 s
   OPEN  slack        35 of 36 items passed, 2279 s
           fail setup/func/SS: -0.031284 ns (at least 0), u_scheduler.g_queue[1].u_queue.complete_q[2]$_DFFE_PP_/QN to g_egress[1].u_port.u_staging_high.u_macro/wd_in[163]; 988 of 83399 endpoints miss, by 7.678 ns in all [open: setup -104.2 ps at SS in func (1,445 of 79,299 endpoints), almost all at th ...
   PASS  corners      11 of 11 items passed, 2279 s
   OPEN  ir           0 of 2 items passed, 2703 s
           fail drop/VDD: 2.471 % (at most 2), 17.3 mV at u_slice2 (455.139, 247.407) [open: static drop 2.47% on VDD and 3.18% on VSS against 2%, worst inside slices 2 and 3, fed from the bumps on the 50 um grid of signoff/wragby_amc.power.toml]
           fail drop/VSS: 3.1883 % (at most 2), 22.3 mV at u_slice3 (627.219, 247.023) [open: static drop 2.47% on VDD and 3.18% on VSS against 2%, worst inside slices 2 and 3, fed from the bumps on the 50 um grid of signoff/wragby_amc.power.toml]
   PASS  mutants      2 of 2 items passed, 3156 s
   FAIL  drc          3 of 4 items passed, 5337 s
           fail pending/*: nothing fails under the pending row wragby_amc:drc: remove the row
   FAIL  exceptions   3 of 4 items passed, 14899 s
           fail pending/*: nothing fails under the pending row wragby_amc:exceptions: remove the row
   FAIL  constrained  19 of 20 items passed, 14903 s
           fail pending/*: nothing fails under the pending row wragby_amc:constrained: remove the row
   OPEN  clocks       9 of 10 items passed, 14903 s
           fail port_skew/func/FF/clk: 0.048178 ns (at most 0.04545), g_ingress[3].u_port.head_q[263]$_DFF_P_/CLK at 0.483, mean 0.4348; 8 of 4559 port registers over [open: not judged: the same timing audit time-out as under sdc; the project's clock check measures 764 ps of insertion flat against 650]
   FAIL  sdc          20 of 21 items passed, 14905 s
           fail pending/*: nothing fails under the pending row wragby_amc:sdc: remove the row
   PASS  routing      6 of 6 items passed, 15968 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row wragby_amc:levels: remove the row
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_workload_window_start_ns=407 bench_workload_window_end_ns=4043 bench_ingress_messages_per_kcycle=4000 bench_egress_flits_per_kcycle=2000 synth_cells=86334 die_area_um2=2.9683e+05 core_area_um2=2.96e+05 cell_area_um2=24761 wire_length_um=3.1791e+06 power_mw=519.87 period_ns=0.909 setup ...
   SIGNOFF FAIL wragby_amc (not signed off): 18 passed; failed: gatesim, drc, lvs, sdc, constrained, exceptions, levels; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Release runs
------------

``make signoff RELEASE=1`` in a clean clone of ``50d6973`` (release 1.0, run i5) inside the project's
workspace, so that the lock is compared. Notes are left out. Slice::

   signoff 1.6d: amc_slice (block, asap7); logs in build/signoff/amc_slice
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  crossings    2 of 2 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  lvs          7 of 7 items passed, 220 s
   PASS  parasitics   3 of 3 items passed, 226 s
   PASS  electrical   13 of 13 items passed, 226 s
   PASS  slack        36 of 36 items passed, 228 s
   PASS  corners      11 of 11 items passed, 228 s
   PASS  coverage     3 of 3 items passed, 321 s
   PASS  bench        15 of 15 items passed, 484 s
   PASS  routing      6 of 6 items passed, 724 s
   PASS  rtl          7 of 7 items passed, 877 s
   PASS  power        3 of 3 items passed, 878 s
   PASS  macros       19 of 19 items passed, 949 s
   PASS  ir           2 of 2 items passed, 1017 s
   PASS  exceptions   3 of 3 items passed, 1022 s
   PASS  clocks       10 of 10 items passed, 1023 s
   PASS  constrained  19 of 19 items passed, 1023 s
   PASS  sdc          20 of 20 items passed, 1024 s
   PASS  gatesim      24 of 24 items passed, 1065 s
   PASS  drc          3 of 3 items passed, 1149 s
   PASS  mutants      2 of 2 items passed, 1215 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

   signoff 1.6d: wragby_amc (block, asap7); logs in build/signoff/wragby_amc
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 72 s
   PASS  placement    4 of 4 items passed, 99 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  bench        15 of 15 items passed, 116 s
   PASS  crossings    2 of 2 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  rtl          6 of 6 items passed, 292 s
   PASS  grid         7 of 7 items passed, 829 s
   PASS  electrical   19 of 19 items passed, 972 s
   PASS  parasitics   3 of 3 items passed, 975 s
   PASS  slack        36 of 36 items passed, 980 s
   PASS  corners      11 of 11 items passed, 980 s
   PASS  power        3 of 3 items passed, 1072 s
   PASS  macros       15 of 15 items passed, 1152 s
   PASS  gatesim      24 of 24 items passed, 1587 s
   PASS  lvs          7 of 7 items passed, 1891 s
   PASS  ir           2 of 2 items passed, 2140 s
   PASS  mutants      2 of 2 items passed, 3584 s
   PASS  routing      6 of 6 items passed, 3938 s
   PASS  drc          3 of 3 items passed, 5010 s
   PASS  exceptions   3 of 3 items passed, 10653 s
   PASS  constrained  19 of 19 items passed, 10655 s
   PASS  clocks       10 of 10 items passed, 10656 s
   PASS  sdc          20 of 20 items passed, 10657 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wragby_amc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   slack setup/func/SS pass 0.016959 ns (at least 0), ingress1_data[38] to g_ingress[1].u_port.head_q[38]$_DFF_P_/D
   slack hold/func/FF pass 0.00123 ns (at least 0), g_strip[1].u_strip.flit_data_q[340]$_DFF_P_/QN to u_engine.g_buffer[1].u_buffer.g_entry[0].data_q[340]$_DFF_P_/D
   slack output_hold/func/FF pass 0.05812 ns (at least 0), u_engine.g_buffer[2].u_buffer.g_entry[8].data_q[97]$_DFF_P_/QN to scan_out[4]
   clocks port_skew/func/FF/clk pass 0.031369 ns (at most 0.04545), g_ingress[3].u_port.head_q[258]$_DFF_P_/CLK at 0.456, mean 0.4247; 0 of 4560 port registers over
   ir drop/VDD pass 1.1536 % (at most 2), 8.07 mV at u_slice2 (455.139, 247.407)
   ir drop/VSS pass 1.057 % (at most 2), 7.4 mV at u_slice2 (455.139, 247.023)
   levels amc_slice pass build/signoff/amc_slice/report.json says PASS
   record setup_slack_ns pass 0.016959, recorded as 0.016959 (within 0.0182)
   lock files pass 0 of 2 locked files are missing or changed

Whole run of the slice of run f2
--------------------------------

``signoff run signoff/amc_slice.toml -j 6 --record`` in the main checkout, on the slice that commit ``4a1064a``
builds (run f2, run record Clock targets), 1 h 7 min. Notes are left out but those quoted. The
pending row for its drop was written after this run had started.

::

   signoff 1.6d: amc_slice (block, asap7); logs in build/signoff/amc_slice
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 78 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  structure    6 of 6 items passed, 106 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  crossings    2 of 2 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  lvs          7 of 7 items passed, 468 s
   PASS  coverage     3 of 3 items passed, 1128 s
   PASS  bench        15 of 15 items passed, 1128 s
   PASS  parasitics   3 of 3 items passed, 1132 s
   PASS  electrical   13 of 13 items passed, 1132 s
   PASS  slack        36 of 36 items passed, 1137 s
   PASS  corners      11 of 11 items passed, 1137 s
   PASS  power        3 of 3 items passed, 2102 s
   FAIL  ir           1 of 2 items passed, 2482 s
   PASS  routing      6 of 6 items passed, 2575 s
   PASS  macros       19 of 19 items passed, 2699 s
   PASS  rtl          7 of 7 items passed, 2912 s
   PASS  exceptions   3 of 3 items passed, 3132 s
   PASS  constrained  19 of 19 items passed, 3134 s
   PASS  clocks       10 of 10 items passed, 3134 s
   PASS  sdc          20 of 20 items passed, 3136 s
   PASS  gatesim      24 of 24 items passed, 3548 s
   PASS  drc          3 of 3 items passed, 3930 s
   PASS  mutants      2 of 2 items passed, 3992 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
      fail drop/VDD: 1.3791 % (at most 1), 9.65 mV at clkbuf_2_2_0_clock_register (106.218, 58.05)
      note: not a full proof: 640 of 63122 compare points rest on 20000 random cycles (u_append.g_a2[0].stored_codeword[136], u_append.g_a2[0].stored_codeword
   SIGNOFF FAIL amc_slice (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks group read a clock slew of 42.4 ps at TT (60 ps), a skew of 49.2 ps and a port skew
of 15.1 ps at FF (45.5 ps); setup +32.4 ps at SS, hold +2.9 ps at FF; VSS dropped 0.66%.

Whole run of the slice of run f5
--------------------------------

``signoff run signoff/amc_slice.toml -j 6 --record`` in the main checkout, on the slice that commits
``26d817f`` and ``743e533`` build (run f5, run record Clock targets), 29 min. The two earlier whole
runs of this round, on the slices of ``e60d7f1`` and ``02e2e45``, failed ``slack`` on hold alone and
are described in that record. Notes are left out but the one quoted.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  crossings    2 of 2 items passed, 85 s
   PASS  lvs          7 of 7 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 411 s
   PASS  parasitics   3 of 3 items passed, 450 s
   PASS  electrical   13 of 13 items passed, 450 s
   PASS  slack        36 of 36 items passed, 452 s
   PASS  corners      11 of 11 items passed, 452 s
   PASS  bench        15 of 15 items passed, 648 s
   PASS  rtl          7 of 7 items passed, 718 s
   PASS  routing      6 of 6 items passed, 966 s
   PASS  macros       19 of 19 items passed, 1006 s
   PASS  exceptions   3 of 3 items passed, 1223 s
   PASS  constrained  19 of 19 items passed, 1224 s
   PASS  clocks       10 of 10 items passed, 1224 s
   PASS  sdc          20 of 20 items passed, 1225 s
   PASS  power        3 of 3 items passed, 1461 s
   PASS  gatesim      24 of 24 items passed, 1480 s
   PASS  ir           2 of 2 items passed, 1574 s
   PASS  drc          3 of 3 items passed, 1664 s
   PASS  mutants      2 of 2 items passed, 1730 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
      note: not a full proof: 191 of 63122 compare points rest on 20000 random cycles (u_append.g_a2[0].stored_codeword[140], ...
   SIGNOFF PASS amc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +12.2 ps at SS (an SRAM read into the reader), hold +7.3 ps at FF (a bank's write data into its
SRAM), clock slew 47.4 ps at TT (60 ps), port skew 20.2 ps at FF (45.5 ps), drop 0.73% on VDD and
0.64% on VSS (1%).

Unfinished whole run of the top of run f5
-----------------------------------------

``signoff run signoff/wragby_amc.toml -j 6 --record`` in the main checkout, on the top that commit
``743e533`` builds (run f5), started after the slice's run above. It was stopped after 3 h 15 min so that
the session could land between runs, with exceptions, constrained, clocks, sdc, levels, goals and
record not yet reported; it wrote no figures to ``runs/signoff.csv``. The lines it had printed, notes
left out:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 71 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  placement    4 of 4 items passed, 130 s
   PASS  bench        15 of 15 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  crossings    2 of 2 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 231 s
   PASS  rtl          6 of 6 items passed, 302 s
   PASS  grid         7 of 7 items passed, 848 s
   PASS  electrical   19 of 19 items passed, 1355 s
   PASS  parasitics   3 of 3 items passed, 1358 s
   PASS  slack        36 of 36 items passed, 1363 s
   PASS  corners      11 of 11 items passed, 1363 s
   PASS  power        3 of 3 items passed, 1446 s
   PASS  macros       15 of 15 items passed, 1665 s
   PASS  lvs          7 of 7 items passed, 2022 s
   PASS  gatesim      24 of 24 items passed, 2239 s
   PASS  ir           2 of 2 items passed, 2355 s
   PASS  routing      6 of 6 items passed, 4484 s
   PASS  mutants      2 of 2 items passed, 5200 s
   PASS  drc          3 of 3 items passed, 7490 s

From its reports: setup +14.6 ps at SS, hold +0.3 ps at FF (``ingress3_data[235]`` into its head
register), drop 1.09% on VDD and 0.87% on VSS (2%; 1.82% with the slice's, against 3%).

Whole run of the slice of run g1
--------------------------------

``signoff run signoff/amc_slice.toml -j 6 --record`` in the main checkout, on the slice that commit
``7054155`` builds (run g1), 47 min. It failed on the mutants bar alone. The 16 figures it wrote to
``runs/signoff.csv`` were not committed, since the run did not pass; the file still holds those of the
slice's run of f5. Notes are left out but for the failing item. Its reports give setup +33.1 ps at SS
and hold +10.3 ps at FF. The bench sections added after g1 raise the mutants to 25 of 30 (run record
Seal slot and crossbar turns).

::

   signoff 1.6d: amc_slice (block, asap7); logs in build/signoff/amc_slice
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  structure    6 of 6 items passed, 63 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  crossings    2 of 2 items passed, 181 s
   PASS  lvs          7 of 7 items passed, 371 s
   PASS  equiv        6 of 6 items passed, 510 s
   PASS  coverage     3 of 3 items passed, 700 s
   PASS  electrical   13 of 13 items passed, 860 s
   PASS  parasitics   3 of 3 items passed, 864 s
   PASS  corners      11 of 11 items passed, 869 s
   PASS  slack        36 of 36 items passed, 870 s
   PASS  bench        15 of 15 items passed, 1097 s
   PASS  rtl          7 of 7 items passed, 1116 s
   PASS  macros       19 of 19 items passed, 1653 s
   PASS  power        3 of 3 items passed, 1723 s
   PASS  routing      6 of 6 items passed, 1956 s
   PASS  ir           2 of 2 items passed, 2213 s
   PASS  gatesim      24 of 24 items passed, 2414 s
   PASS  exceptions   3 of 3 items passed, 2467 s
   PASS  clocks       10 of 10 items passed, 2469 s
   PASS  constrained  19 of 19 items passed, 2469 s
   PASS  sdc          20 of 20 items passed, 2470 s
   PASS  drc          3 of 3 items passed, 2640 s
   FAIL  mutants      1 of 2 items passed, 2840 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside); see build/signoff/amc_slice/mutants/mutants.csv
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL amc_slice (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Whole run of the top of run g2
------------------------------

``signoff run signoff/wragby_amc.toml -j 8 --record`` in the main checkout, on the top that commit
``267298a`` builds (run g2), started at once after its build. It was stopped after 3 h 9 min so that
the session could land between runs: lvs, routing, exceptions, constrained, clocks, sdc, levels,
goals and record had not reported, and the timing audits at SS of both modes had run for 2 h 36 min.
It wrote no figures to ``runs/signoff.csv``. The lines it had printed, notes left out but for the
failing items:

::

   signoff 1.6d: wragby_amc (block, asap7); logs in build/signoff/wragby_amc
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  size         2 of 2 items passed, 94 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 160 s
   PASS  bench        15 of 15 items passed, 199 s
   PASS  coverage     3 of 3 items passed, 251 s
   PASS  placement    4 of 4 items passed, 300 s
   PASS  crossings    2 of 2 items passed, 391 s
   PASS  rtl          6 of 6 items passed, 587 s
   PASS  equiv        6 of 6 items passed, 639 s
   PASS  grid         7 of 7 items passed, 1108 s
   PASS  electrical   19 of 19 items passed, 1739 s
   PASS  parasitics   3 of 3 items passed, 1750 s
   PASS  corners      11 of 11 items passed, 1757 s
   FAIL  slack        34 of 36 items passed, 1758 s
           fail hold/func/FF: -0.003042 ns (at least 0), u_crossbar.g_slice[3].g_lane[1].lane_q[73]$_DFF_P_/QN to g_strip[3].u_strip.g_lane[1].lane_q[73]$_DFF_P_/D; 1 of 83399 endpoints miss, by 0.003042 ns in all
           fail hold/shift/FF: -0.003042 ns (at least 0), u_crossbar.g_slice[3].g_lane[1].lane_q[73]$_DFF_P_/QN to g_strip[3].u_strip.g_lane[1].lane_q[73]$_DFF_P_/D; 1 of 83399 endpoints miss, by 0.003042 ns in all
   PASS  power        3 of 3 items passed, 1846 s
   PASS  macros       15 of 15 items passed, 2253 s
   PASS  gatesim      24 of 24 items passed, 2381 s
   PASS  ir           2 of 2 items passed, 2930 s
   PASS  mutants      2 of 2 items passed, 5029 s
   PASS  drc          3 of 3 items passed, 7095 s

Electrical and slack checks of the slice of 39c4a39
---------------------------------------------------

``signoff run signoff/amc_slice.toml --only electrical,slack -j 4`` on the slice that commit
``39c4a39`` builds at eight threads, in a separate build folder. No sign-off, since ``--only`` leaves
the other checks out::

   signoff 1.6d: amc_slice (block, asap7); logs in build/signoff/amc_slice
   PASS  electrical   19 of 19 items passed, 501 s
   FAIL  slack        34 of 36 items passed, 504 s
           fail hold/func/FF: -0.000785 ns (at least 0), u_append.deferred_state[0][25]$_DFFE_PP_/QN to u_append.g_state[0].u_state.u_macro/wdata_in[25]; 1 of 43495 endpoints miss, by 0.000785 ns in all
           fail hold/shift/FF: -0.000785 ns (at least 0), u_append.deferred_state[0][25]$_DFFE_PP_/QN to u_append.g_state[0].u_state.u_macro/wdata_in[25]; 1 of 43495 endpoints miss, by 0.000785 ns in all
   figures: period_ns=0.909 setup_slack_ns=0.025342 hold_slack_ns=-0.000785
   SIGNOFF FAIL amc_slice (not signed off): 1 passed; failed: slack; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Whole run of the slice of run h1
--------------------------------

``signoff run signoff/amc_slice.toml --record -j 7`` on the slice of ``bca7de6`` (the layout of
``17e4058``, which ``289dacc`` builds again unchanged), in a worktree inside the project's workspace,
37 min (run record Sign-off parasitics). Its figures went to ``runs/signoff.csv``. Notes are left out,
and the mutants line's pending text is shortened to the row's key.

::

   signoff 1.6d: amc_slice (block, asap7); logs in /var/cache/wragby/g3s-build/signoff/amc_slice
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  structure    6 of 6 items passed, 51 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  lvs          7 of 7 items passed, 296 s
   PASS  crossings    2 of 2 items passed, 503 s
   PASS  coverage     3 of 3 items passed, 549 s
   PASS  equiv        6 of 6 items passed, 550 s
   PASS  bench        15 of 15 items passed, 596 s
   PASS  parasitics   3 of 3 items passed, 717 s
   PASS  electrical   19 of 19 items passed, 717 s
   PASS  corners      11 of 11 items passed, 719 s
   PASS  slack        36 of 36 items passed, 720 s
   PASS  routing      6 of 6 items passed, 905 s
   PASS  rtl          7 of 7 items passed, 1171 s
   PASS  power        3 of 3 items passed, 1721 s
   PASS  macros       19 of 19 items passed, 1744 s
   PASS  exceptions   3 of 3 items passed, 1763 s
   PASS  clocks       10 of 10 items passed, 1765 s
   PASS  constrained  19 of 19 items passed, 1765 s
   PASS  sdc          20 of 20 items passed, 1766 s
   FAIL  ir           1 of 2 items passed, 1918 s
           fail drop/VSS: 1.0601 % (at most 1), 7.42 mV at clkbuf_0_clock_register (105.084, 56.7)
   PASS  gatesim      24 of 24 items passed, 1975 s
   PASS  drc          3 of 3 items passed, 2108 s
   OPEN  mutants      1 of 2 items passed, 2219 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside); see /var/cache/wragby/g3s-build/signoff/amc_slice/mutants/mutants.csv [open: the row amc_slice:mutants]
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_workload_window_start_ns=407 bench_workload_window_end_ns=4043 bench_ingress_messages_per_kcycle=4000 bench_egress_flits_per_kcycle=2000 synth_cells=56781 die_area_um2=44105 core_area_um2=43171 cell_area_um2=12960 wire_length_um=9.0542e+05 power_mw=106.93 period_ns=0.909 setup_slack_ns=0.025343 hold_slack_ns=0.009231 timed_endpoints=88068 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL amc_slice (not signed off): 26 passed; failed: ir; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Whole run of the top of run h1
------------------------------

``signoff run signoff/wragby_amc.toml --record -j 10`` on the top of ``50f76dd`` (the layouts of
``289dacc``), in a worktree inside the project's workspace, 4 h 9 min (run record Sign-off
parasitics). Its figures went to ``runs/signoff.csv``. Notes are left out.

::

   signoff 1.6d: wragby_amc (block, asap7); logs in /var/cache/wragby/h1top-build/signoff/wragby_amc
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 63 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  structure    6 of 6 items passed, 101 s
   PASS  placement    4 of 4 items passed, 129 s
   PASS  bench        15 of 15 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  crossings    2 of 2 items passed, 283 s
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  rtl          6 of 6 items passed, 446 s
   PASS  grid         7 of 7 items passed, 998 s
   FAIL  electrical   13 of 19 items passed, 1571 s
           fail slew/func/SS: 175 pins over; worst u_slice3/flit_data[406] 0.4128 ns (at most 0.32), wire66423/A 0.4128 ns (at most 0.32)
           fail slew/func/TT: 82 pins over; worst u_slice3/flit_data[406] 0.3826 ns (at most 0.32), wire66423/A 0.3826 ns (at most 0.32)
           fail slew/func/FF: 48 pins over; worst u_slice3/flit_data[406] 0.3665 ns (at most 0.32), wire66423/A 0.3665 ns (at most 0.32)
           fail slew/shift/SS: 175 pins over; worst u_slice3/flit_data[406] 0.4128 ns (at most 0.32), wire66423/A 0.4128 ns (at most 0.32)
           fail slew/shift/TT: 82 pins over; worst u_slice3/flit_data[406] 0.3826 ns (at most 0.32), wire66423/A 0.3826 ns (at most 0.32)
           fail slew/shift/FF: 48 pins over; worst u_slice3/flit_data[406] 0.3665 ns (at most 0.32), wire66423/A 0.3665 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 1575 s
   PASS  macros       15 of 15 items passed, 1576 s
   PASS  corners      11 of 11 items passed, 1586 s
   PASS  slack        36 of 36 items passed, 1587 s
   PASS  power        3 of 3 items passed, 1718 s
   PASS  lvs          7 of 7 items passed, 1882 s
   PASS  gatesim      24 of 24 items passed, 2045 s
   PASS  mutants      2 of 2 items passed, 2726 s
   PASS  ir           2 of 2 items passed, 3133 s
   PASS  routing      6 of 6 items passed, 5316 s
   PASS  drc          3 of 3 items passed, 5661 s
   PASS  exceptions   3 of 3 items passed, 14913 s
   FAIL  clocks       7 of 10 items passed, 14915 s
           fail port_skew/func/SS/clk: 0.065366 ns (at most 0.04545), g_ingress[3].u_port.head_q[199]$_DFF_P_/CLK at 0.6643, mean 0.5989; 280 of 4560 port registers over
           fail port_skew/func/TT/clk: 0.068572 ns (at most 0.04545), g_ingress[3].u_port.head_q[263]$_DFF_P_/CLK at 0.5546, mean 0.486; 280 of 4560 port registers over
           fail port_skew/func/FF/clk: 0.070944 ns (at most 0.04545), g_ingress[3].u_port.head_q[263]$_DFF_P_/CLK at 0.498, mean 0.427; 536 of 4560 port registers over
   PASS  constrained  19 of 19 items passed, 14915 s
   PASS  sdc          20 of 20 items passed, 14917 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail amc_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_workload_window_start_ns=407 bench_workload_window_end_ns=4043 bench_ingress_messages_per_kcycle=4000 bench_egress_flits_per_kcycle=2000 synth_cells=86796 die_area_um2=2.9683e+05 core_area_um2=2.96e+05 cell_area_um2=23963 wire_length_um=2.758e+06 power_mw=96.413 period_ns=0.909 setup_slack_ns=0.028006 hold_slack_ns=0.009422 timed_endpoints=1.6919e+05 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL wragby_amc (not signed off): 26 passed; failed: clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Whole run of the slice of run i1
--------------------------------

``signoff run signoff/amc_slice.toml --record -j 6`` on the slice of ``fd2f0fd`` (the layout of
``b3c9545``), in a worktree inside the project's workspace, 37 min (run record Output buffers and
clock gates). The top's run of i1 below started on the same GDS. Its figures went to
``runs/signoff.csv``. Notes are left out, and the mutants line's pending text is shortened to the
row's key.

::

   signoff 1.6d: amc_slice (block, asap7); logs in /var/cache/wragby/wt-i1s-build/signoff/amc_slice
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  crossings    2 of 2 items passed, 135 s
   PASS  lvs          7 of 7 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 454 s
   PASS  electrical   19 of 19 items passed, 607 s
   PASS  parasitics   3 of 3 items passed, 609 s
   PASS  corners      11 of 11 items passed, 610 s
   PASS  slack        36 of 36 items passed, 612 s
   PASS  rtl          7 of 7 items passed, 953 s
   PASS  routing      6 of 6 items passed, 1236 s
   PASS  macros       19 of 19 items passed, 1257 s
   PASS  coverage     3 of 3 items passed, 1356 s
   PASS  bench        15 of 15 items passed, 1467 s
   PASS  power        3 of 3 items passed, 1506 s
   PASS  ir           2 of 2 items passed, 1767 s
   PASS  gatesim      24 of 24 items passed, 1837 s
   PASS  drc          3 of 3 items passed, 1936 s
   PASS  exceptions   3 of 3 items passed, 1944 s
   PASS  clocks       10 of 10 items passed, 1945 s
   PASS  constrained  19 of 19 items passed, 1945 s
   PASS  sdc          20 of 20 items passed, 1946 s
   OPEN  mutants      1 of 2 items passed, 2062 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside); see /var/cache/wragby/wt-i1s-build/signoff/amc_slice/mutants/mutants.csv [open: the row amc_slice:mutants]
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_workload_window_start_ns=407 bench_workload_window_end_ns=4043 bench_ingress_messages_per_kcycle=4000 bench_egress_flits_per_kcycle=2000 synth_cells=56781 die_area_um2=44105 core_area_um2=43171 cell_area_um2=13037 wire_length_um=9.086e+05 power_mw=107.22 period_ns=0.909 setup_slack_ns=0.046846 hold_slack_ns=0.005608 timed_endpoints=88068 exceptions=2 excepted_endpoints=0
   SIGNOFF OPEN amc_slice (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top of run i1, stopped
----------------------

``signoff run signoff/wragby_amc.toml --record -j 8`` on the top of ``9cffefa`` in the same worktree,
on the slice GDS that the slice's run above judged (run record Output buffers and clock gates). The
machine's out-of-memory killer stopped it after 48 min (exit 137), so it printed no verdict and wrote
no figures. The lines it had printed, notes left out:

::

   signoff 1.6d: wragby_amc (block, asap7); logs in /var/cache/wragby/wt-i1s-build/signoff/wragby_amc
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 42 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 70 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  placement    4 of 4 items passed, 118 s
   PASS  bench        15 of 15 items passed, 120 s
   PASS  crossings    2 of 2 items passed, 210 s
   PASS  coverage     3 of 3 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  rtl          6 of 6 items passed, 541 s
   PASS  grid         7 of 7 items passed, 780 s
   PASS  electrical   19 of 19 items passed, 1073 s
   PASS  parasitics   3 of 3 items passed, 1079 s
   PASS  corners      11 of 11 items passed, 1084 s
   PASS  slack        36 of 36 items passed, 1085 s
   PASS  power        3 of 3 items passed, 1534 s
   PASS  macros       15 of 15 items passed, 1666 s
   PASS  lvs          7 of 7 items passed, 1753 s
   PASS  gatesim      24 of 24 items passed, 1783 s
   PASS  ir           2 of 2 items passed, 2653 s

Checks of the top of run i6, run alone
--------------------------------------

Four runs with ``--only`` on the top of ``baf379b`` (layout i6), in a worktree with its own build
folder (run record Output buffers and clock gates). No sign-off, since ``--only`` leaves the other
checks out. The first, ``--only slack,electrical -j 4``, notes left out::

   signoff 1.6d: wragby_amc (block, asap7); logs in /var/cache/wragby/so_i6_q
   PASS  electrical   19 of 19 items passed, 997 s
   PASS  slack        36 of 36 items passed, 1000 s
   figures: period_ns=0.909 setup_slack_ns=0.005408 hold_slack_ns=0.00757
   SIGNOFF PARTIAL wragby_amc (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The second, ``--only equiv,rtl,structure,crossings,lvs,routing,placement,grid,macros,size -j 4``,
was stopped by the out-of-memory killer before lvs, routing, grid and macros reported; the lines it
had printed, notes left out::

   signoff 1.6d: wragby_amc (block, asap7); logs in /var/cache/wragby/so_i6_q2
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  placement    4 of 4 items passed, 108 s
   PASS  crossings    2 of 2 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  rtl          6 of 6 items passed, 266 s

A third, ``--only lvs,grid,macros -j 2``, notes left out::

   signoff 1.6d: wragby_amc (block, asap7); logs in /var/cache/wragby/so_i6_q4
   PASS  grid         7 of 7 items passed, 543 s
   PASS  macros       15 of 15 items passed, 578 s
   PASS  lvs          7 of 7 items passed, 856 s
   SIGNOFF PARTIAL wragby_amc (not signed off): 3 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, routing, antenna, power, ir, drc, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

A fourth, ``--only routing,power -j 2``, stopped after 29 min to leave the continuous checks the
machine, before routing reported; notes left out::

   signoff 1.6d: wragby_amc (block, asap7); logs in /var/cache/wragby/so_i6_q5
   PASS  power        3 of 3 items passed, 1711 s
