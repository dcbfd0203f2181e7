# ============================================================================
# post_cts.tcl  Clock tree hook with port budgets on the built tree
# ============================================================================

source $::env(PROJECT_ROOT)/flow/lib/clock.tcl
source $::env(PROJECT_ROOT)/flow/lib/hold_cells.tcl

::clock::attach_macros

# Port budgets count from the built tree's mean arrival, so the SDC is read
# again before timing repair
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Repair and legalize. At the 1.4 GHz grade the top's hold repair needed
# more buffers than the resizer's default share of 20% of the instances
# (RSZ-0060, run K04), so that grade raises it in POST_CTS_REPAIR_ARGS.
repair_timing_helper {*}[env_var_or_empty POST_CTS_REPAIR_ARGS]
detailed_placement
check_placement -verbose

# Trunk rule
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
::clock::widen_trunks $clock_ports $::env(CLOCK_TRUNK_LAYERS)
