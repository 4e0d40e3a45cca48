set ::env(CHECK_NAME) clock_tree
source [file join [file dirname [info script]] read_design.tcl]

set insertion_limit [setting CLOCK_INSERTION_LIMIT_PS 650]
set skew_limit [setting CLOCK_SKEW_LIMIT_PS 120]
set block_skew_limit [setting CLOCK_BLOCK_SKEW_LIMIT_PS 60]
# The slice clock ports' window at this corner, earliest and latest
set tap_window [setting CLOCK_TAP_WINDOW_PS_$corner]
set tap_spread_limit [setting CLOCK_TAP_SPREAD_PS 20]
set tag "${mode}_$corner"
set failed 0

proc miss {text} {
  puts "clock_tree: $text"
  set ::failed 1
}

# SINKS
# Flop clock pins and the SRAM clock pins. Macro views have no sequential group, so the SRAMs are
# found by their cell names.
set sinks [all_registers -edge_triggered -clock_pins]
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -quiet -of_objects $macro] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      lappend sinks $pin
    }
  }
}
# In the top's own database a slice is one cell, and its clock pin is a tap, judged below.
if {$database ne "" && [setting CHECK_BLOCK] ne ""} {
  set own {}
  foreach pin $sinks {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne [setting CHECK_BLOCK]} {
      lappend own $pin
    }
  }
  set sinks $own
}
if {![llength $sinks]} {
  puts "clock_tree: no clock sink found"
  puts "FAIL clock_tree"
  exit 1
}

# INSERTION DELAY
# Arrivals are late, with the SDC's derates. Insertion is judged at every sink. Skew is the spread
# over a group of sinks, registers and SRAM clock pins alike, which bounds the skew of every pair in
# it. The SRAM clock pins are meant to lead their level's registers by about 30 ps within that
# skew, so each is also judged by its lead on the mean of those registers, between 0 and 60 ps.
set sram_lead_low [setting CLOCK_SRAM_LEAD_LOW_PS 0]
set sram_lead_high [setting CLOCK_SRAM_LEAD_HIGH_PS 60]
set groups [dict create]
set owned_registers [dict create]
set unclocked 0
set arrivals {}
set registers {}
set srams {}
foreach pin $sinks {
  set sink [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unclocked
    continue
  }
  set is_sram [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]
  set owner ""
  foreach instance $block_instances {
    if {[string first $instance/ $sink] == 0} {
      set owner $instance
    }
  }
  lappend arrivals [list $arrival $sink]
  if {$owner ne ""} {
    dict lappend groups $owner [list $arrival $sink]
    if {!$is_sram} {
      dict lappend owned_registers $owner [list $arrival $sink]
    }
  }
  if {$is_sram} {
    lappend srams [list $arrival $sink $owner]
  } else {
    lappend registers [list $arrival $sink]
  }
}
puts "FIGURE clock_sinks_$tag [llength $sinks]"
puts "FIGURE clock_unclocked_sinks_$tag $unclocked"
if {$unclocked} {
  miss "$unclocked sinks have no clock arrival"
}
if {![llength $registers]} {
  puts "clock_tree: no register with a clock arrival"
  puts "FAIL clock_tree"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_sink
lassign [lindex $arrivals end] latest latest_sink
puts [format "FIGURE clock_insertion_min_ps_%s %.1f" $tag $earliest]
puts [format "FIGURE clock_insertion_max_ps_%s %.1f" $tag $latest]
if {$latest > $insertion_limit} {
  miss [format "insertion %.1f ps at %s, over %s ps" $latest $latest_sink $insertion_limit]
}
puts "clock_tree: earliest $earliest_sink, latest $latest_sink"
puts [format "FIGURE clock_skew_ps_%s %.1f" $tag [expr {$latest - $earliest}]]
if {$latest - $earliest > $skew_limit} {
  miss [format "skew %.1f ps, over %s ps" [expr {$latest - $earliest}] $skew_limit]
}

# SKEW IN EACH BLOCK
foreach instance $block_instances {
  if {![dict exists $groups $instance]} {
    miss "no clock sink in $instance"
    continue
  }
  set group [lsort -real -index 0 [dict get $groups $instance]]
  set spread [expr {[lindex $group end 0] - [lindex $group 0 0]}]
  puts "clock_tree: $instance earliest [lindex $group 0 1], latest [lindex $group end 1]"
  puts [format "FIGURE clock_skew_ps_%s_%s %.1f" $instance $tag $spread]
  if {$spread > $block_skew_limit} {
    miss [format "skew %.1f ps in %s, over %s ps" $spread $instance $block_skew_limit]
  }
}

# SRAM LEAD
# Against the mean of the registers of the SRAM's own level: the block copy it sits in, or the
# level's own registers.
proc mean_arrival {entries} {
  set total 0.0
  foreach entry $entries { set total [expr {$total + [lindex $entry 0]}] }
  expr {$total / [llength $entries]}
}
set level_registers {}
foreach entry $registers {
  set inside 0
  foreach instance $block_instances {
    if {[string first $instance/ [lindex $entry 1]] == 0} { set inside 1 }
  }
  if {!$inside} { lappend level_registers $entry }
}
set lead_low 1e9
set lead_high -1e9
set lead_misses 0
foreach entry $srams {
  lassign $entry arrival sink owner
  if {$owner ne ""} {
    set reference [dict get $owned_registers $owner]
  } else {
    set reference $level_registers
  }
  if {![llength $reference]} {
    miss "no register of the level of $sink to judge its lead by"
    continue
  }
  set lead [expr {[mean_arrival $reference] - $arrival}]
  set lead_low [expr {min($lead_low, $lead)}]
  set lead_high [expr {max($lead_high, $lead)}]
  if {$lead < $sram_lead_low || $lead > $sram_lead_high} {
    if {$lead_misses < 5} {
      miss [format "SRAM clock pin %s leads its registers by %.1f ps, outside %s to %s ps" $sink $lead \
        $sram_lead_low $sram_lead_high]
    }
    incr lead_misses
  }
}
if {[llength $srams]} {
  puts [format "FIGURE clock_sram_lead_min_ps_%s %.1f" $tag $lead_low]
  puts [format "FIGURE clock_sram_lead_max_ps_%s %.1f" $tag $lead_high]
  if {$lead_misses} {
    miss "$lead_misses of [llength $srams] SRAM clock pins lead their registers by too little or too much"
  }
}

# SLICE CLOCK PORTS
# In the top's own database each slice is one cell, and its clock pin is the tap.
set taps {}
if {$database ne "" && [setting CHECK_BLOCK] ne ""} {
  foreach slice [get_cells -quiet -filter "ref_name == [setting CHECK_BLOCK]" *] {
    set pin [get_pins -of_objects $slice -filter "lib_pin_name == clk"]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      miss "no clock arrival at [get_full_name $pin]"
      continue
    }
    puts [format "FIGURE clock_tap_ps_%s_%s %.1f" [get_full_name $slice] $tag $arrival]
    if {[llength $tap_window] != 2} {
      miss "no tap window for the $corner corner (CLOCK_TAP_WINDOW_PS_$corner)"
    } elseif {$arrival < [lindex $tap_window 0] || $arrival > [lindex $tap_window 1]} {
      miss [format "tap %s at %.1f ps, outside the budget of %s to %s ps" [get_full_name $pin] $arrival \
        {*}$tap_window]
    }
    lappend taps $arrival
  }
  if {![llength $taps]} {
    miss "no tap of [setting CHECK_BLOCK] found"
  } else {
    set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
    puts [format "FIGURE clock_tap_spread_ps_%s %.1f" $tag $spread]
    if {$spread > $tap_spread_limit} {
      miss [format "taps spread over %.1f ps, over %s ps" $spread $tap_spread_limit]
    }
  }
}

# CLOCK-PATH SLEW
# The limit is taken from the SDC's text; a set_max_transition -clock_path whose value is not a
# plain number cannot be judged, so it fails.
set slew_limit ""
set sdc_file [open $sdc]
foreach line [split [read $sdc_file] \n] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
  if {![regexp {\s(-?[0-9.]+)(\s|$)} $line -> value]} {
    miss "cannot read the clock-path limit in: $line"
    continue
  }
  if {$slew_limit eq "" || $value < $slew_limit} {
    set slew_limit $value
  }
}
close $sdc_file

# Every leaf pin that the timer counts to a clock network: buffers, inverters, gates and the
# register and SRAM clock pins.
set clock_pins {}
foreach pin [get_pins -hierarchical -quiet -filter "is_hierarchical == 0" *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}

set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} continue
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr over
  }
}
puts "FIGURE clock_pins_$tag [llength $clock_pins]"
puts [format "FIGURE clock_slew_max_ps_%s %.1f" $tag $worst_slew]
if {$slew_limit eq ""} {
  puts "clock_tree: the SDC sets no clock-path transition limit, so clock slew is only reported (worst at $worst_pin)"
} else {
  puts "FIGURE clock_slew_limit_ps_$tag $slew_limit"
  puts "FIGURE clock_slew_over_limit_$tag $over"
  if {$over} {
    miss [format "%d clock pins over %s ps of slew, worst %.1f ps at %s" $over $slew_limit $worst_slew $worst_pin]
  }
}

if {$failed} {
  puts "FAIL clock_tree"
  exit 1
}
puts "PASS clock_tree"
