# ============================================================================
# post_cts.tcl  Clock tree hook of lashio_srp with the lane clock pins
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/clock.tcl

::lanes::attach $::env(LANE_VIEWS)/srp_lane_slow.lib

# SRAMs, port budgets, repair and the trunk rule
source $::env(PROJECT_ROOT)/flow/lib/post_cts.tcl
