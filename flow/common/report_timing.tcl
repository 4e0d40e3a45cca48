source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
if {[string index $::env(REPORT_ODB) 0] >= 4} {
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Routed stages are extracted, unless the final report left its SPEF; others are estimated.
set stage [file rootname $::env(REPORT_ODB)]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string index $stage 0] >= 5} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# AREA AND THRESHOLDS
report_design_area
set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set area [expr {$area + $cell_area}]
  if {[string match HB* [$master getName]] || [string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts [format "hold buffers: %.0f of %.0f um2 of cells (%.1f%%)" $hold_area $area [expr {100.0 * $hold_area / $area}]]

# CLOCK
# Latest arrival of the rising edge at the flops and at the SRAM clock pins.
if {[info exists ::clock_tree_built]} {
  report_clock_skew -digits 1
  foreach {kind pattern} {flops SDFH* macros fake*} {
    set low 1e9
    set high -1e9
    foreach pin [get_pins -hierarchical {*/CLK */clk */rclk */wclk}] {
      if {![string match $pattern [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    puts [format "clock arrival at %s: %.1f to %.1f ps" $kind $low $high]
  }
}

# FLOW MODE
# As the flow times it: the func clock with scan_en free.
puts "FLOW MODE"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# FUNC MODE
puts "FUNC MODE"
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 40 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1

# ROUTER
if {[string index $stage 0] >= 5} {
  set drc_report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc_report]]
  close $drc_report
  puts "router violations $violations"
}
