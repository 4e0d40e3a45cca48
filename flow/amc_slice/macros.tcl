set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

# The index of the generate block that holds the macro (g_bank[2], g_state[1], g_macro[3]), else
# its place in the sorted names.
proc index_of {name order} {
  if {[regexp {\[([0-9]+)\]} $name -> index]} {
    return $index
  }
  return $order
}

# Column edges go on the site grid. Heights go on the M4 track pitch, so that the macros' M4 pins
# sit on tracks; macros stacked upward round up and those hung from the north edge round down.
proc on_grid {value step direction} {
  set ratio [format %.6f [expr {$value / $step}]]
  format %.3f [expr {[tcl::mathfunc::$direction $ratio] * $step}]
}
proc up {value} { on_grid $value 0.048 ceil }
proc down {value} { on_grid $value 0.048 floor }
proc site {value} { on_grid $value 0.054 round }

# Sites to move a column east so that the nearest M5 track lies 6 nm inside the centre of its pins,
# as it does at the west column of regfiles, which routed clean. The pins are 24 nm squares 0.144 um
# apart on the macro edge (M4), with the M4 obstruction 0.1 um inside. With the pin centres midway
# between two tracks, the router reached half of them from the inner track and left twelve M4
# spacing and short violations against the obstruction (second routed run of the grown slice).
proc on_track {pin_centre} {
  set best 0
  set best_distance 1
  for {set sites 0} {$sites < 8} {incr sites} {
    set phase [expr {fmod($pin_centre + $sites * 0.054 - 0.012, 0.048)}]
    set distance [expr {abs($phase - 0.042)}]
    if {$distance < $best_distance - 1e-6} {
      set best $sites
      set best_distance $distance
    }
  }
  expr {$best * 0.054}
}

# Stacked macros stand apart by ten M4 tracks. Abutted, the routed slice had M4 spacing violations at
# the pin-side corner of every seam, and a seam of 32 nm between the descriptor files broke the M4
# spacing over their whole width.
set stack_gap 0.48

proc place {name x y orientation} {
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
}

# COLUMNS
# Bank macros stand in four columns in the north, two banks facing each of the west and east
# channels. The state and descriptor regfiles stand in two back-to-back columns in the middle,
# facing the middle channel above the append logic at the south edge. Every pin edge (the left
# edge, M4) faces a channel: R0 puts pins west, MY puts them east.
lassign [macro_size fakeram_256x128] ram_width ram_height
lassign [macro_size fakeram7_256x32] check_width check_height
lassign [macro_size fakeregfile_128x64] file_width state_height
lassign [macro_size fakeregfile_64x64] file_width descriptor_height

set channel [expr {($core_right - $core_left - 4 * $ram_width - 2 * $file_width) / 3.0}]
set column_bank0 $core_left
set column_bank1 [site [expr {$column_bank0 + $ram_width + $channel}]]
set column_west_files [expr {$column_bank1 + $ram_width}]
set column_east_files [site [expr {$column_west_files + $file_width + $channel}]]
set column_east_files [expr {$column_east_files + [on_track [expr {$column_east_files + 0.012}]]}]
set column_bank2 [expr {$column_east_files + $file_width}]
set column_bank3 [expr {$core_right - $ram_width}]

# left edge and orientation of each bank column
set bank_columns [list \
  [list $column_bank0 MY] \
  [list $column_bank1 R0] \
  [list $column_bank2 MY] \
  [list $column_bank3 R0]]

# BANKS
# Each bank is two 256x128 halves hung from the north edge, with its 256x32 check macro below
# them on the pin side of the column.
set upper_tier [down [expr {$core_top - $ram_height}]]
set lower_tier [expr {$upper_tier - $ram_height - $stack_gap}]
set check_tier [down [expr {$lower_tier - $check_height - $stack_gap}]]

set order 0
foreach name [macros_of fakeram_256x128] {
  set bank [index_of $name [expr {$order / 2}]]
  lassign [lindex $bank_columns $bank] x orientation
  place $name $x [expr {$order % 2 ? $lower_tier : $upper_tier}] $orientation
  incr order
}

# The check macro takes the pin side of its column. The other half is a sliver of 8.36 um against
# the core edge or a back-to-back neighbour, which the row cutting leaves without rows.
set order 0
foreach name [macros_of fakeram7_256x32] {
  set bank [index_of $name $order]
  lassign [lindex $bank_columns $bank] x orientation
  if {$orientation eq "MY"} {
    set x [expr {$x + $ram_width - $check_width}]
  }
  place $name $x $check_tier $orientation
  incr order
}

# REGFILES
# State files sit lowest, next to the append logic, with the descriptor files above them. Files 0
# and 1 face the middle channel from the west, files 2 and 3 from the east. The 11 um below them
# stay for the port registers along the south edge.
set state_tier [up [expr {$core_bottom + 11.07}]]
set descriptor_tier [up [expr {$state_tier + 2 * $state_height + 2 * $stack_gap}]]
set file_columns [list [list $column_west_files MY] [list $column_east_files R0]]

set order 0
foreach name [macros_of fakeregfile_128x64] {
  set index [index_of $name $order]
  lassign [lindex $file_columns [expr {$index / 2}]] x orientation
  place $name $x [expr {$state_tier + ($index % 2) * ($state_height + $stack_gap)}] $orientation
  incr order
}

set order 0
foreach name [macros_of fakeregfile_64x64] {
  set index [index_of $name $order]
  lassign [lindex $file_columns [expr {$index / 2}]] x orientation
  place $name $x [up [expr {$descriptor_tier + ($index % 2) * ($descriptor_height + $stack_gap)}]] $orientation
  incr order
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
