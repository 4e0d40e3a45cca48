# TIMING
# Port budgets follow the tree's mean arrival, so the SDC is read again once the tree exists and
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HB delay cells are barred by the platform's *xp* pattern; hold repair needs them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement
