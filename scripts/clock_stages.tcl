# Clock arrival, slew and wire at every buffer of the top's trunk and at each slice clock pin, late
# rise, one mode and corner a session. One line a pin: STAGE cell pin net arrival slew (ps).
set ::env(CHECK_NAME) clock_stages
source [file join [file dirname [info script]] .. checks read_design.tcl]
set_propagated_clock [all_clocks]

foreach cell [get_cells -quiet {clock_trunk_buffer_* clock_split_buffer_* clock_leg_buffer_* clock_branch_buffer_* clock_slice_tap_*}] {
  foreach name {A Y} {
    set pin [get_pins [get_full_name $cell]/$name]
    puts [format "STAGE %s %s %s %.1f %.1f" [get_full_name $cell] $name [get_full_name [get_nets -of_objects $pin]] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}
foreach pin [get_pins -quiet u_slice*/clk] {
  puts [format "STAGE %s clk %s %.1f %.1f" [get_full_name [get_cells -of_objects $pin]] \
    [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
