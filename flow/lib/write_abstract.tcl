# ============================================================================
# write_abstract.tcl  LEF and one-corner Liberty view of a routed block
# ============================================================================

# Run once a corner, with CORNERS naming that corner alone: with several
# corners loaded, every view gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE)_abstract_$corner.spef
write_spef $spef
read_spef $spef

# The view is read from an SDC without a port driver, because
# write_timing_model would count it into every arc. The propagated tree puts
# the insertion delay into the clock arcs.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Ports held for the view, as port and value pairs
if {[env_var_exists_and_non_empty ABSTRACT_CASE]} {
  foreach {port value} $::env(ABSTRACT_CASE) {
    set_case_analysis $value [get_ports $port]
  }
}

# The model holds the tree's insertion delay but no source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  -cell_name $::env(DESIGN_NAME) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
