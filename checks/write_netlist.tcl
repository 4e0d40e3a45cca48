foreach library [split [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : ""}]] {
  if {$library ne ""} {
    read_liberty $library
  }
}
read_db $::env(CHECK_DATABASE)

# Tap, fill and decap cells have no logic, and the cell models and libraries of the checks lack some.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)

# PARASITICS
# Before the final extraction a stage's wires are estimated from the placement, with the platform's
# layer values and the clock on M5 as in the flow.
if {[info exists ::env(CHECK_SPEF_OUT)] && $::env(CHECK_SPEF_OUT) ne ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF_OUT)
}
