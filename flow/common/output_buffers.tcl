# Placement leaves an output's port buffer beside the register that feeds it, so the buffer drives
# the whole wire to the pin (up to 170 um in the slice), and the block's view then gives the pin that
# wire's delay and transition at the top. Each cell that drives an output alone moves to the row beside
# its pin before repair, which then buffers the net in front of it; detailed placement legalizes.
source [file join [file dirname [info script]] names.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![regexp $::buffer_pattern [[$buffer getMaster] getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "output_buffers: $moved output buffers moved to their pins"
