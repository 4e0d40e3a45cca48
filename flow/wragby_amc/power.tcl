# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 are fed from M7 straps; M8 and M9 form the mesh under the bumps and carry power only.
# The M7 pitch of 10.755 um is a sixteenth of the slice pitch (172.08 um), which puts a VDD strap 0.4 um
# west of every slice's middle. Each VSS strap stands a quarter pitch east of its VDD strap, so that the rows
# that end at the slices' west sides and at the egress SRAMs have a strap of each net within 3.5 um.
# M8 and M9 are at their widest (2 um, with the 1 um spacing that wide metal needs), and every 16 um bump
# pad covers two or three M9 straps of its net.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.755 -spacing 2.145 -offset 2.489 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 6.0 -spacing 1.0 -offset 2.62 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 6.0 -spacing 1.0 -offset 2.62 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The slices bring their own grid with supply pins on M6; M7 straps over them drop vias onto it. Over a slice
# pdngen keeps only the slice grid's straps, so these repeat the core grid's VDD straps and put each VSS strap
# beside its VDD strap, 0.4 um east of the middle for the middle pair: the drop analysis draws each slice's
# current from its M6 pins at the slice's middle. Such pairs over the strip as well left the router 650
# markers at their via stacks, so the strip keeps the core grid's quarter-pitch offset.
# The cut pitch of 0.078 um keeps the V6 spacing rule, which the stock pitch breaks, with 28 cuts a via.
define_pdn_grid -name slices -macro -cells {amc_slice} -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.256 -pitch 10.755 -offset 5.342 -number_of_straps 15 \
  -starts_with POWER
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# SRAMS
# The SRAM supply pins run on M4 across each macro. M5 and M6 straps over the macro lift them to the M7 straps,
# since M5 runs parallel to M7.
define_pdn_grid -name srams -macro -cells {fakeram7_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 5.4 -spacing 2.58 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -pitch 5.4 -spacing 2.412 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
