# CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps; the supply pins are the M6 straps, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The SRAM and regfile supply pins are M4 rails across the macro; M5 straps over each macro join
# them to the core's M6 straps. The core's M5 straps stop 1 um from a macro on every side, inside the
# rows' keep-out of 2 um, so that each row end beside a macro keeps the straps over it. With 2 um
# here a rail that fell just inside the edge lost its vias (17 um from its feed, above a macro), and
# a strap pair astride a row end lost its VSS strap, which left the row's end fed from 4.3 um away
# (1.06% of static drop on VSS, beside state macro 3).
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
