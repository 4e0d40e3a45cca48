set design wragby_amc
set out_dir $::env(SYNTH_DIR)
set sdc $::env(SYNTH_SDC)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# LIBRARIES
# The first library sets the time unit (ps), so the views of the macros and of the slice come last.
foreach vt {LVT SLVT RVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(SYNTH_LIBERTY)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Every flop maps to DFFHQN, which the flow swaps for its scan twin SDFH. Flops without a scan twin,
# latches and new clock gates are barred, and so are the RVT cells, which the layout bars as well.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}

# SOURCES
# The slice is a black box here, known by its Liberty view, so its sources are left out.
set sources {}
foreach word $::env(SYNTH_SOURCES) {
  if {[file extension $word] ne ".f"} {
    lappend sources $word
    continue
  }
  set list_file [open $word]
  foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {![file exists $line]} {
      set line [file join [file dirname $word] $line]
    }
    if {[string match */rtl/slice/* $line] || [string match rtl/slice/* $line]} continue
    lappend sources $line
  }
  close $list_file
}
read_rtl -top $design {*}$sources

# SETTINGS
set_thread_count $::env(NUM_CORES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high

# RESULTS
write_netlist $out_dir/$design.v
file copy -force $sdc $out_dir/$design.sdc
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
