# ============================================================================
# backend.mk  Clock tree, routing and final settings of srp_lane
# ============================================================================

# ----------------------------------------------------------------------------
# Hold margins
# ----------------------------------------------------------------------------
# Hold is repaired before routing with a margin over the guard for the loss
# to extraction of 19 in 20 endpoints near the margin (2.7 and 2.8 ps at the
# fast corner, run H01), and the route ECO repairs the endpoints that end
# below the guard. The guard covers flat timing, which reads hold inside a
# partition 4 to 6 ps worse than the partition alone, and the late change's
# reroute (0.5 ps, run E03).
export HOLD_SLACK_MARGIN     = 10
export ROUTE_ECO_HOLD_GUARD  = 7
export ROUTE_ECO_PORTS       =
export ROUTE_ECO_PORT_MARGIN = 7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/lib/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Root and trunk of BUFx12. The tree builder's own rule is left off, because
# the hook gives every trunk net double width and spacing.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -tree_buf BUFx12_ASAP7_75t_L \
  -buf_list {$(CTS_BUF_LIST)} -apply_ndr none

# Layers that carry the trunks' double width and spacing
export CLOCK_TRUNK_LAYERS = M6:M6

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Hold repair after global route may use the delay cells
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lib/hold_cells.tcl

# The tree is estimated as M5 wire, so it is routed from M4 up
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
# The SRAM views have no layout
export GDS_ALLOW_EMPTY = fakeram.*
