# Placement leaves a clock gate beside the logic of its enable: ingress port 3's head gate stood 260 um
# from most of its registers, and on h1 the routed tree below it came 63 ps after the mean of the port
# registers at SS, which the tree step's estimate did not show. Each gate over 40 um from the centre
# of its registers moves there before repair, which then buffers the enable's longer net (the
# enables had 200 ps of setup slack and more).
#
# A gate that moves over 80 um can leave a few registers behind, and the tree below the moved gate is
# then balanced to those far ones: on i1 that held ingress port 3's whole group 43 ps after the
# slices' target, and on i5 ingress port 1's head group came 43 ps after the mean of the port
# registers at SS. Registers within 60 um of such a gate keep it where it stands, and a copy of the
# gate, on the same clock, enable and test enable, moves to the others.
set block [ord::get_db_block]

proc centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc manhattan {x0 y0 x1 y1} {
  expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set moved 0
set copied 0
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {![llength $sinks]} continue
  lassign [centre $sinks] cx cy
  lassign [$inst getLocation] x y
  set distance [manhattan $x $y $cx $cy]
  if {$distance <= 40} continue

  # REGISTERS LEFT BEHIND
  set near {}
  set far {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sx sy
    if {$distance > 80 && [manhattan $x $y $sx $sy] <= 60} {
      lappend near $sink
    } else {
      lappend far $sink
    }
  }
  if {![llength $near]} {
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr moved
    continue
  }

  # COPY
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_far"]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set net [odb::dbNet_create $block "[$gated getName]_far"]
  $net setSigType [$gated getSigType]
  [$copy findITerm GCLK] connect $net
  foreach sink $far {
    $sink disconnect
    $sink connect $net
  }
  lassign [centre $far] fx fy
  $copy setLocation $fx $fy
  $copy setPlacementStatus PLACED
  puts "clock_gates: [$inst getName] keeps [llength $near] registers, its copy takes [llength $far]"
  incr copied
}
if {$copied} { global_connect }
puts "clock_gates: $moved clock gates moved to their registers, $copied copied"
