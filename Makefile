# RXU build: synthesis and layout of every level
LEVELS := rxu_lane rxu_desc rxu_top
PARTITIONS := rxu_lane rxu_desc
BUILD ?= build
RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/rxu_pkg.sv $(filter-out $(RTL_DIR)/rxu_pkg.sv,$(wildcard $(RTL_DIR)/*.sv))
SDC_DIR ?= constraints
PYTHON ?= python3

.PHONY: all
all: $(addprefix place-,$(LEVELS))

include tools/tools.mk
include $(wildcard mk/*.mk)

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME
SETTINGS = flow/settings/common.mk flow/settings/$$*.mk flow/settings.tcl
STAGE_ENV = PYTHON=$(PYTHON) LEVEL=$* BUILD_DIR=$(BUILD)/$* BUILD_ROOT=$(BUILD) SDC=$(SDC_DIR)/$*.sdc
TOP_VIEWS = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/$(partition).lef $(BUILD)/$(partition)/$(partition).lib)

# Synthesis
$(BUILD)/%/1_synth.v: $(RTL_FILES) $(SDC_DIR)/%.sdc tools/synth.tcl $(SETTINGS)
	mkdir -p $(@D)
	$(STAGE_ENV) RTL_DIR=$(RTL_DIR) RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH_RUN) $* $@ $(@D)/1_synth.stages $(@D)/1_synth.rpt $(SDC_DIR)/$*.sdc $(THREADS) > $(@D)/1_synth.log 2>&1
	$(PYTHON) flow/cell_report.py --level $* $(@D)/1_synth.rpt > $(@D)/1_synth.cells || { cat $(@D)/1_synth.cells; rm $@; exit 1; }
	cat $(@D)/1_synth.cells

# Lane size against contexts in flight
IN_FLIGHT_VALUES := 16 32 48
.PHONY: cells-in-flight
cells-in-flight: $(foreach n,$(IN_FLIGHT_VALUES),$(BUILD)/rxu_lane/in_flight_$(n)/1_synth.v)
	@for n in $(IN_FLIGHT_VALUES); do printf 'IN_FLIGHT %s: ' $$n; grep '^cells' $(BUILD)/rxu_lane/in_flight_$$n/1_synth.cells; done

$(BUILD)/rxu_lane/in_flight_%/1_synth.v: $(RTL_FILES) $(SDC_DIR)/rxu_lane.sdc tools/synth.tcl
	mkdir -p $(@D)
	LEVEL=rxu_lane BUILD_DIR=$(@D) BUILD_ROOT=$(BUILD) SDC=$(SDC_DIR)/rxu_lane.sdc RTL_DIR=$(RTL_DIR) RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH_RUN) rxu_lane $@ $(@D)/1_synth.stages $(@D)/1_synth.rpt $(SDC_DIR)/rxu_lane.sdc $(THREADS) RXU_IN_FLIGHT=$* > $(@D)/1_synth.log 2>&1
	$(PYTHON) flow/cell_report.py --level rxu_lane $(@D)/1_synth.rpt > $(@D)/1_synth.cells

# Floorplan, macros and pins
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v flow/floorplan.tcl flow/macros.tcl flow/gen_pins.py flow/pins.map flow/load.tcl $(SETTINGS)
	$(STAGE_ENV) NETLIST=$< $(PNR_RUN) -log $(@D)/2_floorplan.log flow/floorplan.tcl

$(BUILD)/rxu_top/2_floorplan.odb: $(TOP_VIEWS) flow/top_outline.tcl

# Power grid
$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_floorplan.odb flow/pdn.tcl $(SETTINGS)
	$(STAGE_ENV) INPUT_DB=$< $(PNR_RUN) -log $(@D)/3_pdn.log flow/pdn.tcl

# Scan flops
$(BUILD)/%/4_scan.odb: $(BUILD)/%/3_pdn.odb flow/scan_swap.tcl $(SETTINGS)
	$(STAGE_ENV) INPUT_DB=$< $(PNR_RUN) -log $(@D)/4_scan.log flow/scan_swap.tcl

# Global placement, chains, placement again
$(BUILD)/%/5_1_place.odb: $(BUILD)/%/4_scan.odb flow/place.tcl $(SETTINGS)
	$(STAGE_ENV) INPUT_DB=$< PLACE_STEP=first $(PNR_RUN) -log $(@D)/5_1_place.log flow/place.tcl

$(BUILD)/%/5_2_stitch.odb: $(BUILD)/%/5_1_place.odb flow/stitch.tcl $(SETTINGS)
	$(STAGE_ENV) INPUT_DB=$< $(PNR_RUN) -log $(@D)/5_2_stitch.log flow/stitch.tcl

# Spare islands, tied off, ahead of legalization
$(BUILD)/%/5_2_spares.odb: $(BUILD)/%/5_2_stitch.odb flow/spares.tcl flow/spare_island.txt $(SETTINGS)
	$(STAGE_ENV) INPUT_DB=$< $(PNR_RUN) -log $(@D)/5_2_spares.log flow/spares.tcl

$(BUILD)/%/5_3_place.odb: $(BUILD)/%/5_2_spares.odb flow/place.tcl $(SETTINGS)
	$(STAGE_ENV) INPUT_DB=$< PLACE_STEP=final $(PNR_RUN) -log $(@D)/5_3_place.log flow/place.tcl

# Checks of the placed level
$(BUILD)/%/checks.rpt: $(BUILD)/%/5_3_place.odb flow/checks.tcl $(SETTINGS)
	$(STAGE_ENV) INPUT_DB=$< REPORT=$@.tmp $(PNR_RUN) -log $(@D)/checks.log flow/checks.tcl
	mv $@.tmp $@

$(BUILD)/%/check_floorplan.rpt: $(BUILD)/%/5_3_place.odb scripts/check_floorplan.py flow/pins.map $(SETTINGS)
	$(PYTHON) scripts/check_floorplan.py --level $* --def $(BUILD)/$*/5_3_place.def > $@.tmp
	mv $@.tmp $@

.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) $(addprefix pdn-,$(LEVELS)) $(addprefix scan-,$(LEVELS)) $(addprefix place-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/1_synth.v
$(addprefix floorplan-,$(LEVELS)): floorplan-%: $(BUILD)/%/2_floorplan.odb
$(addprefix pdn-,$(LEVELS)): pdn-%: $(BUILD)/%/3_pdn.odb
$(addprefix scan-,$(LEVELS)): scan-%: $(BUILD)/%/4_scan.odb
$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/checks.rpt $(BUILD)/%/check_floorplan.rpt
	@cat $(BUILD)/$*/checks.rpt $(BUILD)/$*/check_floorplan.rpt

# Abstracts of a placed partition, for trials of the top before the partitions are routed. The top's own flow reads
# only the routed partitions' views below, so that no placed abstract can stand in for them.
define abstract_rule
$(BUILD)/$(1)/$(1)_placed.lef: $(BUILD)/$(1)/5_3_place.odb flow/abstract.tcl flow/abstract_pins.py
	PYTHON=$(PYTHON) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) SDC=$(SDC_DIR)/$(1).sdc INPUT_DB=$$< PARTITION_VIEWS=1 \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/abstract.log flow/abstract.tcl

.PHONY: abstract-$(1)
abstract-$(1): $(BUILD)/$(1)/$(1)_placed.lef
endef
$(foreach partition,$(PARTITIONS),$(eval $(call abstract_rule,$(partition))))

# Checks of the flow shown failing on bad inputs
.PHONY: test-flow
test-flow: test-check-floorplan test-flow-checks

# The floorplan check on a bad DEF and on bad settings
.PHONY: test-check-floorplan
test-check-floorplan: $(BUILD)/rxu_lane/5_3_place.odb
	mkdir -p $(BUILD)/rxu_lane/tests
	$(PYTHON) scripts/check_floorplan.py --level rxu_lane --def tests/cases/floorplan_bad.def > $(BUILD)/rxu_lane/tests/floorplan_bad_def.rpt; \
	  test $$? -eq 1 || { cat $(BUILD)/rxu_lane/tests/floorplan_bad_def.rpt; echo "check_floorplan passed or could not judge a bad DEF"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --level rxu_lane --def $(BUILD)/rxu_lane/5_3_place.def --override tests/cases/floorplan_bad.mk > $(BUILD)/rxu_lane/tests/floorplan_bad_settings.rpt; \
	  test $$? -eq 1 || { cat $(BUILD)/rxu_lane/tests/floorplan_bad_settings.rpt; echo "check_floorplan passed or could not judge bad settings"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --level rxu_top --def tests/cases/floorplan_top_bad.def --lef-root tests/cases/floorplan_top \
	  > $(BUILD)/rxu_lane/tests/floorplan_top_bad.rpt; \
	  test $$? -eq 1 && grep -q '^outline: FAIL' $(BUILD)/rxu_lane/tests/floorplan_top_bad.rpt \
	  && grep -q '^channels: FAIL' $(BUILD)/rxu_lane/tests/floorplan_top_bad.rpt \
	  || { cat $(BUILD)/rxu_lane/tests/floorplan_top_bad.rpt; echo "check_floorplan passed a bad top outline or channel"; exit 1; }
	@grep -H FAIL $(BUILD)/rxu_lane/tests/floorplan_bad_def.rpt $(BUILD)/rxu_lane/tests/floorplan_bad_settings.rpt \
	  $(BUILD)/rxu_lane/tests/floorplan_top_bad.rpt

# Each check of the flow shown failing once, on a copy of the placed lane with one fault
FAULT_DIR = $(BUILD)/rxu_lane/tests
FAULT_DB = $(BUILD)/rxu_lane/5_3_place.odb
FLOW_FAULTS = unconstrained_endpoint empty_constraint illegal_macro unconnected_supply
.PHONY: test-flow-checks
test-flow-checks: $(foreach fault,$(FLOW_FAULTS),$(FAULT_DIR)/$(fault).rpt)
	@for fault in $(FLOW_FAULTS); do grep -H FAIL $(FAULT_DIR)/$$fault.rpt; done

$(FAULT_DIR)/%.odb: $(FAULT_DB) tests/cases/%.tcl tests/cases/save_fault.tcl
	mkdir -p $(@D)
	INPUT_DB=$< FAULT=tests/cases/$*.tcl OUTPUT_DB=$@ $(PNR_RUN) -log $(@D)/$*.plant.log tests/cases/save_fault.tcl

$(FAULT_DIR)/empty_constraint.odb: $(FAULT_DB)
	mkdir -p $(@D)
	cp $< $@

# The checks must fail, and the planted fault must be among the failures
$(FAULT_DIR)/%.rpt: $(FAULT_DIR)/%.odb flow/checks.tcl
	if PYTHON=$(PYTHON) LEVEL=rxu_lane BUILD_DIR=$(FAULT_DIR) BUILD_ROOT=$(BUILD) INPUT_DB=$< REPORT=$@.tmp \
	  SDC=$(if $(filter empty_constraint,$*),tests/cases/empty_constraint.sdc,$(SDC_DIR)/rxu_lane.sdc) \
	  $(PNR_RUN) -log $(@D)/$*.log flow/checks.tcl; then echo "$*: the checks passed a faulty design"; exit 1; fi
	grep -q "^$(FAULT_CHECK_$*): FAIL" $@.tmp
	mv $@.tmp $@

FAULT_CHECK_unconstrained_endpoint = unconstrained_endpoints
FAULT_CHECK_empty_constraint = empty_constraints
FAULT_CHECK_illegal_macro = illegal_macros
FAULT_CHECK_unconnected_supply = unconnected_supplies

.PHONY: versions
versions:
	@$(TOOL_VERSIONS)

# Layout pictures of the routed levels
PICTURE_RESOLUTION = 0.2
PICTURE_RESOLUTION_rxu_top = 0.5
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),doc/layout_$(level).png)

doc/layout_%.png: $(BUILD)/%/final.odb flow/picture.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* BUILD_ROOT=$(BUILD) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$*/final.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=$(or $(PICTURE_RESOLUTION_$*),$(PICTURE_RESOLUTION)) openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1

# Pictures of the spare islands with their reach
SPARE_PICTURE_WIDTH = 480
SPARE_PICTURE_WIDTH_rxu_top = 1200
.PHONY: spare-pictures
spare-pictures: $(foreach level,$(LEVELS),doc/spares_$(level).png)

doc/spares_%.png: $(BUILD)/%/final.odb flow/spare_picture.py
	LEVEL=$* BUILD_ROOT=$(BUILD) PICTURE_DEF=$(BUILD)/$*/final.def PICTURE_PNG=$@ \
	  PICTURE_WIDTH=$(or $(SPARE_PICTURE_WIDTH_$*),$(SPARE_PICTURE_WIDTH)) $(KLAYOUT) -zz -r flow/spare_picture.py

# Clock tree, routing and finishing
CORNER_SCRIPTS = flow/load_corners.tcl flow/settings.tcl
KLAYOUT ?= klayout

$(BUILD)/%/6_cts.odb: $(BUILD)/%/5_3_place.odb flow/cts.tcl $(CORNER_SCRIPTS) $(SETTINGS)
	$(STAGE_ENV) INPUT_DB=$< $(PNR_RUN) -log $(@D)/6_cts.log flow/cts.tcl

$(BUILD)/%/7_route.odb: $(BUILD)/%/6_cts.odb flow/route.tcl flow/route_detail.tcl $(CORNER_SCRIPTS) $(SETTINGS)
	$(STAGE_ENV) INPUT_DB=$< $(PNR_RUN) -log $(@D)/7_route.log flow/route.tcl

$(BUILD)/%/7_eco.odb: $(BUILD)/%/7_route.odb flow/eco.tcl flow/route_detail.tcl $(CORNER_SCRIPTS) $(SETTINGS)
	$(STAGE_ENV) INPUT_DB=$< $(PNR_RUN) -log $(@D)/7_eco.log flow/eco.tcl

$(BUILD)/%/final.odb: $(BUILD)/%/7_eco.odb flow/finish.tcl $(CORNER_SCRIPTS) $(SETTINGS)
	$(STAGE_ENV) INPUT_DB=$< $(PNR_RUN) -log $(@D)/8_finish.log flow/finish.tcl

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/merge_gds.py $(SETTINGS)
	LEVEL=$* BUILD_DIR=$(BUILD)/$* BUILD_ROOT=$(BUILD) $(KLAYOUT) -zz -r flow/merge_gds.py > $(@D)/8_gds.log 2>&1 || { tail -20 $(@D)/8_gds.log; exit 1; }
	@tail -3 $(@D)/8_gds.log

$(BUILD)/rxu_top/final.gds: $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final.gds)

# The top's clock trunk, built to the partition clock-pin budgets
CLOCK_BUDGETS = constraints/clock_budgets.txt
$(BUILD)/rxu_top/6_cts.odb: flow/clock_trunk.tcl $(CLOCK_BUDGETS)
$(BUILD)/rxu_top/7_route.odb: flow/clock_trunk.tcl

# Mean register arrival of each routed partition at each corner, one session each, and the budgets that follow
# from them. The check fails when the committed budgets no longer match the partitions.
CLOCK_ARRIVALS = $(BUILD)/clock_budgets
define arrival_rule
$(CLOCK_ARRIVALS)/$(1)_$(2).arrival: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/$(1).spef flow/clock_arrival.tcl $(CORNER_SCRIPTS)
	mkdir -p $$(@D)
	PYTHON=$(PYTHON) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) SDC=$(SDC_DIR)/$(1).sdc INPUT_DB=$(BUILD)/$(1)/final.odb \
	  CORNER=$(2) SPEF=$(BUILD)/$(1)/$(1).spef ARRIVAL_REPORT=$$@ \
	  $$(PNR_RUN) -log $$(@D)/$(1)_$(2).log flow/clock_arrival.tcl > /dev/null || { tail -20 $$(@D)/$(1)_$(2).log; exit 1; }
endef
$(foreach partition,$(PARTITIONS),$(foreach corner,slow fast,$(eval $(call arrival_rule,$(partition),$(corner)))))
CLOCK_ARRIVAL_FILES = $(foreach partition,$(PARTITIONS),$(foreach corner,slow fast,$(CLOCK_ARRIVALS)/$(partition)_$(corner).arrival))

.PHONY: clock-budgets clock-budgets-check
clock-budgets: $(CLOCK_ARRIVAL_FILES)
	$(PYTHON) scripts/clock_budgets.py --arrivals $(CLOCK_ARRIVALS)

clock-budgets-check: $(CLOCK_ARRIVAL_FILES)
	$(PYTHON) scripts/clock_budgets.py --arrivals $(CLOCK_ARRIVALS) --check

# The check on committed arrivals: the good budgets pass, a changed budget and an unread arrival fail.
.PHONY: test-clock-budgets
test-clock-budgets:
	@missed=0; \
	$(PYTHON) scripts/clock_budgets.py --arrivals tests/cases/clock_arrivals --output tests/cases/clock_budgets_good.txt --check > /dev/null \
	  && echo "good: as expected (exit 0)" || { echo "good: MISS"; missed=1; }; \
	$(PYTHON) scripts/clock_budgets.py --arrivals tests/cases/clock_arrivals --output tests/cases/clock_budgets_bad.txt --check > /dev/null \
	  && { echo "bad: MISS, passed"; missed=1; } || echo "bad: as expected (exit 1)"; \
	$(PYTHON) scripts/clock_budgets.py --arrivals tests/cases/clock_arrivals_unparsed --output tests/cases/clock_budgets_good.txt --check \
	  > /dev/null 2>&1 && { echo "unparsed: MISS, passed"; missed=1; } || echo "unparsed: as expected (exit 1)"; \
	echo "test-clock-budgets: $$missed missed"; test $$missed -eq 0

.PHONY: $(addprefix cts-,$(LEVELS)) $(addprefix route-,$(LEVELS)) $(addprefix eco-,$(LEVELS)) $(addprefix gds-,$(LEVELS))
$(addprefix cts-,$(LEVELS)): cts-%: $(BUILD)/%/6_cts.odb
$(addprefix route-,$(LEVELS)): route-%: $(BUILD)/%/7_route.odb
$(addprefix eco-,$(LEVELS)): eco-%: $(BUILD)/%/7_eco.odb
$(addprefix gds-,$(LEVELS)): gds-%: $(BUILD)/%/final.gds

# Views of a routed partition for the top, each timing corner in a run of its own. A partition's NAME_views.sdc, where
# there is one, adds limits that only its views need.
VIEW_CORNERS = slow typical fast
define views_rule
$(BUILD)/$(1)/$(1).v: $(BUILD)/$(1)/final.odb flow/views.tcl flow/abstract_pins.py $(CORNER_SCRIPTS) flow/settings/common.mk flow/settings/$(1).mk
	PYTHON=$(PYTHON) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) SDC=$(SDC_DIR)/$(1).sdc INPUT_DB=$$< VIEW=lef \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/views_lef.log flow/views.tcl

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/final.odb flow/views.tcl $(CORNER_SCRIPTS) flow/settings/common.mk flow/settings/$(1).mk $(wildcard $(SDC_DIR)/$(1)_views.sdc)
	PYTHON=$(PYTHON) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BUILD_ROOT=$(BUILD) SDC=$(SDC_DIR)/$(1).sdc INPUT_DB=$$< VIEW=$$* PARTITION_VIEWS=1 \
	  VIEW_LIMITS="$(wildcard $(SDC_DIR)/$(1)_views.sdc)" \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/views_$$*.log flow/views.tcl

# The abstract is written with the netlist, and the slow view is copied under the partition's plain name.
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1).v
$(BUILD)/$(1)/$(1).lib: $(BUILD)/$(1)/$(1)_slow.lib

.PHONY: views-$(1)
views-$(1): $(BUILD)/$(1)/$(1).v $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1).lib $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call views_rule,$(partition))))

# Every level to GDS: the partitions and their views first, then the top on them
.PHONY: layout signoff
layout: $(addprefix gds-,$(PARTITIONS)) $(addprefix views-,$(PARTITIONS))
	$(MAKE) gds-rxu_top

# Sign-off at every level, then the project's own checks of what sign-off doesn't measure; -k runs them all
signoff: layout
	$(MAKE) -k signoff-rxu_top clock-budgets-check flat-timing scan-shift scan-cover reset-sim reset-sim-netlist check-targets gds-extent spare-check decap-report
