# FLAT HOLD LIST
# The top's outputs whose hold at FF, timed flat, falls under a margin. The flat view counts the output
# budgets from the same register as the top's own sessions, and adds the slices' own netlist and wires,
# which the top's sessions see only through the slice's views. The design is read as
# checks/read_design.tcl reads it for the flat timing check, with the check's derates, one corner and
# one mode a session. Each line of the list holds an output and its slack in ps.
source [file join [file dirname [info script]] .. .. checks read_design.tcl]
source [file join [file dirname [info script]] .. .. checks derates.tcl]

set margin $::env(FLAT_HOLD_MARGIN)
set list [open $::env(FLAT_HOLD_LIST) w]
set count 0
foreach path [find_timing_paths -path_delay min -to [all_outputs] -slack_max $margin \
    -group_path_count 10000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  puts $list [format "%s %.2f" [get_full_name [get_property $path endpoint]] $slack]
  incr count
}
close $list
puts "flat_hold_list: $count outputs under $margin ps of hold slack in $mode at $corner"
