# The detailed route of the top ended with two shorts on M2 and M4 after 60 rounds, and extraction
# refuses a layout with shorts. The router mends the markers on the routed database here. Its marker
# report is empty when mending leaves none; otherwise it keeps the markers of detailed routing. A
# clean route is passed on unchanged, without a session on the database.
source $::env(SCRIPTS_DIR)/load.tcl

set markers [regexp -all -line {^\s*violation type:} [read [open $::env(REPORTS_DIR)/5_2_route_drc.rpt]]]
puts "route_eco: $markers markers after detailed routing"

if {$markers == 0} {
  file copy -force $::env(REPORTS_DIR)/5_2_route_drc.rpt $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_route_eco.tmp.odb
  puts "route_eco: nothing to mend, 5_3_fillcell.odb passed on unchanged"
} else {
  load_design 5_3_fillcell.odb 5_1_grt.sdc
  set left $markers
  # A round can leave a marker that the next one mends.
  for {set round 1} {$round <= 3 && $left > 0} {incr round} {
    set left [finish_route -verbose]
    puts "route_eco: $left markers after mending round $round"
  }

  # RESULTS
  if {$left == 0} {
    close [open $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt w]
  } else {
    file copy -force $::env(REPORTS_DIR)/5_2_route_drc.rpt $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt
  }

  # The flow renames the database once the script has ended.
  write_db $::env(RESULTS_DIR)/5_4_route_eco.tmp.odb
}
