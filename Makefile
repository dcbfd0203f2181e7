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

# ============================================================================
# Speed grade
# ============================================================================
# The released 1.25 GHz design builds from rtl/ in build/srp_lane and
# build/lashio_srp. GRADE=1g4 builds the 1.4 GHz grade from the sources with
# the late change applied (the copy that eco-source makes), in folders of
# its own, with the same scripts and constraints at a 714 ps core period.
GRADE ?=
FROZEN_LANE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
FROZEN_TOP_RTL  := $(sort $(wildcard rtl/top/*.sv))

ifeq ($(GRADE),)
CORE_PERIOD  := 800
GRADE_SUFFIX :=
GRADE_SOURCE :=
GRADE_TOP_SOURCE :=
GRADE_VIEW_CASE :=
LANE_RTL     := $(FROZEN_LANE_RTL)
TOP_RTL      := $(FROZEN_TOP_RTL)
else ifeq ($(GRADE),1g4)
CORE_PERIOD  := 714
GRADE_SUFFIX := _1g4
# The lane's views hold scan_mode low, as the changed lane's do (eco.mk)
GRADE_VIEW_CASE := ABSTRACT_CASE='scan_mode 0'
# The patched copies exist only once their sources are made, so these lists
# are expanded in the recipes. The lane reads the late change's copy, the
# top the grade's, which adds the patches in grade/ (grade-source).
GRADE_SOURCE := $(BUILD_DIR)/eco/stamps/source.done
LANE_RTL      = $(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_SOURCE)/rtl/lane/*.sv))
TOP_RTL       = $(sort $(wildcard $(GRADE_COPY)/rtl/top/*.sv))
GRADE_TOP_SOURCE := $(BUILD_DIR)/grade_1g4/stamps/source.done
# The top's hold repair after the tree needs more buffers than the default
GRADE_TOP     := POST_CTS_REPAIR_ARGS='-max_buffer_percent 50'
GRADE_RTL     = LANE_RTL='$(LANE_RTL)' TOP_RTL='$(LANE_RTL) $(TOP_RTL)'
else
$(error GRADE must be empty (1.25 GHz) or 1g4 (1.4 GHz))
endif

# write_abstracts ORFS SETTINGS TYPICAL: LEF and the Liberty of each corner,
# one corner a session, with TYPICAL added to the typical session
define write_abstracts
	$(1) run CORNERS=slow RUN_SCRIPT=$(ROOT)/flow/lib/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_STAGE=6_final $(2)
	$(1) run CORNERS=fast RUN_SCRIPT=$(ROOT)/flow/lib/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_STAGE=6_final $(2)
	$(1) run CORNERS=typ $(3) RUN_SCRIPT=$(ROOT)/flow/lib/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_typ ABSTRACT_STAGE=6_final $(2)
endef

# write_netlists ORFS LEVEL: the final netlist and the SDC of each mode
define write_netlists
	$(1) run CORNERS=slow RUN_SCRIPT=$(ROOT)/flow/lib/write_netlist.tcl \
	  RUN_LOG_NAME_STEM=netlist_func VIEW_STAGE=6_final VIEW_MODE=func \
	  VIEW_SDC=$(ROOT)/constraints/$(2)/func.sdc
	$(1) run CORNERS=slow RUN_SCRIPT=$(ROOT)/flow/lib/write_netlist.tcl \
	  RUN_LOG_NAME_STEM=netlist_shift VIEW_STAGE=6_final VIEW_MODE=shift \
	  VIEW_SDC=$(ROOT)/constraints/$(2)/shift.sdc
endef

# route_eco ORFS RESULTS LOGS: far clock pins on the routed level first,
# then hold and setup, timed in a session for each mode and made in a last one
define route_eco
	rm -f $(2)/route_eco.spef $(2)/route_eco_hold_func.txt $(2)/route_eco_hold_shift.txt \
	  $(2)/route_eco_access.txt $(2)/route_eco_trim.txt $(2)/route_eco_slew.txt
	$(1) run RUN_SCRIPT=$(ROOT)/flow/lib/route_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_route_eco_clock ROUTE_ECO_STEP=clock || { \
	  grep -o 'Pin [^ ]* does not have access point' $(3)/6_1_route_eco_clock.log \
	    | cut -d' ' -f2 > $(2)/route_eco_access.txt && \
	  $(1) run RUN_SCRIPT=$(ROOT)/flow/lib/route_eco.tcl \
	    RUN_LOG_NAME_STEM=6_1_route_eco_clock ROUTE_ECO_STEP=clock; }
	grep -q 'FLW-097[04]' $(3)/6_1_route_eco_clock.log
	$(1) run RUN_SCRIPT=$(ROOT)/flow/lib/route_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_route_eco_func ROUTE_ECO_STEP=times ROUTE_ECO_MODE=func
	$(1) run RUN_SCRIPT=$(ROOT)/flow/lib/route_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_route_eco_shift ROUTE_ECO_STEP=times ROUTE_ECO_MODE=shift
	test -f $(2)/route_eco_hold_func.txt
	test -f $(2)/route_eco_hold_shift.txt
	$(1) run RUN_SCRIPT=$(ROOT)/flow/lib/route_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_route_eco ROUTE_ECO_STEP=apply || { \
	  grep -o 'Pin [^ ]* does not have access point' $(3)/6_1_route_eco.log \
	    | cut -d' ' -f2 > $(2)/route_eco_access.txt && \
	  $(1) run RUN_SCRIPT=$(ROOT)/flow/lib/route_eco.tcl \
	    RUN_LOG_NAME_STEM=6_1_route_eco ROUTE_ECO_STEP=apply; }
	grep -q FLW-0974 $(3)/6_1_route_eco.log
endef

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' CORE_PERIOD=$(CORE_PERIOD) $(GRADE_RTL)
ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)' CORE_PERIOD=$(CORE_PERIOD) $(GRADE_RTL)

.PHONY: all lane-synth lane-place lane-cts lane-grt lane-route lane-fill lane-final
.PHONY: lane-abstract lane-views top-synth top-place top-cts top-grt top-route top-fill top-final top-views bumps
.PHONY: lane-report top-report clean-lane clean-top signoff ci-flow ci FORCE

all: top-final

# Scripts that only the placement stages read; the later stages hash their
# own
PLACE_LIB := $(addprefix flow/lib/,blackbox_ports.tcl post_floorplan.tcl \
  post_global_place.tcl reserved_tracks.tcl scan.tcl spares.tcl supply_connect.tcl)
CLOCK_LIB := $(addprefix flow/lib/,clock.tcl post_cts.tcl hold_cells.tcl)
REPORT     = run RUN_SCRIPT=$(ROOT)/flow/lib/report_stage.tcl

# ============================================================================
# srp_lane
# ============================================================================
LANE_CONFIG  := $(ROOT)/flow/srp_lane/config.mk
LANE_WORK    := $(BUILD_DIR)/srp_lane$(GRADE_SUFFIX)
LANE_STAMPS  := $(LANE_WORK)/stamps
LANE_RESULTS := $(LANE_WORK)/results/asap7/srp_lane/base
LANE_LOGS    := $(LANE_WORK)/logs/asap7/srp_lane/base
LANE_ORFS     = $(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK)
LANE_SYNTH    = $(ORFS_SYNTH) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK)

LANE_SDC   := $(wildcard constraints/srp_lane/*.sdc)
LANE_PLACE := $(addprefix flow/srp_lane/,config.mk setup.tcl floorplan.tcl pdn.tcl)

lane-synth:    $(LANE_STAMPS)/synth.done
lane-place:    $(LANE_STAMPS)/place.done
lane-cts:      $(LANE_STAMPS)/cts.done
lane-grt:      $(LANE_STAMPS)/grt.done
lane-route:    $(LANE_STAMPS)/route.done
lane-fill:     $(LANE_STAMPS)/fill.done
lane-final:    $(LANE_STAMPS)/final.done
lane-abstract: $(LANE_STAMPS)/abstract.done
lane-views:    $(LANE_STAMPS)/views.done

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(LANE_STAMPS)/synth.hash: $(GRADE_SOURCE) FORCE
	@test -n "$(filter %srp_lane.sv,$(LANE_RTL))" || { echo "No srp_lane.sv among the lane RTL"; exit 1; }
	@$(HASH) $@ "$(SYNTH_DONT_USE)$(GRADE_SUFFIX)" $(LANE_RTL) $(LANE_SDC) flow/srp_lane/config.mk

$(LANE_STAMPS)/synth.done: $(LANE_STAMPS)/synth.hash
	$(LANE_SYNTH) do-yosys-canonicalize do-yosys
	$(LANE_ORFS) do-1_synth
	touch $@

# ----------------------------------------------------------------------------
# Floorplan, scan, power grid and global placement
# ----------------------------------------------------------------------------
$(LANE_STAMPS)/place.hash: $(LANE_STAMPS)/synth.done FORCE
	@$(HASH) $@ "$(DONT_USE_CELLS)" $(LANE_RESULTS)/1_2_yosys.v $(LANE_SDC) \
	  $(LANE_PLACE) $(PLACE_LIB)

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
# Clock tree, with timing repair on the built tree
# ----------------------------------------------------------------------------
# Each stage hashes the digest of the stage before it and its own scripts
$(LANE_STAMPS)/cts.hash: $(LANE_STAMPS)/place.done FORCE
	@$(HASH) $@ "$(DONT_USE_CELLS)" $(LANE_STAMPS)/place.hash $(LANE_SDC) \
	  flow/srp_lane/backend.mk flow/srp_lane/clock.tcl $(CLOCK_LIB)

$(LANE_STAMPS)/cts.done: $(LANE_STAMPS)/cts.hash
	$(LANE_ORFS) do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	$(LANE_ORFS) $(REPORT) RUN_LOG_NAME_STEM=4_report_stage REPORT_STAGE=4_cts
	touch $@

# ----------------------------------------------------------------------------
# Global route, with repair on its parasitics
# ----------------------------------------------------------------------------
$(LANE_STAMPS)/grt.hash: $(LANE_STAMPS)/cts.done FORCE
	@$(HASH) $@ "$(DONT_USE_CELLS)" $(LANE_STAMPS)/cts.hash flow/lib/hold_cells.tcl

$(LANE_STAMPS)/grt.done: $(LANE_STAMPS)/grt.hash
	$(LANE_ORFS) do-5_1_grt
	$(LANE_ORFS) $(REPORT) RUN_LOG_NAME_STEM=5_report_stage REPORT_STAGE=5_1_grt
	touch $@

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
$(LANE_STAMPS)/route.hash: $(LANE_STAMPS)/grt.done FORCE
	@$(HASH) $@ "" $(LANE_STAMPS)/grt.hash

$(LANE_STAMPS)/route.done: $(LANE_STAMPS)/route.hash
	$(LANE_ORFS) do-5_2_route
	touch $@

# ----------------------------------------------------------------------------
# Filler cells and metal fill
# ----------------------------------------------------------------------------
$(LANE_STAMPS)/fill.hash: $(LANE_STAMPS)/route.done FORCE
	@$(HASH) $@ "" $(LANE_STAMPS)/route.hash flow/lib/route_eco.tcl $(LANE_SDC)

$(LANE_STAMPS)/fill.done: $(LANE_STAMPS)/fill.hash
	$(LANE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc
	$(call route_eco,$(LANE_ORFS),$(LANE_RESULTS),$(LANE_LOGS))
	touch $@

# ----------------------------------------------------------------------------
# Final database, extracted timing and GDS
# ----------------------------------------------------------------------------
$(LANE_STAMPS)/final.hash: $(LANE_STAMPS)/fill.done FORCE
	@$(HASH) $@ "" $(LANE_STAMPS)/fill.hash

$(LANE_STAMPS)/final.done: $(LANE_STAMPS)/final.hash
	$(LANE_ORFS) do-6_final.sdc do-6_report do-gds
	$(LANE_ORFS) $(REPORT) RUN_LOG_NAME_STEM=6_report_stage REPORT_STAGE=6_final
	touch $@

# ----------------------------------------------------------------------------
# Abstract: LEF and one Liberty view per corner, each in its own session
# ----------------------------------------------------------------------------
$(LANE_STAMPS)/abstract.hash: $(LANE_STAMPS)/final.done FORCE
	@$(HASH) $@ "$(GRADE_VIEW_CASE)" $(LANE_STAMPS)/final.hash flow/lib/write_abstract.tcl $(LANE_SDC)

$(LANE_STAMPS)/abstract.done: $(LANE_STAMPS)/abstract.hash
	$(call write_abstracts,$(LANE_ORFS),$(GRADE_VIEW_CASE))
	touch $@

# ----------------------------------------------------------------------------
# Netlist and SDC of each mode, for the hand-off
# ----------------------------------------------------------------------------
$(LANE_STAMPS)/views.hash: $(LANE_STAMPS)/abstract.done FORCE
	@$(HASH) $@ "" $(LANE_STAMPS)/abstract.hash flow/lib/write_netlist.tcl $(LANE_SDC)

$(LANE_STAMPS)/views.done: $(LANE_STAMPS)/views.hash
	$(call write_netlists,$(LANE_ORFS),srp_lane)
	touch $@

clean-lane:
	rm -rf $(LANE_WORK)

# ============================================================================
# lashio_srp
# ============================================================================
TOP_CONFIG  := $(ROOT)/flow/lashio_srp/config.mk
TOP_WORK    := $(BUILD_DIR)/lashio_srp$(GRADE_SUFFIX)
TOP_STAMPS  := $(TOP_WORK)/stamps
TOP_RESULTS := $(TOP_WORK)/results/asap7/lashio_srp/base
TOP_LOGS    := $(TOP_WORK)/logs/asap7/lashio_srp/base
TOP_ORFS     = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) LANE_VIEWS=$(LANE_RESULTS) $(GRADE_TOP)
TOP_SYNTH    = $(ORFS_SYNTH) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) LANE_VIEWS=$(LANE_RESULTS)

TOP_SDC   := $(wildcard constraints/lashio_srp/*.sdc)
TOP_PLACE := $(addprefix flow/lashio_srp/,config.mk setup.tcl floorplan.tcl pdn.tcl post_pdn.tcl \
  pin_keepout.tcl)

top-synth: $(TOP_STAMPS)/synth.done
top-place: $(TOP_STAMPS)/place.done
top-cts:   $(TOP_STAMPS)/cts.done
top-grt:   $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-fill:  $(TOP_STAMPS)/fill.done
top-final: $(TOP_STAMPS)/final.done
top-views: $(TOP_STAMPS)/views.done

# ----------------------------------------------------------------------------
# Synthesis, with the lane as a black box
# ----------------------------------------------------------------------------
$(TOP_STAMPS)/synth.hash: $(GRADE_SOURCE) $(GRADE_TOP_SOURCE) FORCE
	@test -n "$(TOP_RTL)" || { echo "No top RTL in rtl/top"; exit 1; }
	@$(HASH) $@ "$(SYNTH_DONT_USE)$(GRADE_SUFFIX)" $(TOP_RTL) $(LANE_RTL) $(TOP_SDC) flow/lashio_srp/config.mk

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	$(TOP_SYNTH) do-yosys-canonicalize do-yosys
	touch $@

# ----------------------------------------------------------------------------
# Floorplan, scan, power grid and global placement on the lane abstract
# ----------------------------------------------------------------------------
$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/synth.done $(LANE_STAMPS)/abstract.done FORCE
	@$(HASH) $@ "$(DONT_USE_CELLS)" $(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC) \
	  $(LANE_RESULTS)/srp_lane.lef $(LANE_RESULTS)/srp_lane_slow.lib $(LANE_RESULTS)/srp_lane_fast.lib \
	  $(TOP_PLACE) $(PLACE_LIB)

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

# ----------------------------------------------------------------------------
# Clock tree, with timing repair on the built tree
# ----------------------------------------------------------------------------
$(TOP_STAMPS)/cts.hash: $(TOP_STAMPS)/place.done FORCE
	@$(HASH) $@ "$(DONT_USE_CELLS)$(GRADE_TOP)" $(TOP_STAMPS)/place.hash $(TOP_SDC) \
	  flow/lashio_srp/backend.mk flow/lashio_srp/clock.tcl flow/lashio_srp/post_cts.tcl \
	  $(CLOCK_LIB)

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS) do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	$(TOP_ORFS) $(REPORT) RUN_LOG_NAME_STEM=4_report_stage REPORT_STAGE=4_cts
	touch $@

# ----------------------------------------------------------------------------
# Global route, with repair on its parasitics
# ----------------------------------------------------------------------------
$(TOP_STAMPS)/grt.hash: $(TOP_STAMPS)/cts.done FORCE
	@$(HASH) $@ "$(DONT_USE_CELLS)" $(TOP_STAMPS)/cts.hash flow/lib/hold_cells.tcl \
	  flow/lashio_srp/pre_global_route.tcl

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.hash
	$(TOP_ORFS) do-5_1_grt
	$(TOP_ORFS) $(REPORT) RUN_LOG_NAME_STEM=5_report_stage REPORT_STAGE=5_1_grt
	touch $@

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
$(TOP_STAMPS)/route.hash: $(TOP_STAMPS)/grt.done FORCE
	@$(HASH) $@ "" $(TOP_STAMPS)/grt.hash

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.hash
	$(TOP_ORFS) do-5_2_route
	touch $@

# ----------------------------------------------------------------------------
# Filler cells and metal fill
# ----------------------------------------------------------------------------
$(TOP_STAMPS)/fill.hash: $(TOP_STAMPS)/route.done FORCE
	@$(HASH) $@ "" $(TOP_STAMPS)/route.hash flow/lib/route_eco.tcl $(TOP_SDC)

$(TOP_STAMPS)/fill.done: $(TOP_STAMPS)/fill.hash
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc
	$(call route_eco,$(TOP_ORFS),$(TOP_RESULTS),$(TOP_LOGS))
	touch $@

# ----------------------------------------------------------------------------
# Final database, extracted timing and GDS with the lane layout merged
# ----------------------------------------------------------------------------
$(TOP_STAMPS)/final.hash: $(TOP_STAMPS)/fill.done $(LANE_STAMPS)/final.done FORCE
	@$(HASH) $@ "" $(TOP_STAMPS)/fill.hash $(LANE_RESULTS)/6_final.gds \
	  flow/lashio_srp/final_grid.tcl flow/lib/upper_metal_rc.tcl

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.hash
	$(TOP_ORFS) do-6_final.sdc do-6_report do-gds
	$(TOP_ORFS) $(REPORT) RUN_LOG_NAME_STEM=6_report_stage REPORT_STAGE=6_final
	touch $@

# ----------------------------------------------------------------------------
# Views: LEF, Liberty of each corner, netlist and SDC of each mode
# ----------------------------------------------------------------------------
# The settings name no typical corner, so the typical session gets its
# library list here
TOP_TYP_LIBS := $$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $$(LANE_VIEWS)/srp_lane_typ.lib

$(TOP_STAMPS)/views.hash: $(TOP_STAMPS)/final.done $(LANE_STAMPS)/abstract.done FORCE
	@$(HASH) $@ "" $(TOP_STAMPS)/final.hash $(LANE_STAMPS)/abstract.hash flow/lib/write_abstract.tcl \
	  flow/lib/write_netlist.tcl $(TOP_SDC)

$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/views.hash
	$(call write_abstracts,$(TOP_ORFS),,TYP_LIB_FILES='$(TOP_TYP_LIBS)')
	$(call write_netlists,$(TOP_ORFS),lashio_srp)
	touch $@

# Bump feed points for the drop analysis, from the plan that the power grid
# script writes
bumps: $(TOP_STAMPS)/place.done
	python3 scripts/bump_sources.py $(TOP_RESULTS)/bump_feeds.txt signoff/lashio_srp.bumps.toml

clean-top:
	rm -rf $(TOP_WORK)

# ============================================================================
# Adjacency label ECO on the routed lane
# ============================================================================
include eco/eco.mk
include eco/handoff.mk

# ============================================================================
# Sources of the 1.4 GHz grade
# ============================================================================
# The late change's patched copy with the grade's own RTL patches, each with
# its reason in the patch (grade/)
GRADE_COPY    := $(BUILD_DIR)/grade_1g4/src
GRADE_STAMPS  := $(BUILD_DIR)/grade_1g4/stamps
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))

.PHONY: grade-source

grade-source: $(GRADE_STAMPS)/source.done

$(GRADE_STAMPS)/source.hash: $(ECO_STAMPS)/source.done FORCE
	@test -n "$(GRADE_PATCHES)" || { echo "No patch in grade/"; exit 1; }
	@$(HASH) $@ "" $(ECO_STAMPS)/source.hash $(GRADE_PATCHES)

$(GRADE_STAMPS)/source.done: $(GRADE_STAMPS)/source.hash
	rm -rf $(GRADE_COPY)
	mkdir -p $(GRADE_COPY)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $(GRADE_COPY)/
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(GRADE_COPY) < $$patch || exit 1; \
	done
	touch $@

# ============================================================================
# Sign-off
# ============================================================================
# Both levels to GDS, the project's own checks, then the sign-off command at
# each level, before and after the late change, by scripts/signoff_steps.sh:
# the lane's sign-off and the change on the routed lane run beside the top's
# flow, and the two top-level sign-off runs side by side once the top is
# routed, each after its own checks. The 1.4 GHz grade's flows run beside
# all of this, at the same thread count. Every step runs even when an earlier
# one fails, and the target fails if any did or could not run. The release
# run adds the release bars: make signoff SIGNOFF_FLAGS=--release
ifneq ($(wildcard scripts/checks.mk),)
include scripts/checks.mk
endif

SIGNOFF_FLAGS ?=
# Cores of each sign-off run: beside the top's flow, and side by side after it
SIGNOFF_SIDE_CORES ?= 4
SIGNOFF_PAIR_CORES ?= 6

signoff: lane-final lane-abstract
	MAKE_CMD='$(MAKE)' BUILD_DIR=$(BUILD_DIR) SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' \
	  SIDE_CORES=$(SIGNOFF_SIDE_CORES) PAIR_CORES=$(SIGNOFF_PAIR_CORES) \
	  bash scripts/signoff_steps.sh $(BUILD_DIR)/signoff/steps

# ============================================================================
# 1.4 GHz grade
# ============================================================================
# The grade's flow runs in a make of its own with GRADE=1g4, and its views
# are compared with the 1.25 GHz ones, whose top writes its views for that
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1g4

.PHONY: grade grade-lane grade-views

# The lane's sign-off reads the grade's source copy, not the late change's
grade-lane: grade-source
	$(GRADE_MAKE) lane-final lane-abstract

grade: grade-lane
	$(GRADE_MAKE) top-final

grade-views: grade
	$(GRADE_MAKE) lane-views top-views

# ============================================================================
# Continuous integration
# ============================================================================
# The partition through placement with its timing report and floorplan
# check, then the sign-off command's checks that need no layout and its
# early constraint check on each level, and the 1.4 GHz grade's bench on
# its patched sources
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
	$(MAKE) --no-print-directory grade-source
	signoff run signoff/lashio_srp_1g4.toml --only lock,design,bench \
	  --out $(BUILD_DIR)/signoff/ci_lashio_srp_1g4_function
