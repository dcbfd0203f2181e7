# ============================================================================
# handoff.mk  Hand-off views of both grades
# ============================================================================

# The root Makefile includes this file after eco.mk
ifndef ECO_TOP_RESULTS
$(error handoff.mk needs ECO_TOP_RESULTS of eco.mk)
endif

HANDOFF_DIR       := $(BUILD_DIR)/handoff
HANDOFF_GRADE_DIR := $(BUILD_DIR)/handoff_1g4
GRADE_LANE_VIEWS  := $(BUILD_DIR)/srp_lane_1g4/results/asap7/srp_lane/base
GRADE_TOP_VIEWS   := $(BUILD_DIR)/lashio_srp_1g4/results/asap7/lashio_srp/base

.PHONY: handoff clean-handoff

# handoff_level LEVEL RESULTS FOLDER: GDS, LEF, Liberty and SPEF of each
# corner, netlist and SDC of each mode. Extraction has one rule set on
# ASAP7, so the three SPEF files of a level hold the same parasitics.
define handoff_level
	cp $(2)/6_final.gds $(3)/$(1).gds
	cp $(2)/$(1).lef $(2)/$(1).v $(3)/
	for corner in slow typ fast; do \
	  cp $(2)/$(1)_$$corner.lib $(3)/ || exit 1; \
	  cp $(2)/6_final_abstract_$$corner.spef $(3)/$(1)_$$corner.spef || exit 1; \
	done
	for mode in func shift; do \
	  cp $(2)/$(1)_$$mode.sdc $(3)/ || exit 1; \
	done
endef

# The 1.25 GHz design after the late change, then the 1.4 GHz grade in a
# folder of its own
handoff: $(ECO_STAMPS)/views.done $(ECO_STAMPS)/top_views.done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_GRADE_DIR)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_GRADE_DIR)
	$(call handoff_level,srp_lane,$(ECO_RESULTS),$(HANDOFF_DIR))
	$(call handoff_level,lashio_srp,$(ECO_TOP_RESULTS),$(HANDOFF_DIR))
	cd $(HANDOFF_DIR) && sha256sum * >SHA256SUMS
	$(MAKE) --no-print-directory GRADE=1g4 lane-views top-views
	$(call handoff_level,srp_lane,$(GRADE_LANE_VIEWS),$(HANDOFF_GRADE_DIR))
	$(call handoff_level,lashio_srp,$(GRADE_TOP_VIEWS),$(HANDOFF_GRADE_DIR))
	cd $(HANDOFF_GRADE_DIR) && sha256sum * >SHA256SUMS
	@ls $(HANDOFF_DIR) $(HANDOFF_GRADE_DIR)

clean-handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_GRADE_DIR)
