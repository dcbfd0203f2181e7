# ============================================================================
# func.sdc  Functional mode constraints of lashio_srp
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
# Register port clock
# ----------------------------------------------------------------------------
set register_period 5000

create_clock -name reg_clk -period $register_period [get_ports reg_clk]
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
# Shift enable is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
# The top's timing views are written without a port driver, because
# write_timing_model would count it into every arc
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set core_arrival     [at_mean_arrival clk]
set register_arrival [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# Request port on clk
# ----------------------------------------------------------------------------
set request_inputs [get_ports {req_valid req_data[*]}]

set_input_delay  {*}$core_arrival -max 360 $request_inputs
set_input_delay  {*}$core_arrival -min 0   $request_inputs
set_output_delay {*}$core_arrival -max 400 [get_ports req_ready]
set_output_delay {*}$core_arrival -min 0   [get_ports req_ready]

# ----------------------------------------------------------------------------
# Result port on clk
# ----------------------------------------------------------------------------
set result_outputs [get_ports {res_valid res_data[*]}]

set_output_delay {*}$core_arrival -max 400 $result_outputs
set_output_delay {*}$core_arrival -min 0   $result_outputs

# ----------------------------------------------------------------------------
# Register port on reg_clk
# ----------------------------------------------------------------------------
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$register_arrival -max 2000 $register_inputs
set_input_delay  {*}$register_arrival -min 0    $register_inputs
set_output_delay {*}$register_arrival -max 2000 $register_outputs
set_output_delay {*}$register_arrival -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Lane chains (0 to 15) and core chains (16 to 19) shift on clk, chain 20 on
# reg_clk. Their ports take 40% of the period outside, as in shift mode.
set core_scan_inputs  [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_scan_delay       [expr {0.4 * $core_period}]
set register_scan_delay   [expr {0.4 * $register_period}]

set_input_delay  {*}$core_arrival     -max $core_scan_delay     $core_scan_inputs
set_input_delay  {*}$core_arrival     -min 0                    $core_scan_inputs
set_output_delay {*}$core_arrival     -max $core_scan_delay     $core_scan_outputs
set_output_delay {*}$core_arrival     -min 0                    $core_scan_outputs
set_input_delay  {*}$register_arrival -max $register_scan_delay [get_ports {scan_in[20]}]
set_input_delay  {*}$register_arrival -min 0                    [get_ports {scan_in[20]}]
set_output_delay {*}$register_arrival -max $register_scan_delay [get_ports {scan_out[20]}]
set_output_delay {*}$register_arrival -min 0                    [get_ports {scan_out[20]}]

# scan_en is held low in this mode, so every scan flop takes its D input and
# the scan inputs reach no state. Their setup checks are removed, hold stays,
# and shift mode times them at the scan clock.
set_false_path -setup -from [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set_input_delay {*}$core_arrival     0 [get_ports rst_n]
set_input_delay {*}$register_arrival 0 [get_ports reg_rst_n]

# rst_n is asynchronous at the pin and enters a two-stage synchronizer, so
# its paths are bounded by one core period instead of a clock edge
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# The synchronizer tolerates any hold on the asynchronous rst_n
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous at the pin and enters a two-stage synchronizer,
# so its paths are bounded by one core period instead of a clock edge
set_max_delay -ignore_clock_latency $core_period -from [get_ports reg_rst_n]
# The synchronizer tolerates any hold on the asynchronous reg_rst_n
set_false_path -hold -from [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------
# The request and acknowledge levels cross through two-stage synchronizers,
# and the held address and data are sampled only after the request arrives.
# Each crossing is bounded by one core period of data delay, skew excluded.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
# Same bound on the acknowledge and read data crossing back to reg_clk
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
# Crossing data is stable when sampled, so it has no hold check into clk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Crossing data is stable when sampled, so it has no hold check into reg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
