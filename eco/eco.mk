# ============================================================================
# eco.mk  Adjacency label ECO on the signed-off lane
# ============================================================================

# The root Makefile includes this file after its lane variables
ifndef LANE_RESULTS
$(error eco.mk needs LANE_RESULTS of the root Makefile)
endif

ECO_CORES   ?= 3
ECO_WORK    := $(BUILD_DIR)/eco
ECO_SOURCE  := $(ECO_WORK)/src
ECO_STAMPS  := $(ECO_WORK)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

ECO_SYNTH_WORK    := $(ECO_WORK)/synth
ECO_SYNTH_RESULTS := $(ECO_SYNTH_WORK)/results/asap7/srp_lane/base
ECO_FLOW_WORK     := $(ECO_WORK)/flow
ECO_RESULTS       := $(ECO_FLOW_WORK)/results/asap7/srp_lane/base
ECO_LOGS          := $(ECO_FLOW_WORK)/logs/asap7/srp_lane/base

# Start database, the routed lane once it exists
ECO_START ?= $(firstword $(wildcard $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/5_route.odb) \
  $(LANE_RESULTS)/3_5_place_dp.odb)

ECO_LANE_RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.sv)) \
  $(sort $(wildcard $(ECO_SOURCE)/rtl/lane/*.sv))

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(ECO_CORES) \
  DESIGN_CONFIG=$(LANE_CONFIG)

.PHONY: eco eco-source eco-synth eco-apply eco-gds eco-signoff clean-eco

eco: eco-gds

eco-source: $(ECO_STAMPS)/source.done
eco-synth:  $(ECO_STAMPS)/synth.done
eco-apply:  $(ECO_STAMPS)/apply.done
eco-gds:    $(ECO_STAMPS)/gds.done

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
$(ECO_STAMPS)/source.hash: FORCE
	@test -n "$(ECO_PATCHES)" || { echo "No patch in eco/"; exit 1; }
	@$(HASH) $@ "" $(ECO_PATCHES) $(LANE_RTL) $(TOP_RTL) $(wildcard model/*.sv tb/*.sv)

$(ECO_STAMPS)/source.done: $(ECO_STAMPS)/source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched lane, with the frozen settings
# ----------------------------------------------------------------------------
$(ECO_STAMPS)/synth.hash: $(ECO_STAMPS)/source.done FORCE
	@$(HASH) $@ "$(SYNTH_DONT_USE)" $(ECO_LANE_RTL) $(LANE_SDC) flow/srp_lane/config.mk

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.hash
	$(ECO_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' WORK_HOME=$(ECO_SYNTH_WORK) \
	  LANE_RTL='$(ECO_LANE_RTL)' do-yosys-canonicalize do-yosys
	touch $@

# ----------------------------------------------------------------------------
# Rewiring of the spares on the lane database
# ----------------------------------------------------------------------------
# Redone when the start database or the script changes in content
$(ECO_STAMPS)/apply.hash: $(ECO_STAMPS)/synth.done FORCE
	@$(HASH) $@ "$(DONT_USE_CELLS)" $(ECO_SYNTH_RESULTS)/1_2_yosys.v $(ECO_START) flow/srp_lane/eco.tcl

$(ECO_STAMPS)/apply.done: $(ECO_STAMPS)/apply.hash
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_FLOW_WORK)/reports/asap7/srp_lane/base
	cp $(ECO_START) $(ECO_WORK)/start.odb
	$(ECO_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' WORK_HOME=$(ECO_FLOW_WORK) \
	  run RUN_SCRIPT=$(ROOT)/flow/srp_lane/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_START_ODB=$(ECO_WORK)/start.odb
	test -f $(ECO_RESULTS)/6_final.odb
	touch $@

# ----------------------------------------------------------------------------
# GDS of the changed lane
# ----------------------------------------------------------------------------
$(ECO_STAMPS)/gds.done: $(ECO_STAMPS)/apply.done
	rm -f $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds
	$(ECO_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' WORK_HOME=$(ECO_FLOW_WORK) do-gds
	touch $@

# ----------------------------------------------------------------------------
# Sign-off checks that judge the change
# ----------------------------------------------------------------------------
eco-signoff: $(ECO_STAMPS)/gds.done
	signoff run signoff/srp_lane_eco.toml -j $(ECO_CORES) --out $(BUILD_DIR)/signoff/srp_lane_eco

clean-eco:
	rm -rf $(ECO_WORK)
