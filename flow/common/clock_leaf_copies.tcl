# CLOCK LEAVES ROUTED ROUND A MACRO
# The tree builder clusters sinks by distance and does not see the SRAMs. A leaf whose cluster has a few
# registers beyond an SRAM's pin edge is routed round the macro, and those registers' clock slew then
# breaks sign-off's limit at TT. Each sink whose slew at SS, estimated on the global routes, is over the
# bound gets a copy of its leaf buffer beside it, fed from the same net as the leaf, so that it keeps its
# level in the tree.
source [file join [file dirname [info script]] names.tcl]
estimate_parasitics -global_routing

set sinks [all_registers -edge_triggered -clock_pins]
foreach macro [get_cells -quiet -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -quiet -of_objects $macro] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      lappend sinks $pin
    }
  }
}
set far [dict create]
foreach pin $sinks {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $::env(CLOCK_LEAF_SLEW_PS)} {
    dict lappend far [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $slew]
  }
}

set block [ord::get_db_block]
set copies 0
global_route -start_incremental
foreach leaf [lsort [dict keys $far]] {
  set leaf_net [$block findNet $leaf]
  set driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp $::buffer_pattern [[$driver getMaster] getName]]} {
    puts "clock_leaf_copies: $leaf has no buffer driving it, left as it is"
    continue
  }
  set input [[$driver findITerm A] getNet]

  set x 0
  set y 0
  set pins {}
  foreach entry [dict get $far $leaf] {
    lassign $entry name slew
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    lappend pins $iterm
    puts [format "clock_leaf_copies: %s %.1f ps on %s" $name $slew $leaf]
  }
  set count [llength $pins]

  set name clock_leaf_copy_$copies
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
  $copy setPlacementStatus PLACED
  incr copies
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "clock_leaf_copies: $copies leaf buffers copied for sinks over $::env(CLOCK_LEAF_SLEW_PS) ps"
