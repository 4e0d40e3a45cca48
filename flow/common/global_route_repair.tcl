# Repair after global routing, in place of the stock step's (SKIP_INCREMENTAL_REPAIR). The stock step
# repairs setup and hold in one call. On the same placed top it left 14,687 hold buffers where setup and
# then hold, each in a call of its own as after the tree, left 10,870 at the same setup slack.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing_helper -hold

# Setup repair sizes drivers down and strings weak buffers along the strip after the design repair above,
# which left seven pins 1 to 7% over the 320 ps slew limit once extracted. Design repair runs again on
# those, aiming 10% under the limit.
estimate_parasitics -global_routing
repair_design -slew_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
