# ============================================================================
# checks.mk  Own checks beside the sign-off command
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
CHECK_THREADS ?= 4

CHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECK_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECK_BUILD    := $(shell mkdir -p $(CHECK_ROOT)/build && realpath $(CHECK_ROOT)/build)
CHECK_DIR      ?= $(CHECK_BUILD)/checks
CHECK_VIEWS    := $(CHECK_DIR)/views
CHECK_RUN      := $(CHECK_ROOT)/scripts/run_check.sh

CHECKS := check-reset-x check-scan-lane check-scan-top check-scan-inputs-lane check-scan-inputs-top \
  check-scan-reset-synth check-scan-reset-final check-flat-func-slow check-flat-func-fast check-flat-shift-slow check-flat-shift-fast \
  check-targets
CHECK_SELFTESTS := selftest-reset-x selftest-scan selftest-scan-inputs selftest-scan-reset selftest-flat selftest-targets \
  selftest-floorplan-link selftest-export-link selftest-scan-lockup
CHECK_ECO_CHECKS    := check-lef-eco check-lane-gds-eco
CHECK_ECO_SELFTESTS := selftest-lef selftest-lane-gds selftest-eco-walk

.PHONY: own-checks own-checks-selftest check-views $(CHECKS) $(CHECK_SELFTESTS)
.PHONY: own-checks-eco own-checks-eco-selftest $(CHECK_ECO_CHECKS) $(CHECK_ECO_SELFTESTS)

# ============================================================================
# Inputs
# ============================================================================
# The final databases are taken once they exist, the placed ones until then.
# The bases, design and configuration can be given on the command line to
# check another build of the design.
CHECK_LANE_BASE ?= $(CHECK_BUILD)/srp_lane/results/asap7/srp_lane/base
CHECK_TOP_BASE  ?= $(CHECK_BUILD)/lashio_srp/results/asap7/lashio_srp/base
CHECK_DESIGN    ?= designs/lashio_srp.json
CHECK_CONFIG    ?= signoff/lashio_srp.toml
CHECK_LANE_ODB   = $(firstword $(wildcard $(CHECK_LANE_BASE)/6_final.odb) $(CHECK_LANE_BASE)/3_5_place_dp.odb)
CHECK_TOP_ODB    = $(firstword $(wildcard $(CHECK_TOP_BASE)/6_final.odb) $(CHECK_TOP_BASE)/3_5_place_dp.odb)

CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_libs     = $(foreach vt,L R SL, \
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
CHECK_SLOW_LIBS := $(call check_libs,SS)
CHECK_FAST_LIBS := $(call check_libs,FF)
CHECK_SRAM_LIBS := $(foreach name,fakeram_256x64 fakeram_256x128 fakeram7_256x256,$(CHECK_LIB_DIR)/$(name).lib)

CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_ROOT)/$(CHECK_DESIGN)"))["files"]))')
CHECK_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_ROOT)/$(CHECK_DESIGN)"))["bench"]["files"]))')
CHECK_RTL_MODELS := $(wildcard $(CHECK_ROOT)/model/sram/*.v) $(CHECK_ROOT)/model/cells/ICGx1_ASAP7_75t_L.v

# ----------------------------------------------------------------------------
# Netlists, parasitics and scan chains of both levels
# ----------------------------------------------------------------------------
check-views: $(CHECK_VIEWS)/srp_lane.chains $(CHECK_VIEWS)/lashio_srp.chains

$(CHECK_VIEWS)/srp_lane.chains: $(CHECK_LANE_ODB) $(CHECK_ROOT)/scripts/export_level.tcl
	@mkdir -p $(CHECK_VIEWS)
	cd $(CHECK_ROOT) && FLOW_HOME=$(FLOW_HOME) EXPORT_ODB=$< EXPORT_DIR=$(CHECK_VIEWS) \
	  EXPORT_LIBS="$(CHECK_SLOW_LIBS) $(CHECK_SRAM_LIBS)" \
	  openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/export_level.tcl \
	  >$(CHECK_VIEWS)/export_srp_lane.log 2>&1 || { tail -5 $(CHECK_VIEWS)/export_srp_lane.log; rm -f $@; exit 1; }
	@tail -1 $(CHECK_VIEWS)/export_srp_lane.log

# The top links the lanes by their slow view
$(CHECK_VIEWS)/lashio_srp.chains: $(CHECK_TOP_ODB) $(CHECK_ROOT)/scripts/export_level.tcl
	@mkdir -p $(CHECK_VIEWS)
	cd $(CHECK_ROOT) && FLOW_HOME=$(FLOW_HOME) EXPORT_ODB=$< EXPORT_DIR=$(CHECK_VIEWS) \
	  EXPORT_LIBS="$(CHECK_SLOW_LIBS) $(CHECK_SRAM_LIBS) $(CHECK_LANE_BASE)/srp_lane_slow.lib" \
	  openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/export_level.tcl \
	  >$(CHECK_VIEWS)/export_lashio_srp.log 2>&1 || { tail -5 $(CHECK_VIEWS)/export_lashio_srp.log; rm -f $@; exit 1; }
	@tail -1 $(CHECK_VIEWS)/export_lashio_srp.log

# ----------------------------------------------------------------------------
# Cell models from the slow Liberty files
# ----------------------------------------------------------------------------
# Yosys leaves out the clock gate, whose statetable it cannot read, so the
# project's own model of it is compiled beside these
$(CHECK_DIR)/cells/asap7_cells.v:
	@mkdir -p $(dir $@)
	yosys -q -l $(CHECK_DIR)/cells/yosys.log \
	  -p "$(foreach library,$(CHECK_SLOW_LIBS),read_liberty -ignore_miss_func $(library);) write_verilog -noattr $@"

# ----------------------------------------------------------------------------
# Bench figures
# ----------------------------------------------------------------------------
CHECK_BENCH_INPUTS := $(CHECK_ROOT)/$(CHECK_DESIGN) $(CHECK_ROOT)/$(CHECK_CONFIG) \
  $(addprefix $(CHECK_ROOT)/,$(CHECK_RTL) $(CHECK_BENCH_FILES)) \
  $(wildcard $(CHECK_ROOT)/rtl/*/*.sv $(CHECK_ROOT)/tb/*.sv $(CHECK_ROOT)/model/*.sv $(CHECK_ROOT)/model/*/*.v)

# The bench's verdict is the sign-off command's to give, so only a missing
# report stops here
$(CHECK_DIR)/bench/report.json: $(CHECK_BENCH_INPUTS)
	@mkdir -p $(CHECK_DIR)
	cd $(CHECK_ROOT) && signoff run $(CHECK_CONFIG) --only bench --out $(CHECK_DIR)/bench \
	  -j $(CHECK_THREADS) >$(CHECK_DIR)/bench.log 2>&1 || true
	@tail -2 $(CHECK_DIR)/bench.log
	test -f $@ && touch $@

# ============================================================================
# Checks
# ============================================================================
own-checks:
	@rm -f $(CHECK_DIR)/*/*.result
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -k $(CHECK_DIR)/bench/report.json check-views \
	  $(CHECK_DIR)/cells/asap7_cells.v || true
	@status=0; \
	$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -k -j $(CHECK_THREADS) $(CHECKS) || status=1; \
	echo; echo "Own checks"; \
	for entry in reset/four_state_reset scan/srp_lane:scan_shift_srp_lane scan/lashio_srp:scan_shift_lashio_srp \
	    scan_reset/synth:scan_reset_synth scan_reset/final:scan_reset_final \
	    flat/func_slow:flat_timing_func_slow flat/func_fast:flat_timing_func_fast \
	    flat/shift_slow:flat_timing_shift_slow flat/shift_fast:flat_timing_shift_fast \
	    targets/design_targets; do \
	  file=$${entry%%:*}; name=$${entry##*[:/]}; \
	  if [ -f $(CHECK_DIR)/$$file.result ]; then cat $(CHECK_DIR)/$$file.result; \
	  else echo "CHECK $$name FAIL cannot run: its inputs could not be made"; status=1; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
check-reset-x:
	cd $(CHECK_ROOT) && $(CHECK_RUN) four_state_reset 600 $(CHECK_DIR)/reset/four_state_reset.log \
	  sh -c "iverilog -g2012 -o $(CHECK_DIR)/reset/bench.vvp -s reset_x_bench scripts/reset_x_bench.sv \
	  $(CHECK_RTL) $(CHECK_RTL_MODELS) && vvp -n $(CHECK_DIR)/reset/bench.vvp"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
CHECK_SCAN_MODELS := $(CHECK_DIR)/cells/asap7_cells.v $(CHECK_RTL_MODELS)

check-scan-lane: $(CHECK_VIEWS)/srp_lane.chains $(CHECK_DIR)/cells/asap7_cells.v
	$(CHECK_RUN) scan_shift_srp_lane 1800 $(CHECK_DIR)/scan/srp_lane.log \
	  python3 $(CHECK_ROOT)/scripts/scan_shift.py --netlist $(CHECK_VIEWS)/srp_lane.v \
	  --chains $(CHECK_VIEWS)/srp_lane.chains --models $(CHECK_SCAN_MODELS) --work $(CHECK_DIR)/scan/srp_lane

# The lanes are simulated as their netlists, so the top's chains through
# them are shifted too
check-scan-top: check-views $(CHECK_DIR)/cells/asap7_cells.v
	$(CHECK_RUN) scan_shift_lashio_srp 1800 $(CHECK_DIR)/scan/lashio_srp.log \
	  python3 $(CHECK_ROOT)/scripts/scan_shift.py --netlist $(CHECK_VIEWS)/lashio_srp.v \
	  --chains $(CHECK_VIEWS)/lashio_srp.chains --block-netlist $(CHECK_VIEWS)/srp_lane.v \
	  --block-chains $(CHECK_VIEWS)/srp_lane.chains --models $(CHECK_SCAN_MODELS) \
	  --work $(CHECK_DIR)/scan/lashio_srp

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------
# The top's functional mode drops the scan inputs' setup checks. Each scan
# input must reach only scan data pins, lane scan pins included, whose
# enables come from scan_en alone, which that mode holds low.
check_scan_inputs = $(CHECK_RUN) $(1) 300 $(CHECK_DIR)/scan_inputs/$(2).log \
  env CHECK_ODB=$(3) CHECK_NAME=$(1) openroad -exit -no_splash -threads 1 \
  $(CHECK_ROOT)/scripts/check_scan_inputs.tcl

check-scan-inputs-lane:
	$(call check_scan_inputs,scan_inputs_srp_lane,srp_lane,$(CHECK_LANE_ODB))

check-scan-inputs-top:
	$(call check_scan_inputs,scan_inputs_lashio_srp,lashio_srp,$(CHECK_TOP_ODB))

# ----------------------------------------------------------------------------
# Test-mode reset bypass on the netlists
# ----------------------------------------------------------------------------
# The synthesized top runs with the lanes' RTL, the final top with the
# lanes' final netlist
CHECK_LANE_RTL   := $(foreach file,$(CHECK_RTL),$(if $(findstring rtl/common/,$(file))$(findstring rtl/lane/,$(file)),$(file)))
CHECK_TOP_SYNTH  := $(CHECK_TOP_BASE)/1_2_yosys.v
check_scan_reset  = iverilog -g2012 -o $(CHECK_DIR)/scan_reset/$(1).vvp -s scan_reset_bench \
  scripts/scan_reset_bench.sv $(2) $(CHECK_DIR)/cells/asap7_cells.v $(CHECK_RTL_MODELS) \
  && vvp -n $(CHECK_DIR)/scan_reset/$(1).vvp +name=scan_reset_$(1)

check-scan-reset-synth: $(CHECK_DIR)/cells/asap7_cells.v
	@mkdir -p $(CHECK_DIR)/scan_reset
	cd $(CHECK_ROOT) && $(CHECK_RUN) scan_reset_synth 600 $(CHECK_DIR)/scan_reset/synth.log \
	  sh -c "$(call check_scan_reset,synth,$(CHECK_TOP_SYNTH) $(CHECK_LANE_RTL))"

check-scan-reset-final: check-views $(CHECK_DIR)/cells/asap7_cells.v
	@mkdir -p $(CHECK_DIR)/scan_reset
	cd $(CHECK_ROOT) && $(CHECK_RUN) scan_reset_final 600 $(CHECK_DIR)/scan_reset/final.log \
	  sh -c "$(call check_scan_reset,final,$(CHECK_VIEWS)/lashio_srp.v $(CHECK_VIEWS)/srp_lane.v)"

# ----------------------------------------------------------------------------
# Flat timing, one mode and corner a session
# ----------------------------------------------------------------------------
$(filter check-flat-%,$(CHECKS)): check-flat-%: check-views
	$(CHECK_RUN) flat_timing_$(subst -,_,$*) 1800 $(CHECK_DIR)/flat/$(subst -,_,$*).log \
	  env PROJECT_ROOT=$(CHECK_ROOT) FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_DIR=$(CHECK_VIEWS) \
	  FLAT_LIBS="$(if $(filter %-slow,$*),$(CHECK_SLOW_LIBS),$(CHECK_FAST_LIBS)) $(CHECK_SRAM_LIBS)" \
	  sta -no_splash -exit $(CHECK_ROOT)/scripts/flat_timing.tcl

# ----------------------------------------------------------------------------
# Design targets
# ----------------------------------------------------------------------------
CHECK_BENCH_REPORT ?= $(CHECK_DIR)/bench/report.json

check-targets: $(CHECK_BENCH_REPORT)
	@mkdir -p $(CHECK_DIR)/targets
	cd $(CHECK_ROOT) && $(CHECK_RUN) design_targets 1800 $(CHECK_DIR)/targets/design_targets.log \
	  env TARGETS_LANE_ODB=$(CHECK_LANE_ODB) TARGETS_TOP_ODB=$(CHECK_TOP_ODB) \
	  TARGETS_BENCH_REPORT=$(CHECK_BENCH_REPORT) TARGETS_DIR=$(CHECK_DIR)/targets \
	  openroad -exit -no_splash -threads 1 scripts/check_targets.tcl

# ============================================================================
# After the change
# ============================================================================
# The same checks on the top reassembled with the changed lane, which runs
# the patched RTL and bench, in a folder of their own
CHECK_FROZEN_LEF    ?= $(CHECK_BUILD)/srp_lane/results/asap7/srp_lane/base/srp_lane.lef
CHECK_FROZEN_GDS    ?= $(CHECK_BUILD)/lashio_srp/results/asap7/lashio_srp/base/6_final.gds
CHECK_ECO_LANE_BASE ?= $(CHECK_BUILD)/eco/flow/results/asap7/srp_lane/base
CHECK_ECO_TOP_BASE  ?= $(CHECK_BUILD)/eco/top/results/asap7/lashio_srp/base
CHECK_ECO_DIR       ?= $(CHECK_BUILD)/eco/checks

own-checks-eco:
	@status=0; \
	$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) own-checks CHECK_DIR=$(CHECK_ECO_DIR) \
	  CHECK_LANE_BASE=$(CHECK_ECO_LANE_BASE) CHECK_TOP_BASE=$(CHECK_ECO_TOP_BASE) \
	  CHECK_DESIGN=designs/lashio_srp_eco.json CHECK_CONFIG=signoff/lashio_srp_eco.toml || status=1; \
	$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -k $(CHECK_ECO_CHECKS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Changed lane's LEF against the frozen one
# ----------------------------------------------------------------------------
check-lef-eco:
	$(CHECK_RUN) lef_frozen 300 $(CHECK_ECO_DIR)/lef/lef_frozen.log \
	  python3 $(CHECK_ROOT)/scripts/check_lef.py $(CHECK_FROZEN_LEF) $(CHECK_ECO_LANE_BASE)/srp_lane.lef

# ----------------------------------------------------------------------------
# Changed lane's layout in the reassembled top's GDS
# ----------------------------------------------------------------------------
check-lane-gds-eco:
	$(CHECK_RUN) lane_gds 600 $(CHECK_ECO_DIR)/gds/lane_gds.log \
	  python3 $(CHECK_ROOT)/scripts/check_lane_gds.py $(CHECK_ECO_TOP_BASE)/6_final.gds \
	  $(CHECK_ECO_LANE_BASE)/6_final.gds srp_lane

own-checks-eco-selftest:
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -k $(CHECK_ECO_SELFTESTS)

# ============================================================================
# 1.4 GHz grade
# ============================================================================
# The same checks on the grade's lane and top at its core period, in a
# folder of their own, and each grade LEF against the 1.25 GHz one
CHECK_GRADE_LANE_BASE ?= $(CHECK_BUILD)/srp_lane_1g4/results/asap7/srp_lane/base
CHECK_GRADE_TOP_BASE  ?= $(CHECK_BUILD)/lashio_srp_1g4/results/asap7/lashio_srp/base
CHECK_GRADE_DIR       ?= $(CHECK_BUILD)/checks_1g4
CHECK_RELEASED_TOP_LEF ?= $(CHECK_BUILD)/lashio_srp/results/asap7/lashio_srp/base/lashio_srp.lef
CHECK_GRADE_CHECKS    := check-lef-1g4-lane check-lef-1g4-top

.PHONY: own-checks-1g4 own-checks-1g4-selftest $(CHECK_GRADE_CHECKS) selftest-lef-1g4

own-checks-1g4:
	@status=0; \
	$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) own-checks CHECK_DIR=$(CHECK_GRADE_DIR) \
	  CHECK_LANE_BASE=$(CHECK_GRADE_LANE_BASE) CHECK_TOP_BASE=$(CHECK_GRADE_TOP_BASE) \
	  CHECK_DESIGN=designs/lashio_srp_1g4.json CHECK_CONFIG=signoff/lashio_srp_1g4.toml \
	  CORE_PERIOD=714 || status=1; \
	$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -k $(CHECK_GRADE_CHECKS) || status=1; \
	exit $$status

check-lef-1g4-lane:
	$(CHECK_RUN) lef_1g4_lane 300 $(CHECK_GRADE_DIR)/lef/lef_1g4_lane.log \
	  python3 $(CHECK_ROOT)/scripts/check_lef.py --name lef_1g4_lane $(CHECK_FROZEN_LEF) \
	  $(CHECK_GRADE_LANE_BASE)/srp_lane.lef

check-lef-1g4-top:
	$(CHECK_RUN) lef_1g4_top 300 $(CHECK_GRADE_DIR)/lef/lef_1g4_top.log \
	  python3 $(CHECK_ROOT)/scripts/check_lef.py --name lef_1g4_top $(CHECK_RELEASED_TOP_LEF) \
	  $(CHECK_GRADE_TOP_BASE)/lashio_srp.lef

# A pin of the 1.25 GHz top's LEF is moved along its edge
CHECK_BAD_TOP_LEF := $(CHECK_GRADE_DIR)/selftest/lashio_srp_moved_pin.lef

own-checks-1g4-selftest: selftest-lef-1g4

selftest-lef-1g4:
	@mkdir -p $(CHECK_GRADE_DIR)/selftest
	python3 $(CHECK_ROOT)/tests/cases/move_lef_pin.py $(CHECK_RELEASED_TOP_LEF) $(CHECK_BAD_TOP_LEF)
	$(CHECK_RUN) --expect-fail lef_1g4_selftest 300 $(CHECK_GRADE_DIR)/selftest/lef_1g4.log \
	  python3 $(CHECK_ROOT)/scripts/check_lef.py --name lef_1g4_top $(CHECK_RELEASED_TOP_LEF) $(CHECK_BAD_TOP_LEF)

# ============================================================================
# Bad inputs
# ============================================================================
own-checks-selftest: check-views $(CHECK_DIR)/cells/asap7_cells.v
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -k -j $(CHECK_THREADS) $(CHECK_SELFTESTS)

# The result register's data reset is removed
CHECK_BAD_MERGE := $(CHECK_DIR)/selftest/srp_result_merge.sv

selftest-reset-x:
	@mkdir -p $(CHECK_DIR)/selftest
	sed '/res_data <= .0;/d' $(CHECK_ROOT)/rtl/top/srp_result_merge.sv >$(CHECK_BAD_MERGE)
	! cmp -s $(CHECK_ROOT)/rtl/top/srp_result_merge.sv $(CHECK_BAD_MERGE)
	cd $(CHECK_ROOT) && $(CHECK_RUN) --expect-fail four_state_reset_selftest 600 \
	  $(CHECK_DIR)/selftest/four_state_reset.log \
	  sh -c "iverilog -g2012 -o $(CHECK_DIR)/selftest/reset.vvp -s reset_x_bench scripts/reset_x_bench.sv \
	  $(patsubst rtl/top/srp_result_merge.sv,$(CHECK_BAD_MERGE),$(CHECK_RTL)) $(CHECK_RTL_MODELS) \
	  && vvp -n $(CHECK_DIR)/selftest/reset.vvp"

# The first and third flop of the lane's first chain trade places
selftest-scan: $(CHECK_VIEWS)/srp_lane.chains $(CHECK_DIR)/cells/asap7_cells.v
	@mkdir -p $(CHECK_DIR)/selftest
	python3 $(CHECK_ROOT)/tests/cases/swap_scan_flops.py $(CHECK_VIEWS)/srp_lane.v \
	  $(CHECK_VIEWS)/srp_lane.chains $(CHECK_DIR)/selftest/srp_lane.v
	$(CHECK_RUN) --expect-fail scan_shift_selftest 1800 $(CHECK_DIR)/selftest/scan_shift.log \
	  python3 $(CHECK_ROOT)/scripts/scan_shift.py --netlist $(CHECK_DIR)/selftest/srp_lane.v \
	  --chains $(CHECK_VIEWS)/srp_lane.chains --models $(CHECK_SCAN_MODELS) --work $(CHECK_DIR)/selftest/scan

# The lane's first scan flop by name takes scan_in[0] on its D pin
CHECK_BAD_SCAN_INPUT := $(CHECK_DIR)/selftest/scan_inputs/srp_lane.odb

selftest-scan-inputs:
	@mkdir -p $(dir $(CHECK_BAD_SCAN_INPUT))
	CASE_ODB=$(CHECK_LANE_ODB) CASE_OUT=$(CHECK_BAD_SCAN_INPUT) openroad -exit -no_splash -threads 1 \
	  $(CHECK_ROOT)/tests/cases/scan_input_to_data.tcl >$(dir $(CHECK_BAD_SCAN_INPUT))case.log 2>&1 \
	  || { tail -5 $(dir $(CHECK_BAD_SCAN_INPUT))case.log; exit 1; }
	$(CHECK_RUN) --expect-fail scan_inputs_selftest 300 $(CHECK_DIR)/selftest/scan_inputs.log \
	  env CHECK_ODB=$(CHECK_BAD_SCAN_INPUT) CHECK_NAME=scan_inputs_srp_lane openroad -exit -no_splash \
	  -threads 1 $(CHECK_ROOT)/scripts/check_scan_inputs.tcl
	grep -q '^FAIL  scan_in\[0\]: reaches .*/D (SDF' $(CHECK_DIR)/selftest/scan_inputs.log

# Copies of the lane with cells on the last link of its first chain, one for
# each case of the link script (good, gate, misnamed)
CHECK_LINK_DIR := $(CHECK_DIR)/selftest/link

$(CHECK_LINK_DIR)/%/srp_lane.odb: $(CHECK_LANE_ODB) $(CHECK_ROOT)/tests/cases/scan_link_cells.tcl
	@mkdir -p $(@D)
	LINK_ODB=$< LINK_OUT=$@ LINK_CASE=$* openroad -exit -no_splash -threads 1 \
	  $(CHECK_ROOT)/tests/cases/scan_link_cells.tcl >$(@D)/link.log 2>&1 || { tail -5 $(@D)/link.log; exit 1; }

$(CHECK_LINK_DIR)/%/srp_lane.chains: $(CHECK_LINK_DIR)/%/srp_lane.odb $(CHECK_ROOT)/scripts/export_level.tcl
	cd $(CHECK_ROOT) && FLOW_HOME=$(FLOW_HOME) EXPORT_ODB=$< EXPORT_DIR=$(@D) \
	  EXPORT_LIBS="$(CHECK_SLOW_LIBS) $(CHECK_SRAM_LIBS)" \
	  openroad -exit -no_splash -threads 1 scripts/export_level.tcl \
	  >$(@D)/export.log 2>&1 || { tail -5 $(@D)/export.log; rm -f $@; exit 1; }

# A DLLx1 without the lockup name sits on the link
selftest-floorplan-link: $(CHECK_LINK_DIR)/misnamed/srp_lane.odb
	cd $(CHECK_ROOT) && $(CHECK_RUN) --expect-fail floorplan_link_selftest 600 \
	  $(CHECK_DIR)/selftest/floorplan_link.log \
	  env CHECK_ODB=$< CHECK_SYNTH_ODB=$(CHECK_LANE_BASE)/1_synth.odb \
	  openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl
	grep -q '^FAIL  chain .*unknown cell link_latch_0' $(CHECK_DIR)/selftest/floorplan_link.log

# An AND2x2 with its B input tied high passes the link, so only the chain
# export can stop it
selftest-export-link: $(CHECK_LINK_DIR)/gate/srp_lane.chains $(CHECK_DIR)/cells/asap7_cells.v
	$(CHECK_RUN) --expect-fail export_link_selftest 1800 $(CHECK_DIR)/selftest/export_link.log \
	  python3 $(CHECK_ROOT)/scripts/scan_shift.py --netlist $(CHECK_LINK_DIR)/gate/srp_lane.v \
	  --chains $< --models $(CHECK_SCAN_MODELS) --work $(CHECK_DIR)/selftest/export_link
	grep -q 'broken: unknown cell link_gate' $(CHECK_DIR)/selftest/export_link.log

# The lockup latch of the good link shifts as a flop in the netlist
selftest-scan-lockup: $(CHECK_LINK_DIR)/good/srp_lane.chains $(CHECK_DIR)/cells/asap7_cells.v
	python3 $(CHECK_ROOT)/tests/cases/lockup_as_flop.py $(CHECK_LINK_DIR)/good/srp_lane.v \
	  $(CHECK_DIR)/selftest/srp_lane_lockup_flop.v
	$(CHECK_RUN) --expect-fail scan_lockup_selftest 1800 $(CHECK_DIR)/selftest/scan_lockup.log \
	  python3 $(CHECK_ROOT)/scripts/scan_shift.py --netlist $(CHECK_DIR)/selftest/srp_lane_lockup_flop.v \
	  --chains $< --models $(CHECK_SCAN_MODELS) --work $(CHECK_DIR)/selftest/scan_lockup

# The test-mode input of the synthesized top is cut from every cell pin A
CHECK_BAD_SYNTH := $(CHECK_DIR)/selftest/lashio_srp_no_bypass.v

selftest-scan-reset: $(CHECK_DIR)/cells/asap7_cells.v
	@mkdir -p $(CHECK_DIR)/selftest $(CHECK_DIR)/scan_reset
	sed 's/\.A(scan_mode)/.A(1'"'"'b0)/' $(CHECK_TOP_SYNTH) >$(CHECK_BAD_SYNTH)
	! cmp -s $(CHECK_TOP_SYNTH) $(CHECK_BAD_SYNTH)
	cd $(CHECK_ROOT) && $(CHECK_RUN) --expect-fail scan_reset_selftest 600 \
	  $(CHECK_DIR)/selftest/scan_reset.log \
	  sh -c "$(call check_scan_reset,selftest,$(CHECK_BAD_SYNTH) $(CHECK_LANE_RTL))"

selftest-flat: check-views
	$(CHECK_RUN) --expect-fail flat_timing_selftest 1800 $(CHECK_DIR)/selftest/flat_timing.log \
	  env PROJECT_ROOT=$(CHECK_ROOT) FLAT_MODE=func FLAT_CORNER=slow FLAT_DIR=$(CHECK_VIEWS) \
	  FLAT_SDC=$(CHECK_ROOT)/tests/cases/tight_func.sdc FLAT_LIBS="$(CHECK_SLOW_LIBS) $(CHECK_SRAM_LIBS)" \
	  sta -no_splash -exit $(CHECK_ROOT)/scripts/flat_timing.tcl

selftest-targets:
	@mkdir -p $(CHECK_DIR)/selftest/targets
	cd $(CHECK_ROOT) && $(CHECK_RUN) --expect-fail design_targets_selftest 1800 \
	  $(CHECK_DIR)/selftest/design_targets.log \
	  env TARGETS_LANE_ODB=$(CHECK_LANE_ODB) TARGETS_TOP_ODB=$(CHECK_TOP_ODB) \
	  TARGETS_BENCH_REPORT=$(CHECK_ROOT)/tests/cases/slow_bench_report.json \
	  TARGETS_DIR=$(CHECK_DIR)/selftest/targets \
	  openroad -exit -no_splash -threads 1 scripts/check_targets.tcl

# One pin of the frozen lane's LEF is moved along its edge
CHECK_BAD_LEF := $(CHECK_ECO_DIR)/selftest/srp_lane_moved_pin.lef

selftest-lef:
	@mkdir -p $(CHECK_ECO_DIR)/selftest
	python3 $(CHECK_ROOT)/tests/cases/move_lef_pin.py $(CHECK_FROZEN_LEF) $(CHECK_BAD_LEF)
	$(CHECK_RUN) --expect-fail lef_frozen_selftest 300 $(CHECK_ECO_DIR)/selftest/lef_frozen.log \
	  python3 $(CHECK_ROOT)/scripts/check_lef.py $(CHECK_FROZEN_LEF) $(CHECK_BAD_LEF)

# The signed-off top's GDS, which holds the frozen lane's layout
selftest-lane-gds:
	$(CHECK_RUN) --expect-fail lane_gds_selftest 600 $(CHECK_ECO_DIR)/selftest/lane_gds.log \
	  python3 $(CHECK_ROOT)/scripts/check_lane_gds.py $(CHECK_FROZEN_GDS) \
	  $(CHECK_ECO_LANE_BASE)/6_final.gds srp_lane

# Copies of the lane with a cell before the next-hop output bit 0, an AND2x2
# with B tied high (bad) or a delay cell (good)
CHECK_ECO_WALK_DIR := $(CHECK_ECO_DIR)/selftest/eco_walk

$(CHECK_ECO_WALK_DIR)/%/srp_lane.odb: $(CHECK_LANE_ODB) $(CHECK_ROOT)/tests/cases/eco_unknown_cell.tcl
	@mkdir -p $(@D)
	ECO_CASE_ODB=$< ECO_CASE_OUT=$@ ECO_CASE=$* openroad -exit -no_splash -threads 1 \
	  $(CHECK_ROOT)/tests/cases/eco_unknown_cell.tcl >$(@D)/case.log 2>&1 || { tail -5 $(@D)/case.log; exit 1; }

# The late change's walk back from that bit must stop at the AND2x2. The
# first FLW error in the run's log is the verdict, and a run with neither
# such an error nor a result could not run. Only FLW 957 counts as the
# expected stop.
CHECK_ECO_WALK_FLOW := $(CHECK_ECO_WALK_DIR)/bad/flow
CHECK_ECO_WALK_LOG  := $(CHECK_ECO_WALK_FLOW)/logs/asap7/srp_lane/base/eco.log

selftest-eco-walk: $(CHECK_ECO_WALK_DIR)/bad/srp_lane.odb
	@test -n "$(ECO_ORFS)" || { echo "selftest-eco-walk needs the root Makefile"; exit 1; }
	rm -rf $(CHECK_ECO_WALK_FLOW)
	$(CHECK_RUN) --expect-fail eco_walk_selftest 900 $(CHECK_ECO_WALK_DIR)/eco_walk.log \
	  sh -c '$(ECO_ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" WORK_HOME=$(CHECK_ECO_WALK_FLOW) run \
	  RUN_SCRIPT=$(CHECK_ROOT)/flow/srp_lane/eco.tcl RUN_LOG_NAME_STEM=eco ECO_START_ODB=$<; \
	  error=$$(grep -m1 "ERROR FLW-" $(CHECK_ECO_WALK_LOG)); \
	  if [ -n "$$error" ]; then echo "CHECK eco_walk FAIL $$error"; \
	  elif [ -f $(CHECK_ECO_WALK_FLOW)/results/asap7/srp_lane/base/6_final.odb ]; then \
	    echo "CHECK eco_walk PASS change applied"; fi'
	grep -q '^CHECK eco_walk FAIL \[ERROR FLW-0957\]' $(CHECK_ECO_WALK_DIR)/eco_walk.log
