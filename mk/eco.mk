# Release 1.2: the descriptor partition as a functional ECO of the release 1.1 layout
#
# The base is rebuilt from this checkout: the RTL with the change's patch taken back out, through the usual flow
# in a build folder of its own. Its layouts must match those of release 1.1 byte for byte (eco/base.sha256). The
# ECO stage then joins the synthesized change logic to the base's routed database, and the top is laid out on the
# partition views that it was released with.

ECO_PATCH = eco/rxu_desc_release_1_2.patch
BASE_BUILD = $(BUILD)/base
BASE_RTL = $(BASE_BUILD)/rtl
ECO_DIR = $(BUILD)/rxu_desc/eco
ECO_SETTINGS = flow/settings/common.mk flow/settings/rxu_desc.mk flow/settings.tcl

ifndef RXU_BASE_BUILD

# RTL of the base
$(BASE_RTL)/.patched: $(RTL_FILES) $(ECO_PATCH)
	rm -rf $(BASE_RTL)
	mkdir -p $(BASE_RTL)
	cp $(RTL_FILES) $(BASE_RTL)/
	patch -R -p1 -s -d $(BASE_BUILD) < $(ECO_PATCH)
	touch $@

# Layout of the base, by the flow as it stands
BASE_DESC = $(foreach file,final.odb final.def final.gds rxu_desc.v rxu_desc.lef rxu_desc.lib $(foreach corner,$(VIEW_CORNERS),rxu_desc_$(corner).lib),$(BASE_BUILD)/rxu_desc/$(file))
$(BASE_DESC) &: $(BASE_RTL)/.patched
	$(MAKE) RXU_BASE_BUILD=1 BUILD=$(BASE_BUILD) RTL_DIR=$(BASE_RTL) gds-rxu_desc views-rxu_desc

# The change logic on its own, and its joins to the base
$(ECO_DIR)/change.v: eco/rxu_desc_eco.sv $(RTL_DIR)/rxu_pkg.sv $(RTL_DIR)/rxu_clock_gate.sv constraints/rxu_desc_eco.sdc tools/synth.tcl $(ECO_SETTINGS)
	mkdir -p $(@D)
	PYTHON=$(PYTHON) LEVEL=rxu_desc BUILD_DIR=$(@D) BUILD_ROOT=$(BUILD) SDC=constraints/rxu_desc_eco.sdc RTL_DIR=$(RTL_DIR) \
	  RTL_FILES="$(RTL_DIR)/rxu_pkg.sv $(RTL_DIR)/rxu_clock_gate.sv eco/rxu_desc_eco.sv" \
	  $(SYNTH_RUN) rxu_desc_eco $@ $(@D)/change.stages $(@D)/change.rpt constraints/rxu_desc_eco.sdc $(THREADS) > $(@D)/change.log 2>&1 \
	  || { tail -20 $(@D)/change.log; exit 1; }

$(ECO_DIR)/edits.tcl: $(ECO_DIR)/change.v eco/rxu_desc_eco.map flow/eco_edit.py $(BASE_BUILD)/rxu_desc/final.def
	$(PYTHON) flow/eco_edit.py --netlist $< --map eco/rxu_desc_eco.map --base-def $(BASE_BUILD)/rxu_desc/final.def --output $@

# ECO stage on the routed base, then fill and the final database
$(BUILD)/rxu_desc/8_eco.odb: $(BASE_BUILD)/rxu_desc/final.odb $(ECO_DIR)/edits.tcl flow/eco_change.tcl flow/route_detail.tcl $(CORNER_SCRIPTS) $(ECO_SETTINGS)
	PYTHON=$(PYTHON) LEVEL=rxu_desc BUILD_DIR=$(@D) BUILD_ROOT=$(BUILD) SDC=$(SDC_DIR)/rxu_desc.sdc INPUT_DB=$< ECO_EDITS=$(ECO_DIR)/edits.tcl \
	  $(PNR_RUN) -log $(@D)/8_eco.log flow/eco_change.tcl

$(BUILD)/rxu_desc/final.odb: $(BUILD)/rxu_desc/8_eco.odb flow/finish.tcl $(CORNER_SCRIPTS) $(ECO_SETTINGS)
	PYTHON=$(PYTHON) LEVEL=rxu_desc BUILD_DIR=$(@D) BUILD_ROOT=$(BUILD) SDC=$(SDC_DIR)/rxu_desc.sdc INPUT_DB=$< \
	  $(PNR_RUN) -log $(@D)/8_finish.log flow/finish.tcl

# The top is laid out on the descriptor partition's views of release 1.1, and takes the new GDS at the merge.
VIEW_DIRS = rxu_desc=$(BASE_BUILD)/rxu_desc

.PHONY: eco-rxu_desc eco-base eco-base-check test-eco-edit test-check-base
eco-rxu_desc: $(BUILD)/rxu_desc/8_eco.odb
eco-base: $(BASE_DESC)

# Layouts against release 1.1: the base and the levels that the change does not touch, and the partition's pins
eco-base-check: $(BASE_DESC) $(BUILD)/rxu_desc/rxu_desc.lef $(BUILD)/rxu_lane/final.gds $(BUILD)/rxu_top/final.def
	$(PYTHON) scripts/check_base.py --hashes eco/base.sha256 --build $(BUILD) --base $(BASE_BUILD) \
	  --same-lef rxu_desc | tee $(BUILD)/eco_base_check.txt

# The edit generator on the map and on bad maps, against the base's instance names (make eco-base-names)
test-eco-edit: $(ECO_DIR)/change.v
	@missed=0; \
	$(PYTHON) flow/eco_edit.py --netlist $< --map eco/rxu_desc_eco.map --base-names tests/cases/eco_base_names.txt \
	  --output $(ECO_DIR)/test.tcl > /dev/null && echo "eco/rxu_desc_eco.map: as expected, read" || { echo "eco/rxu_desc_eco.map: MISS, refused"; missed=1; }; \
	for case in tests/cases/eco_map_*.map; do \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  if $(PYTHON) flow/eco_edit.py --netlist $< --map $$case --base-names tests/cases/eco_base_names.txt \
	    --output $(ECO_DIR)/test.tcl > $(ECO_DIR)/test.log 2>&1; then echo "$$case: MISS, accepted"; missed=1; \
	  elif [ -z "$$expect" ] || ! grep -qF "$$expect" $(ECO_DIR)/test.log; then echo "$$case: MISS, refused for another reason: $$(cat $(ECO_DIR)/test.log)"; missed=1; \
	  else echo "$$case: as expected, $$(cat $(ECO_DIR)/test.log)"; fi; \
	done; \
	echo "test-eco-edit: $$missed missed"; test $$missed -eq 0

.PHONY: eco-base-names
eco-base-names: $(ECO_DIR)/change.v $(BASE_BUILD)/rxu_desc/final.def
	$(PYTHON) flow/eco_edit.py --netlist $< --map eco/rxu_desc_eco.map --base-def $(BASE_BUILD)/rxu_desc/final.def \
	  --output $(ECO_DIR)/names.tcl --write-names tests/cases/eco_base_names.txt

endif

# The base check on small files: a good list passes, with an implant shape changed in the abstract; a changed file,
# a missing one, an unread line and another blockage on a routing layer fail
test-check-base:
	@missed=0; cases=tests/cases/eco_base; \
	for list in good changed missing unread blockage; do \
	  build=$$cases/build; [ $$list = blockage ] && build=$$cases/build_blockage; \
	  $(PYTHON) scripts/check_base.py --hashes $$cases/$$list.sha256 --build $$build --base $$cases/base --same-lef rxu_desc \
	    > $(BUILD)/test_check_base_$$list.txt 2>&1; status=$$?; \
	  if [ $$list = good ]; then want=0; else want=1; fi; \
	  if [ $$status -eq $$want ]; then echo "$$list: as expected (exit $$status)"; else echo "$$list: MISS (exit $$status)"; cat $(BUILD)/test_check_base_$$list.txt; missed=1; fi; \
	done; \
	echo "test-check-base: $$missed missed"; test $$missed -eq 0
