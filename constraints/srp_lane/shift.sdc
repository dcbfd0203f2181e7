# ============================================================================
# shift.sdc  Scan shift mode constraints of srp_lane
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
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
# Every chain shifts in this mode
set_case_analysis 1 [get_ports scan_en]
# Test mode is on while shifting
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Every port on clk
# ----------------------------------------------------------------------------
set port_delay   [expr {0.4 * $shift_period}]
set core_arrival [at_mean_arrival clk]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$core_arrival -max $port_delay $inputs
set_input_delay  {*}$core_arrival -min 0           $inputs
set_output_delay {*}$core_arrival -max $port_delay $outputs
set_output_delay {*}$core_arrival -min 0           $outputs
