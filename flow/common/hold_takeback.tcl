# HOLD BUFFER TAKE-BACK AND LAST HOLD REPAIR
# The last scripted stage of the route, on the routed database with extracted parasitics at both
# corners. First, a hold buffer whose input misses setup, or comes within a threshold of it, goes, one
# at a time and worst first, while the hold slack through it at every corner keeps the buffer's own
# delay plus a margin. This was written for the buffers that global routing once put on the top's
# ingress inputs (run record Top setup round). At a level that asks for it, setup is then repaired on
# the extracted layout. Then the hold misses that only extraction shows are repaired, and, at a level that asks for it, input endpoints near a hold miss at FF are padded (see below). The
# nets that change are routed again; the slacks are reported before and after. When nothing changed,
# the stage passes its database on without routing.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
eco_route_open hold_takeback 5_4_route_eco.odb

proc report_slacks {when} {
  puts "hold_takeback: $when"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

set margin [expr {[info exists ::env(HOLD_TAKEBACK_MARGIN)] ? $::env(HOLD_TAKEBACK_MARGIN) : 20.0}]
report_slacks before

# CANDIDATES
# Hold buffers (named hold* by the repair) whose input has setup slack under a threshold, worst first.
# The threshold is 0 unless the level sets HOLD_TAKEBACK_SETUP: the top sets it above zero, because
# the flat view and sign-off read its ingress inputs' setup a few ps under this session, and the
# pads that the repair after the tree put on them keep far more hold than they need once routed.
set threshold [expr {[info exists ::env(HOLD_TAKEBACK_SETUP)] ? $::env(HOLD_TAKEBACK_SETUP) : 0.0}]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set setup [get_property $pin slack_max]
  if {[string is double -strict $setup] && $setup < $threshold} {
    lappend candidates [list [$inst getName] $setup]
  }
}
set candidates [lsort -real -index 1 $candidates]
puts "hold_takeback: [llength $candidates] hold buffers on paths under $threshold ps of setup slack"

set placed [eco_route_begin]
set block [ord::get_db_block]

# TAKE-BACK
# A buffer goes when the hold slack through it, less its own delay, keeps the margin; slacks are
# read again after each removal, so a chain loses only what its slack allows.
set removed 0
set kept 0
set touched {}
foreach candidate $candidates {
  set name [lindex $candidate 0]
  set cell [get_cells -quiet $name]
  if {$cell eq ""} continue
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[get_property $input slack_max] >= $threshold} continue
  set hold [get_property $input slack_min]
  if {![string is double -strict $hold]} continue
  set delay 0.0
  foreach arc [get_timing_edges -from $input -to $output] {
    foreach value [get_property $arc delay_max_fall] { set delay [expr {max($delay, $value)}] }
    foreach value [get_property $arc delay_max_rise] { set delay [expr {max($delay, $value)}] }
  }
  if {$hold - $delay < $margin} continue
  set nets {}
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  # The resizer keeps a buffer that it counts as a port's feed-through or as held; such a buffer
  # stays, and only a buffer that is gone counts.
  remove_buffers [list $name]
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    lappend touched {*}$nets
    incr removed
  } else {
    incr kept
  }
}
puts "hold_takeback: $removed hold buffers taken back, $kept kept by the resizer (margin $margin ps)"

# SETUP REPAIR
# At a level that sets ROUTED_SETUP_MARGIN, the paths that the extracted layout reads under that margin
# are sized and buffered here, ahead of the hold repair.
if {[env_var_exists_and_non_empty ROUTED_SETUP_MARGIN]} {
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_last_gasp -verbose
  report_slacks "after the setup repair"
}

# HOLD REPAIR
# Some hold misses show only once the layout is extracted: shift links between branches of the tree
# read up to 40 ps worse than at global routing. They are padded here, with the extracted parasitics.
# The margin stays just under zero: at zero or above the repair also pads every endpoint that meets hold
# narrowly, up to 3% of the area at the top, which would send most of the block back to the router. A level
# may set HOLD_TAKEBACK_HOLD_MARGIN instead.
set hold_margin [expr {[env_var_exists_and_non_empty HOLD_TAKEBACK_HOLD_MARGIN] ? $::env(HOLD_TAKEBACK_HOLD_MARGIN) : -0.01}]
repair_timing -hold -hold_margin $hold_margin -verbose

# Sign-off read the ingress inputs' hold at least 7.5 ps under this session, which loads both corners
# and so counts the port budgets from another register than sign-off's at FF (run record Closure
# round). Each endpoint of an input port within 10 ps of a hold miss at FF gets one BUFx2 in front of
# its pin, where its setup slack at SS allows. Only a level that sets HOLD_TAKEBACK_PAD_INPUTS to 1
# takes this pass: the top, whose ingress inputs sign-off read short; the slice meets hold at its
# inputs at sign-off without it.
set padded 0
if {[env_var_equals HOLD_TAKEBACK_PAD_INPUTS 1]} {
  foreach path [find_timing_paths -path_delay min -corner fast -from [all_inputs] -slack_max 10.0 \
      -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < 30.0} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -buffer_name hold_pad -net_name hold_pad
    incr padded
  }
}
puts "hold_takeback: $padded input endpoints within 10 ps of a hold miss given a buffer"

# Sign-off read the slice's SRAM write data up to 7 ps under this session at FF (run f3), where each
# SRAM's clock comes from a tap of its own. At a level that sets HOLD_TAKEBACK_MACRO_MARGIN, every macro
# input within that margin of a hold miss at FF gets BUFx2 pads in front of its pin, at most two, while
# its setup at SS keeps 30 ps.
set macro_padded 0
if {[env_var_exists_and_non_empty HOLD_TAKEBACK_MACRO_MARGIN]} {
  set macro_margin $::env(HOLD_TAKEBACK_MACRO_MARGIN)
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
  foreach path [find_timing_paths -path_delay min -corner fast -to $macro_pins -slack_max $macro_margin \
      -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set added 0
    while {$added < 2} {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {![string is double -strict $hold] || $hold >= $macro_margin} break
      if {![string is double -strict $setup] || $setup < 30.0} break
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -buffer_name hold_pad -net_name hold_pad
      incr added
    }
    incr macro_padded $added
  }
}
puts "hold_takeback: $macro_padded pads on macro inputs within the margin of a hold miss"

# ROUTING
# The nets that a removal joined, and those of new or moved cells, lose their wires and are routed again.
eco_route_end $placed $touched $::env(REPORTS_DIR)/5_5_hold_takeback_drc.rpt
report_slacks after

# The flow renames the database once the script has ended.
eco_route_write $::env(RESULTS_DIR)/5_5_hold_takeback.tmp.odb
