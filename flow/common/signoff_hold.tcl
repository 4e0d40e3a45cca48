# HOLD REPAIR ON SIGN-OFF'S PARASITICS
# The last scripted stage of the route, for a level that sets LEVEL_SIGNOFF_HOLD. Sign-off extracts
# the routed layout with its own settings, and reads some long clock wires later than the flow's
# extraction does: on layout g2 the top's trunk leg to one branch buffer read 16.5 ps later, and a path
# between two branches of the trunk missed hold by 3.0 ps at FF where the flow read +17.5 ps; the
# slice's SRAM write data missed by 0.8 ps where the flow read +6.6 ps or more (run record Sign-off
# parasitics). The step before this one writes the routed database as DEF, and sign-off's parasitics
# check extracts it (SIGNOFF_SPEF_DIR holds its SS.spef and FF.spef). This stage loads the same
# database, reads those parasitics at both corners in place of the flow's own, and repairs every hold
# endpoint under SIGNOFF_HOLD_MARGIN at either corner while setup keeps its slack; the nets of the new
# cells are routed again. The slacks are reported before and after, on sign-off's parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
eco_route_open signoff_hold $::env(SIGNOFF_HOLD_INPUT)

set margin $::env(SIGNOFF_HOLD_MARGIN)
set spef_dir $::env(SIGNOFF_SPEF_DIR)
foreach {corner name} {slow SS fast FF} {
  set spef $spef_dir/$name.spef
  if {![file exists $spef]} {
    error "signoff_hold: $spef is missing"
  }
  read_spef -corner $corner $spef
}

proc report_slacks {when} {
  foreach corner {slow fast} {
    set line "signoff_hold: $when, on sign-off's parasitics, $corner:"
    foreach {kind delay} {setup max hold min} {
      set path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
      if {$path eq ""} {
        error "signoff_hold: no $kind path at $corner"
      }
      append line " $kind [format %.1f [get_property $path slack]] ps"
    }
    puts $line
  }
}
report_slacks before

set placed [eco_route_begin]
repair_timing -hold -hold_margin $margin -verbose
report_slacks "after the repair, before routing"

# ROUTING
eco_route_end $placed {} $::env(REPORTS_DIR)/5_7_signoff_hold_drc.rpt
puts "signoff_hold: after routing, on the flow's own extraction"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The flow renames the database once the script has ended.
eco_route_write $::env(RESULTS_DIR)/5_7_signoff_hold.tmp.odb
