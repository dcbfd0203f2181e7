# ============================================================================
# shift.sdc  Scan shift mode constraints of lashio_srp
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
# Register port clock
# ----------------------------------------------------------------------------
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks reg_clk]
set_clock_uncertainty -hold  10 [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the standard derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------
# Every chain shifts in this mode
set_case_analysis 1 [get_ports scan_en]
# Test mode is on while shifting, which also bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set port_delay       [expr {0.4 * $shift_period}]
set core_arrival     [at_mean_arrival clk]
set register_arrival [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------
set core_inputs [get_ports {req_valid req_data[*] rst_n scan_en scan_mode}]
set core_outputs [get_ports {req_ready res_valid res_data[*]}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_arrival -max $port_delay $core_inputs
set_input_delay  {*}$core_arrival -min 0           $core_inputs
set_output_delay {*}$core_arrival -max $port_delay $core_outputs
set_output_delay {*}$core_arrival -min 0           $core_outputs

# ----------------------------------------------------------------------------
# Ports on reg_clk
# ----------------------------------------------------------------------------
set register_inputs  [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[20]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[20]}]

set_input_delay  {*}$register_arrival -max $port_delay $register_inputs
set_input_delay  {*}$register_arrival -min 0           $register_inputs
set_output_delay {*}$register_arrival -max $port_delay $register_outputs
set_output_delay {*}$register_arrival -min 0           $register_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n is asynchronous at the pin and reaches the registers directly in
# test mode, so its paths are bounded by one shift period
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_n]
# Resets change only while the clocks are held, so rst_n has no hold check
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous at the pin and reaches the registers directly in
# test mode, so its paths are bounded by one shift period
set_max_delay -ignore_clock_latency $shift_period -from [get_ports reg_rst_n]
# Resets change only while the clocks are held, so reg_rst_n has no hold check
set_false_path -hold -from [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------
# No chain crosses, and the functional crossings keep their synchronizers.
# Each crossing is bounded by one shift period of data delay, skew excluded.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks reg_clk] -to [get_clocks clk]
# Same bound on the crossing back to reg_clk
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks reg_clk]
# Crossing data has no hold check into clk, as in functional mode
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Crossing data has no hold check into reg_clk, as in functional mode
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
