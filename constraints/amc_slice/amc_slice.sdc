# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow sets TIMING_MODE to flow, which times func and leaves
# scan_en free, so that the stitched shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
} else {
  set mode func
}

# CLOCK
if {$mode eq "shift"} {
  set period 5000
} else {
  set period 909
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM and regfile views are typical only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# TEST MODE
# The clock gates pass the clock in shift and the scan flops take scan_in.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  # The flow leaves scan_en free only so that the shift paths get hold repair. Both sign-off modes
  # hold it constant by case analysis, so its own paths carry no setup check here.
  set_false_path -setup -from [get_ports scan_en]
}

# PORT ELECTRICAL
set data_inputs [all_inputs -no_clocks]
# The slice's timing views are written without the driver, which write_timing_model would add to
# every arc, the clock's included; the top's own cells drive these pins there.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
# Each scan chain leaves the slice for a pin on the die's south edge, 113 um away.
set_load 30 [get_ports scan_out*]
# The scan enable reaches 20,000 flops; its buffer tree is held to 64 loads a net, as every other net.
set_max_fanout 64 [current_design]

# PORT BUDGETS
# Both sides register every slice port next to the pin, so each side gets 0.45 of the period
# (409 ps in func, 2250 ps in shift) and 27 ps stay for uncertainty. The minimum input delay is
# the clock-to-output of the top's register at the fast corner, and the top's register needs no
# hold time beyond its own, so outputs get a minimum of 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.45 * $period}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 30 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
