source [file join [file dirname [info script]] .. common read_layout.tcl]

# GLOBAL ROUTE
# The same layers and capacity margin as the flow's global route.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -allow_congestion

# PICTURE
set options {}
foreach control {{Heat Maps/Routing Congestion} Instances/StdCells} {
  lappend options -display_option [list $control true]
}
foreach control {Instances/Physical Nets {Misc/Pin Markers}} {
  lappend options -display_option [list $control false]
}
save_image -width 1500 {*}$options $::env(IMAGE)
