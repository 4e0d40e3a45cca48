foreach library $::env(TABLE_LIBERTY) {
  read_liberty $library
}
read_db $::env(TABLE_DATABASE)
read_spef $::env(TABLE_SPEF)

# The flow's own mode leaves scan_en free; func and shift hold it by case analysis.
unset -nocomplain ::env(TIMING_MODE)
set ::clock_tree_built 1
read_sdc $::env(TABLE_SDC)
set_propagated_clock [all_clocks]

# SLICE CLOCK PINS
# Late arrival of the rising edge, with the SDC's derates and port driver, as the clock check reads it
set mode $::env(TABLE_MODE)
set corner $::env(TABLE_CORNER)
set slices [get_cells -quiet -filter "ref_name == $::env(TABLE_BLOCK)" *]
if {[llength $slices] != 4} {
  error "expected four instances of $::env(TABLE_BLOCK), found [llength $slices]"
}
foreach slice $slices {
  set pin [get_pins -of_objects $slice -filter "lib_pin_name == clk"]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    error "no clock arrival at [get_full_name $pin]"
  }
  puts [format "slice_tap %s %s %s %.1f" [get_full_name $slice] $mode $corner $arrival]
}
