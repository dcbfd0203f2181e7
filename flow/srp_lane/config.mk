# ============================================================================
# config.mk  Flow settings of the srp_lane partition
# ============================================================================

BLOCK_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(BLOCK_DIR)/../..)
export BLOCK_DIR
export PROJECT_ROOT

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = srp_lane
export DESIGN_NICKNAME = srp_lane

LANE_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
            $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export VERILOG_FILES      = $(LANE_RTL)
export SYNTH_HDL_FRONTEND = slang

# The flow SDC leaves scan_en and scan_mode free. SDC_FILE is gone after
# clock tree synthesis, so the path is passed again under its own name.
export SDC_FILE  = $(PROJECT_ROOT)/constraints/srp_lane/flow.sdc
export BLOCK_SDC = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

SRAM_NAMES = fakeram_256x64
SRAM_LEFS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# The SRAMs have a typical view only, read at every corner and derated in the
# SDC. The flow repairs at the slow and fast corners; the typical one serves
# the partition's timing views.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Core period in ps, which the root Makefile sets for each speed grade
export CORE_PERIOD           ?= 800

# The stock adder map and ABC's own pass give slow arithmetic at 800 ps
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD)
export SYNTH_HIERARCHICAL     = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline from 52% starting utilization (derived in floorplan.tcl)
export DIE_AREA  = 0 0 109.890 104.220
export CORE_AREA = 1.080 1.080 108.810 103.140

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/lib/post_floorplan.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/post_global_place.tcl
export POST_RESIZE_TCL       = $(PROJECT_ROOT)/flow/lib/supply_connect.tcl

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------
# Setup is repaired to the level's sign-off slack of release 1.2 less 5 ps
# (+32.7 ps at 1.25 GHz, +10.0 ps in the 1.4 GHz grade). The hold repair's
# delay cells took up to 15 ps from a few input paths, and the setup pass
# at global route wins it back (run H02).
ifeq ($(CORE_PERIOD),714)
export SETUP_SLACK_MARGIN = 5
else
export SETUP_SLACK_MARGIN = 28
endif

# Clock tree, routing and the final stage
include $(BLOCK_DIR)/backend.mk
