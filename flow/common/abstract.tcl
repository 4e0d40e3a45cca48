source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb

# CONSTRAINTS
# The committed SDC is read afresh rather than the stage's copy: port delays then follow the built
# tree, and the port driver stays out of the view (see the SDC).
set ::clock_tree_built 1
set ::abstract_view 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
# The hand-off writes its own copies elsewhere (ABSTRACT_DIR), so the views that the flow reads stay
# as they are.
set views $::env(RESULTS_DIR)
if {[info exists ::env(ABSTRACT_DIR)] && $::env(ABSTRACT_DIR) ne ""} {
  set views $::env(ABSTRACT_DIR)
  file mkdir $views
}
set liberty $views/$::env(DESIGN_NAME)_$::env(CORNERS).lib
write_timing_model $liberty
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef

# The model's area is the sum of its cells. An integrator places the block by its outline, so the
# view is given the die area instead.
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]
set file [open $liberty]
set text [read $file]
close $file
if {[regsub -all -line {^(\s*area\s*:\s*)[0-9.eE+-]+\s*;} $text "\\1$die_area;" text] != 1} {
  error "$liberty: expected exactly one cell area"
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
puts "abstract: $liberty area $die_area um2"

# NETLIST
if {[info exists ::env(ABSTRACT_NETLIST)] && $::env(ABSTRACT_NETLIST) ne ""} {
  write_verilog -remove_cells [find_physical_only_masters] $::env(ABSTRACT_NETLIST)
}
