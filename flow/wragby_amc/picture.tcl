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

# Without a window the display settings go as options of the picture itself.
set options {}
foreach control {Instances/StdCells {Instances/Blocks}} {
  lappend options -display_option [list $control true]
}
foreach control {Instances/Physical {Nets/Power} {Nets/Ground} {Misc/Pin Markers}} {
  lappend options -display_option [list $control false]
}
save_image -width 1500 {*}$options $::env(IMAGE)
