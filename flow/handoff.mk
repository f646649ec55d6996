# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_THREADS ?= 2

# Set HANDOFF_AS_BUILT=1 to take the final databases and the lane's views as they stand. The rules
# then name no prerequisite that make knows how to rebuild, so a build folder without the flow's
# stamps (a copy of a kept run, for example) is never sent back through the flow.
handoff_input = $(if $(HANDOFF_AS_BUILT),,$(1))

HANDOFF_FILES := \
	$(foreach level,cpd_lane mccall_cpd,$(addprefix $(HANDOFF)/$(level), \
		.gds .lef .v _pg.v _func.sdc _shift.sdc \
		$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))) \
	$(HANDOFF)/mccall_cpd_without_lanes.gds $(HANDOFF)/cpd_lane_budgets.csv
HANDOFF_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/cpd_lane/handoff_check_$(corner).ok)

# Run one hand-off session of a level at a corner, keep its log and print its progress lines
define handoff_session
	@mkdir -p $(HANDOFF)
	@echo "make: handoff $(1) $(2) started"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) VIEW_CORNER=$(2) HANDOFF_DIR=$(HANDOFF) \
		HANDOFF_THREADS=$(HANDOFF_THREADS) $(OPENROAD) -no_init -exit flow/scripts/handoff.tcl 2>&1 \
		| tee $(BUILD)/$(1)/handoff_$(2).log | { grep --line-buffered -E '^(handoff|gds):|ERROR|FAIL' || true; }
endef

# Layout of the lane and of the whole top, as the final stage streamed them
$(HANDOFF)/cpd_lane.gds: $(call handoff_input,$(BUILD)/cpd_lane/8_final.odb)
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/cpd_lane/8_final.gds $@

$(HANDOFF)/mccall_cpd.gds: $(call handoff_input,$(BUILD)/mccall_cpd/8_final.odb)
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/mccall_cpd/8_final.gds $@

# Lane abstract, timing views and parasitics from the view sessions that the top was built with
define handoff_lane_view_rules
$(HANDOFF)/cpd_lane_$(1).lib: $(call handoff_input,$(BUILD)/cpd_lane/views/cpd_lane_$(1).lib)
	@test "$(LANE_VIEW_SOURCE)" = 8_final || { echo "handoff: FAIL the lane's views come from $(LANE_VIEW_SOURCE), not 8_final"; exit 1; }
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/cpd_lane/views/cpd_lane_$(1).lib $(BUILD)/cpd_lane/views/cpd_lane_$(1).spef $(HANDOFF)/

$(HANDOFF)/cpd_lane_$(1).spef: $(HANDOFF)/cpd_lane_$(1).lib
	@test -f $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lane_view_rules,$(corner))))

$(HANDOFF)/cpd_lane.lef: $(HANDOFF)/cpd_lane_SS.lib
	cp $(BUILD)/cpd_lane/views/cpd_lane.lef $@

# Lane netlists
$(HANDOFF)/cpd_lane.v: $(call handoff_input,$(BUILD)/cpd_lane/8_final.odb) flow/scripts/handoff.tcl
	$(call handoff_session,cpd_lane,SS)

$(HANDOFF)/cpd_lane_pg.v: $(HANDOFF)/cpd_lane.v
	@test -f $@

# Top timing views and parasitics, one session a corner; the slow session also writes the
# abstract, the netlists and the layout without the lanes
define handoff_top_rules
$(HANDOFF)/mccall_cpd_$(1).lib: $(call handoff_input,$(BUILD)/mccall_cpd/8_final.odb $(LANE_VIEWS)) \
		$(SDC_mccall_cpd) flow/scripts/handoff.tcl flow/scripts/extract.tcl flow/scripts/view_limits.tcl flow/scripts/gds.py
	$(call handoff_session,mccall_cpd,$(1))

$(HANDOFF)/mccall_cpd_$(1).spef: $(HANDOFF)/mccall_cpd_$(1).lib
	@test -f $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_rules,$(corner))))

$(HANDOFF)/mccall_cpd.lef $(HANDOFF)/mccall_cpd.v $(HANDOFF)/mccall_cpd_pg.v \
$(HANDOFF)/mccall_cpd_without_lanes.gds: $(HANDOFF)/mccall_cpd_SS.lib
	@test -f $@

# Constraints of both modes
$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

# Lane budgets, from the port entries of the lane's sign-off configuration
$(HANDOFF)/cpd_lane_budgets.csv: signoff/cpd_lane.toml
	@mkdir -p $(HANDOFF)
	$(PYTHON) -c 'import csv, sys, tomllib; \
		ports = tomllib.load(open(sys.argv[1], "rb"))["timing"]["port"]; \
		table = csv.writer(sys.stdout, lineterminator="\n"); \
		table.writerow(["ports", "modes", "input_min_ns", "input_max_ns", "output_min_ns", "output_max_ns", "driver", "load_ff"]); \
		[table.writerow([port["name"], " ".join(port["modes"]), *port.get("input_ns", ["", ""]), *port.get("output_ns", ["", ""]), \
			port.get("driver", ""), port.get("load_ff", "")]) for port in ports]' $< > $@

# Check the lane's abstract and timing views against its own layout and timing at each corner
define handoff_check_rules
$(BUILD)/cpd_lane/handoff_check_$(1).ok: $(HANDOFF)/cpd_lane_$(1).lib $(HANDOFF)/cpd_lane_$(1).spef $(HANDOFF)/cpd_lane.lef \
		scripts/check_views.tcl flow/scripts/view_limits.tcl flow/scripts/view_outputs.tcl $(call handoff_input,$(BUILD)/cpd_lane/8_final.odb)
	@echo "make: handoff check cpd_lane $(1) started"
	@CHECK_DB=$(BUILD)/cpd_lane/8_final.odb CHECK_VIEWS=$(HANDOFF) CHECK_CORNER=$(1) CHECK_THREADS=$(HANDOFF_THREADS) \
		$(OPENROAD) -no_init -exit scripts/check_views.tcl 2>&1 | tee $(BUILD)/cpd_lane/handoff_check_$(1).log \
		| { grep --line-buffered -E '^check_views:|ERROR' || true; }
	@touch $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check_rules,$(corner))))

handoff-views: $(HANDOFF_FILES)
handoff-check: $(HANDOFF_CHECKS)
handoff: handoff-views handoff-check
	@ls -l $(HANDOFF)
.PHONY: handoff handoff-views handoff-check
