# ============================================================================
# write_netlist.tcl  Netlist and one mode's constraints of a routed block
# ============================================================================

# Run once a mode, because OpenSTA cannot drop constraints once read. Each
# session writes the same netlist.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set name $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# Netlist without taps, fill and decap
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/$name.v

# Mode constraints, with the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(RESULTS_DIR)/${name}_$mode.sdc
