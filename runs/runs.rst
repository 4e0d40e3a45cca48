Runs
====

All runs at the slow corner with 5% OCV and 27 ps setup uncertainty, at four or eight threads (a run repeats exactly at a fixed count).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router violations
     - Area
   * - first synthesis (record 01)
     - slice
     - synthesis
     - met by estimate
     -
     -
     -
     -
     - 52,942 cells
   * - trial placement, 150.12 x 247.05 um (record 02)
     - slice
     - clock tree
     - +7.3 placed, +29.8 after tree
     - 0
     - +5.1
     -
     -
     - 73.8% utilization
   * - trial placement, 720 x 360 um die (record 03)
     - top
     - placement with repair
     - -176.1, -16.5 repaired
     - -19,285, -25.2 repaired
     - +13.7
     -
     -
     - 71%
   * - grown outline 162.054 x 272.16 um
     - slice
     - detailed route
     - +5.1 placed, +33.9 after tree
     - 0
     - +5.1
     - none short of tracks
     - 30 (723 in the first route)
     - 62.0% utilization
   * - grown die 770.4 x 385.2 um
     - top
     - clock tree (trial)
     - -155.4 placed, -25.8 repaired, -199.2 after tree
     - -6,648, -56.5, -2,648
     - +13.0
     - none short of tracks
     -
     - 104,766 placed cells
   * - stacked macros apart, east regfiles on the west column's track phase (record 04)
     - slice
     - detailed route
     - +10.8 placed, +35.5 after tree, +43.4 final
     - 0
     - +6.5 final
     - none short of tracks
     - 0
     - 61.9% utilization
   * - first routed top, real slice views (record 04 for the slice's tree)
     - top
     - GDS
     - -113.1 placed, -158.0 after tree, -124.1 final
     - -709, -1,634, -53,592
     - +6.1 final (SS); flat timing -39.6 at FF
     - 2.8% of the die over 100% at global route
     - 2 after detailed route, 0 after the router ECO
     - 72% utilization, 137,376 cells
   * - scan chains end next to their output pins (record 07)
     - slice
     - detailed route
     - +23.6 placed, +33.3 after tree, +35.4 final
     - 0
     - +7.4 final
     - none short of tracks
     - 0
     - 63% utilization, 64,302 cells
   * - flit buffer head register, ingress gate enables, setup repair after placement (record 07)
     - top
     - GDS
     - -181.0 placed, +74.2 after the placement repair, -0.8 after tree, -42.8 final; sign-off -31.3 (layout of ``1c0d1f7``)
     - -25,146 placed, 0 repaired, -0.8, -25,057; sign-off -7,678
     - -3.0 final (flow mode, SS); sign-off hold met
     - 0.4% of the die over 100% at global route
     - 0
     - 72% utilization, 141,594 cells
   * - hold take-back ECO on the routed top (record 07), commit ``f011999``
     - top
     - GDS
     - -42.8 final
     - -6,864
     - -3.0 final (flow mode, SS)
     - as above
     - 0
     - 72% utilization, 140,425 cells, hold buffers 7.6% of cell area
   * - trial m3: SRAM lag of 40 ps, slew margin 20%, split global-route repair (record 10)
     - top
     - GDS
     - -118.3 at global route, -120.6 final
     - -29,702
     - +5.1 final
     - as above
     - 0
     - 72% utilization
   * - trial m5: slew margin 20%, single global-route repair (record 10)
     - top
     - global route
     - -149.1 at global route
     -
     - 14,687 hold buffers at global route (10,870 with split repair, trial v2)
     -
     -
     -
   * - trial m7: scan order after the tree, port buffers freed, split repair, hold ECO (record 10)
     - top
     - GDS
     - -86.6 at global route, -42.6 final
     - -746
     - +2.0 final
     -
     - 0
     - 72% utilization
   * - slice clock trunk, taken (record 08), trial
     - slice
     - GDS
     - +36.3 final; sign-off +41.7
     - 0
     - +7.7 final; sign-off +4.0 at FF
     -
     - 0
     - hold buffers 1.9% of cell area
   * - top clock trunk A5 (record 09), trial
     - top
     - GDS
     - -25.3 final
     - -370.6
     - -4.0 final (flow mode)
     -
     - 0
     -
   * - i1, commit ``7085af2`` (slice trunk, SRAM delays, scan order, hold ECO)
     - top
     - GDS
     - -38.2 final
     - -489.7
     - +4.0 final
     -
     - 0
     - 72% utilization
   * - i2, commit ``5fa0127`` (i1 with the new power grid and bumps)
     - top
     - GDS
     - +3.0 final
     - 0
     - +5.4 final
     -
     - 0
     - 72% utilization
   * - i3, commit ``13f296c`` (slice tree and SRAM leads as before), clean clone
     - slice
     - GDS
     - +29.7 final
     - 0
     - +3.4 final (flow mode)
     -
     - 0
     - 61.9% placed utilization
   * - i3, commit ``13f296c``, clean clone
     - top
     - GDS
     - +53.0 placed, +1.5 after tree, +8.1 final
     - 0
     - +5.4 final (75 hold buffers by the ECO)
     -
     - 0
     - 72% utilization, hold buffers 4.59% of cell area
   * - i4, commit ``3e2a398`` (i3 with input-port hold buffers in the route ECO), clean clone
     - top
     - GDS
     - +8.1 final; sign-off +17.0
     - 0
     - +5.4 final; sign-off +1.2 at FF
     -
     - 0
     - 72% utilization, hold buffers 4.59% of cell area
   * - i4 rebuilt from a clean clone of ``9286be8`` at eight threads (record 12)
     - both
     - GDS
     - equal to i4 and to the slice of i3 by checksum
     -
     -
     -
     - 0
     -
   * - trial: route ECO padding port paths by the views' reference offsets (record 12, not committed)
     - top
     - route ECO on i4
     - +8.1 final
     - 0
     - no port found short, nothing padded; flat hold stayed -8.9 at FF
     -
     - 0
     -
   * - i5, commit ``2ef00cf`` (i4 with 15 output pads for the flat view's hold, record 12), clean clone
     - top
     - GDS
     - +8.1 final; flat +4.1 at SS
     - 0
     - +5.4 final; flat +2.7 at FF (was -8.9)
     -
     - 0
     - 72% utilization, 128,316 standard cells
   * - whole sign-off of i4, top (record 12)
     - top
     - sign-off
     - +17.0 at SS, SIGNOFF PASS
     - 0
     - +1.2 at FF
     -
     - 0
     - port skew 31.4 ps at FF, drop 1.15% / 1.06%
   * - sign-off groups slack and electrical on i5 (record 12)
     - top
     - sign-off
     - +17.0 at SS
     - 0
     - +1.2 at FF; output hold +58.1
     -
     - 0
     - worst slew 310.8 ps
   * - release 1.0, commit ``50d6973`` (run i5), clean clone, ``make signoff RELEASE=1`` (record 13)
     - slice
     - sign-off, release bars
     - +39.8 at SS, SIGNOFF PASS
     - 0
     - +4.0 at FF
     -
     - 0
     - 12,292.5 um2 of cells, drop 0.82% / 0.66%
   * - release 1.0, the same run (record 13)
     - top
     - sign-off, release bars
     - +17.0 at SS, SIGNOFF PASS; flat +4.1
     - 0
     - +1.2 at FF; flat +2.7; output hold +58.1
     -
     - 0
     - port skew 31.4 ps at FF, drop 1.15% / 1.06%
   * - attempt 5 of record 09 built again from ``cd549a4`` with its own slice (record 14)
     - top
     - GDS
     - -37.2 final
     -
     - +3.8 final
     -
     - 0
     - slice taps 316.3 to 325.7 ps at SS
   * - trunk and taps of ``b8fb65d`` on the slice again (record 14)
     - slice
     - GDS
     -
     -
     -
     -
     - 0
     - skew 54.2 ps, clock slew 67.5 ps at TT on two pins
   * - the same with leaf copies after global routing, ``7e8f566`` (record 14)
     - slice
     - GDS
     - +33.6 final
     - 0
     - +3.6 final
     -
     - 0
     - skew 56.5 ps, SRAM lead 4.7 to 32.5 ps, clock slew 43.6 ps at TT
   * - the same with 168 copies of the wide clock gates (record 14, not kept)
     - slice
     - GDS
     - +22.5 final
     - 0
     - +3.2 final
     -
     - 0
     - skew 47.5 ps, insertion 319.6 ps, SRAM lead -3.2 ps
   * - trials t1 to t7 of the top's trunk on that slice (record 14)
     - top
     - GDS
     - -21.3 to +5.1 final
     - 0 to -21.3
     - +1.0 to +9.2 final
     -
     - 0
     - slice taps 324.3 to 358.2 ps at SS; t2 kept (324.3 to 330.8)
   * - f1, commit ``62af8e4`` (the trunk channel and the SRAM setup margin), clean clone (record 14)
     - top
     - GDS
     - -19.8 final
     - -19.8
     - +5.7 final
     -
     - 0
     - slice taps 337.2 to 351.9 ps at SS; the margin taken out again
   * - f2, commit ``4a1064a``, clean clone (record 14; the same DEF as trial t2)
     - top
     - GDS
     - +5.1 final; flat -8.5 at SS
     - 0; flat -94.2
     - +9.2 final; flat +3.6 at FF
     -
     - 0
     - flat insertion 642.0 ps, taps 324.3 to 330.8 ps, 6.0% hold buffers
   * - whole sign-off of the slice of f2, ``--record`` (record 14)
     - slice
     - sign-off
     - +32.4 at SS; SIGNOFF FAIL on ir alone
     - 0
     - +2.9 at FF
     -
     - 0
     - drop 1.38% on VDD (1%), clock slew 42.4 ps at TT, port skew 15.1 ps at FF
   * - f2 built again on a new machine, commit ``9cc4004`` (record 14)
     - both
     - GDS
     - slice +33.6, top +5.1 final
     - 0
     - +3.6, +9.2 final
     -
     - 0
     - the same figures as f2
   * - slice of ``e60d7f1`` (strap ends, clock buffers on straps), ``--only ir`` (record 14)
     - slice
     - sign-off ``ir``
     - +19.5 final
     - 0
     - +1.5 final
     -
     - 0
     - drop 0.73% on VDD, 0.64% on VSS (1%)
   * - staging write register, commit ``04fe0fc`` (record 14)
     - top
     - GDS
     - -15.0 placed, -346.7 final
     - -512,617
     - +4.3 final
     -
     - 0
     - 15,150 to 16,118 gcell edges over their adjusted capacity (6,373 to 13,819 on f2); register taken out again (``896a572``)
   * - f3, commit ``896a572`` (flat port reference, take-back threshold) (record 14)
     - top
     - GDS
     - +78.6 placed, -8.0 final
     - -8.1
     - +3.6 final
     -
     - 0
     - taps 338.2 to 348.2 ps, flat insertion 667.6 ps
   * - f3 with the routed setup repair, commit ``4fdaa67`` (record 14)
     - top
     - GDS
     - +9.8 final
     - 0
     - +3.6 final
     -
     - 0
     - -34.0 before the take-back, +10.3 after the repair
   * - whole sign-off of the slice of ``e60d7f1``, ``--record`` (record 14)
     - slice
     - sign-off
     - +12.2 at SS; SIGNOFF FAIL on slack
     - 0
     - -5.5 at FF (4 SRAM write-data pins)
     -
     - 0
     - 27 checks passed
   * - f4, commit ``02e2e45`` (SRAM input pads in the slice) (record 14)
     - both
     - GDS
     - slice +19.5, top +11.2 final
     - 0
     - slice +1.5, top -0.5 final
     -
     - 0
     - taps 363.7 to 365.6 ps, flat insertion 707.3 ps; the slice's sign-off read hold -1.8 ps
   * - trial t8, the balance target on the slice of f4 (record 14)
     - top
     - GDS
     - +14.6 final
     - 0
     - +4.4 final
     -
     - 0
     - taps 322.6 to 324.5 ps, flat insertion 671.1 ps
   * - f5, commit ``743e533`` (slice hold margin, balance target) (record 14)
     - both
     - GDS
     - slice +19.5, top +8.2 final; flat +6.6
     - 0
     - slice +11.6, top +4.9 final; flat +4.9 at FF
     -
     - 0
     - taps 326.7 to 340.4 ps, flat insertion 654.4 ps
   * - whole sign-off of the slice of f5, ``--record`` (record 14)
     - slice
     - sign-off
     - +12.2 at SS; **SIGNOFF PASS**
     - 0
     - +7.3 at FF
     -
     - 0
     - drop 0.73% on VDD, clock slew 47.4 ps at TT
   * - trial t9, clock gates moved to their registers, on the slice of f5 (record 14)
     - top
     - GDS
     - +11.4 final
     - 0
     - +6.8 final
     -
     - 0
     - taps 341.9 to 352.1 ps, flat insertion 663.4 ps; not kept
   * - whole sign-off of the top of f5, ``--record`` (record 14)
     - top
     - sign-off
     - +14.6 at SS; not finished at landing, 23 checks passed
     - 0
     - +0.3 at FF
     -
     - 0
     - drop 1.09% on VDD, 0.87% on VSS; 1.82% with the slice's (3%)
   * - slice trial, seal slot with forwarding to A6 (before ``c22598a``) (record 15)
     - slice
     - GDS
     - +11.6 final, from the head row's destination into a state macro's read address
     - 0
     - +11.2 final
     -
     - 0
     - 27,743 um2; led to the seal's word addressing its macro without the selection
   * - g1, commit ``7054155`` (seal slot, crossbar pointer, register-file derate) (record 15)
     - both
     - GDS
     - slice +30.7, top +19.7 final
     - 0
     - slice +10.6, top +3.2 final
     -
     - 0
     - slice 27,721 um2, 64%
   * - whole sign-off of the slice of g1, ``--record`` (record 15)
     - slice
     - sign-off
     - +33.1 at SS; SIGNOFF FAIL on mutants alone (23 of 30)
     - 0
     - +10.3 at FF
     -
     - 0
     - figures not committed
   * - g2, commit ``267298a`` (a starving seal keeps A0 idle) (record 15)
     - both
     - GDS
     - slice +22.5, top +10.6 final; flat +11.8
     - 0
     - slice +10.6, top +10.0 final; flat +10.0 at FF
     -
     - 0
     - taps 327.3 to 341.5 ps, flat insertion 653.8 ps, top hold buffers 7.36%
   * - whole sign-off of the top of g2, ``--record`` (record 15)
     - top
     - sign-off
     - +8.7 at SS; fails hold at FF; stopped at landing, 20 checks passed
     - 0
     - -3.0 at FF, one path
     -
     - 0
     - drop 1.24% on VDD, 1.20% on VSS; figures not committed
   * - slice of ``39c4a39`` (flush delay, fanout limit), sign-off's electrical and slack checks alone (record 15)
     - slice
     - GDS, sign-off checks
     - +34.2 final; +25.3 at SS in sign-off
     - 0
     - +6.6 final; -0.8 at FF in sign-off, one SRAM write-data pin
     -
     - 0
     - scan enable tree at most 64 loads a net; every net within the fanout limit
   * - h0, the top of ``289dacc``'s first build: hold step on sign-off's parasitics without sign-off's port budgets (record 16)
     - top
     - GDS
     - +4.7 final
     - 0
     - +9.6 final; sign-off's timing of its pre-step layout read -4.1 at FF on an ingress input
     -
     - 0
     - not kept: the step then took sign-off's port hold budgets
   * - h1, commit ``289dacc`` (hold step on sign-off's parasitics) (record 16)
     - both
     - GDS
     - slice +31.2, top -1.7 final (an ingress input, by the flow's port budget); flat +14.9
     - top -2.9
     - slice +9.4, top +9.6 final; flat +9.4 at FF
     -
     - 0
     - taps 337.3 to 345.2 ps, flat insertion 684.2 ps, slice skew 75.8 ps, top hold buffers 5.10%
   * - whole sign-off of the slice of h1, ``--record`` (record 16)
     - slice
     - sign-off
     - +25.3 at SS
     - 0
     - +9.2 at FF
     -
     - 0
     - SIGNOFF FAIL on the drop alone (VSS 1.06%), mutants open; figures committed
   * - whole sign-off of the top of h1, ``--record`` (record 16)
     - top
     - sign-off
     - +28.0 at SS
     - 0
     - +9.4 at FF
     -
     - 0
     - SIGNOFF FAIL, failed: electrical, clocks, levels; 175 slews at slice outputs, worst 412.8 ps; figures committed
   * - i1, slice of ``b3c9545`` and top of ``16c66d8`` (output buffers at the pins, grid halo of 1 um, clock gates at their registers) (record 17)
     - both
     - GDS
     - slice +40.9, top +18.1 final; flat +18.1
     - 0
     - slice +8.0, top +9.4 final; flat +8.0 at FF
     -
     - 0
     - taps 317.7 to 321.6 ps, flat insertion 660.2 ps, slice skew 52.1 ps; port skew up to 52.7 ps at FF (sign-off's sessions)
   * - whole sign-off of the slice of i1, ``--record`` (record 17)
     - slice
     - sign-off
     - +46.8 at SS
     - 0
     - +5.6 at FF
     -
     - 0
     - SIGNOFF OPEN, mutants alone (25 of 30); drop 0.91%; figures committed
   * - whole sign-off of the top of i1, ``--record`` (record 17)
     - top
     - sign-off
     - slack passed
     - 0
     - slack passed
     -
     -
     - stopped by the out-of-memory killer after 48 min, 20 checks passed (electrical among them), no verdict, no figures
   * - probe, tree legs held to 60 um (record 17)
     - top
     - clock tree
     -
     -
     -
     -
     -
     - stopped: ingress port 3's skid group 642.5 ps against the target of 539.8 ps
   * - i2, the balance target within 18 ps of the latest group (record 17)
     - top
     - GDS
     - -7.6 final (an egress input, by the flow's port budget)
     - -12.9
     - +5.9 final
     -
     - 0
     - port skew 40.4 / 44.2 / 46.4 ps at SS / TT / FF, 6 registers over at FF
   * - i3, i2 and copies of gates moved over 100 um (record 17)
     - top
     - route
     - +20.2 after the tree, +9.8 routed
     - 0
     - +4.6 routed
     -
     - 0
     - port skew 47.5 ps at SS (10 registers over), 38.8 ps at FF
   * - i4, i3 without the bound on the latest group (record 17)
     - top
     - clock tree
     -
     -
     -
     -
     -
     - stopped: the tree of i3
   * - i5, i3 and taps of their own for the west column (record 17)
     - top
     - GDS
     - +6.5 final
     - 0
     - +9.3 final
     -
     - 0
     - port skew 43.4 / 37.5 / 35.8 ps, none over; routed top proved equal to the RTL
   * - i6, commit ``baf379b``: i5 with gates copied from 80 um (record 17)
     - top
     - GDS
     - +17.0 after the tree, +4.9 final; flat -7.8 (an egress input, by the project's port budget); sign-off's slack alone +5.4
     - 0
     - +5.3 final; flat +8.0 at FF; sign-off's slack alone +7.6
     -
     - 0
     - port skew 17.3 / 14.4 / 17.7 ps; taps 344.3 to 353.7 ps, flat insertion 692.5 ps
   * - whole sign-off of the slice of i6, the GDS file that the top reads, ``--record`` (record 18)
     - slice
     - sign-off
     - +46.8 at SS
     - 0
     - +5.6 at FF
     -
     - 0
     - SIGNOFF OPEN, mutants alone (25 of 30); the same figures as i1's run
   * - whole sign-off of the top of i6, ``--record`` (record 18)
     - top
     - sign-off
     - +5.4 at SS
     - 0
     - +7.6 at FF
     -
     - 0
     - SIGNOFF OPEN, levels alone (the slice's run is OPEN); port skew 19.2 ps, slew 287.6 ps, drop 1.18%; figures committed
   * - probes on i6's placed slice: the trunk hook and the tree builder alone, placement estimates, 19 s each (record 18)
     - slice
     - clock tree
     -
     -
     -
     -
     -
     - latest register 317.2 to 322.7 ps for the tree builder's settings and its own gate copies, 288.1 ps with a copy of each spread gate for every 80 registers (i6 319.9)
   * - probe k1, slice of i6 with copies of spread clock gates (record 18)
     - slice
     - clock tree
     - +39.8 after the tree
     - 0
     - +5.7 after the tree
     -
     -
     - insertion 278.4 ps, skew 45.2 ps (placement estimates)
   * - probe k2, k1 with four SRAM taps and 10 ps of SRAM lead (record 18)
     - slice
     - GDS
     - +53.2 final
     - 0
     - +10.6 final
     -
     - 0
     - insertion 304.7 ps, skew 53.5 ps, SRAM lead 2.0 / -3.3 ps at SS / FF
   * - probe k3, k2 with 18 ps of SRAM lead (record 18)
     - slice
     - GDS
     - +52.7 final
     - 0
     - +10.6 final
     -
     - 0
     - insertion 341.7 ps, SRAM lead -10.3 ps at FF
   * - probe j1, the top of ``f13d27e`` on k2's slice (record 18)
     - top
     - clock tree
     - -59.9 after the tree (egress1_ready into a skid gate copy)
     - -2,957
     - +9.6 after the tree
     -
     -
     - slice taps 226.8 to 227.9 ps at SS (placement estimates; i6 225.6 to 227.8 at the same step), latest balance group 596.7 ps against 542.1 ps
   * - probe t1, i6's top with trunk repeaters every 90 um and one in each leg (record 18)
     - top
     - GDS
     - +6.8 final
     - 0
     - +10.0 final
     -
     - 0
     - slice taps 338.3 to 344.7 ps at SS routed (i6 344.3 to 353.7), the top's latest register 650.5 ps
