source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "amc_slice"} { lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]] }
}
set slices [lsort -integer -index 0 $slices]
set strip_top [lindex $slices 0 2]

# CELLS
set cells 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} { incr flops }
}
puts [format "top cells %d (without slices, macros, taps), flops %d, SLVT %.1f %%" $cells $flops [expr {100.0 * $slvt / $cells}]]

# STRIP UTILIZATION
# Cells whose centre lies below the slices count to the strip; the macros there are taken off its area.
set strip_area [expr {double([$core xMax] - [$core xMin]) * ($strip_top - [$core yMin])}]
set strip_cells 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 >= $strip_top} continue
  set area [expr {double([$box dx]) * [$box dy]}]
  if {[[$inst getMaster] isBlock]} {
    set strip_area [expr {$strip_area - $area}]
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    set strip_cells [expr {$strip_cells + $area}]
  }
}
puts [format "strip %.1f um tall: cells %.0f um2 in %.0f um2 free of macros, utilization %.1f %%" \
  [expr {($strip_top - [$core yMin]) / double($dbu)}] [expr {$strip_cells / $dbu / $dbu}] \
  [expr {$strip_area / $dbu / $dbu}] [expr {100.0 * $strip_cells / $strip_area}]]

# GLOBAL ROUTE
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/strip_congestion.rpt -allow_congestion

# CUTS BETWEEN SLICES
# Each global route guide that spans the middle of a channel below the slices is one wire across that cut.
set tech [ord::get_db_tech]
set strip_height [expr {($strip_top - [$core yMin]) / double($dbu)}]
for {set index 0} {$index < [llength $slices] - 1} {incr index} {
  set cut [expr {([lindex $slices $index 1] + [lindex $slices [expr {$index + 1}] 0]) / 2}]
  set crossings [dict create]
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set crossed 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMax] <= $strip_top} {
        dict incr crossings [[$guide getLayer] getName]
        set crossed 1
      }
    }
    incr nets $crossed
  }
  puts [format "cut between slices %d and %d at x = %.1f um: %d nets cross" $index [expr {$index + 1}] \
    [expr {$cut / double($dbu)}] $nets]
  foreach layer {M2 M4 M6} {
    set pitch [expr {[[$tech findLayer $layer] getPitchY] / double($dbu)}]
    set tracks [expr {int($strip_height / $pitch)}]
    set used [expr {[dict exists $crossings $layer] ? [dict get $crossings $layer] : 0}]
    puts [format "  %s: %d wires on %d tracks (%.0f %%)" $layer $used $tracks [expr {100.0 * $used / $tracks}]]
  }
}
