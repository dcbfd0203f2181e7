# ============================================================================
# flow.sdc  Implementation constraints of srp_lane
# ============================================================================

source $::env(PROJECT_ROOT)/constraints/srp_lane/func.sdc

# The flow times shift paths with the functional ones, so the resizer also
# repairs hold on the chains. Sign-off holds both ports in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Each sign-off mode holds scan_en and scan_mode constant, so their own paths
# into the scan flops and clock gates are never timed there. Left free, they
# read as setup misses at every clock gate and hold up the resizer.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
