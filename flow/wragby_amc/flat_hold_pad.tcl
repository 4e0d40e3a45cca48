# FLAT HOLD PADS
# Each output that the flat view reads under the margin (flat_hold_list.tcl, func and shift at FF) gets
# BUFx2 pads in front of its port buffer until this session's own hold slack at FF has grown by the
# shortfall, at most three, while setup at SS keeps 30 ps. The growth is read in this session, where
# the pad's delay is the same as in the flat view. The nets that change are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_route.tcl]
eco_route_open flat_hold_pad 5_5_hold_takeback.odb

set margin $::env(FLAT_HOLD_MARGIN)
set short [dict create]
foreach file [split $::env(FLAT_HOLD_LISTS)] {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] != 2} continue
    lassign $line port slack
    if {![dict exists $short $port] || $slack < [dict get $short $port]} {
      dict set short $port $slack
    }
  }
  close $handle
}
puts "flat_hold_pad: [dict size $short] outputs under $margin ps in the flat view"

proc output_slack {port limit corner} {
  set paths [find_timing_paths -path_delay $limit -corner $corner -to [get_ports $port]]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

set placed [eco_route_begin]
set block [ord::get_db_block]

set padded 0
dict for {port flat} $short {
  set need [expr {$margin - $flat}]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == output"]
  set loads [get_pins -quiet -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
  if {[llength $drivers] != 1 || [llength $loads] != 1} {
    error "flat_hold_pad: $port is driven by no single buffer"
  }
  set load [lindex $loads 0]
  # The port buffer is held against repair (port_buffers.tcl); it is freed only while its input is
  # padded.
  set port_buffer [$block findInst [get_full_name [get_cells -of_objects $load]]]
  set held [$port_buffer isDoNotTouch]
  $port_buffer setDoNotTouch 0
  set start [output_slack $port min fast]
  set added 0
  while {$added < 3 && [output_slack $port min fast] - $start < $need} {
    set setup [output_slack $port max slow]
    set own [get_property $load slack_max]
    if {$setup eq "" || $setup < 30.0 || ![string is double -strict $own] || $own < 30.0} {
      puts "flat_hold_pad: $port: setup $setup ps leaves no room for a pad"
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $load] -buffer_name flat_hold_pad \
      -net_name flat_hold_pad
    incr added
  }
  $port_buffer setDoNotTouch $held
  puts [format "flat_hold_pad: %s: flat %.1f ps, %d pads, hold here %.1f -> %.1f ps" $port $flat $added \
    $start [output_slack $port min fast]]
  incr padded $added
}
puts "flat_hold_pad: $padded pads"

eco_route_end $placed {} $::env(REPORTS_DIR)/5_6_flat_hold_drc.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# The flow renames the database once the script has ended.
eco_route_write $::env(RESULTS_DIR)/5_6_flat_hold.tmp.odb
