# HOLD REPAIR ON SIGN-OFF'S PARASITICS
# The last scripted stage of the route, for a level that sets LEVEL_SIGNOFF_HOLD. Sign-off extracts
# the routed layout with its own settings, and reads some long clock wires later than the flow's
# extraction does: on layout g2 the top's trunk leg to one branch buffer read 16.5 ps later, and a path
# between two branches of the trunk missed hold by 3.0 ps at FF where the flow read +17.5 ps; the
# slice's SRAM write data missed by 0.8 ps where the flow read +6.6 ps or more (run record Sign-off
# parasitics). The step before this one writes the routed database as DEF, and sign-off's parasitics
# check extracts and times it in SIGNOFF_RC. This stage loads the same database, reads those
# parasitics at both corners in place of the flow's own, and repairs every hold endpoint under
# SIGNOFF_HOLD_MARGIN at either corner while setup keeps its slack; the nets of the new cells are
# routed again. The slacks are reported before and after, on sign-off's parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
eco_route_open signoff_hold $::env(SIGNOFF_HOLD_INPUT)

set margin $::env(SIGNOFF_HOLD_MARGIN)
set rc $::env(SIGNOFF_RC)
foreach {corner name} {slow SS fast FF} {
  set spef $rc/parasitics/$name.spef
  if {![file exists $spef]} {
    error "signoff_hold: $spef is missing"
  }
  read_spef -corner $corner $spef
}

# PORT HOLD BUDGETS
# Sign-off sets the port budgets of its configuration against the register nearest the mean clock
# arrival, which it picks in a session of one corner; this session, with both corners loaded, counts
# the committed constraints' budgets from another register. On layout h1 sign-off read an ingress
# input of the top at -4.1 ps at FF where this session read it above +2.6 ps. So the minimum port
# delays are set again here as sign-off's FF session of func wrote them (in ns, this session's
# unit being ps), each in place of the committed one on its port, at a level that sets
# SIGNOFF_HOLD_PORTS to 1: the top. The slice's inputs met hold at sign-off without it (+9.2 ps on h1).
if {[env_var_equals SIGNOFF_HOLD_PORTS 1]} {
  set effective $rc/timing/func/FF/effective.sdc
  if {![file exists $effective]} {
    error "signoff_hold: $effective is missing"
  }
  set file [open $effective]
  set text [read $file]
  close $file
  set min_lines 0
  foreach line [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay .* -min } $line]} continue
    if {![regexp {^(set_(?:input|output)_delay) ([0-9.eE+-]+) (-clock .*)$} $line -> command value rest]
        || ![regexp -- {-reference_pin } $rest]} {
      error "signoff_hold: a minimum port delay that this stage does not read: $line"
    }
    regsub { -add_delay} $rest {} rest
    eval "$command [expr {$value * 1000.0}] $rest"
    incr min_lines
  }
  if {!$min_lines} {
    error "signoff_hold: no minimum port delay in $effective"
  }
  puts "signoff_hold: $min_lines minimum port delays set as sign-off's FF session of func set them"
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
