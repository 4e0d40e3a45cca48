# TIMING
# Port budgets follow the tree's mean arrival, so the SDC is read again once the tree exists and
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# SCAN
# The chains were stitched before the tree existed, so neighbours often hang on different branches and
# hold repair pads the shift path against the skew between them. They are stitched again here over the
# same flops, with the flops of each leaf net next to each other, before repair sees them.
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

# HOLD
# The HB delay cells are barred by the *xp* pattern, which keeps them out of setup repair; hold
# repair alone may use them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement
estimate_parasitics -placement
