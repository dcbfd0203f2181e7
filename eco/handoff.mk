# ============================================================================
# handoff.mk  Hand-off views of the changed lane and top
# ============================================================================

# The root Makefile includes this file after eco.mk
ifndef ECO_TOP_RESULTS
$(error handoff.mk needs ECO_TOP_RESULTS of eco.mk)
endif

HANDOFF_DIR := $(BUILD_DIR)/handoff

.PHONY: handoff clean-handoff

# GDS, LEF, Liberty and SPEF of each corner, netlist and SDC of each mode.
# Extraction has one rule set on ASAP7, so the three SPEF files of a level
# hold the same parasitics.
define handoff_level
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1).gds
	cp $(2)/$(1).lef $(2)/$(1).v $(HANDOFF_DIR)/
	for corner in slow typ fast; do \
	  cp $(2)/$(1)_$$corner.lib $(HANDOFF_DIR)/ || exit 1; \
	  cp $(2)/6_final_abstract_$$corner.spef $(HANDOFF_DIR)/$(1)_$$corner.spef || exit 1; \
	done
	for mode in func shift; do \
	  cp $(2)/$(1)_$$mode.sdc $(HANDOFF_DIR)/ || exit 1; \
	done
endef

handoff: $(ECO_STAMPS)/views.done $(ECO_STAMPS)/top_views.done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(call handoff_level,srp_lane,$(ECO_RESULTS))
	$(call handoff_level,lashio_srp,$(ECO_TOP_RESULTS))
	cd $(HANDOFF_DIR) && sha256sum * >SHA256SUMS
	@ls $(HANDOFF_DIR)

clean-handoff:
	rm -rf $(HANDOFF_DIR)
