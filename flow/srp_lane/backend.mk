# ============================================================================
# backend.mk  Clock tree, routing and final settings of srp_lane
# ============================================================================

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
# The tree is estimated as M5 wire, so it is routed from M4 up
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
# The SRAM views have no layout
export GDS_ALLOW_EMPTY = fakeram.*
