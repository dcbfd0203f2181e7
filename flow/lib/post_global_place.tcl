# ============================================================================
# post_global_place.tcl  Placement hook for scan chains and spares
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl
source $::env(PROJECT_ROOT)/flow/lib/scan.tcl
source $::env(PROJECT_ROOT)/flow/lib/spares.tcl

# Supply rules for the cells added here
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# Chains
::scan::stitch_chains
global_connect

# Spares
if {[info exists ::design::spare_anchor]} {
  ::spares::insert $::design::spare_anchor $::design::spare_cells $::design::spare_tie
}

estimate_parasitics -placement
