source [file join [file dirname [info script]] names.tcl]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc scan_reorder_location {inst} {
  lrange [$inst getLocation] 0 1
}

proc scan_reorder_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Scan inputs behind buffers and inverters, with the inversions on the way
proc scan_reorder_follow {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list $inst 0]
    } elseif {[regexp $::buffer_pattern $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set inverting [regexp {^(INV|CKINV)} $master]
      foreach entry [scan_reorder_follow $output] {
        lassign $entry flop inversions
        lappend found [list $flop [expr {$inversions + $inverting}]]
      }
    }
  }
  return $found
}

# Nearest-neighbour walk over named points
proc scan_reorder_walk {start points} {
  set order {}
  set here $start
  while {[dict size $points]} {
    set best {}
    set best_distance inf
    dict for {name point} $points {
      set distance [scan_reorder_distance $here $point]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    lappend order $best
    set here [dict get $points $best]
    dict unset points $best
  }
  return $order
}

# Unread net, its buffer and what fed only that buffer
proc scan_reorder_drop {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
    set driver [$iterm getInst]
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return 0
  }
  if {![regexp $::buffer_pattern [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set removed 1
  if {$input ne "NULL"} {
    incr removed [scan_reorder_drop $input]
  }
  return $removed
}

# Manhattan length from the scan input's driver
proc scan_reorder_length {start flops} {
  set length 0
  set here $start
  foreach flop $flops {
    set point [scan_reorder_location $flop]
    set length [expr {$length + [scan_reorder_distance $here $point]}]
    set here $point
  }
  return $length
}

# Neighbours in different groups
proc scan_reorder_hops {flops groups} {
  set hops 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[dict get $groups $from] ne [dict get $groups $to]} {
      incr hops
    }
  }
  return $hops
}

# Clock gate or port above a leaf net
proc scan_reorder_branch {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp $::buffer_pattern [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return [$net getName]
    }
    set net $input
  }
}

proc scan_reorder_centres {groups} {
  set centres [dict create]
  dict for {name members} $groups {
    set x 0.0
    set y 0.0
    foreach flop $members {
      lassign [scan_reorder_location $flop] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    dict set centres $name [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  return $centres
}

set old_names {}
set totals [dict create flops 0 hops_before 0 hops_after 0 jumps_before 0 jumps_after 0 length_before 0 length_after 0 removed 0]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {

  # TRACE
  # Placement repair can have put buffers between a QN and the next SI, which are passed. An inverter
  # there would change the chain's polarity once its neighbours change, so it stops the step.
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_reorder: no net on scan_in\[$chain\]"
  }
  set net [$port getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    set next [scan_reorder_follow $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan_reorder: chain $chain forks at [$net getName]"
    }
    lassign [lindex $next 0] flop inversions
    if {$inversions % 2} {
      error "scan_reorder: chain $chain inverts on the way to [$flop getName]/SI"
    }
    if {[dict exists $seen $flop]} {
      error "scan_reorder: chain $chain loops at [$flop getName]"
    }
    dict set seen $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan_reorder: chain $chain stops at [$flop getName], whose QN is open"
    }
  }
  if {![llength $flops]} {
    error "scan_reorder: chain $chain has no flops"
  }
  set head_net [[[lindex $flops 0] findITerm SI] getNet]
  set start [scan_reorder_location [lindex $flops 0]]
  foreach iterm [$head_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set start [scan_reorder_location [$iterm getInst]]
    }
  }

  # GROUPS
  # The flops of a leaf net share its buffer, and the leaf nets of a branch share its clock gate. The tree
  # builder balances each gate's branch on its own, so a shift from one branch to another sees their
  # difference in arrival and mostly needs hold buffers.
  set leaves [dict create]
  set branches [dict create]
  set branch_of [dict create]
  foreach flop $flops {
    set leaf_net [[$flop findITerm CLK] getNet]
    set leaf [$leaf_net getName]
    if {![dict exists $branch_of $leaf]} {
      dict set branch_of $leaf [scan_reorder_branch $leaf_net]
    }
    dict set leaves $flop $leaf
    dict set branches $flop [dict get $branch_of $leaf]
  }
  set tail [lindex $flops end]
  set tail_leaf [dict get $leaves $tail]
  set tail_branch [dict get $branches $tail]

  # ORDER
  # Branches, the leaf nets of each branch and the flops of each leaf net follow each other by nearest
  # neighbour, from the scan input. The last flop's branch and leaf net close the chain.
  set by_branch [dict create]
  foreach flop $flops {
    dict lappend by_branch [dict get $branches $flop] $flop
  }
  set order {}
  set here $start
  set branch_centres [dict remove [scan_reorder_centres $by_branch] $tail_branch]
  foreach branch [concat [scan_reorder_walk $here $branch_centres] [list $tail_branch]] {
    set by_leaf [dict create]
    foreach flop [dict get $by_branch $branch] {
      dict lappend by_leaf [dict get $leaves $flop] $flop
    }
    set leaf_order [scan_reorder_walk $here [dict remove [scan_reorder_centres $by_leaf] $tail_leaf]]
    if {$branch eq $tail_branch} {
      lappend leaf_order $tail_leaf
    }
    foreach leaf $leaf_order {
      set points [dict create]
      foreach flop [dict get $by_leaf $leaf] {
        if {$flop ne $tail} {
          dict set points $flop [scan_reorder_location $flop]
        }
      }
      lappend order {*}[scan_reorder_walk $here $points]
      if {$leaf eq $tail_leaf} {
        lappend order $tail
      }
      set here [scan_reorder_location [lindex $order end]]
    }
  }
  if {[llength $order] != [llength $flops] || [lsort $order] ne [lsort $flops]} {
    error "scan_reorder: chain $chain lost flops in ordering"
  }

  # STITCH
  # The first flop takes the net that fed the old first one, and the last keeps its path to the scan
  # output port. A buffer that served only an old link goes with it.
  set chain_names {}
  foreach flop $flops {
    set iterm [$flop findITerm SI]
    lappend chain_names [[$iterm getNet] getName]
    $iterm disconnect
  }
  set source $head_net
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
  }
  set removed 0
  foreach name [lsort -unique $chain_names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr removed [scan_reorder_drop $net]
    }
  }

  set hops_before [scan_reorder_hops $flops $leaves]
  set hops_after [scan_reorder_hops $order $leaves]
  set jumps_before [scan_reorder_hops $flops $branches]
  set jumps_after [scan_reorder_hops $order $branches]
  set length_before [expr {[scan_reorder_length $start $flops] / double($micron)}]
  set length_after [expr {[scan_reorder_length $start $order] / double($micron)}]
  puts [format "scan_reorder: chain %d, %d flops, %d to %d leaf changes, %d to %d branch changes, %.0f to %.0f um, %d cells removed" \
    $chain [llength $order] $hops_before $hops_after $jumps_before $jumps_after $length_before $length_after $removed]
  dict incr totals flops [llength $order]
  dict incr totals hops_before $hops_before
  dict incr totals hops_after $hops_after
  dict incr totals jumps_before $jumps_before
  dict incr totals jumps_after $jumps_after
  dict set totals length_before [expr {[dict get $totals length_before] + $length_before}]
  dict set totals length_after [expr {[dict get $totals length_after] + $length_after}]
  dict incr totals removed $removed
  lappend old_names {*}$chain_names
}

# CHECK
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
set unread 0
foreach name [lsort -unique $old_names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set read 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set read 1
    }
  }
  if {!$read} {
    incr unread
  }
}
if {$open || $unread} {
  error "scan_reorder: $open scan inputs open and $unread old scan nets unread after stitching"
}

puts [format "scan_reorder: %d chains, %d flops, %d to %d consecutive pairs on different leaf nets, %d to %d on different branches" \
  $::env(SCAN_CHAINS) [dict get $totals flops] [dict get $totals hops_before] [dict get $totals hops_after] \
  [dict get $totals jumps_before] [dict get $totals jumps_after]]
puts [format "scan_reorder: shift wire estimate %.0f to %.0f um (Manhattan, scan input driver to last flop), %d cells removed" \
  [dict get $totals length_before] [dict get $totals length_after] [dict get $totals removed]]
