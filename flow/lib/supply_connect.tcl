# ============================================================================
# supply_connect.tcl  Supply pins of the cells that repair added
# ============================================================================

# The buffers of repair_design reach the supplies only at the final report,
# so they are joined here, before the placement is checked
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
