# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 are fed from M7 straps; M8 and M9 form the mesh under the bumps and carry power only.
# M9 straps of one net stand 10 um apart, so every 16 um bump pad covers two of them.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -spacing 4.856 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.0 -spacing 3.4 -offset 3.12 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.0 -spacing 3.4 -offset 8.12 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The slices bring their own grid with supply pins on M6; the top's M7 straps cross them and drop vias onto it.
# Via arrays between M6 and M7 keep 0.34 um between cuts, since the stock pitch breaks the V6 spacing rule.
define_pdn_grid -name slices -macro -cells {amc_slice} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# The SRAM supply pins run on M4 across each macro. M5 and M6 straps over the macro lift them to the M7 straps,
# since M5 runs parallel to M7.
define_pdn_grid -name srams -macro -cells {fakeram7_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 5.4 -spacing 2.58 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -pitch 5.4 -spacing 2.412 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
