# Every signal port must meet a buffer before any logic. Placement buffers the ports, but timing
# repair can take such a buffer out again, and in one routed slice append_payload[460] reached a flop
# directly. Each port whose net reaches anything but a buffer gets one beside it here, and every port
# buffer is then held against repair.
source [file join [file dirname [info script]] names.tcl]
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set direction [$bterm getIoType]
  set others {}
  foreach iterm [$net getITerms] {
    if {![regexp $::buffer_pattern [[[$iterm getInst] getMaster] getName]]} { lappend others $iterm }
  }
  if {![llength $others]} continue
  if {$direction eq "INPUT" && [$bterm getName] ne "clk"} {
    # the port drives the new buffer, which drives every other load
    set name port_buffer_$added
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
  } elseif {$direction eq "OUTPUT"} {
    # the driver and any other loads move to a new net, and the buffer drives the port alone
    set driven_by_buffer 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp $::buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
        set driven_by_buffer 1
      }
    }
    if {$driven_by_buffer} continue
    set name port_buffer_$added
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set input [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
  } else {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr added
}
puts "port_buffers: $added ports given a buffer"

# Supply ports are left out: every cell is on their nets.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp $::buffer_pattern [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
}
