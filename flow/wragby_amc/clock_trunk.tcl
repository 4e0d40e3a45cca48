# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M5 with 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
# Repeaters and split buffers drive one wire and one input each. BUFx12f is quicker there than BUFx16f, whose
# larger input slows the stage before it; the branch buffers keep BUFx16f for their heavier loads.
set repeater_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_SL]

# TRUNK RULE
# The trunk nets carry a rule of twice the width and spacing. The router still draws them at the least width,
# so the rule acts only on global routing. Note that the estimate of the tree step prices these nets on the
# upper layers and reads about 75 ps less at the slice taps than the routed layout.
create_ndr -name clock_trunk -width *2 -spacing *2

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_net {name {rule ""}} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  if {$rule ne ""} { assign_ndr -ndr $rule -net $name }
  return $net
}

# Places a buffer of the trunk between two nets.
proc clock_buffer {master name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# SINKS
# The slices are taken by their clock pins. Every other sink of the clock port goes to a tap of the quarter of the
# strip it lies in, the quarters split halfway between the slice centres: clock gates to the gate tap, SRAM clock
# pins to the macro tap and all other registers to the register tap. The three stay apart so that each group can
# be delayed on its own once the tree exists (see clock_balance.tcl).
set pin_net [[$block findBTerm clk] getNet]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "amc_slice"} {
    set pin [[$inst findITerm clk] getBBox]
    lappend slices [list $inst [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {[[$inst getBBox] yMin] / double($dbu)}]]
  }
}
set slices [lsort -real -index 1 $slices]
set centres [lmap slice $slices { lindex $slice 1 }]
set strip_top [lindex $slices 0 2]
set column_edge [expr {[[[lindex $slices 0 0] getBBox] xMin] / double($dbu)}]
set groups [dict create]
foreach sink [$pin_net getITerms] {
  set inst [$sink getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "amc_slice"} continue
  set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  set quarter 0
  while {$quarter < 3 && $x > ([lindex $centres $quarter] + [lindex $centres [expr {$quarter + 1}]]) / 2} { incr quarter }
  if {$x < $column_edge && $y > $strip_top} { set quarter 4 }
  if {[string match ICG* $master]} {
    set kind gate
  } elseif {[[$inst getMaster] isBlock]} {
    set kind macro
  } else {
    set kind register
  }
  dict lappend groups $kind,$quarter $sink
}
foreach sink [$pin_net getITerms] { $sink disconnect }

# TRUNK
# The trunk runs from the south-west pin up the west column and east along the top of the strip, 4 um below the
# slices, with a repeater at least every 120 um. From the middle of the row it splits into a balanced tree:
# two branches halfway between slices 0 and 1 and between slices 2 and 3, then one tap below each slice's clock pin.
# Every slice tap is about 730 um from the pin, so the tap budget rests on the delay per micron of this path.
# With the wire estimated on M5, repeaters every 79 um gave 348 ps at the taps, every 118 um 322 ps and every
# 157 um no less, with 90 ps of slew.
set trunk_y [expr {$strip_top - 4.0}]
set middle [expr {([lindex $centres 0] + [lindex $centres 3]) / 2}]
set root_x 4.0
set path_length [expr {($trunk_y - 2.0) + ($middle - $root_x)}]
set repeaters [expr {int(ceil($path_length / 120.0))}]
set input $pin_net
for {set index 0} {$index < $repeaters} {incr index} {
  set along [expr {$index * $path_length / $repeaters}]
  if {$along < $trunk_y - 2.0} {
    set x $root_x
    set y [expr {2.0 + $along}]
  } else {
    set x [expr {$root_x + $along - ($trunk_y - 2.0)}]
    set y $trunk_y
  }
  set output [clock_net clock_trunk_$index clock_trunk]
  clock_buffer $repeater_master clock_trunk_buffer_$index $input $output $x $y
  set input $output
}

# The split has one buffer for each 172 um leg, 6 ps quicker at the taps than one buffer for both.
set branch_nets {}
foreach branch {0 1} {
  set split_net [clock_net clock_split_$branch clock_trunk]
  clock_buffer $repeater_master clock_split_buffer_$branch $input $split_net $middle $trunk_y
  set x [expr {([lindex $centres [expr {2 * $branch}]] + [lindex $centres [expr {2 * $branch + 1}]]) / 2}]
  set net [clock_net clock_branch_$branch clock_trunk]
  clock_buffer $trunk_master clock_branch_buffer_$branch $split_net $net $x $trunk_y
  lappend branch_nets $net
}

# TAPS
# Each slice clock pin has a tap of its own, and each quarter has a gate tap, a register tap and, where it holds
# SRAMs, a macro tap beside it, behind one tee buffer that keeps their inputs off the branch. The tree builder
# grows a tree under each top tap and under every clock gate.
set tree_nets {}
foreach slice $slices centre $centres index {0 1 2 3} {
  set branch_net [lindex $branch_nets [expr {$index / 2}]]
  set slice_net [clock_net clock_slice_$index]
  clock_buffer $tap_master clock_slice_tap_$index $branch_net $slice_net $centre $trunk_y
  [[lindex $slice 0] findITerm clk] connect $slice_net

  set tee_net [clock_net clock_tee_$index]
  clock_buffer $tap_master clock_tee_buffer_$index $branch_net $tee_net $centre [expr {$trunk_y - 2.0}]
  set offset 4.0
  foreach kind {gate register macro} {
    if {![dict exists $groups $kind,$index]} continue
    set net [clock_net clock_${kind}_$index]
    clock_buffer $tap_master clock_${kind}_tap_$index $tee_net $net $centre [expr {$trunk_y - $offset}]
    foreach sink [dict get $groups $kind,$index] { $sink connect $net }
    lappend tree_nets [$net getName]
    set offset [expr {$offset + 2.0}]
  }
}

# COLUMN
# The sinks in the west column beside slice 0, which are the gates and registers of ingress ports 1 to 3,
# stand up to 200 um from quarter 0's taps. Under those taps the tree builder balanced them against the
# gates beside the crossbar by long legs that routing made slower than its estimate (ingress port 0's
# gates there came 47 ps after the mean of the port registers at SS on i3). They get taps of their own
# in the column, fed from quarter 0's branch by a repeater every 70 um or less.
set column {}
foreach kind {gate register macro} {
  if {[dict exists $groups $kind,4]} { lappend column {*}[dict get $groups $kind,4] }
}
if {[llength $column]} {
  set column_x [expr {$column_edge / 2.0}]
  set column_y [expr {[tcl::mathop::+ {*}[lmap sink $column { lindex [[$sink getInst] getLocation] 1 }]] / double([llength $column]) / $dbu}]
  set start_x [expr {[lindex $centres 0] - 4.0}]
  set start_y [expr {$trunk_y - 2.0}]
  set length [expr {($start_x - $column_x) + ($column_y - $start_y)}]
  set count [expr {int(ceil($length / 70.0))}]
  set input [lindex $branch_nets 0]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$index * $length / $count}]
    if {$along < $start_x - $column_x} {
      set x [expr {$start_x - $along}]
      set y $start_y
    } else {
      set x $column_x
      set y [expr {$start_y + $along - ($start_x - $column_x)}]
    }
    set output [clock_net clock_column_$index clock_trunk]
    clock_buffer $repeater_master clock_column_buffer_$index $input $output $x $y
    set input $output
  }
  set offset 0.0
  foreach kind {gate register macro} {
    if {![dict exists $groups $kind,4]} continue
    set net [clock_net clock_${kind}_4]
    clock_buffer $tap_master clock_${kind}_tap_4 $input $net $column_x [expr {$column_y - $offset}]
    foreach sink [dict get $groups $kind,4] { $sink connect $net }
    lappend tree_nets [$net getName]
    set offset [expr {$offset + 2.0}]
  }
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}

detailed_placement

# The trunk and its taps keep their cells; repair and the tree builder touch only what lies below the top taps.
set_dont_touch [get_cells clock_*]

# The tree builder works only on the top tap nets and the gated nets, and leaves the trunk as it is.
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) -max_skew 40 -max_slew 55]
