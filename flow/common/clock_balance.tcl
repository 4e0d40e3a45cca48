# The tree builder balances each root or tap net and each gated net on its own, so the groups below them
# arrive at different times: in the first trials the gated registers came 100 to 280 ps after the ungated
# ones. Here every group is delayed to the latest, by a chain of delay cells in front of its clock gate,
# root or tap. SRAM clock pins aim 30 ps ahead of the registers. At the top a slice's clock pin is a group
# of its own, aiming the slice's insertion (CLOCK_SLICE_INSERTION, in ps) ahead, so that the slices'
# registers meet the top's.
source [file join [file dirname [info script]] names.tcl]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  get_pins [string map {\[ \\\[ \] \\\]} $name]
}

# How far ahead of the registers a sink should see the edge
proc lead {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "amc_slice"} {
    return $::env(CLOCK_SLICE_INSERTION)
  } elseif {[$master isBlock]} {
    return 30.0
  }
  return 0.0
}

proc aligned_arrival {iterm} {
  expr {[get_property [sta_pin $iterm] arrival_max_rise] + [lead $iterm]}
}

# The register, SRAM and slice clock pins that a clock net reaches through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp $::buffer_pattern [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} { lappend sinks {*}[clock_sinks $output] }
    } elseif {![string match ICG* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean {values} {
  expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}
}

# Puts a chain of cells in front of one input pin and returns the number placed.
proc delay_pin {iterm masters prefix} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set input [$iterm getNet]
  # Roots and taps are held against repair, which also bars their pins from being moved here.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  set index 0
  foreach master $masters {
    set name ${prefix}_$index
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set input $output
    incr index
  }
  $iterm connect $input
  $inst setDoNotTouch $held
  return $index
}

# GROUPS
# Each clock gate, root, tap and slice tap is one group, named by the pin in front of which its delay goes.
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks]} { dict set groups $name [list [$inst findITerm CLK] $sinks] }
  } elseif {[regexp {^clock_(register|macro|slice)_(root|tap)(_[0-9]+)?$} $name]} {
    set sinks [clock_sinks [[$inst findITerm Y] getNet]]
    if {[llength $sinks]} { dict set groups $name [list [$inst findITerm A] $sinks] }
  }
}

# DELAY
# Two passes: the first fills most of each gap with HB4 cells (about 65 ps each at the slow corner), the
# second tops it up with BUFx2 cells (about 18 ps) after timing the first.
proc group_means {groups} {
  set means [dict create]
  dict for {name group} $groups {
    lassign $group pin sinks
    dict set means $name [mean [lmap sink $sinks { aligned_arrival $sink }]]
  }
  return $means
}

set inserted 0
foreach pass {first second} master {HB4xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL} step {65.0 18.0} {
  set means [group_means $groups]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  # At the top the target is the slices' aligned arrival. A group of the top's that comes later keeps its
  # own arrival rather than delaying every other group after it: one gate of 512 registers in the strip
  # stood 33 ps beyond the slices at this step, and every tap followed it (run f4).
  set slice_means [dict values [dict filter $means key clock_slice_tap*]]
  if {[llength $slice_means]} {
    set target [tcl::mathfunc::max {*}$slice_means]
  }
  set early 0
  dict for {name group} $groups {
    set gap [expr {$target - [dict get $means $name]}]
    set count [expr {$pass eq "first" ? int(floor($gap / $step)) : int(round($gap / $step))}]
    if {$count > 0} {
      incr inserted [delay_pin [lindex $group 0] [lrepeat $count $master] clock_delay_${pass}_[incr early]]
    }
  }
  puts [format "clock_balance: %s pass, target %.1f ps, %d of %d groups delayed" $pass $target $early [dict size $groups]]
  estimate_parasitics -placement
}

# RESULT
set means [group_means $groups]
set latest [lindex [lsort -real -stride 2 -index 1 $means] end-1]
puts "clock_balance: $inserted delay cells"
puts [format "clock_balance: group means %.1f to %.1f ps, the latest group %s" \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $latest]

detailed_placement
set_dont_touch [get_cells -quiet clock_delay_*]
