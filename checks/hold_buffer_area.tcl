set database $::env(CHECK_DATABASE)
set label $::env(CHECK_LABEL)
set limit [expr {[info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 7.0}]
if {![file exists $database]} {
  puts "hold_buffer_area: no database $database"
  puts "FAIL hold_buffer_area"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Hold repair names its buffers hold<number>. Fill, decap and tap cells are not standard-cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set delay_area 0.0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match HB* [$master getName]]} {
    set delay_area [expr {$delay_area + $area}]
  }
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters [$master getName]
  }
}
if {$cell_area == 0} {
  puts "hold_buffer_area: no standard cell in $database"
  puts "FAIL hold_buffer_area"
  exit 1
}

# FIGURES
dict for {name count} $masters {
  puts "hold_buffer_area: $count x $name"
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "FIGURE standard_cell_area_um2_%s %.1f" $label $cell_area]
puts [format "FIGURE hold_buffers_%s %d" $label $hold_count]
puts [format "FIGURE hold_buffer_area_um2_%s %.1f" $label $hold_area]
puts [format "FIGURE hold_buffer_area_pct_%s %.2f" $label $share]
puts [format "FIGURE delay_cell_area_pct_%s %.2f" $label [expr {100.0 * $delay_area / $cell_area}]]
if {$share >= $limit} {
  puts [format "hold_buffer_area: %s holds %.2f%% hold buffers, not under %s%%" $label $share $limit]
  puts "FAIL hold_buffer_area"
  exit 1
}
puts "PASS hold_buffer_area"
