# ============================================================================
# post_cts.tcl  Clock tree hook of lashio_srp with the lane clock pins
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/clock.tcl

::gates::remove_delay_buffers
::gates::balance
::lanes::attach $::env(LANE_VIEWS)/srp_lane_slow.lib

# M6 is horizontal, and a vertical jog of a double-width wire breaks M6.W.3,
# which bars even multiples of the minimum width. The trunks here are three
# widths wide, and the library's trunk rule takes this one when it exists.
create_ndr -name clock_trunk -width [list $::env(CLOCK_TRUNK_LAYERS) *3] \
  -spacing [list $::env(CLOCK_TRUNK_LAYERS) *2]

# SRAMs, port budgets, repair and the trunk rule
source $::env(PROJECT_ROOT)/flow/lib/post_cts.tcl

# Chain names
::gates::clean_names
