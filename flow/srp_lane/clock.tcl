# ============================================================================
# clock.tcl  Clock tree setup of srp_lane
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/clock.tcl

# Clock wires are estimated as M5, which the tree is routed on, rather than
# at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

::clock::detach_macros fakeram_256x64
