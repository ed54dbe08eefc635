# Spare-cell islands of every level: the check of the routed levels and the spare-cell list for the hand-off
# The final databases and netlists are looked for, not made, as the hand-off does: a missing one fails the check.

SPARES_DIR ?= $(BUILD)/spares
spare_setting = $(shell $(PYTHON) -B -c "import sys; sys.path.insert(0, 'flow'); import settings; print(settings.load('$(1)').get('$(2)', ''))")

# database, dump
define spare_dump
rm -f $(2); \
  INPUT_DB=$(1) SPARE_DUMP=$(2) $(PNR_RUN) -log $(2:.dump=_dump.log) flow/spare_dump.tcl > /dev/null 2>&1 \
    || echo "spare dump of $(1) failed, see $(2:.dump=_dump.log)"
endef

# level, database, netlist, dump, report
spare_check = $(PYTHON) scripts/check_spares.py check --level $(1) --database $(2) --netlist $(3) --dump $(4) --out $(5)

.PHONY: spare-check $(addprefix spare-check-,$(LEVELS)) $(addprefix spare-list-,$(LEVELS))
spare-check: $(addprefix spare-check-,$(LEVELS))

$(addprefix spare-check-,$(LEVELS)): spare-check-%:
	@mkdir -p $(SPARES_DIR)
	@$(call spare_dump,$(BUILD)/$*/final.odb,$(SPARES_DIR)/$*.dump)
	$(call spare_check,$*,$(BUILD)/$*/final.odb,$(BUILD)/$*/final.v,$(SPARES_DIR)/$*.dump,$(SPARES_DIR)/$*.rpt)

$(addprefix spare-list-,$(LEVELS)): spare-list-%:
	@mkdir -p $(SPARES_DIR)
	@$(call spare_dump,$(BUILD)/$*/final.odb,$(SPARES_DIR)/$*_list.dump)
	$(PYTHON) scripts/check_spares.py list --level $* --database $(BUILD)/$*/final.odb --dump $(SPARES_DIR)/$*_list.dump \
	  --out $(SPARES_DIR)/$*_spares.txt

# The check shown failing, each bad case for its own reason, on the placed lane and copies of it with one fault
SPARE_TEST = $(SPARES_DIR)/test
SPARE_PLACED = $(BUILD)/rxu_lane/5_3_place.odb
SPARE_FAULTS = short_island input_off_tie output_load island_removed
SPARE_CASES = good no_spares $(SPARE_FAULTS) low_share netlist_mismatch truncated_netlist missing_database

# Database and netlist of each case, the good ones by default
SPARE_DB_good = $(SPARE_PLACED)
SPARE_DB_no_spares = $(BUILD)/rxu_lane/5_2_stitch.odb
SPARE_DB_missing_database = $(SPARE_TEST)/missing.odb
spare_case_db = $(or $(SPARE_DB_$(1)),$(if $(filter $(1),$(SPARE_FAULTS)),$(SPARE_TEST)/$(1).odb,$(SPARE_PLACED)))
SPARE_NETLIST_no_spares = $(SPARE_TEST)/no_spares.v
SPARE_NETLIST_netlist_mismatch = $(SPARE_TEST)/input_off_tie.v
SPARE_NETLIST_truncated_netlist = $(SPARE_TEST)/truncated.v
spare_case_netlist = $(or $(SPARE_NETLIST_$(1)),$(if $(filter $(1),$(SPARE_FAULTS)),$(SPARE_TEST)/$(1).v,$(SPARE_TEST)/good.v))
# The share case keeps the placed lane as it is and raises the bar through the environment, above the lane's share
SPARE_ENV_low_share = SPARE_MIN_PERCENT=2

SPARE_STATUS_good = 0
SPARE_STATUS_truncated_netlist = 2
SPARE_STATUS_missing_database = 2
SPARE_REASON_good = ^spare-check rxu_lane: PASS$$
SPARE_REASON_no_spares = ^islands: FAIL no spare island in the database$$
SPARE_REASON_short_island = ^islands: FAIL island 02: spare_02_nand_2 (NAND2x1_ASAP7_75t_R) missing
SPARE_REASON_input_off_tie = ^ties: FAIL spare_03_nor_1/A is on .*, not on its tie net spare_03_low$$
SPARE_REASON_output_load = ^outputs: FAIL spare_04_inverter_1/Y drives net eco_spare_04_y with 1 other pin (
SPARE_REASON_island_removed = ^reach: FAIL [0-9]* of [0-9]* points of the area are over 25 um
SPARE_REASON_low_share = ^share: FAIL .* under 2 %$$
SPARE_REASON_netlist_mismatch = ^netlist: FAIL spare_03_nor_1/A is on .* in the netlist, on spare_03_low in the database$$
SPARE_REASON_truncated_netlist = cannot run: netlist .* ends inside a statement
SPARE_REASON_missing_database = cannot run: missing database

$(SPARE_TEST)/%.odb: $(SPARE_PLACED) tests/cases/spare_%.tcl tests/cases/save_fault.tcl
	@mkdir -p $(@D)
	SPARE_REACH=$(call spare_setting,rxu_lane,SPARE_REACH) INPUT_DB=$< FAULT=tests/cases/spare_$*.tcl OUTPUT_DB=$@ \
	  $(PNR_RUN) -log $(@D)/$*_plant.log tests/cases/save_fault.tcl > /dev/null || { tail -5 $(@D)/$*_plant.log; exit 1; }

# Netlists written from each case's own database, without the physical-only cells
spare_physical_cells = $(call spare_setting,rxu_lane,TAP_CELL) $(call spare_setting,rxu_lane,DECAP_CELLS) \
  $(call spare_setting,rxu_lane,FILL_CELLS)
define spare_netlist
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ NETLIST_PHYSICAL_CELLS="$(spare_physical_cells)" \
	  $(PNR_RUN) -log $(@:.v=_netlist.log) scripts/write_netlist.tcl > /dev/null
endef
$(SPARE_TEST)/good.v: $(SPARE_PLACED)
	$(spare_netlist)
$(SPARE_TEST)/no_spares.v: $(BUILD)/rxu_lane/5_2_stitch.odb
	$(spare_netlist)
$(SPARE_TEST)/%.v: $(SPARE_TEST)/%.odb
	$(spare_netlist)

# The placed netlist cut in half
$(SPARE_TEST)/truncated.v: $(SPARE_TEST)/good.v
	head -c $$(( $$(stat -c %s $<) / 2 )) $< > $@

# case
define spare_case
	@rm -f $(SPARE_TEST)/$(1).rpt; \
	  $(call spare_dump,$(call spare_case_db,$(1)),$(SPARE_TEST)/$(1).dump); \
	  $(SPARE_ENV_$(1)) $(call spare_check,rxu_lane,$(call spare_case_db,$(1)),$(call spare_case_netlist,$(1)),$(SPARE_TEST)/$(1).dump,\
	    $(SPARE_TEST)/$(1).rpt) \
	    > /dev/null && status=0 || status=$$?; \
	  result="as expected"; \
	  [ $$status -eq $(or $(SPARE_STATUS_$(1)),1) ] || result="MISS, exit $$status"; \
	  grep -q '$(SPARE_REASON_$(1))' $(SPARE_TEST)/$(1).rpt || result="MISS, no line '$(SPARE_REASON_$(1))'"; \
	  echo "$(1): exit $$status, $$result ($(SPARE_TEST)/$(1).rpt)"; \
	  [ "$$result" = "as expected" ] && echo pass >> $(SPARE_TEST)/results || echo miss >> $(SPARE_TEST)/results

endef

.PHONY: test-spare-check
test-spare-check: $(SPARE_TEST)/good.v $(SPARE_TEST)/no_spares.v $(SPARE_TEST)/truncated.v \
  $(foreach fault,$(SPARE_FAULTS),$(SPARE_TEST)/$(fault).v)
	@rm -f $(SPARE_TEST)/results $(SPARE_TEST)/missing.odb
	$(foreach case,$(SPARE_CASES),$(call spare_case,$(case)))
	@passed=$$(grep -c pass $(SPARE_TEST)/results); failed=$$(grep -c miss $(SPARE_TEST)/results); \
	  echo "test-spare-check: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
