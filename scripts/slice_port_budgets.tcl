foreach library $::env(TABLE_LIBERTY) {
  read_liberty $library
}
read_db $::env(TABLE_DATABASE)
read_spef $::env(TABLE_SPEF)

# Port delays count from the registers' mean clock arrival once a tree exists, as sign-off reads
# them. The mode comes from SIGNOFF_MODE.
set ::clock_tree_built 1
read_sdc $::env(TABLE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(TABLE_OUTPUT)
puts "slice_port_budgets: $::env(SIGNOFF_MODE) constraints written to $::env(TABLE_OUTPUT)"
