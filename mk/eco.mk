# Release 1.2: the descriptor partition's change as a functional ECO of the release 1.1 layout
#
# rtl/, tb/ and the flow stay as release 1.1, so that make rebuilds its databases. The change is a set of patches in
# eco/ that make applies to a copy of the sources in build/eco/src. The ECO stage joins the synthesized change logic
# to the routed partition of the usual build, in build/eco/rxu_desc. The top keeps its layout, and its GDS takes the
# new partition at a merge of its own in build/eco/rxu_top.

ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESC = $(ECO_BUILD)/rxu_desc
ECO_SETTINGS = flow/settings/common.mk flow/settings/rxu_desc.mk flow/settings.tcl mk/eco.mk

# Settings of the ECO stage, which the frozen design's settings files do not hold
ECO_ENV = ECO_TIE_LOW=TIELOx1_ASAP7_75t_L ECO_TIE_LOW_PIN=L ECO_PLACE_DENSITY=0.75 ECO_REPAIR_ROUNDS=2 \
  ECO_SETUP_MARGIN=25 ECO_TOP_GLOBAL_LAYER=M5

ifndef RXU_ECO_BUILD

# Sources of release 1.2: a copy of the tree's RTL, testbench, models and cases with the patches applied
$(ECO_SRC)/.patched: $(ECO_PATCHES) scripts/eco_design_json.py design.json $(wildcard designs/*.json) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v model/*.py model/murphi/*.m tests/cases/*.hex)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design_json.py --source $(ECO_SRC)
	touch $@

# The new RTL synthesized as a whole, for the equivalence check
$(ECO_DESC)/1_synth.v: $(ECO_SRC)/.patched
	$(MAKE) RXU_ECO_BUILD=1 BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SRC)/rtl $@

# The change logic on its own, and its joins to the release 1.1 layout
$(ECO_DESC)/eco/change.v: eco/rxu_desc_eco.sv $(ECO_SRC)/.patched constraints/rxu_desc_eco.sdc tools/synth.tcl $(ECO_SETTINGS)
	mkdir -p $(@D)
	PYTHON=$(PYTHON) LEVEL=rxu_desc BUILD_DIR=$(@D) BUILD_ROOT=$(ECO_BUILD) SDC=constraints/rxu_desc_eco.sdc RTL_DIR=$(ECO_SRC)/rtl \
	  RTL_FILES="$(ECO_SRC)/rtl/rxu_pkg.sv $(ECO_SRC)/rtl/rxu_clock_gate.sv eco/rxu_desc_eco.sv" \
	  $(SYNTH_RUN) rxu_desc_eco $@ $(@D)/change.stages $(@D)/change.rpt constraints/rxu_desc_eco.sdc $(THREADS) > $(@D)/change.log 2>&1 \
	  || { tail -20 $(@D)/change.log; exit 1; }

$(ECO_DESC)/eco/edits.tcl: $(ECO_DESC)/eco/change.v eco/rxu_desc_eco.map flow/eco_edit.py $(BUILD)/rxu_desc/final.def
	$(PYTHON) flow/eco_edit.py --netlist $< --map eco/rxu_desc_eco.map --base-def $(BUILD)/rxu_desc/final.def --output $@

# ECO stage on the routed partition, fill and the final database
$(ECO_DESC)/8_eco.odb: $(BUILD)/rxu_desc/final.odb $(ECO_DESC)/eco/edits.tcl flow/eco_change.tcl flow/route_detail.tcl $(CORNER_SCRIPTS) $(ECO_SETTINGS)
	$(ECO_ENV) PYTHON=$(PYTHON) LEVEL=rxu_desc BUILD_DIR=$(@D) BUILD_ROOT=$(ECO_BUILD) SDC=$(SDC_DIR)/rxu_desc.sdc INPUT_DB=$< ECO_EDITS=$(ECO_DESC)/eco/edits.tcl \
	  $(PNR_RUN) -log $(@D)/8_eco.log flow/eco_change.tcl

$(ECO_DESC)/final.odb: $(ECO_DESC)/8_eco.odb flow/finish.tcl $(CORNER_SCRIPTS) $(ECO_SETTINGS)
	PYTHON=$(PYTHON) LEVEL=rxu_desc BUILD_DIR=$(@D) BUILD_ROOT=$(ECO_BUILD) SDC=$(SDC_DIR)/rxu_desc.sdc INPUT_DB=$< \
	  $(PNR_RUN) -log $(@D)/8_finish.log flow/finish.tcl

# GDS and views of the new partition, by the usual rules in the ECO's build folder. The timing views read the
# partition's constraints with a limit on its output loads, which the views of release 1.1 lack.
ECO_DESC_VIEWS = $(ECO_DESC)/final.gds $(ECO_DESC)/rxu_desc.v $(ECO_DESC)/rxu_desc.lef $(ECO_DESC)/rxu_desc.lib \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_DESC)/rxu_desc_$(corner).lib)
ECO_VIEW_SDC = $(ECO_BUILD)/views_sdc/rxu_desc.sdc
$(ECO_VIEW_SDC): constraints/rxu_desc.sdc constraints/rxu_desc_eco_views.sdc
	mkdir -p $(@D)
	cat $^ > $@

$(ECO_DESC_VIEWS) &: $(ECO_DESC)/final.odb $(ECO_VIEW_SDC)
	rm -f $(ECO_DESC)/rxu_desc.lib $(foreach corner,$(VIEW_CORNERS),$(ECO_DESC)/rxu_desc_$(corner).lib)
	$(MAKE) RXU_ECO_BUILD=1 BUILD=$(ECO_BUILD) SDC_DIR=$(ECO_BUILD)/views_sdc gds-rxu_desc views-rxu_desc

# The top: its release 1.1 layout, with the lane's and the new partition's GDS merged in
ECO_TOP = $(ECO_BUILD)/rxu_top
$(ECO_TOP)/final.gds: $(BUILD)/rxu_top/final.odb $(BUILD)/rxu_lane/final.gds $(ECO_DESC_VIEWS) flow/merge_gds.py
	mkdir -p $(ECO_TOP)
	rm -rf $(ECO_BUILD)/rxu_lane
	ln -s $(abspath $(BUILD)/rxu_lane) $(ECO_BUILD)/rxu_lane
	cp $(BUILD)/rxu_top/final.odb $(BUILD)/rxu_top/final.def $(BUILD)/rxu_top/final.v $(ECO_TOP)/
	LEVEL=rxu_top BUILD_DIR=$(ECO_TOP) BUILD_ROOT=$(ECO_BUILD) $(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO_TOP)/8_gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/8_gds.log; exit 1; }

.PHONY: eco eco-rxu_desc eco-signoff eco-base-check eco-base-names test-eco-edit
eco-rxu_desc: $(ECO_DESC)/8_eco.odb
eco: $(ECO_DESC)/1_synth.v $(ECO_DESC_VIEWS) $(ECO_TOP)/final.gds

# Sign-off of the ECO: the partition against its release 1.1 layout, then the top on the new partition
eco-signoff: eco
	$(SIGNOFF) run signoff/rxu_desc_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(SIGNOFF) run signoff/rxu_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# The project's own checks on the ECO build: flat timing with every partition clock pin against its budget, scan
# shift through the unchanged chains, the four-state reset simulation of the three netlists on release 1.2's RTL, the
# target checks and the GDS extent. The top's trunk stays as released, so the budgets stay those of release 1.1; the
# partitions' mean arrivals are measured and the budgets that they would give are written beside, not checked.
ECO_CHECKS = flat-timing scan-shift-rxu_desc reset-sim-netlist check-targets gds-extent
.PHONY: eco-checks
eco-checks: eco
	cp $(BUILD)/rxu_desc/5_2_stitch.chains $(ECO_DESC)/
	cp $(BUILD)/rxu_top/5_2_stitch.chains $(BUILD)/rxu_top/final.def $(BUILD)/rxu_top/final.v $(BUILD)/rxu_top/1_synth.cells $(ECO_TOP)/
	$(MAKE) -k RXU_ECO_BUILD=1 BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SRC)/rtl $(ECO_CHECKS) \
	  $(foreach partition,$(PARTITIONS),$(foreach corner,slow fast,$(ECO_BUILD)/clock_budgets/$(partition)_$(corner).arrival))
	$(PYTHON) scripts/clock_budgets.py --arrivals $(ECO_BUILD)/clock_budgets --output $(ECO_BUILD)/clock_budgets.txt

# The usual build against release 1.1, and the new partition's pins and routing blockages against the old
eco-base-check: $(BUILD)/rxu_desc/final.gds $(BUILD)/rxu_lane/final.gds $(BUILD)/rxu_top/final.gds $(ECO_DESC)/rxu_desc.lef
	$(PYTHON) scripts/check_base.py --hashes eco/base.sha256 --build $(ECO_BUILD) --base $(BUILD) \
	  --same-lef rxu_desc | tee $(BUILD)/eco_base_check.txt

# The edit generator on the map and on bad maps, against the release 1.1 instance names (make eco-base-names)
test-eco-edit: $(ECO_DESC)/eco/change.v
	@missed=0; \
	$(PYTHON) flow/eco_edit.py --netlist $< --map eco/rxu_desc_eco.map --base-names tests/cases/eco_base_names.txt \
	  --output $(ECO_DESC)/eco/test.tcl > /dev/null && echo "eco/rxu_desc_eco.map: as expected, read" || { echo "eco/rxu_desc_eco.map: MISS, refused"; missed=1; }; \
	for case in tests/cases/eco_map_*.map; do \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  if $(PYTHON) flow/eco_edit.py --netlist $< --map $$case --base-names tests/cases/eco_base_names.txt \
	    --output $(ECO_DESC)/eco/test.tcl > $(ECO_DESC)/eco/test.log 2>&1; then echo "$$case: MISS, accepted"; missed=1; \
	  elif [ -z "$$expect" ] || ! grep -qF "$$expect" $(ECO_DESC)/eco/test.log; then echo "$$case: MISS, refused for another reason: $$(cat $(ECO_DESC)/eco/test.log)"; missed=1; \
	  else echo "$$case: as expected, $$(cat $(ECO_DESC)/eco/test.log)"; fi; \
	done; \
	echo "test-eco-edit: $$missed missed"; test $$missed -eq 0

eco-base-names: $(ECO_DESC)/eco/change.v $(BUILD)/rxu_desc/final.def
	$(PYTHON) flow/eco_edit.py --netlist $< --map eco/rxu_desc_eco.map --base-def $(BUILD)/rxu_desc/final.def \
	  --output $(ECO_DESC)/eco/names.tcl --write-names tests/cases/eco_base_names.txt

else

# Inside the ECO's own make, the partition's final database is the ECO stage's, and the lane's and the top's are
# those of the usual build, so the flow never starts here.
$(BUILD)/rxu_desc/final.odb $(BUILD)/rxu_lane/final.odb $(BUILD)/rxu_top/final.odb: ;

endif

# The base check on small files: a good list passes, as does an abstract with other blockages (listed for the top's
# sign-off); a changed file, a missing one, an unread line and a moved pin fail
.PHONY: test-check-base
test-check-base:
	@missed=0; cases=tests/cases/eco_base; \
	for list in good blockage changed missing unread pins; do \
	  build=$$cases/build; [ $$list = blockage ] && build=$$cases/build_blockage; [ $$list = pins ] && build=$$cases/build_pins; \
	  $(PYTHON) scripts/check_base.py --hashes $$cases/$$list.sha256 --build $$build --base $$cases/base --same-lef rxu_desc \
	    > $(BUILD)/test_check_base_$$list.txt 2>&1; status=$$?; \
	  if [ $$list = good ] || [ $$list = blockage ]; then want=0; else want=1; fi; \
	  if [ $$status -eq $$want ]; then echo "$$list: as expected (exit $$status)"; else echo "$$list: MISS (exit $$status)"; cat $(BUILD)/test_check_base_$$list.txt; missed=1; fi; \
	done; \
	echo "test-check-base: $$missed missed"; test $$missed -eq 0

# Picture of the ECO's partition, its added cells in red, and the usual pictures of the partition and of the top on
# its abstract, drawn from the ECO's build folder
.PHONY: eco-picture
eco-picture: doc/layout_rxu_desc_eco.png doc/layout_rxu_desc_release_1_2.png doc/layout_rxu_top_release_1_2.png
doc/layout_%_release_1_2.png: $(ECO_BUILD)/%/final.odb flow/picture.tcl
	LEVEL=$* BUILD_DIR=$(ECO_BUILD)/$* BUILD_ROOT=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/$*/final.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=$(or $(PICTURE_RESOLUTION_$*),$(PICTURE_RESOLUTION)) openroad -no_splash -exit flow/picture.tcl \
	  > $(ECO_BUILD)/$*/picture.log 2>&1

doc/layout_rxu_desc_eco.png: $(ECO_DESC)/final.odb flow/eco_picture.py
	LEVEL=rxu_desc PICTURE_DEF=$(ECO_DESC)/final.def PICTURE_PNG=$@ ECO_ADDED=$(ECO_DESC)/eco/added.txt \
	  $(KLAYOUT) -zz -r flow/eco_picture.py

# The hand-off is release 1.2's, packed by the usual rules from the ECO's build folder into build/handoff, after
# make signoff. Release 1.1's is packed from the usual build into build/handoff-1.1.
.PHONY: handoff handoff-1.1 eco-handoff
ifdef RXU_ECO_BUILD
handoff: handoff-pack
else
handoff:
	$(MAKE) RXU_ECO_BUILD=1 BUILD=$(ECO_BUILD) HANDOFF_DIR=$(BUILD)/handoff handoff-pack

handoff-1.1: HANDOFF_DIR = $(BUILD)/handoff-1.1
handoff-1.1: handoff-pack

eco-handoff: eco
	$(MAKE) handoff
endif
