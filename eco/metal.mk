# Kept outside the build and CI since the lanes were laid out anew; it runs at commit 61d499e as mk/metal.mk
# Release 1.5: the lane's fix wired in metal into release 1.4's routed lane
#
# The usual build lays every level out as release 1.4 did, the lanes from release 1.4's RTL. The metal-only stage
# rewires spares of that lane from the change table in build/metal/rxu_lane. The descriptor partition and the top keep
# their layouts, and the top's GDS takes the new lane at a merge of its own in build/metal/rxu_top. Release 1.5's
# sign-off, checks and hand-off read build/metal, which holds copies of the base's files that are not made anew.

METAL_BUILD = $(BUILD)/metal
METAL_LANE = $(METAL_BUILD)/rxu_lane
METAL_TOP = $(METAL_BUILD)/rxu_top
METAL_TABLE = eco/rxu_lane_1_5.change
METAL_BASE_HASHES = eco/release_1_4.sha256
METAL_SUB = $(MAKE) RXU_ECO_BUILD=1 BUILD=$(METAL_BUILD)
METAL_BASE_STAGES = 2_floorplan 3_pdn 4_scan 5_1_place 5_2_stitch 5_2_spares 5_3_place 6_cts 7_route 7_eco
METAL_LANE_VIEWS = $(METAL_LANE)/final.gds $(METAL_LANE)/rxu_lane.v $(METAL_LANE)/rxu_lane.lef $(METAL_LANE)/rxu_lane.lib \
  $(foreach corner,$(VIEW_CORNERS),$(METAL_LANE)/rxu_lane_$(corner).lib)

# Copies of a level's files of the base in release 1.5's folder. Copies, not links, so that no step of release 1.5
# can write into the base.
define metal_copies
	for file in $(addprefix $(1)/,$(2)); do test -f $$file && cp -p $$file $(3)/; done; true
endef

.PHONY: metal metal-base-check metal-layers test-metal-layers test-metal-eco
ifndef RXU_ECO_BUILD

# The change on the routed lane, with the base's earlier stages linked for the checks
$(METAL_LANE)/final.odb: $(BUILD)/rxu_lane/final.odb $(BUILD)/rxu_lane/final.gds $(METAL_TABLE) $(METAL_BASE_HASHES) flow/eco_metal.tcl $(CORNER_SCRIPTS) \
  flow/settings/common.mk flow/settings/rxu_lane.mk
	rm -rf $(METAL_LANE)
	mkdir -p $(METAL_LANE)
	grep ' rxu_lane/' $(METAL_BASE_HASHES) > $(METAL_LANE)/base.sha256
	$(PYTHON) scripts/check_base.py --hashes $(METAL_LANE)/base.sha256 --build $(METAL_BUILD) --base $(BUILD) \
	  > $(METAL_LANE)/base_check.txt || { cat $(METAL_LANE)/base_check.txt; rm -rf $(METAL_LANE); exit 1; }
	PYTHON=$(PYTHON) LEVEL=rxu_lane BUILD_DIR=$(METAL_LANE) BUILD_ROOT=$(BUILD) SDC=$(SDC_DIR)/rxu_lane.sdc INPUT_DB=$< \
	  METAL_ECO_TABLE=$(METAL_TABLE) $(PNR_RUN) -log $(METAL_LANE)/8_metal.log flow/eco_metal.tcl > /dev/null \
	  || { grep -E '^(metal eco|Error)' $(METAL_LANE)/8_metal.log | tail -5; rm -f $@; exit 1; }
	@grep '^metal eco' $(METAL_LANE)/8_metal.log | sort -u
	$(call metal_copies,$(BUILD)/rxu_lane,[2-7]_* checks.rpt check_floorplan.rpt,$(METAL_LANE))

# The lane's GDS and views by the usual rules, and the new RTL synthesized whole for the equivalence check
$(METAL_LANE_VIEWS) &: $(METAL_LANE)/final.odb
	$(METAL_SUB) gds-rxu_lane views-rxu_lane

$(METAL_LANE)/1_synth.v: $(METAL_LANE)/final.odb $(RTL_FILES) $(SDC_DIR)/rxu_lane.sdc tools/synth.tcl
	$(METAL_SUB) $@

# The top as released, with the new lane's GDS merged in
$(METAL_TOP)/final.gds: $(BUILD)/rxu_top/final.gds $(BUILD)/rxu_desc/final.gds $(METAL_LANE_VIEWS) flow/merge_gds.py
	rm -rf $(METAL_TOP)
	mkdir -p $(METAL_TOP)
	ln -sfn $(realpath $(BUILD))/rxu_desc $(METAL_BUILD)/rxu_desc
	$(call metal_copies,$(BUILD)/rxu_top,*,$(METAL_TOP))
	rm -f $(METAL_TOP)/final.gds $(METAL_TOP)/8_gds.log
	LEVEL=rxu_top BUILD_DIR=$(METAL_TOP) BUILD_ROOT=$(METAL_BUILD) $(KLAYOUT) -zz -r flow/merge_gds.py > $(METAL_TOP)/8_gds.log 2>&1 \
	  || { tail -20 $(METAL_TOP)/8_gds.log; exit 1; }
	@tail -1 $(METAL_TOP)/8_gds.log

metal: $(METAL_LANE_VIEWS) $(METAL_LANE)/1_synth.v $(METAL_TOP)/final.gds

# The base against release 1.4's hashes, and the new lane's abstract against the base's pins
metal-base-check: $(BUILD)/rxu_lane/final.gds $(BUILD)/rxu_desc/final.gds $(BUILD)/rxu_top/final.gds $(METAL_LANE_VIEWS)
	$(PYTHON) scripts/check_base.py --hashes $(METAL_BASE_HASHES) --build $(METAL_BUILD) --base $(BUILD) \
	  --same-lef rxu_lane > $(METAL_BUILD)/base_check.txt; status=$$?; cat $(METAL_BUILD)/base_check.txt; exit $$status

# Each level's GDS against release 1.4's, layer by layer: the masks that are new. The lane may change V1 and M2 to M5,
# and the top takes the lanes' change and nothing of its own.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
METAL_LAYER_TECH = $(shell $(PYTHON) -B -c "import sys; sys.path.insert(0, 'flow'); import settings; print(settings.load('rxu_lane')['LAYER_TECH'])")
METAL_ALLOWED = V1 M2 V2 M3 V3 M4 V4 M5
METAL_LAYERS = $(METAL_BUILD)/layers.txt
define metal_layer_compare
	$(KLAYOUT_PYTHON) scripts/gds_layers.py --base $(1) --new $(2) --cell $(3) --technology $(METAL_LAYER_TECH) \
	  --allowed $(METAL_ALLOWED) --threads $(THREADS)
endef

metal-layers: $(METAL_LAYERS)
$(METAL_LAYERS): $(METAL_LANE)/final.gds $(METAL_TOP)/final.gds $(BUILD)/rxu_desc/final.gds scripts/gds_layers.py
	@failed=0; for level in rxu_lane rxu_desc rxu_top; do \
	  echo "# $$level: release 1.4 against release 1.5" >> $@.tmp; \
	  $(call metal_layer_compare,$(BUILD)/$$level/final.gds,$(METAL_BUILD)/$$level/final.gds,$$level) >> $@.tmp 2>&1 || failed=1; \
	done; grep -E '^#|CHANGED|FAIL|PASS' $@.tmp; \
	if test $$failed -eq 0; then mv $@.tmp $@; else echo "metal-layers: FAIL, see $@.tmp"; exit 1; fi

# Pictures of the changed lane: the used spares in red and the changed nets' wires by layer (M2 green, M3 orange, M4
# purple, M5 blue), the whole lane and the change's surroundings
.PHONY: metal-pictures
metal-pictures: doc/metal_eco_rxu_lane.png
doc/metal_eco_rxu_lane.png: $(METAL_LANE)/final.odb flow/metal_picture.py
	LEVEL=rxu_lane METAL_CHANGE=$(METAL_LANE)/change PICTURE_DEF=$(METAL_LANE)/final.def PICTURE_PNG=$@ \
	  PICTURE_ZOOM_PNG=doc/metal_eco_rxu_lane_zoom.png QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/metal_picture.py

# The hand-off of release 1.5, packed from its build folder, with the list of changed layers
.PHONY: handoff
handoff: $(METAL_LAYERS)
	$(METAL_SUB) HANDOFF_DIR=$(BUILD)/handoff HANDOFF_LAYERS=$(METAL_LAYERS) handoff-pack

else

# Inside release 1.5's own make the layouts are made already: the base's by the usual build and the lane's by the stage
# above, so the flow never starts here
$(foreach level,$(LEVELS),$(foreach stage,$(METAL_BASE_STAGES) final,$(BUILD)/$(level)/$(stage).odb)) \
  $(BUILD)/rxu_desc/1_synth.v $(BUILD)/rxu_top/1_synth.v $(BUILD)/rxu_top/final.gds: ;

endif

# The comparison on small cases: a metal-only change passes, as does a via whose M1 lies inside a cell's M1; a moved
# gate, a moved cell, M1 past a pin, a wire on M6, an unnamed layer and a missing file fail
METAL_LAYER_TEST = $(BUILD)/metal_layer_tests
test-metal-layers:
	rm -rf $(METAL_LAYER_TEST)
	$(KLAYOUT_PYTHON) tests/cases/gds_layers_cases.py $(METAL_LAYER_TEST)
	@missed=0; \
	run_case() { expected=$$1; pattern=$$2; name=$$3; \
	  $(call metal_layer_compare,$(METAL_LAYER_TEST)/base.gds,$(METAL_LAYER_TEST)/$$name.gds,layers_case) \
	    > $(METAL_LAYER_TEST)/$$name.rpt 2>&1; status=$$?; \
	  if test $$status -eq $$expected && grep -q -- "$$pattern" $(METAL_LAYER_TEST)/$$name.rpt; \
	  then echo "$$name: as expected (exit $$status): $$(grep -m1 -- "$$pattern" $(METAL_LAYER_TEST)/$$name.rpt)"; \
	  else cat $(METAL_LAYER_TEST)/$$name.rpt; echo "$$name: MISS, exit $$status, wanted $$expected"; missed=$$((missed + 1)); fi; }; \
	run_case 0 'PASS, .* changed: 20/0 M2 drawing, 21/0 V1 drawing' metal_only; \
	run_case 0 'PASS, .* changed: 21/0 V1 drawing$$' m1_via_inside; \
	run_case 1 'FAIL, base layer 7/0 Gate drawing changed' gate_moved; \
	run_case 1 'FAIL, base layer 19/0 M1 drawing changed' cell_moved; \
	run_case 1 'FAIL, base layer 19/0 M1 drawing changed' m1_outside; \
	run_case 1 'FAIL, 60/0 M6 drawing changed' m6_wire; \
	run_case 1 'FAIL, layer 7/77 has no name' unnamed_layer; \
	run_case 2 'FAIL, could not judge' missing; \
	echo "test-metal-layers: $$missed missed"; test $$missed -eq 0

# The stage on bad change tables, each refused for the reason on its first line, and on the good table with a fault
# planted after routing, each found by the stage's own checks. The base is the routed lane of the usual build.
METAL_ECO_TEST = $(BUILD)/metal_eco_tests
METAL_ECO_CASES = tests/cases/metal_eco
.PHONY: test-metal-eco
test-metal-eco: $(BUILD)/rxu_lane/final.odb
	rm -rf $(METAL_ECO_TEST)
	@missed=0; \
	for case in $(METAL_ECO_CASES)/bad_*.change $(METAL_ECO_CASES)/fault_*.tcl; do \
	  name=$$(basename $${case%.*}); dir=$(METAL_ECO_TEST)/$$name; mkdir -p $$dir; \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  case $$name in fault_*) table=$(METAL_TABLE); fault="METAL_ECO_FAULT=$$case";; *) table=$$case; fault=;; esac; \
	  env $$fault PYTHON=$(PYTHON) LEVEL=rxu_lane BUILD_DIR=$$dir BUILD_ROOT=$(BUILD) SDC=$(SDC_DIR)/rxu_lane.sdc \
	    INPUT_DB=$(BUILD)/rxu_lane/final.odb METAL_ECO_TABLE=$$table $(PNR_RUN) -log $$dir/8_metal.log flow/eco_metal.tcl \
	    > /dev/null 2>&1; status=$$?; \
	  found=$$(grep -m1 -F -- "$$expect" $$dir/8_metal.log); \
	  if [ -z "$$expect" ]; then echo "$$case: MISS, no expect line"; missed=$$((missed + 1)); \
	  elif [ $$status -eq 0 ]; then echo "$$case: MISS, the stage passed"; missed=$$((missed + 1)); \
	  elif [ -z "$$found" ]; then echo "$$case: MISS, failed otherwise: $$(grep -m1 '^Error\|metal eco' $$dir/8_metal.log)"; \
	    missed=$$((missed + 1)); \
	  else echo "$$case: as expected (exit $$status), $$found"; fi; \
	done; \
	echo "test-metal-eco: $$missed missed"; test $$missed -eq 0
