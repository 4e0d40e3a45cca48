set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DESIGN_DEF)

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
