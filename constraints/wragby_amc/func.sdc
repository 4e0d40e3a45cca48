# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The flow names itself in TIMING_MODE and leaves scan_en free, so that the stitched shift paths get hold
# repair too.
if {![info exists ::env(TIMING_MODE)] || $::env(TIMING_MODE) ne "flow"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Both sign-off modes hold scan_en constant by case analysis, so in the flow its own paths carry
  # no setup check.
  set_false_path -setup -from [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file views are characterized at the typical corner only, so they carry twice the
# derate of the cells. The register files sit in the slices and are loaded only where the slices' netlists are.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]

# DRIVERS AND LOADS
# The block's timing views are written without the driver, which write_timing_model would add to
# every arc, the clock's included; the integrator's own cells drive these pins there.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
# The scan enable reaches 38,000 flops; its buffer tree is held to 64 loads a net, as every other net.
set_max_fanout 64 [current_design]

source /opt/signoff/sdc.tcl
# Port budgets count from the register nearest the mean clock arrival at the top's own registers. A
# session that links the slices flat defines port_reference, which keeps their registers out of that
# mean, as a session with the slices as blocks does.
if {[info commands port_reference] ne ""} {
  set outside [port_reference clk]
} else {
  set outside [at_mean_arrival clk]
}

# INGRESS
set ingress_inputs [get_ports {ingress*_valid ingress*_data[*]}]
set ingress_outputs [get_ports ingress*_ready]
set_input_delay {*}$outside -max 410 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 450 $ingress_outputs
set_output_delay {*}$outside -min 0 $ingress_outputs

# EGRESS
set egress_inputs [get_ports egress*_ready]
set egress_outputs [get_ports {egress*_valid egress*_data[*] egress*_header[*]}]
set_input_delay {*}$outside -max 360 $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max 320 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# RESET AND SCAN
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set control_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 410 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 450 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
