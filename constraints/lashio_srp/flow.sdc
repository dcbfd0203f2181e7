# ============================================================================
# flow.sdc  Implementation constraints of lashio_srp
# ============================================================================

source $::env(PROJECT_ROOT)/constraints/lashio_srp/func.sdc

# The flow times shift paths with the functional ones, so the resizer also
# repairs hold on the chains. Sign-off holds both ports in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Each sign-off mode holds scan_en and scan_mode constant, so their own paths
# into the scan flops and clock gates are never timed there. Left free, they
# read as setup misses at every clock gate and hold up the resizer.
set_false_path -setup -from [get_ports {scan_en scan_mode}]

# rst_n and reg_rst_n reach the registers straight only through the test-mode
# bypass, which sign-off bounds by the shift period. With scan_mode free the
# flow would time that bypass against one core period, so it takes the shift
# bound. In functional operation both ports end at a synchronizer's first stage.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n reg_rst_n}]

# Repair buffers every net down to 24 loads. A register-core net with 91 loads
# met the slew limit on global routes and missed it by 108 ps once extracted
# (run T05), because its wire spread thin over the loads.
set_max_fanout 24 [current_design]
