source [file join [file dirname [info script]] .. common pins.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set west [expr {[$core xMin] / double($dbu) + 1.0}]
set east [expr {[$core xMax] / double($dbu) - 1.0}]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# ORDER
# Every signal pin is on the south edge, in the order of the top's strip from west to east:
# append lanes, flits, seal notices, credits, configuration and reset, scan.
set lanes [llength [port_bits append_valid]]
set ports {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend ports {*}[port_bits append_valid $lane $lane]
  lappend ports {*}[port_bits append_destination [expr {10 * $lane}] [expr {10 * $lane + 9}]]
  lappend ports {*}[port_bits append_payload [expr {256 * $lane}] [expr {256 * $lane + 255}]]
}
lappend ports append_flush append_hold
foreach port {flit_valid flit_first flit_last flit_poison flit_data} {
  lappend ports {*}[port_bits $port]
}
foreach port {seal_valid seal_destination seal_length credit_return} {
  lappend ports {*}[port_bits $port]
}
foreach port {config_timeout config_pressure config_inject rst_n} {
  lappend ports {*}[port_bits $port]
}
foreach port {scan_en scan_in scan_out} {
  lappend ports {*}[port_bits $port]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND} && $name ne "clk" && $name ni $ports} {
    error "pins: $name has no place in the order"
  }
}

# PLACEMENT
# Pins alternate between M5 and M3 to fit about 1,100 of them into 158 um. The clock pin sits at
# the middle of the edge, where the top's tree taps it, with a free slot on each side.
set half [expr {[llength $ports] / 2}]
set step [expr {($east - $west) / double([llength $ports] + 2)}]
place_pin_row [lrange $ports 0 [expr {$half - 1}]] bottom $west [expr {$middle - 1.5 * $step}] {M5 M3}
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
place_pin_row [lrange $ports $half end] bottom [expr {$middle + 1.5 * $step}] $east {M5 M3}
