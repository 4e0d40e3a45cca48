# PLACEMENT TIMING REPAIR
# The top's paths run along the strip for up to 700 um: from the ingress pins on the west edge to the
# skid registers and on to each slice's lane registers, and from the flit buffers to the egress
# registers and staging macros on the east edge. The placer's own sizing only mends slew, so long
# wires leave placement as chains of slew buffers. Setup is repaired here, with ideal clocks, so that
# the clock tree starts from a placement whose slack is known; the tree step repairs again with the
# built tree. Hold is left to that step.
estimate_parasitics -placement
puts "Setup before the placement timing repair:"
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 910 "Placement violations after the timing repair: [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
