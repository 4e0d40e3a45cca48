# The detailed route of the top ended with two shorts on M2 and M4 after 60 rounds, and extraction
# refuses a layout with shorts. The router mends the markers on the routed database here. Its count
# of the markers left after mending replaces the marker report only when none are left; otherwise the
# report keeps the markers of detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set markers [regexp -all -line {^\s*violation type:} [read [open $::env(REPORTS_DIR)/5_route_drc.rpt]]]
puts "route_eco: $markers markers after detailed routing"
if {$markers > 0} {
  # A round can leave a marker that the next one mends.
  set left $markers
  for {set round 1} {$round <= 3 && $left > 0} {incr round} {
    set left [finish_route -verbose]
    puts "route_eco: $left markers after mending round $round"
  }
  write_db $::env(RESULTS_DIR)/5_route.odb
  if {$left == 0} {
    close [open $::env(REPORTS_DIR)/5_route_drc.rpt w]
  }
}
