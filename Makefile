# ============================================================================
# Makefile  Implementation flow of Lashio-SRP
# ============================================================================

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build

ROOT      := $(CURDIR)
BUILD_DIR := $(shell mkdir -p $(BUILD) && realpath $(BUILD))
HASH      := $(ROOT)/flow/lib/stage_hash.sh

# DFFHQx4 has no scan twin, and the platform overwrites a list set in a
# configuration, so the list is given on make's command line. SDF* is left
# out so that the resizer can size the scan flops.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# ABC maps for delay and took SLVT for over a third of the lane's cells, above
# the 28% cap. Synthesis maps to LVT and RVT only, and timing repair in
# placement may still choose SLVT where a path needs it.
SYNTH_DONT_USE := $(DONT_USE_CELLS) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)'

.PHONY: all lane-synth lane-place lane-abstract top-synth top-place ci-flow ci
.PHONY: lane-report top-report clean-lane clean-top FORCE

all: top-place

# ============================================================================
# srp_lane
# ============================================================================
LANE_CONFIG  := $(ROOT)/flow/srp_lane/config.mk
LANE_WORK    := $(BUILD_DIR)/srp_lane
LANE_STAMPS  := $(LANE_WORK)/stamps
LANE_RESULTS := $(LANE_WORK)/results/asap7/srp_lane/base
LANE_LOGS    := $(LANE_WORK)/logs/asap7/srp_lane/base
LANE_ORFS     = $(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK)
LANE_SYNTH    = $(ORFS_SYNTH) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK)

LANE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_SDC := $(wildcard constraints/srp_lane/*.sdc)
# Library scripts that shape the databases; the report and the views have
# stages of their own
FLOW_LIB := $(filter-out flow/lib/report_placed.tcl flow/lib/write_abstract.tcl, \
  $(sort $(wildcard flow/lib/*)))

lane-synth:    $(LANE_STAMPS)/synth.done
lane-place:    $(LANE_STAMPS)/place.done
lane-abstract: $(LANE_STAMPS)/abstract.done

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(LANE_STAMPS)/synth.hash: FORCE
	@test -n "$(filter %srp_lane.sv,$(LANE_RTL))" || { echo "No srp_lane.sv among the lane RTL"; exit 1; }
	@$(HASH) $@ "$(SYNTH_DONT_USE)" $(LANE_RTL) $(LANE_SDC) flow/srp_lane/config.mk

$(LANE_STAMPS)/synth.done: $(LANE_STAMPS)/synth.hash
	$(LANE_SYNTH) do-yosys-canonicalize do-yosys
	$(LANE_ORFS) do-1_synth
	touch $@

# ----------------------------------------------------------------------------
# Floorplan, scan, power grid and global placement
# ----------------------------------------------------------------------------
$(LANE_STAMPS)/place.hash: $(LANE_STAMPS)/synth.done FORCE
	@$(HASH) $@ "$(DONT_USE_CELLS)" $(LANE_RESULTS)/1_2_yosys.v $(LANE_SDC) \
	  $(wildcard flow/srp_lane/*) $(FLOW_LIB)

$(LANE_STAMPS)/place.done: $(LANE_STAMPS)/place.hash
	$(LANE_ORFS) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop \
	  do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
	$(MAKE) --no-print-directory lane-report
	touch $@

# Timing at the slow corner and the floorplan check, on the legalized placement.
# A constraint that matches nothing fails the report.
lane-report:
	$(LANE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/report_placed.tcl \
	  RUN_LOG_NAME_STEM=3_report_placed PLACED_STAGE=3_5_place_dp
	test -f $(LANE_LOGS)/3_report_placed.log
	! grep -E "STA-0(350|354|363|366|471)" $(LANE_LOGS)/3_report_placed.log
	$(LANE_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_check_floorplan CHECK_ODB=$(LANE_RESULTS)/3_5_place_dp.odb

# ----------------------------------------------------------------------------
# Abstract: LEF and one Liberty view per corner, each in its own session
# ----------------------------------------------------------------------------
$(LANE_STAMPS)/abstract.hash: $(LANE_STAMPS)/place.done FORCE
	@$(HASH) $@ "" flow/lib/write_abstract.tcl $(LANE_SDC)

$(LANE_STAMPS)/abstract.done: $(LANE_STAMPS)/abstract.hash $(LANE_STAMPS)/place.done
	$(LANE_ORFS) run CORNERS=slow RUN_SCRIPT=$(ROOT)/flow/lib/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_STAGE=3_5_place_dp
	$(LANE_ORFS) run CORNERS=fast RUN_SCRIPT=$(ROOT)/flow/lib/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_STAGE=3_5_place_dp
	$(LANE_ORFS) run CORNERS=typ RUN_SCRIPT=$(ROOT)/flow/lib/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_typ ABSTRACT_STAGE=3_5_place_dp
	touch $@

clean-lane:
	rm -rf $(LANE_WORK)

# ============================================================================
# lashio_srp
# ============================================================================
TOP_CONFIG  := $(ROOT)/flow/lashio_srp/config.mk
TOP_WORK    := $(BUILD_DIR)/lashio_srp
TOP_STAMPS  := $(TOP_WORK)/stamps
TOP_RESULTS := $(TOP_WORK)/results/asap7/lashio_srp/base
TOP_LOGS    := $(TOP_WORK)/logs/asap7/lashio_srp/base
TOP_ORFS     = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) LANE_VIEWS=$(LANE_RESULTS)
TOP_SYNTH    = $(ORFS_SYNTH) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) LANE_VIEWS=$(LANE_RESULTS)

TOP_RTL := $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := $(wildcard constraints/lashio_srp/*.sdc)

top-synth: $(TOP_STAMPS)/synth.done
top-place: $(TOP_STAMPS)/place.done

# ----------------------------------------------------------------------------
# Synthesis, with the lane as a black box
# ----------------------------------------------------------------------------
$(TOP_STAMPS)/synth.hash: FORCE
	@test -n "$(TOP_RTL)" || { echo "No top RTL in rtl/top"; exit 1; }
	@$(HASH) $@ "$(SYNTH_DONT_USE)" $(TOP_RTL) $(LANE_RTL) $(TOP_SDC) flow/lashio_srp/config.mk

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	$(TOP_SYNTH) do-yosys-canonicalize do-yosys
	touch $@

# ----------------------------------------------------------------------------
# Floorplan, scan, power grid and global placement on the lane abstract
# ----------------------------------------------------------------------------
$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/synth.done $(LANE_STAMPS)/abstract.done FORCE
	@$(HASH) $@ "$(DONT_USE_CELLS)" $(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC) \
	  $(LANE_RESULTS)/srp_lane.lef $(LANE_RESULTS)/srp_lane_slow.lib $(LANE_RESULTS)/srp_lane_fast.lib \
	  $(wildcard flow/lashio_srp/*) $(FLOW_LIB)

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop \
	  do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
	$(MAKE) --no-print-directory top-report
	touch $@

top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/report_placed.tcl \
	  RUN_LOG_NAME_STEM=3_report_placed PLACED_STAGE=3_5_place_dp
	test -f $(TOP_LOGS)/3_report_placed.log
	! grep -E "STA-0(350|354|363|366|471)" $(TOP_LOGS)/3_report_placed.log
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_check_floorplan CHECK_ODB=$(TOP_RESULTS)/3_5_place_dp.odb

clean-top:
	rm -rf $(TOP_WORK)

# ============================================================================
# Continuous integration
# ============================================================================
# The partition through placement with its timing report and floorplan
# check, then the sign-off command's checks that need no layout and its
# early constraint check on each level
ci-flow: lane-place

# Each sign-off run empties its own folder, so every one gets its own
ci: ci-flow top-synth
	python3 scripts/check_late_change_registers.py $(LANE_RESULTS)/1_2_yosys.v
	signoff run signoff/srp_lane.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD_DIR)/signoff/ci_srp_lane_function
	signoff run signoff/lashio_srp.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD_DIR)/signoff/ci_lashio_srp_function
	signoff run signoff/srp_lane.toml --early $(LANE_RESULTS)/3_5_place_dp.odb \
	  --out $(BUILD_DIR)/signoff/ci_srp_lane_early
	signoff run signoff/lashio_srp.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out $(BUILD_DIR)/signoff/ci_lashio_srp_early
