set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
proc pass {text} {
  puts "PASS $text"
}

# INPUTS
source [file join [file dirname [info script]] .. flow common names.tcl]
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {UTILIZATION TOLERANCE PINS ORIENTATIONS HALO CHANNEL CHAINS ENABLE_FANOUT TOP_LAYER SIGNAL_LAYER} {
  set target($name) $::env(TARGET_$name)
}
set target(BLOCK_CHAINS) [expr {[info exists ::env(TARGET_BLOCK_CHAINS)] ? $::env(TARGET_BLOCK_CHAINS) : 0}]

# UTILIZATION
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set report [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %s +- %s" \
  $utilization $cell_area $macro_area $core_area $target(UTILIZATION) $target(TOLERANCE)]
# A target of the form max:N bounds the utilization from above only.
if {[regexp {^max:([0-9.]+)$} $target(UTILIZATION) -> ceiling]} {
  set missed [expr {$utilization > $ceiling}]
} else {
  set missed [expr {abs($utilization - $target(UTILIZATION)) > $target(TOLERANCE)}]
}
if {$missed} {
  fail $report
} else {
  pass $report
}

# KEEP-OUTS
# No cell within the halo of a macro, and no row narrower than 14 um, whose cells would lack a tap.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {round($target(HALO) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      if {$intruders < 10} {
        fail "keep-out: [$inst getName] lies within $target(HALO) um of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "keep-out: $intruders cells in all lie within a halo"
}
set narrow 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < 14.0} {
    incr narrow
  }
}
if {$narrow} {
  fail "keep-out: $narrow rows are narrower than 14 um"
}
if {!$intruders && !$narrow} {
  pass "keep-out: no cell within $target(HALO) um of the [llength $macros] macros, no row under 14 um"
}

# PINS
# Each rule is pattern:edge:layers (layers joined by commas); the first rule whose pattern matches a pin
# gives its edge and layers.
set rules {}
foreach rule $target(PINS) {
  lassign [split $rule :] pattern edge layers
  lappend rules [list $pattern $edge [split $layers ,]]
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set rule {}
  foreach candidate $rules {
    if {[string match [lindex $candidate 0] [$bterm getName]]} {
      set rule $candidate
      break
    }
  }
  if {![llength $rule]} {
    fail "pins: no rule names [$bterm getName]"
    incr misplaced
    continue
  }
  lassign $rule pattern edge_name layers
  set placed 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_edge [switch $edge_name {
        bottom { expr {[$box yMin] == [$die yMin]} }
        top { expr {[$box yMax] == [$die yMax]} }
        left { expr {[$box xMin] == [$die xMin]} }
        right { expr {[$box xMax] == [$die xMax]} }
        default { expr 0 }
      }]
      if {$on_edge && $layer in $layers} {
        set placed 1
      }
    }
  }
  if {!$placed} {
    if {$misplaced < 10} {
      fail "pins: [$bterm getName] is not on the $edge_name edge on one of $layers"
    }
    incr misplaced
  }
}
if {$misplaced} {
  fail "pins: $misplaced of $signal_pins signal pins are off their edge"
} else {
  pass "pins: all $signal_pins signal pins on their edges and layers ($target(PINS))"
}

# MACROS
# Orientation, and room in front of the pin edge: the fakeram pins are on the left edge, so R0 and
# MX face west and MY and R180 face east. The nearest macro or core edge must be a channel away.
set turned 0
foreach macro $macros {
  set orientation [$macro getOrient]
  if {$orientation ni $target(ORIENTATIONS)} {
    fail "macros: [$macro getName] is $orientation, not one of $target(ORIENTATIONS)"
    incr turned
    continue
  }
  # Only the SRAMs have their pins on the left edge; a hardened block is judged by orientation alone.
  if {![string match fake* [[$macro getMaster] getName]]} continue
  set box [$macro getBBox]
  if {$orientation in {R0 MX}} {
    set front [expr {[$box xMin] - [$core xMin]}]
  } else {
    set front [expr {[$core xMax] - [$box xMax]}]
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set neighbour [$other getBBox]
    if {[$neighbour yMax] <= [$box yMin] || [$neighbour yMin] >= [$box yMax]} continue
    if {$orientation in {R0 MX} && [$neighbour xMax] <= [$box xMin]} {
      set front [expr {min($front, [$box xMin] - [$neighbour xMax])}]
    }
    if {$orientation in {MY R180} && [$neighbour xMin] >= [$box xMax]} {
      set front [expr {min($front, [$neighbour xMin] - [$box xMax])}]
    }
  }
  # The floorplan snaps macros to the track grid, which may take a few nm off a channel.
  if {[um $front] < $target(CHANNEL) - 0.01} {
    fail [format "macros: the pins of %s (%s) face %.1f um of room, under the %s um channel" \
      [$macro getName] $orientation [um $front] $target(CHANNEL)]
    incr turned
  }
}
if {!$turned} {
  pass "macros: all [llength $macros] in $target(ORIENTATIONS), pin edges facing channels of $target(CHANNEL) um or more"
}

# SCAN CHAINS
# Each chain is traced from scan_in[k] through buffers and the SI pins of scan flops to scan_out[k].
if {[dict get $settings SCAN_CHAINS] != $target(CHAINS)} {
  fail "scan: the flow stitches [dict get $settings SCAN_CHAINS] chains, not $target(CHAINS)"
}
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend flops [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    fail "scan: [$inst getName] is a $name, which cannot be on a chain"
  }
}
# The next stage of a chain: the SI pin or output port that the net reaches through buffers and
# inverters. Functional loads of the same net end at other pins and are passed over.
proc next_stage {net {depth 0}} {
  if {$depth > 20} {
    return [list none {} NULL]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst [[$inst findITerm QN] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName] NULL]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp $::buffer_pattern [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [next_stage $output [expr {$depth + 1}]]
        if {[lindex $found 0] ne "none"} {
          return $found
        }
      }
    }
  }
  return [list none {} NULL]
}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $target(CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan: scan_in\[$chain\] is missing or drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  for {set step 0} {$step <= [llength $flops] + 100} {incr step} {
    lassign [next_stage $net] kind object net
    if {$kind eq "flop"} {
      set name [$object getName]
      if {[dict exists $on_chain $name]} {
        fail "scan: chain $chain reaches $name again"
        break
      }
      dict set on_chain $name $chain
      incr length
    } elseif {$kind eq "port"} {
      set end $object
      break
    } elseif {$kind eq "none" || $net eq "NULL"} {
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "scan: chain $chain ends at '$end' after $length flops, not at scan_out\[$chain\]"
  }
  lappend lengths $length
}
set loose [expr {[llength $flops] - [dict size $on_chain]}]
if {$loose} {
  fail "scan: $loose of [llength $flops] scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan: chain lengths $lengths differ by more than one flop"
}
if {!$loose && [llength $lengths] == $target(CHAINS)} {
  pass "scan: $target(CHAINS) chains of $lengths flops hold all [llength $flops] scan flops"
}

# A hardened block's chains pass through it: scan_in[CHAINS + BLOCK_CHAINS * b + k] must reach pin
# scan_in[k] of the b-th block by name, and its scan_out[k] the scan_out port of the same number.
proc reaches {net wanted {depth 0}} {
  if {$depth > 20 || $net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {"[$inst getName]/[[$iterm getMTerm] getName]" eq $wanted} { return 1 }
    if {[regexp $::buffer_pattern [[$inst getMaster] getName]]} {
      if {[reaches [[$inst findITerm Y] getNet] $wanted [expr {$depth + 1}]]} { return 1 }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $wanted} { return 1 }
  }
  return 0
}
if {$target(BLOCK_CHAINS)} {
  set hardened {}
  foreach macro $macros {
    if {![string match fake* [[$macro getMaster] getName]]} { lappend hardened [$macro getName] }
  }
  set hardened [lsort -dictionary $hardened]
  set broken 0
  set index -1
  foreach name $hardened {
    incr index
    set inst [$block findInst $name]
    for {set chain 0} {$chain < $target(BLOCK_CHAINS)} {incr chain} {
      set number [expr {$target(CHAINS) + $target(BLOCK_CHAINS) * $index + $chain}]
      set port [$block findBTerm "scan_in\[$number\]"]
      if {$port eq "NULL" || ![reaches [$port getNet] "$name/scan_in\[$chain\]"]} {
        fail "scan: scan_in\[$number\] does not reach $name/scan_in\[$chain\]"
        incr broken
      }
      set pin [$inst findITerm "scan_out\[$chain\]"]
      if {$pin eq "NULL" || ![reaches [$pin getNet] "scan_out\[$number\]"]} {
        fail "scan: $name/scan_out\[$chain\] does not reach scan_out\[$number\]"
        incr broken
      }
    }
  }
  if {!$broken} {
    pass "scan: the [expr {[llength $hardened] * $target(BLOCK_CHAINS)}] chains of [llength $hardened] blocks reach their ports"
  }
}

# The scan enable reaches every scan flop and clock gate: it must come through a tree of buffers,
# not one net.
set enable [[$block findBTerm scan_en] getNet]
set widest 0
set nets [list $enable]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp $::buffer_pattern [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
if {$widest > $target(ENABLE_FANOUT)} {
  fail "scan: a net of the scan enable tree has $widest loads, over $target(ENABLE_FANOUT)"
} else {
  pass "scan: the scan enable tree has at most $widest loads on a net"
}

# ROUTING LAYERS
# Signal pins and wires stay at or below the signal layer, and the flow routes no higher. Only the
# supply nets may go up to the top layer.
proc routing_level {layer} {
  global tech
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    error "layers: no layer $layer in the technology"
  }
  $found getRoutingLevel
}
set top [routing_level $target(TOP_LAYER)]
set signal_top [routing_level $target(SIGNAL_LAYER)]
set flow_above 0
foreach name {MAX_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
  if {[dict exists $settings $name] && [routing_level [dict get $settings $name]] > $signal_top} {
    fail "layers: the flow's $name [dict get $settings $name] lies above $target(SIGNAL_LAYER)"
    incr flow_above
  }
}
set high [dict create supply 0 signal 0]
set first [dict create supply {} signal {}]
# A routed wire is decoded step by step; a via step leaves the decoder on the via's far layer.
set decoder [odb::dbWireDecoder]
set layer_steps [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  set limit [expr {$kind eq "supply" ? $top : $signal_top}]
  set levels {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      lappend levels [[$box getTechLayer] getRoutingLevel]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step in $layer_steps} {
        lappend levels [[$decoder getLayer] getRoutingLevel]
      }
    }
  }
  foreach level $levels {
    if {$level > $limit} {
      dict incr high $kind
      if {[dict get $first $kind] eq ""} {
        dict set first $kind "net [$net getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  set limit [expr {$kind eq "supply" ? $top : $signal_top}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $limit} {
        dict incr high $kind
        if {[dict get $first $kind] eq ""} {
          dict set first $kind "pin [$bterm getName]"
        }
      }
    }
  }
}
if {[dict get $high signal]} {
  fail "layers: [dict get $high signal] signal wires or pins lie above $target(SIGNAL_LAYER), the first on [dict get $first signal]"
}
if {[dict get $high supply]} {
  fail "layers: [dict get $high supply] supply wires or pins lie above $target(TOP_LAYER), the first on [dict get $first supply]"
}
if {!$flow_above && ![dict get $high signal] && ![dict get $high supply]} {
  pass "layers: signal pins and wires at or below $target(SIGNAL_LAYER), supply at or below $target(TOP_LAYER), and the flow routes no higher than $target(SIGNAL_LAYER)"
}

if {$failures} {
  puts "check_floorplan: $failures findings"
  exit 1
}
puts "check_floorplan: clean"
exit 0
