proc require_file {check path} {
  if {$path eq "" || ![file exists $path]} {
    puts "$check: missing input [expr {$path eq "" ? "(not given)" : $path}]"
    puts "FAIL $check"
    exit 1
  }
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set check [setting CHECK_NAME design]
set mode [setting CHECK_MODE func]
set corner [setting CHECK_CORNER slow]
set parasitics [setting CHECK_PARASITICS spef]

# LIBERTY
# One corner a session, so that no view of the other corner mixes in.
foreach library [setting CHECK_LIBERTY] {
  require_file $check $library
  read_liberty $library
}

# DESIGN
# A database holds one level; netlists are linked flat, the block's netlist under each of its copies.
set database [setting CHECK_DATABASE]
set block_instances {}
if {$database ne ""} {
  require_file $check $database
  read_db $database
} else {
  set netlists [setting CHECK_NETLISTS]
  if {![llength $netlists]} {
    require_file $check ""
  }
  # The design is linked flat, so the copies of the block are found by their instances in the text.
  set block [setting CHECK_BLOCK]
  foreach netlist $netlists {
    require_file $check $netlist
    set file [open $netlist]
    foreach {line instance} [regexp -all -inline -line "^\\s*$block\\s+(\\S+)\\s*\\(" [read $file]] {
      lappend block_instances $instance
    }
    close $file
    read_verilog $netlist
  }
  link_design [setting CHECK_TOP]
  set block_instances [lsort $block_instances]
  if {![llength $block_instances]} {
    puts "$check: no instance of $block in [setting CHECK_TOP]"
    puts "FAIL $check"
    exit 1
  }
  puts "$check: copies of $block: $block_instances"
}

# PARASITICS
# Only a clock-tree database without routing may take placement estimates, and only when asked to.
# The wires are read before the SDC, since the SDC asks for the registers' mean clock arrival to
# count the port budgets from, and that arrival must include the wires, as in sign-off's sessions.
# They are read again after it, since the timer keeps the reduced wire models from that first call,
# which set_load in the SDC does not reach.
proc read_parasitics {check block_instances} {
  require_file $check [setting CHECK_SPEF]
  read_spef [setting CHECK_SPEF]
  foreach instance $block_instances {
    require_file $check [setting CHECK_BLOCK_SPEF]
    read_spef -path $instance [setting CHECK_BLOCK_SPEF]
  }
}
switch $parasitics {
  spef {
    read_parasitics $check $block_instances
  }
  placement {
    if {$database eq ""} {
      puts "$check: placement estimates need a database"
      puts "FAIL $check"
      exit 1
    }
    estimate_parasitics -placement
  }
  none {
    puts "$check: no parasitics read, wires count as ideal"
  }
  default {
    puts "$check: unknown CHECK_PARASITICS $parasitics"
    puts "FAIL $check"
    exit 1
  }
}
# PORT REFERENCE
# The block's port budgets count from the register nearest the mean clock arrival at the top's own
# registers (integration notes, section Port budgets of the block), as in sign-off's session of the
# top, where the slices and SRAMs are blocks. Linked flat, the slices' registers would draw that mean
# about 8 ps later at SS, and the flat view would then hold the ports to another budget.
set ::port_blocks [lmap instance $block_instances { string cat $instance / }]
proc port_reference {clock} {
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} {
    error "port_reference: $clock reaches no register"
  }
  set pins {}
  dict for {corner arrivals} $found {
    dict for {pin time} $arrivals {
      set name [get_full_name $pin]
      if {[lsearch -exact $::port_blocks [string range $name 0 [string first / $name]]] >= 0} continue
      dict set pins $pin $corner $time
    }
  }
  if {![dict size $pins]} {
    error "port_reference: no register of the top is clocked by $clock"
  }
  set means {}
  foreach corner [dict keys $found] {
    set times [lmap {pin corners} $pins { dict get $corners $corner }]
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set best ""
  dict for {pin corners} $pins {
    set off 0.0
    dict for {corner time} $corners { set off [expr {max($off, abs($time - [dict get $means $corner]))}] }
    if {$best eq "" || $off < $best_off} {
      set best $pin
      set best_off $off
    }
  }
  puts "port_reference: [get_full_name $best] of [dict size $pins] registers of the top, mean $means"
  return [list -clock $clock -reference_pin $best]
}
if {![llength $block_instances]} {
  rename port_reference {}
}

# CONSTRAINTS
set sdc [setting CHECK_SDC]
require_file $check $sdc
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
# Port budgets count from the clock's mean arrival at the registers once a tree exists, as sign-off
# reads them; without this flag they counted from the ideal clock, 700 ps early at the top.
if {[setting CHECK_CLOCK_TREE 1]} {
  set ::clock_tree_built 1
}
read_sdc $sdc

if {$parasitics eq "spef"} {
  read_parasitics $check $block_instances
}
set_propagated_clock [all_clocks]
