# Reads a layout outside the flow, for a picture or an analysis: the kit's technology and cell LEFs,
# the LEF of each macro named in MACROS, the abstracts of hardened blocks in EXTRA_LEFS, if any,
# and the DEF in DESIGN_DEF.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DESIGN_DEF)
