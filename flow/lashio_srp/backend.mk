# ============================================================================
# backend.mk  Clock tree, routing and final settings of lashio_srp
# ============================================================================

# ----------------------------------------------------------------------------
# Hold margins
# ----------------------------------------------------------------------------
# Hold is repaired before routing with a margin over the guard for the loss
# to extraction of 19 in 20 endpoints near the margin (7.4 and 6.6 ps at the
# fast corner, run H01), and the route ECO repairs the endpoints that end
# below the guard. Flat timing reads the request inputs about 17 ps worse
# than the top alone (runs S10, T09), so their paths keep 20 ps. The scan
# inputs do the same in shift mode (scan_in[19] at -5.4 ps flat at the
# 1.4 GHz grade, run R08), and their setup has thousands of ps to spare.
export HOLD_SLACK_MARGIN      = 10
export ROUTE_ECO_HOLD_GUARD   = 3
export ROUTE_ECO_PORTS        = req_* scan_in*
export ROUTE_ECO_PORT_MARGIN  = 20

# The hold repair before routing can leave more delay on a path than hold
# needs once extracted. At the 1.4 GHz grade two HB4 cells on a request
# input gave 46.6 ps of hold against 20 ps and cost 19.9 ps of setup. The
# route ECO makes such cells smaller until setup has this slack again.
export ROUTE_ECO_SETUP_TARGET = 5

# Loads that extraction takes above this slew, in ps at the slow corner, get
# a buffer. It lies 10% under the 320 ps limit of the cells.
export ROUTE_ECO_MAX_SLEW = 288

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Root and trunk of BUFx12. The tree builder's own rule is left off, because
# the hook gives every trunk net a wider rule. The hook also takes out the
# delay buffers of its latency balancing and balances the clock gate
# branches at the gates instead.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -tree_buf BUFx12_ASAP7_75t_L \
  -buf_list {$(CTS_BUF_LIST)} -apply_ndr none

# Layers that carry the trunks' double width and spacing
export CLOCK_TRUNK_LAYERS = M6:M6

# The lanes' Liberty views give the hook their insertion delay
export LANE_VIEWS

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Hold repair after global route may use the delay cells
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/pre_global_route.tcl

# The tree is estimated as M5 wire, so it is routed from M4 up
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
# M9 straps between the bump columns, and the resistance of M8 and M9
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_grid.tcl

# The lanes' layout is merged into the GDS. The SRAM views have none.
export ADDITIONAL_GDS  = $(LANE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*
