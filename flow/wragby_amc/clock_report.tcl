source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SLICE TAPS
# The launch of a path out of a slice shows the clock's arrival at the slice clock pin.
set taps {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  with_output_to_variable text { report_checks -from [get_pins $slice/clk] -path_delay max -digits 1 }
  if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text -> latency]} { error "no clock arrival at $slice/clk" }
  puts "$slice clock pin arrival $latency ps"
  lappend taps $latency
}
puts [format "slice taps: %.1f to %.1f ps, spread %.1f ps" [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] \
  [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]

# TOP REGISTERS
# The sign-off procedures give the latency of every register of the top, without macros and slices; the router
# and the timer load different versions of it.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set latencies {}
if {[info commands ::clock_arrival::measure] ne ""} {
  lassign [::clock_arrival::measure clk] name pins means
  dict for {pin corners} $pins { lappend latencies [sta::time_sta_ui [lindex [dict values $corners] 0]] }
} else {
  set latencies [dict values [lindex [::clock_arrival::sinks clk] 1]]
}
puts [format "top registers: %d, latency %.1f to %.1f ps, mean %.1f ps" [llength $latencies] \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [mean_clock_arrival clk]]
report_clock_skew -digits 1
report_clock_latency -digits 1

# TIMING
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -digits 1
