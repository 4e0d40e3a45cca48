# Bits of a port in ascending order (all of them, or first to last), or the port itself if it
# is a single bit.
proc port_bits {port {first 0} {last ""}} {
  set block [ord::get_db_block]
  if {[$block findBTerm $port] ne "NULL"} {
    return [list $port]
  }
  if {$last eq ""} {
    set last [expr {$first - 1}]
    while {[$block findBTerm "$port\[[expr {$last + 1}]\]"] ne "NULL"} {
      incr last
    }
  }
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    if {[$block findBTerm "$port\[$bit\]"] eq "NULL"} {
      error "port_bits: no port $port\[$bit\]"
    }
    lappend bits "$port\[$bit\]"
  }
  if {![llength $bits]} {
    error "port_bits: no port $port"
  }
  return $bits
}

# Places the ports in the given order, evenly from begin to end along one die edge (bottom, top,
# left or right, in microns along the edge), taking the layers in turn.
proc place_pin_row {ports edge begin end layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($end - $begin) / double($count - 1) : 0}]
  set index 0
  foreach port $ports {
    set along [expr {$begin + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      bottom { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      top { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      left { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      right { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
