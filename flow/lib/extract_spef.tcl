# ============================================================================
# extract_spef.tcl  Extracted parasitics of a routed database
# ============================================================================

# Run in a session of its own: extraction drops the router's patches from
# the database in memory, and a router run after it in the same session
# then meets every one of them as a marker.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

read_db $::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
