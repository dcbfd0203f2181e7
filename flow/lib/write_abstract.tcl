# ============================================================================
# write_abstract.tcl  LEF and one-corner Liberty view of a placed block
# ============================================================================

# Run once a corner, with CORNERS naming that corner alone: with several
# corners loaded, every view gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set ::timing_view 1
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
read_sdc $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The model holds the tree's insertion delay but no source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  -cell_name $::env(DESIGN_NAME) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
