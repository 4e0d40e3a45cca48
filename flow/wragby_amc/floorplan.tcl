source [file join [file dirname [info script]] .. common pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  return [lsort -dictionary $names]
}

proc size_of {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

proc snap {value pitch} {
  format %.3f [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# SLICES
# The four slices stand in one row against the north edge of the core, all R0, so that every copy sees the same
# pin access. Their pins lie on the south edge on M5 and M3, so each origin sits on both track grids of the top.
# The rows left in the 10 um channels between them are narrower than the 14 um that a tap needs, so the tap step
# drops them and the channels take no logic, only routes into the strip.
set m5_pitch 0.048
set slice_grid 0.144
set horizontal_pitch 0.048
lassign [size_of amc_slice] slice_width slice_height
set west_column 30.0
set channel 10.0
set row_height 0.27
set slice_pitch [expr {[snap [expr {$slice_width + $channel}] $slice_grid] + $slice_grid}]
set slice_y [snap [expr {$core_top - $slice_height}] $row_height]
set slice_x {}
set index 0
foreach slice [instances_of amc_slice] {
  set x [snap [expr {$west_column + $index * $slice_pitch}] $slice_grid]
  place_macro -macro_name $slice -location [list $x $slice_y] -orientation R0 -exact
  lappend slice_x $x
  incr index
}
set strip_top $slice_y
set slices_east [expr {[lindex $slice_x end] + $slice_width}]

# ADDRESS TABLES
# The two tables stand in the east column just above the strip. Their pins are on the west edge, so each faces a
# channel: the first the one beside slice 3, the second a narrower one between the two.
lassign [size_of fakeram7_2048x39] table_width table_height
set table_gap 8.0
set table_y [snap [expr {$strip_top + $channel}] $horizontal_pitch]
set table_x [snap [expr {$slices_east + $channel}] $m5_pitch]
foreach table [instances_of fakeram7_2048x39] {
  place_macro -macro_name $table -location [list $table_x $table_y] -orientation R0 -exact
  set table_x [snap [expr {$table_x + $table_width + $table_gap}] $m5_pitch]
}

# EGRESS STAGING
# The four macros stand in one row along the south edge at the east end of the strip, port 0 to the west. They
# block M1 to M4, so a row leaves the upper part of the strip free for the traffic to the egress pins, where a
# stack of two would close nearly its whole height. Each faces west into a channel wide enough for its 521 pins,
# and the band between the last one and the die edge holds the egress registers.
lassign [size_of fakeram7_64x256] stage_width stage_height
set egress_band 18.0
set stage_gap 10.0
set stage_y [snap 3.0 $horizontal_pitch]
set stages [instances_of fakeram7_64x256]
set stage_x [expr {$die_width - $egress_band - [llength $stages] * $stage_width - ([llength $stages] - 1) * $stage_gap}]
foreach stage $stages {
  place_macro -macro_name $stage -location [list [snap $stage_x $m5_pitch] $stage_y] -orientation R0 -exact
  set stage_x [expr {$stage_x + $stage_width + $stage_gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# INGRESS PINS
# One band of the west edge per port, port 0 nearest the strip, each in bus order from the south.
set edge_margin 2.0
set band [expr {($die_height - 2 * $edge_margin) / 4}]
for {set port 0} {$port < 4} {incr port} {
  set ports [concat [port_bits ingress${port}_valid] [port_bits ingress${port}_data] [port_bits ingress${port}_ready]]
  set y_first [expr {$edge_margin + $port * $band}]
  place_pin_row $ports left $y_first [expr {$y_first + $band - 1.0}] {M4 M6}
}

# EGRESS PINS
# Both ports within the strip's height on the east edge, next to the egress register band.
set ports {}
foreach port {egress0 egress1} {
  foreach bus {valid ready data header} { lappend ports {*}[port_bits ${port}_$bus] }
}
place_pin_row $ports right $edge_margin [expr {$strip_top - $edge_margin}] {M4 M6}

# CLOCK, RESET AND SCAN PINS
# The clock enters at the south-west corner, where the trunk along the strip begins. The top's chains are
# stitched in eight vertical strips of the strip from west to east, so chain k leaves the edge below the middle
# of the k-th eighth of the die. The chains of each slice leave right below that slice's own scan pins, so
# that the path from its last stage to the port runs straight down across the strip.
place_pin_row {clk rst_n scan_en} bottom 3.0 5.0 {M5}
set slice_rows {}
set index 0
foreach slice [instances_of amc_slice] {
  set chains [concat [port_bits scan_in [expr {8 + 8 * $index}] [expr {15 + 8 * $index}]] \
                     [port_bits scan_out [expr {8 + 8 * $index}] [expr {15 + 8 * $index}]]]
  set pins_west inf
  set pins_east -inf
  foreach iterm [[$block findInst $slice] getITerms] {
    if {[regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set pins_west [expr {min($pins_west, [$box xMin] / double($dbu))}]
      set pins_east [expr {max($pins_east, [$box xMax] / double($dbu))}]
    }
  }
  set x [expr {($pins_west + $pins_east) / 2 - 3.75}]
  place_pin_row $chains bottom $x [expr {$x + 7.5}] {M5}
  lappend slice_rows [list $x [expr {$x + 7.5}]]
  incr index
}
# A top chain whose place falls on a slice's row moves just west of it.
for {set chain 0} {$chain < 8} {incr chain} {
  set x [expr {($chain + 0.5) * $die_width / 8}]
  foreach row $slice_rows {
    lassign $row row_west row_east
    if {$x + 0.5 > $row_west - 1.0 && $x - 0.5 < $row_east + 1.0} {
      set x [expr {$row_west - 1.5}]
    }
  }
  place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] bottom [expr {$x - 0.5}] [expr {$x + 0.5}] {M5}
}

# CLOCK CHANNEL
# The clock trunk runs east on M6 in the row 4 um below the slices (clock_trunk.tcl). The core grid drops a
# via stack from every M7 strap onto each rail of its net, and at the trunk's height those stacks left it no
# straight M6 track: the routed trunk stepped up to M7 and back at every strap, four cuts a strap pair. The six
# rows above the trunk's row are removed, so that the band carries no rails and no via stacks.
set trunk_y [expr {$strip_top - 4.0}]
set channel_rows 6
set removed 0
foreach row [$block getRows] {
  set above [expr {int(ceil(([lindex [$row getOrigin] 1] / double($dbu) - $trunk_y) / $row_height))}]
  if {$above >= 1 && $above <= $channel_rows} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: $removed row pieces removed for the clock channel"
