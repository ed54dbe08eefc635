# Kept outside the build and CI since the lanes were laid out anew; it runs at commit 61d499e as mk/eco.mk
# Functional ECO of a routed partition, a late change joined to its layout

# The change is one module at the boundary of the base's netlist, named as its file, with constraints of its own, and
# the map names the pins of the base that it joins. The base is the level's routed database of the usual build.
#   make eco ECO_CHANGE=change.sv ECO_MAP=change.map ECO_CHANGE_SDC=change.sdc
ECO_LEVEL ?= rxu_desc
ECO_CHANGE ?=
ECO_MAP ?=
ECO_CHANGE_SDC ?=
ECO_BUILD = $(BUILD)/eco
ECO_DIR = $(ECO_BUILD)/$(ECO_LEVEL)
ECO_SETTINGS = flow/settings/common.mk flow/settings/$(ECO_LEVEL).mk flow/settings.tcl mk/eco.mk
ECO_CHANGE_RTL = $(RTL_DIR)/rxu_pkg.sv $(RTL_DIR)/rxu_clock_gate.sv

# Settings of the ECO stage
ECO_ENV = ECO_TIE_LOW=TIELOx1_ASAP7_75t_L ECO_TIE_LOW_PIN=L ECO_PLACE_DENSITY=0.75 ECO_REPAIR_ROUNDS=2 \
  ECO_SETUP_MARGIN=25 ECO_TOP_GLOBAL_LAYER=M5

# Change logic on its own, with the level's libraries: module, its file, constraints
define eco_synth
	mkdir -p $(@D)
	PYTHON=$(PYTHON) LEVEL=$(ECO_LEVEL) BUILD_DIR=$(@D) BUILD_ROOT=$(BUILD) SDC=$(3) RTL_DIR=$(RTL_DIR) \
	  RTL_FILES="$(ECO_CHANGE_RTL) $(2)" \
	  $(SYNTH_RUN) $(1) $@ $(@D)/change.stages $(@D)/change.rpt $(3) $(THREADS) > $(@D)/change.log 2>&1 \
	  || { tail -20 $(@D)/change.log; exit 1; }
endef

.PHONY: eco eco-picture eco-base-check
ifneq ($(and $(ECO_CHANGE),$(ECO_MAP),$(ECO_CHANGE_SDC)),)

$(ECO_DIR)/change/change.v: $(ECO_CHANGE) $(ECO_CHANGE_SDC) $(ECO_CHANGE_RTL) tools/synth.tcl $(ECO_SETTINGS)
	$(call eco_synth,$(basename $(notdir $(ECO_CHANGE))),$(ECO_CHANGE),$(ECO_CHANGE_SDC))

$(ECO_DIR)/change/edits.tcl: $(ECO_DIR)/change/change.v $(ECO_MAP) flow/eco_edit.py $(BUILD)/$(ECO_LEVEL)/final.odb
	$(PYTHON) flow/eco_edit.py --netlist $< --map $(ECO_MAP) --base-def $(BUILD)/$(ECO_LEVEL)/final.def --output $@

# ECO stage on the routed base, then fill and the final database
$(ECO_DIR)/8_eco.odb: $(BUILD)/$(ECO_LEVEL)/final.odb $(ECO_DIR)/change/edits.tcl flow/eco_change.tcl flow/route_detail.tcl \
  $(CORNER_SCRIPTS) $(ECO_SETTINGS)
	$(ECO_ENV) PYTHON=$(PYTHON) LEVEL=$(ECO_LEVEL) BUILD_DIR=$(@D) BUILD_ROOT=$(ECO_BUILD) SDC=$(SDC_DIR)/$(ECO_LEVEL).sdc \
	  INPUT_DB=$< ECO_EDITS=$(ECO_DIR)/change/edits.tcl $(PNR_RUN) -log $(@D)/8_eco.log flow/eco_change.tcl

$(ECO_DIR)/final.odb: $(ECO_DIR)/8_eco.odb flow/finish.tcl $(CORNER_SCRIPTS) $(ECO_SETTINGS)
	PYTHON=$(PYTHON) LEVEL=$(ECO_LEVEL) BUILD_DIR=$(@D) BUILD_ROOT=$(ECO_BUILD) SDC=$(SDC_DIR)/$(ECO_LEVEL).sdc INPUT_DB=$< \
	  $(PNR_RUN) -log $(@D)/8_finish.log flow/finish.tcl

eco: $(ECO_DIR)/final.odb

# The ECO's cells in red on the base's in grey
eco-picture: $(ECO_DIR)/eco_cells.png
$(ECO_DIR)/eco_cells.png: $(ECO_DIR)/final.odb flow/eco_picture.py
	LEVEL=$(ECO_LEVEL) PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$@ ECO_ADDED=$(ECO_DIR)/change/added.txt \
	  $(KLAYOUT) -zz -r flow/eco_picture.py

else

eco eco-picture:
	@echo "$@: no change given, set ECO_CHANGE, ECO_MAP and ECO_CHANGE_SDC"; exit 1

endif

# The usual build against the released layouts, as SHA-256 lines of base (the usual build) or build (the ECO's)
# files in ECO_BASE_HASHES, and the abstracts of the partitions in ECO_SAME_LEF against their released pins
ifneq ($(ECO_BASE_HASHES),)
eco-base-check:
	mkdir -p $(ECO_BUILD)
	$(PYTHON) scripts/check_base.py --hashes $(ECO_BASE_HASHES) --build $(ECO_BUILD) --base $(BUILD) \
	  $(if $(ECO_SAME_LEF),--same-lef $(ECO_SAME_LEF)) > $(ECO_BUILD)/base_check.txt; status=$$?; \
	  cat $(ECO_BUILD)/base_check.txt; exit $$status
else
eco-base-check:
	@echo "$@: no hash list given, set ECO_BASE_HASHES"; exit 1
endif

# The edit generator on a small change: the good map must be read, and each bad map refused for the reason on its
# first line. Its base is a list of instance names, so the test needs no layout.
ECO_TEST_CASES = tests/cases/eco
ECO_TEST_DIR = $(BUILD)/eco_test
ECO_TEST_MAPS = eco_counter bad_no_instance bad_ambiguous bad_missing_input bad_undriven_output bad_unknown_port bad_width

$(ECO_TEST_DIR)/change.v: $(ECO_TEST_CASES)/eco_counter.sv $(ECO_TEST_CASES)/eco_counter.sdc $(ECO_CHANGE_RTL) tools/synth.tcl $(ECO_SETTINGS)
	$(call eco_synth,eco_counter,$(ECO_TEST_CASES)/eco_counter.sv,$(ECO_TEST_CASES)/eco_counter.sdc)

.PHONY: test-eco-edit
test-eco-edit: $(ECO_TEST_DIR)/change.v
	@missed=0; \
	for name in $(ECO_TEST_MAPS); do \
	  map=$(ECO_TEST_CASES)/$$name.map; log=$(ECO_TEST_DIR)/$$name.log; \
	  case $$name in bad_*) want=1;; *) want=0;; esac; \
	  expect=$$(sed -n '1s/^# expect: //p' $$map 2>/dev/null); \
	  $(PYTHON) flow/eco_edit.py --netlist $< --map $$map --base-names $(ECO_TEST_CASES)/base_names.txt \
	    --output $(ECO_TEST_DIR)/$$name.tcl > $$log 2>&1; status=$$?; \
	  if [ -z "$$expect" ]; then echo "$$map: MISS, no expect line"; missed=$$((missed + 1)); \
	  elif [ $$status -ne $$want ]; then echo "$$map: MISS, exit $$status, wanted $$want: $$(cat $$log)"; missed=$$((missed + 1)); \
	  elif ! grep -qF -- "$$expect" $$log; then echo "$$map: MISS, not '$$expect': $$(cat $$log)"; missed=$$((missed + 1)); \
	  else echo "$$map: as expected (exit $$status), $$(cat $$log)"; fi; \
	done; \
	echo "test-eco-edit: $$missed missed"; test $$missed -eq 0

# The base check on small files: a good list passes, as does an abstract with other blockages (listed for the top's
# sign-off); a changed file, a missing one, an unread line and a moved pin fail
.PHONY: test-check-base
test-check-base:
	@mkdir -p $(BUILD); missed=0; cases=tests/cases/eco_base; \
	for list in good blockage changed missing unread pins; do \
	  build=$$cases/build; [ $$list = blockage ] && build=$$cases/build_blockage; [ $$list = pins ] && build=$$cases/build_pins; \
	  $(PYTHON) scripts/check_base.py --hashes $$cases/$$list.sha256 --build $$build --base $$cases/base --same-lef rxu_desc \
	    > $(BUILD)/test_check_base_$$list.txt 2>&1; status=$$?; \
	  if [ $$list = good ] || [ $$list = blockage ]; then want=0; else want=1; fi; \
	  if [ $$status -eq $$want ]; then echo "$$list: as expected (exit $$status)"; else echo "$$list: MISS (exit $$status)"; cat $(BUILD)/test_check_base_$$list.txt; missed=1; fi; \
	done; \
	echo "test-check-base: $$missed missed"; test $$missed -eq 0
