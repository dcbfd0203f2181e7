# ============================================================================
# func.sdc  Functional mode constraints of srp_lane
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
# Core period in ps: 800 at 1.25 GHz, or the speed grade's (714 at 1.4 GHz)
# from CORE_PERIOD, which the grade's flow and sign-off modes set
set core_period 800
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the standard derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------
# Shift enable is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
# The partition's timing views are written without a port driver, because
# write_timing_model would count it into every arc
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Command and result ports on clk
# ----------------------------------------------------------------------------
# The top keeps 60% of every boundary path
set boundary_delay [expr {0.6 * $core_period}]
set core_arrival   [at_mean_arrival clk]

set command_ports [get_ports {in_valid in_write in_data[*] rst_n}]
set result_ports  [get_ports {out_valid out_data[*]}]

set_input_delay  {*}$core_arrival -max $boundary_delay $command_ports
set_input_delay  {*}$core_arrival -min 0               $command_ports
set_output_delay {*}$core_arrival -max $boundary_delay $result_ports
set_output_delay {*}$core_arrival -min 0               $result_ports

# ----------------------------------------------------------------------------
# Scan ports on clk
# ----------------------------------------------------------------------------
set scan_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_arrival -max $boundary_delay $scan_inputs
set_input_delay  {*}$core_arrival -min 0               $scan_inputs
set_output_delay {*}$core_arrival -max $boundary_delay $scan_outputs
set_output_delay {*}$core_arrival -min 0               $scan_outputs
