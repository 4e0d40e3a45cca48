# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M5 with 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_SL]

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A net must not share its name with a cell: the SPEF's internal nodes (NET:N) are then read as that
# cell's pins, and the net is timed without its wire.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# SUPPLY STRAPS
# The x of each M5 strap of VDD and the rows it spans. A clock buffer draws more current than any other
# cell, so it is placed on a strap: at a centroid that fell 4.4 um from the cut end of a rail, beside a
# macro's keep-out, the register tap dropped 1.16% of VDD, against 1% allowed.
set ::clock_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
    lappend ::clock_straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
      [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
  }
}

proc on_strap {x y} {
  set best ""
  foreach strap $::clock_straps {
    lassign $strap strap_x bottom top
    if {$y < $bottom || $y > $top} continue
    if {$best eq "" || abs($strap_x - $x) < abs($best - $x)} {
      set best $strap_x
    }
  }
  if {$best eq ""} {
    return $x
  }
  return $best
}

proc clock_buffer {master name input output x y} {
  set x [expr {[on_strap $x $y] - [$master getWidth] / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# SINKS
# Clock gates, SRAM clock pins and the other registers each start from taps of their own near them,
# so that the tree builder no longer carries the gates' clock through the register tree.
set pin_net [[$block findBTerm clk] getNet]
set groups [dict create]
foreach sink [$pin_net getITerms] {
  set inst [$sink getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set kind gate
  } elseif {[[$inst getMaster] isBlock]} {
    set kind macro
  } else {
    set kind register
  }
  lassign [$sink getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  dict lappend groups $kind [list $sink [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach sink [$pin_net getITerms] { $sink disconnect }

proc centre {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]
}

# TRUNK
# From a buffer at the pin toward the centre of the clock gates, whose branches are the deepest,
# with a repeater at least every 65 um. Every tap hangs from the nearest trunk buffer.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y 1.5
lassign [centre [dict get $groups gate]] gate_x gate_y
set length [expr {abs($gate_x - $root_x) + abs($gate_y - $root_y)}]
set segments [expr {int(ceil($length / 65.0))}]
set nodes {}
set input $pin_net
for {set index 0} {$index < $segments} {incr index} {
  set share [expr {double($index) / $segments}]
  set x [expr {$root_x + $share * ($gate_x - $root_x)}]
  set y [expr {$root_y + $share * ($gate_y - $root_y)}]
  set output [clock_net clock_trunk_$index]
  clock_buffer $trunk_master clock_trunk_buffer_$index $input $output $x $y
  lappend nodes [list $output $x $y]
  set input $output
}

# GATE TAPS
# Clusters by place (k-means on the Manhattan distance), of about ten gates each
proc clusters {entries count} {
  set centres {}
  set sorted [lsort -real -index 1 $entries]
  for {set index 0} {$index < $count} {incr index} {
    set entry [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [lrange $entry 1 2]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach entry $entries {
      lassign $entry sink x y
      set best ""
      set index 0
      foreach centre $centres {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }
      lset members $nearest [concat [lindex $members $nearest] [list $entry]]
    }
    set centres {}
    set kept {}
    foreach group $members {
      if {![llength $group]} continue
      lappend centres [centre $group]
      lappend kept $group
    }
    set members $kept
    set count [llength $centres]
  }
  return $members
}

proc nearest_node {nodes x y} {
  set nearest ""
  foreach node $nodes {
    lassign $node net node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  return $nearest
}

set gates [dict get $groups gate]
set index 0
foreach cluster [clusters $gates [expr {int(ceil([llength $gates] / 10.0))}]] {
  lassign [centre $cluster] x y
  set net [clock_net clock_gate_$index]
  clock_buffer $tap_master clock_gate_tap_$index [nearest_node $nodes $x $y] $net $x $y
  foreach entry $cluster { [lindex $entry 0] connect $net }
  incr index
}

# REGISTER AND SRAM TAPS
foreach kind {register macro} {
  if {![dict exists $groups $kind]} continue
  lassign [centre [dict get $groups $kind]] x y
  set net [clock_net clock_${kind}]
  clock_buffer $tap_master clock_${kind}_tap [nearest_node $nodes $x $y] $net $x $y
  foreach entry [dict get $groups $kind] { [lindex $entry 0] connect $net }
}

# The trunk nets take double width and spacing, to halve their resistance and coupling.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach node $nodes {
  assign_ndr -ndr clock_trunk -net [[lindex $node 0] getName]
}

detailed_placement

# The tree builder is run without a list of nets. It then keeps these held buffers, adds its own below
# them where a wire is long, and balances the branches behind the clock gates against the rest, which
# it does not do for listed nets: with the taps and gated nets listed and each group delayed to the
# latest, the routed slice's registers were clocked 291 to 394 ps after the pin.
set_dont_touch [get_cells clock_*]
