set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DESIGN_DEF)

# BUMPS
# Each supply has bumps on a 50 um grid, the VSS grid shifted by half a pitch in x and y. A bump is a 16 um
# pad; the drop analysis is fed at the M9 straps of the bump's net under the pad, at its middle and 5 um to
# either side along the strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set pitch 50.0
set pad 16.0
set origins {VDD {25.0 25.0} VSS {50.0 50.0}}

set lines {}
dict for {net_name origin} $origins {
  lassign $origin x0 y0
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set points {}
  for {set x $x0} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
    for {set y $y0} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
      set found 0
      foreach strap $straps {
        lassign $strap left right bottom top
        set middle [expr {($left + $right) / 2}]
        if {abs($middle - $x) > $pad / 2 || $bottom > $y - $pad / 2 || $top < $y + $pad / 2} continue
        foreach offset {-5.0 0.0 5.0} {
          lappend points [format {["M9", %.3f, %.3f]} $middle [expr {$y + $offset}]]
        }
        incr found
      }
      if {!$found} {
        error "bump of $net_name at ($x, $y) has no M9 strap of its net under its pad"
      }
    }
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}

set output [open $::env(SOURCES) w]
puts $output [join $lines \n]
close $output
puts "wrote [llength [regexp -all -inline {\[\"M9\"} [join $lines]]] source points to $::env(SOURCES)"
