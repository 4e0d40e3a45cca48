set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc ::scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# The net of an output pin, made if the pin has none.
proc ::scan_output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [::scan_net $block $name]
    $iterm connect $net
  }
  return $net
}

proc ::scan_buffer {block master name input output near} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# Removes a net that nothing reads, with the tie cells and buffers that drive it and, in turn,
# their inputs.
proc ::scan_drop_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ![regexp {^(TIE|BUF)} [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    ::scan_drop_net $input
  }
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

# CHAINS
# The flops are cut by x into equal vertical strips, one chain each. A chain climbs the west half
# of its strip and comes down the east half, so that both of its ends lie near the scan pins on
# the south edge. The flops of one clock gate then follow each other, in the order in which the
# path first meets them, because a shift from a gated flop to one on another branch of the tree
# needs hold buffers (lsort keeps the order of equal keys). SDFH has only QN, so every stage
# inverts the shifted data.
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set rank [dict create]
  set ranked {}
  foreach entry [concat $up $down] {
    set clock [lindex $entry 3]
    if {![dict exists $rank $clock]} {
      dict set rank $clock [dict size $rank]
    }
    lappend ranked [list {*}$entry [dict get $rank $clock]]
  }
  set order [lsort -integer -index 4 $ranked]

  # The chain ends on the flop nearest its scan output pin, so that the last stage's path to the
  # pin, timed at the functional period too, stays short. The flops of that flop's clock gate go
  # last, that flop at their end, and the number of hops between clock gates stays as it was.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set pin [$out_port getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest [lindex $order 0]
  set nearest_distance inf
  foreach entry $order {
    set distance [expr {abs([lindex $entry 1] - $pin_x) + abs([lindex $entry 2] - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $entry
      set nearest_distance $distance
    }
  }
  set last_rank [lindex $nearest 4]
  set others {}
  set last_group {}
  foreach entry $order {
    if {$entry eq $nearest} {
      continue
    } elseif {[lindex $entry 4] == $last_rank} {
      lappend last_group $entry
    } else {
      lappend others $entry
    }
  }
  set order [concat $others $last_group [list $nearest]]

  # The scan input port feeds the first flop through a buffer.
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [::scan_net $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set head [lindex $order 0 0]
  set previous [::scan_net $block "scan_in_buffered\[$chain\]"]
  ::scan_buffer $block $buffer "scan_in_buffer_$chain" $in_net $previous $head

  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [::scan_output_net $block [$inst findITerm QN] "[$inst getName]_scan_out"]
  }

  # The RTL ties the scan output low. The port leaves that net, which goes with its tie cells once
  # nothing else reads it, and the last flop drives the port through a buffer.
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    ::scan_drop_net $old_net
  }
  set out_net [::scan_net $block "scan_out\[$chain\]"]
  $out_port connect $out_net
  set tail [lindex $order end 0]
  ::scan_buffer $block $buffer "scan_out_buffer_$chain" $previous $out_net $tail
  utl::info FLW 902 "Scan: chain $chain has [llength $order] flops."
}
