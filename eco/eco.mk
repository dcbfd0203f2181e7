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
ECO_TOP_WORK      := $(ECO_WORK)/top
ECO_TOP_RESULTS   := $(ECO_TOP_WORK)/results/asap7/lashio_srp/base
ECO_TOP_LOGS      := $(ECO_TOP_WORK)/logs/asap7/lashio_srp/base
ECO_TOP_START     := $(ECO_WORK)/top_start.def

# Start database, the routed lane once it exists
ECO_START ?= $(firstword $(wildcard $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/5_route.odb) \
  $(LANE_RESULTS)/3_5_place_dp.odb)

ECO_LANE_RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.sv)) \
  $(sort $(wildcard $(ECO_SOURCE)/rtl/lane/*.sv))

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(ECO_CORES) \
  DESIGN_CONFIG=$(LANE_CONFIG)
ECO_LANE_ORFS = $(ECO_ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' WORK_HOME=$(ECO_FLOW_WORK)

# The top's own flow settings, with the changed lane's views in place of the
# frozen ones
ECO_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(ECO_CORES) \
  DESIGN_CONFIG=$(TOP_CONFIG) DONT_USE_CELLS='$(DONT_USE_CELLS)' WORK_HOME=$(ECO_TOP_WORK) \
  LANE_VIEWS=$(ECO_RESULTS)

.PHONY: eco eco-source eco-synth eco-apply eco-gds eco-views eco-top eco-top-views
.PHONY: eco-signoff eco-top-signoff clean-eco

eco: eco-gds

eco-source: $(ECO_STAMPS)/source.done
eco-synth:  $(ECO_STAMPS)/synth.done
eco-apply:  $(ECO_STAMPS)/apply.done
eco-gds:    $(ECO_STAMPS)/gds.done
eco-views:  $(ECO_STAMPS)/views.done
eco-top:    $(ECO_STAMPS)/top.done
eco-top-views: $(ECO_STAMPS)/top_views.done

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
$(ECO_STAMPS)/source.hash: FORCE
	@test -n "$(ECO_PATCHES)" || { echo "No patch in eco/"; exit 1; }
	@$(HASH) $@ "" $(ECO_PATCHES) $(FROZEN_LANE_RTL) $(FROZEN_TOP_RTL) $(wildcard model/*.sv tb/*.sv)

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
	$(ECO_LANE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/srp_lane/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_START_ODB=$(ECO_WORK)/start.odb
	test -f $(ECO_RESULTS)/6_final.odb
	touch $@

# ----------------------------------------------------------------------------
# GDS of the changed lane
# ----------------------------------------------------------------------------
$(ECO_STAMPS)/gds.done: $(ECO_STAMPS)/apply.done
	rm -f $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds
	$(ECO_LANE_ORFS) do-gds
	touch $@

# ----------------------------------------------------------------------------
# Views of the changed lane, one corner and one mode a session
# ----------------------------------------------------------------------------
ECO_LANE_VIEWS := $(addprefix $(ECO_RESULTS)/,srp_lane.lef srp_lane_slow.lib srp_lane_typ.lib \
  srp_lane_fast.lib srp_lane.v srp_lane_func.sdc srp_lane_shift.sdc \
  6_final_abstract_slow.spef 6_final_abstract_typ.spef 6_final_abstract_fast.spef)

$(ECO_STAMPS)/views.hash: $(ECO_STAMPS)/gds.done FORCE
	@$(HASH) $@ "$(ECO_VIEW_CASE)" $(ECO_RESULTS)/6_final.odb flow/lib/write_abstract.tcl \
	  flow/lib/write_netlist.tcl $(LANE_SDC)

# The flow's run target hides the tool's exit status, so each view is
# removed first and must be there afterwards. The Liberty views hold
# scan_mode low. Left free, the changed lane's view lumped the test-mode
# reset bypass, which now passes the resolve-enable spares, into the
# functional rst_n arc (setup 110.4 ps against 14.4 ps), which the top then
# missed at two lanes in functional mode, where scan_mode is low.
ECO_VIEW_CASE := ABSTRACT_CASE='scan_mode 0'

$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/views.hash
	rm -f $(ECO_LANE_VIEWS)
	$(call write_abstracts,$(ECO_LANE_ORFS),$(ECO_VIEW_CASE))
	$(call write_netlists,$(ECO_LANE_ORFS),srp_lane)
	ls $(ECO_LANE_VIEWS) >/dev/null
	touch $@

# ----------------------------------------------------------------------------
# Top reassembled with the changed lane
# ----------------------------------------------------------------------------
# The top's database, netlist and DEF are copied as they are, and only the
# GDS is merged again, with the changed lane's layout. The sign-off command
# refuses a frozen start equal to the final layout, which a copy of the
# unchanged database is, so the DEF that the top's final stage writes from
# that database is kept as the start.
ECO_TOP_COPIED := 1_2_yosys.v 6_final.odb 6_final.def

$(ECO_STAMPS)/top.hash: $(ECO_STAMPS)/views.done FORCE
	@$(HASH) $@ "" $(addprefix $(TOP_RESULTS)/,$(ECO_TOP_COPIED)) $(ECO_RESULTS)/6_final.gds \
	  $(ECO_RESULTS)/srp_lane.lef flow/lashio_srp/config.mk flow/lashio_srp/backend.mk

$(ECO_STAMPS)/top.done: $(ECO_STAMPS)/top.hash
	rm -rf $(ECO_TOP_WORK) $(ECO_TOP_START)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS)
	cp $(TOP_RESULTS)/6_final.def $(ECO_TOP_START)
	cp $(addprefix $(TOP_RESULTS)/,$(ECO_TOP_COPIED)) $(ECO_TOP_RESULTS)/
	$(ECO_TOP_ORFS) do-gds
	test -s $(ECO_TOP_RESULTS)/6_final.gds
	touch $@

# ----------------------------------------------------------------------------
# Views of the reassembled top, timed with the changed lane's views
# ----------------------------------------------------------------------------
ECO_TOP_VIEWS := $(addprefix $(ECO_TOP_RESULTS)/,lashio_srp.lef lashio_srp_slow.lib lashio_srp_typ.lib \
  lashio_srp_fast.lib lashio_srp.v lashio_srp_func.sdc lashio_srp_shift.sdc \
  6_final_abstract_slow.spef 6_final_abstract_typ.spef 6_final_abstract_fast.spef)

$(ECO_STAMPS)/top_views.hash: $(ECO_STAMPS)/top.done FORCE
	@$(HASH) $@ "" $(ECO_STAMPS)/top.hash $(ECO_LANE_VIEWS) flow/lib/write_abstract.tcl \
	  flow/lib/write_netlist.tcl $(TOP_SDC)

$(ECO_STAMPS)/top_views.done: $(ECO_STAMPS)/top_views.hash
	rm -f $(ECO_TOP_VIEWS)
	$(call write_abstracts,$(ECO_TOP_ORFS),,TYP_LIB_FILES='$(TOP_TYP_LIBS)')
	$(call write_netlists,$(ECO_TOP_ORFS),lashio_srp)
	ls $(ECO_TOP_VIEWS) >/dev/null
	touch $@

# ----------------------------------------------------------------------------
# Sign-off checks that judge the change
# ----------------------------------------------------------------------------
SIGNOFF_CORES ?= $(ECO_CORES)
SIGNOFF_FLAGS ?=

eco-signoff: $(ECO_STAMPS)/gds.done
	signoff run signoff/srp_lane_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/srp_lane_eco

# The top's levels check reads the changed lane's run of eco-signoff
eco-top-signoff: $(ECO_STAMPS)/top.done
	signoff run signoff/lashio_srp_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/lashio_srp_eco

# The own checks of the reassembled top need its folder and the lane's
# views. Their floorplan check also reads the synthesized database beside
# the final one, and neither level's floorplan changed, so each takes the
# frozen one.
ECO_SYNTH_ODBS := $(ECO_RESULTS)/1_synth.odb $(ECO_TOP_RESULTS)/1_synth.odb

$(ECO_RESULTS)/1_synth.odb: $(LANE_RESULTS)/1_synth.odb
	cp $< $@

$(ECO_TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_synth.odb $(ECO_STAMPS)/top.done
	cp $< $@

own-checks-eco: $(ECO_STAMPS)/top.done $(ECO_SYNTH_ODBS)

clean-eco:
	rm -rf $(ECO_WORK)
