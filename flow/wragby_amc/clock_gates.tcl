# Placement leaves a clock gate beside the logic of its enable: ingress port 3's head gate stood 260 um
# from most of its registers, and the routed tree below it came 63 ps after the mean of the port
# registers at SS, which the tree step's estimate did not show. Each gate over 40 um from the centre
# of its registers moves there before repair, which then buffers the enable's longer net (the
# enables had 200 ps of setup slack and more).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] x y
  if {abs($cx - $x) + abs($cy - $y) <= 40 * $dbu} continue
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
  incr moved
}
puts "clock_gates: $moved clock gates moved to their registers"
