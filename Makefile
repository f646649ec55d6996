# MCCALL-CPD implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
STAMP := $(PYTHON) scripts/stamp.py
PROGRESS := grep --line-buffered -E '^(synth|floorplan|pdn|scan|place|check|report|cts|hold|route|final|gds|views|eco|stamp):|ERROR|FAIL'

# RTL lists from the design files, else the source folders
design_rtl = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' $(1) 2>/dev/null)
RTL_cpd_lane := $(or $(call design_rtl,designs/cpd_lane.json),$(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv)))
RTL_mccall_cpd := $(or $(call design_rtl,designs/mccall_cpd.json),$(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv)))

# Constraints of the functional mode
SDC_cpd_lane ?= constraints/cpd_lane_func.sdc
SDC_mccall_cpd ?= constraints/mccall_cpd_func.sdc

FLOW_COMMON := flow/scripts/kit.tcl flow/scripts/report.tcl
LANE_VIEWS := $(BUILD)/cpd_lane/views/cpd_lane.lef $(BUILD)/cpd_lane/views/cpd_lane_SS.lib \
	$(BUILD)/cpd_lane/views/cpd_lane_TT.lib $(BUILD)/cpd_lane/views/cpd_lane_FF.lib \
	$(BUILD)/cpd_lane/views/cpd_lane_SS_latency.txt

# Settings and scripts that every stage of a level reads
level_settings = $(sort $(wildcard flow/$(1)/*.tcl)) $(FLOW_COMMON)
views_of_cpd_lane :=
views_of_mccall_cpd := $(LANE_VIEWS)
layout_of_cpd_lane :=
layout_of_mccall_cpd := $(BUILD)/cpd_lane/8_final.odb

# Run one tool session, keep its log and print its progress lines
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "make: $(2) $(1) started"
	@start=$$$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) $(3) 2>&1 | tee $(BUILD)/$(1)/$(2).log | { $(PROGRESS) || true; }; \
	status=$$$$?; \
	echo "make: $(2) $(1) took $$$$(( $$$$(date +%s) - start )) s, exit $$$$status"; \
	exit $$$$status
endef

# Synthesis of one level
define synth_rules
$(BUILD)/$(1)/1_synth.sha256: FORCE
	@mkdir -p $(BUILD)/$(1)
	@$(STAMP) $$@ $(RTL_$(1)) flow/yosys/synth.tcl $(call level_settings,$(1))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sha256
	$(call run_stage,$(1),1_synth,RTL_FILES="$(RTL_$(1))" OUT_DIR=$(BUILD)/$(1) $(YOSYS) -c flow/yosys/synth.tcl)
endef

# One OpenROAD stage: level, stage, previous result, extra inputs
define stage_rules
$(BUILD)/$(1)/$(2).sha256: $(3) $(views_of_$(1)) FORCE
	@$(STAMP) $$@ $(3) $(4) flow/scripts/$(2).tcl $(call level_settings,$(1)) $(views_of_$(1))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha256
	$(call run_stage,$(1),$(2),$(OPENROAD) -no_init -exit flow/scripts/$(2).tcl)
endef

# A stage whose setup session is followed by a hold session at the fast corner
define hold_stage_rules
$(BUILD)/$(1)/$(2).sha256: $(3) $(views_of_$(1)) FORCE
	@$(STAMP) $$@ $(3) $(4) flow/scripts/$(2).tcl flow/scripts/hold.tcl $(call level_settings,$(1)) $(views_of_$(1))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha256
	$(call run_stage,$(1),$(2),$(OPENROAD) -no_init -exit flow/scripts/$(2).tcl)
	$(call run_stage,$(1),$(2)_hold,HOLD_STAGE=$(2) $(OPENROAD) -no_init -exit flow/scripts/hold.tcl)
endef

# The global-route stage adds a hold session in the shift mode, so that every repair is made
# before detailed routing
define groute_stage_rules
$(BUILD)/$(1)/$(2).sha256: $(3) $(views_of_$(1)) FORCE
	@$(STAMP) $$@ $(3) $(4) flow/scripts/$(2).tcl flow/scripts/hold.tcl $(call level_settings,$(1)) $(views_of_$(1))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha256
	$(call run_stage,$(1),$(2),$(OPENROAD) -no_init -exit flow/scripts/$(2).tcl)
	$(call run_stage,$(1),$(2)_hold,HOLD_STAGE=$(2) HOLD_OUT=$(2)_func $(OPENROAD) -no_init -exit flow/scripts/hold.tcl)
	$(call run_stage,$(1),$(2)_shift,HOLD_STAGE=$(2) HOLD_MODE=shift HOLD_IN=$(2)_func SHIFT_SDC_FILE=$(SHIFT_SDC_$(1)) $(OPENROAD) -no_init -exit flow/scripts/hold.tcl)
endef

# Engineering change of a routed level, in rounds of repair on extracted wires and routing of the
# changed nets
SHIFT_SDC_cpd_lane ?= constraints/cpd_lane_shift.sdc
SHIFT_SDC_mccall_cpd ?= constraints/mccall_cpd_shift.sdc
ECO_cpd_lane ?= eco/cpd_lane.tcl
ECO_mccall_cpd ?= eco/mccall_cpd.tcl
ECO_FILES_cpd_lane := eco/clock_edits.tcl
ECO_FILES_mccall_cpd := eco/clock_edits.tcl
define eco_rules
$(BUILD)/$(1)/7_eco.sha256: $(BUILD)/$(1)/7_route.odb FORCE
	@$$(STAMP) $$@ $$< $(ECO_$(1)) $(ECO_FILES_$(1)) $(SDC_$(1)) $(SHIFT_SDC_$(1)) flow/scripts/7_eco.tcl flow/scripts/7_eco.sh flow/scripts/legalize.tcl flow/scripts/tap_crossings.tcl flow/scripts/extract.tcl $(call level_settings,$(1))

$(BUILD)/$(1)/7_eco.odb: $(BUILD)/$(1)/7_eco.sha256
	$(call run_stage,$(1),7_eco,ECO_SCRIPT=$(ECO_$(1)) SHIFT_SDC_FILE=$(SHIFT_SDC_$(1)) OPENROAD=$(OPENROAD) bash flow/scripts/7_eco.sh)
endef

# Scripts that a level's placement hooks source
PLACE_FILES_mccall_cpd := flow/scripts/clock_unit.tcl

define level_rules
$(call synth_rules,$(1))
$(call stage_rules,$(1),2_floorplan,$(BUILD)/$(1)/1_synth.v,$(SDC_$(1)))
$(call stage_rules,$(1),3_pdn,$(BUILD)/$(1)/2_floorplan.odb,)
$(call stage_rules,$(1),4_place,$(BUILD)/$(1)/3_pdn.odb,$(SDC_$(1)) flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl scripts/check_placed.tcl $(PLACE_FILES_$(1)))
$(call hold_stage_rules,$(1),5_cts,$(BUILD)/$(1)/4_place.odb,$(SDC_$(1)) flow/scripts/legalize.tcl flow/scripts/tap_crossings.tcl)
$(call groute_stage_rules,$(1),6_groute,$(BUILD)/$(1)/5_cts.odb,$(SDC_$(1)) $(SHIFT_SDC_$(1)) flow/scripts/legalize.tcl flow/scripts/tap_crossings.tcl)
$(call stage_rules,$(1),7_route,$(BUILD)/$(1)/6_groute.odb,)
$(call eco_rules,$(1))
$(call stage_rules,$(1),8_final,$(BUILD)/$(1)/7_eco.odb,$(SDC_$(1)) flow/scripts/gds.py flow/scripts/extract.tcl $(layout_of_$(1)))
endef

$(foreach level,cpd_lane mccall_cpd,$(eval $(call level_rules,$(level))))

# The top streams the lane's layout into its own
$(BUILD)/mccall_cpd/8_final.sha256: $(BUILD)/cpd_lane/8_final.odb

# Lane views, one session a corner, from the final database unless told otherwise
LANE_VIEW_SOURCE ?= 8_final
define view_rules
$(BUILD)/cpd_lane/views/$(1).sha256: $(BUILD)/cpd_lane/$(LANE_VIEW_SOURCE).odb FORCE
	@mkdir -p $(BUILD)/cpd_lane/views
	@$(STAMP) $$@ $$< $(SDC_cpd_lane) flow/scripts/abstract.tcl flow/scripts/extract.tcl flow/scripts/view_limits.tcl flow/scripts/view_outputs.tcl $(call level_settings,cpd_lane)

$(BUILD)/cpd_lane/views/cpd_lane_$(1).lib: $(BUILD)/cpd_lane/views/$(1).sha256
	$(call run_stage,cpd_lane,views_$(1),VIEW_CORNER=$(1) VIEW_SOURCE=$(LANE_VIEW_SOURCE) $(OPENROAD) -no_init -exit flow/scripts/abstract.tcl)
endef
$(foreach corner,SS TT FF,$(eval $(call view_rules,$(corner))))

$(BUILD)/cpd_lane/views/cpd_lane.lef $(BUILD)/cpd_lane/views/cpd_lane_SS_latency.txt: $(BUILD)/cpd_lane/views/cpd_lane_SS.lib
	@test -f $@

# Short names
STAGES := synth floorplan pdn place cts groute route eco final
synth_result := 1_synth.v
floorplan_result := 2_floorplan.odb
pdn_result := 3_pdn.odb
place_result := 4_place.odb
cts_result := 5_cts.odb
groute_result := 6_groute.odb
route_result := 7_route.odb
final_result := 8_final.odb
eco_result := 7_eco.odb

$(foreach stage,$(STAGES),$(eval lane-$(stage): $(BUILD)/cpd_lane/$($(stage)_result)))
$(foreach stage,$(STAGES),$(eval top-$(stage): $(BUILD)/mccall_cpd/$($(stage)_result)))
.PHONY: $(foreach stage,$(STAGES),lane-$(stage) top-$(stage))

lane-views views: $(LANE_VIEWS)
.PHONY: lane-views views

# Flow steps that CI runs
ci-flow: lane-place
.PHONY: ci-flow

# Every level to GDS, then the sign-off command and the project's own checks on each
SIGNOFF ?= signoff
# Flags for each sign-off run, for example SIGNOFF_FLAGS="-j 14 --record" to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
FINALS := $(BUILD)/cpd_lane/8_final.odb $(BUILD)/mccall_cpd/8_final.odb
signoff: $(FINALS) $(LANE_VIEWS)
	@status=0; \
	for level in cpd_lane mccall_cpd; do \
		echo "make: signoff $$level"; \
		$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/$$level.toml || status=1; \
		CHECK_DB=$(BUILD)/$$level/8_final.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || status=1; \
		$(PYTHON) scripts/check_scan.py $(BUILD)/$$level/8_final.odb --lane $(BUILD)/cpd_lane/8_final.odb \
			--work $(BUILD)/checks/scan_$$level || status=1; \
	done; \
	CHECK_SPEF_DIR=$(BUILD)/signoff bash scripts/check_clocks.sh $(FINALS) || status=1; \
	CHECK_SIGNOFF_DIR=$(BUILD)/signoff bash scripts/check_flat_timing.sh || status=1; \
	CHECK_SIGNOFF_DIR=$(BUILD)/signoff CHECK_RECORDS=$(BUILD)/checks bash scripts/check_crossing_arrivals.sh || status=1; \
	CHECK_DB="$(FINALS)" $(OPENROAD) -no_init -exit scripts/check_slvt.tcl || status=1; \
	echo "make: signoff exit $$status"; \
	exit $$status
.PHONY: signoff

include flow/handoff.mk

# Checks of every landing
ci:
	bash scripts/ci.sh
.PHONY: ci

clean-lane:
	rm -rf $(BUILD)/cpd_lane
clean-top:
	rm -rf $(BUILD)/mccall_cpd
.PHONY: clean-lane clean-top

FORCE:
.PHONY: FORCE
