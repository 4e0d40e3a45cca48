# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift holds scan_en high, so every scan flop takes scan_in and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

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

# PORTS
# Shift runs at 200 MHz from the same clock pin, and every port has the same wide budget then.
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
