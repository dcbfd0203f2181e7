# ============================================================================
# config.mk  Flow settings of the lashio_srp top level
# ============================================================================

BLOCK_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(BLOCK_DIR)/../..)
export BLOCK_DIR
export PROJECT_ROOT

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = lashio_srp
export DESIGN_NICKNAME = lashio_srp

# The lane's RTL is read for its ports only: synthesis keeps it a black box
# and placement uses the abstract of the placed lane
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
           $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv)) \
           $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export VERILOG_FILES          = $(TOP_RTL)
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = srp_lane
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/lib/blackbox_ports.tcl

# The flow SDC leaves scan_en and scan_mode free. SDC_FILE is gone after
# clock tree synthesis, so the path is passed again under its own name.
export SDC_FILE  = $(PROJECT_ROOT)/constraints/lashio_srp/flow.sdc
export BLOCK_SDC = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

SRAM_NAMES = fakeram_256x128 fakeram7_256x256
SRAM_LEFS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

LANE_VIEWS ?= $(PROJECT_ROOT)/build/srp_lane/results/asap7/srp_lane/base

# The lane's RTL names its own SRAM, so synthesis reads that view as well
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_VIEWS)/srp_lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The SRAMs have a typical view only, read at both corners and derated in the
# SDC. The lane has a view of its own for each corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/srp_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/srp_lane_fast.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Core period in ps, which the root Makefile sets for each speed grade
export CORE_PERIOD           ?= 800
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD)
export SYNTH_HIERARCHICAL     = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 3:2 outline around four lanes and the band (derived in floorplan.tcl)
export DIE_AREA  = 0 0 333.900 222.600
export CORE_AREA = 1.080 1.080 332.820 221.520

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/lib/post_floorplan.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL        = $(BLOCK_DIR)/post_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/pin_keepout.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/post_global_place.tcl
export POST_RESIZE_TCL       = $(PROJECT_ROOT)/flow/lib/supply_connect.tcl

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------
# Extraction after routing took 8.5 ps of setup and pushed eight slews over
# the limit (run T04), so repair before routing keeps that much in hand.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN        = 20

# Clock tree, routing and the final stage
include $(BLOCK_DIR)/backend.mk
