# ECO ROUTING
# Shared by the route ECO steps that edit a routed database (hold_takeback.tcl, flow/LEVEL/
# flat_hold_pad.tcl): eco_route_open loads the step's database with the committed SDC read afresh, so
# that the port budgets follow the built tree, and the extracted wires; eco_route_begin opens an
# incremental global route and notes where every cell stands; eco_route_end legalises, strips the wires of the nets given and of every net on a new, moved
# or resized cell, routes them again with the level's DETAILED_ROUTE_ARGS, fills and extracts; eco_route_write
# writes the step's database. A step that adds, removes, resizes or moves no cell and names no net to
# route passes its database and marker report on unchanged, without routing.
proc eco_route_open {step database} {
  # The router takes the arguments of the flow's own detailed route, which the level sets.
  if {![env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    error "$step: DETAILED_ROUTE_ARGS is not set"
  }
  set ::eco_route_step $step
  set ::eco_route_database $database
  set ::eco_route_changed 1
  load_design $database 5_1_grt.sdc
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

proc eco_route_begin {} {
  remove_fillers
  global_route -start_incremental
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $placed
}

# Whether any cell is new, gone, resized or moved since eco_route_begin
proc eco_route_cells_changed {placed} {
  set insts [[ord::get_db_block] getInsts]
  if {[llength $insts] != [dict size $placed]} {
    return 1
  }
  foreach inst $insts {
    set name [$inst getName]
    if {![dict exists $placed $name]
        || [dict get $placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc eco_route_end {placed touched drc_report} {
  set block [ord::get_db_block]

  # NOTHING CHANGED
  if {![llength $touched] && ![eco_route_cells_changed $placed]} {
    set ::eco_route_changed 0
    file copy -force $::env(REPORTS_DIR)/[file rootname $::eco_route_database]_drc.rpt $drc_report
    puts "$::eco_route_step: no cell or net changed, so nothing is routed again"
    return
  }

  # ROUTING
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]
        && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report {*}$::env(DETAILED_ROUTE_ARGS)
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

# An unchanged step copies its input database, since fillers are off the one in memory.
proc eco_route_write {database} {
  if {$::eco_route_changed} {
    write_db $database
  } else {
    file copy -force $::env(RESULTS_DIR)/$::eco_route_database $database
    puts "$::eco_route_step: $::eco_route_database passed on unchanged"
  }
}
