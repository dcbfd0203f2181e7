# ============================================================================
# flow.sdc  Implementation constraints of srp_lane
# ============================================================================

source $::env(PROJECT_ROOT)/constraints/srp_lane/func.sdc

# The flow times shift paths with the functional ones, so the resizer also
# repairs hold on the chains. Sign-off holds both ports in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
