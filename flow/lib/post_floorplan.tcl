# ============================================================================
# post_floorplan.tcl  Floorplan hook putting scan flops in place
# ============================================================================

# OpenROAD's scan_replace crashes on ASAP7, so the swap is made in odb
source $::env(BLOCK_DIR)/setup.tcl
source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

::scan::replace_flops
