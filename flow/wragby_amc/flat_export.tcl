# FLAT VIEW EXPORT
# The routed top after the hold take-back, as a netlist and its extracted wires, written as the final
# report writes them, so that flat_hold_list.tcl can time the top flat with the slice's own netlist and
# wires, as the project's flat timing check does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_hold_takeback.odb 5_1_grt.sdc
write_verilog -remove_cells [find_physical_only_masters] $::env(OBJECTS_DIR)/5_6_flat_top.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_6_flat_top.spef
