# Spare-cell islands of every level: the check of the routed levels and the spare-cell lists for the hand-off
# The final databases and netlists are looked for, not made, as the hand-off does: a missing one fails the check.

SPARES_DIR ?= $(BUILD)/spares
SPARES_USED ?= flow/spares_used.txt
spare_setting = $(shell $(PYTHON) -B -c "import sys; sys.path.insert(0, 'flow'); import settings; print(settings.load('$(1)').get('$(2)', ''))")

# database, dump
define spare_dump
rm -f $(2); \
  INPUT_DB=$(1) SPARE_DUMP=$(2) $(PNR_RUN) -log $(2:.dump=_dump.log) flow/spare_dump.tcl > /dev/null 2>&1 \
    || echo "spare dump of $(1) failed, see $(2:.dump=_dump.log)"
endef

# level, database, netlist, dump, report, used-spares file
spare_check = $(PYTHON) scripts/check_spares.py check --level $(1) --database $(2) --netlist $(3) --dump $(4) --out $(5) \
  --used $(6)

# level, database, dump, used-spares file, list
spare_list = $(PYTHON) scripts/check_spares.py list --level $(1) --database $(2) --dump $(3) --used $(4) --out $(5)

# top's database, its dump, the levels' lists (a path with % for the level), top-frame list
spare_top_list = $(PYTHON) scripts/check_spares.py top-list --level rxu_top --database $(1) --dump $(2) \
  $(foreach level,$(LEVELS),--list $(level)=$(subst %,$(level),$(3))) --out $(4)

# The top-frame list against the merged GDS of the top: list, GDS, report
define spare_frame_check
$(KLAYOUT_PYTHON) scripts/check_spare_frame.py --gds $(2) --cell rxu_top --list $(1) > $(3); status=$$?; cat $(3); \
  exit $$status
endef

.PHONY: spare-check $(addprefix spare-check-,$(LEVELS)) $(addprefix spare-list-,$(LEVELS)) spare-list-all
spare-check: $(addprefix spare-check-,$(LEVELS))

$(addprefix spare-check-,$(LEVELS)): spare-check-%:
	@mkdir -p $(SPARES_DIR)
	@$(call spare_dump,$(BUILD)/$*/final.odb,$(SPARES_DIR)/$*.dump)
	$(call spare_check,$*,$(BUILD)/$*/final.odb,$(BUILD)/$*/final.v,$(SPARES_DIR)/$*.dump,$(SPARES_DIR)/$*.rpt,$(SPARES_USED))

$(addprefix spare-list-,$(LEVELS)): spare-list-%:
	@mkdir -p $(SPARES_DIR)
	@$(call spare_dump,$(BUILD)/$*/final.odb,$(SPARES_DIR)/$*_list.dump)
	$(call spare_list,$*,$(BUILD)/$*/final.odb,$(SPARES_DIR)/$*_list.dump,$(SPARES_USED),$(SPARES_DIR)/$*_spares.txt)

# Every spare of the top and its partition instances in the top's frame, checked against the merged GDS
spare-list-all: $(addprefix spare-list-,$(LEVELS))
	$(call spare_top_list,$(BUILD)/rxu_top/final.odb,$(SPARES_DIR)/rxu_top_list.dump,$(SPARES_DIR)/%_spares.txt,\
	  $(SPARES_DIR)/rxu_top_spares_all.txt)
	@$(call spare_frame_check,$(SPARES_DIR)/rxu_top_spares_all.txt,$(BUILD)/rxu_top/final.gds,$(SPARES_DIR)/spare_frame.rpt)

# The check shown failing, each bad case for its own reason, on the placed lane and copies of it with one change
SPARE_TEST = $(SPARES_DIR)/test
SPARE_PLACED = $(BUILD)/rxu_lane/5_3_place.odb
SPARE_PLANTS = short_island input_off_tie output_load island_removed used used_floating used_undriven used_contention \
  mark_missing net_mark_missing
SPARE_CASES = good no_spares short_island input_off_tie output_load island_removed low_share netlist_mismatch \
  truncated_netlist missing_database used_listed used_unlisted used_floating used_undriven used_contention \
  used_bad_line used_missing_file used_not_spare used_tie_cell mark_missing net_mark_missing

# Database, netlist and used-spares file of each case, the good ones by default
SPARE_DB_good = $(SPARE_PLACED)
SPARE_DB_no_spares = $(BUILD)/rxu_lane/5_2_stitch.odb
SPARE_DB_missing_database = $(SPARE_TEST)/missing.odb
SPARE_DB_used_listed = $(SPARE_TEST)/used.odb
SPARE_DB_used_unlisted = $(SPARE_TEST)/used.odb
spare_case_db = $(or $(SPARE_DB_$(1)),$(if $(filter $(1),$(SPARE_PLANTS)),$(SPARE_TEST)/$(1).odb,$(SPARE_PLACED)))
SPARE_NETLIST_no_spares = $(SPARE_TEST)/no_spares.v
SPARE_NETLIST_netlist_mismatch = $(SPARE_TEST)/input_off_tie.v
SPARE_NETLIST_truncated_netlist = $(SPARE_TEST)/truncated.v
SPARE_NETLIST_used_listed = $(SPARE_TEST)/used.v
SPARE_NETLIST_used_unlisted = $(SPARE_TEST)/used.v
spare_case_netlist = $(or $(SPARE_NETLIST_$(1)),$(if $(filter $(1),$(SPARE_PLANTS)),$(SPARE_TEST)/$(1).v,$(SPARE_TEST)/good.v))
SPARE_USED_used_listed = tests/cases/spares_used_island_19.txt
SPARE_USED_used_floating = tests/cases/spares_used_island_19.txt
SPARE_USED_used_undriven = tests/cases/spares_used_island_19.txt
SPARE_USED_used_contention = tests/cases/spares_used_island_19.txt
SPARE_USED_used_bad_line = tests/cases/spares_used_bad_line.txt
SPARE_USED_used_missing_file = $(SPARE_TEST)/no_used_spares.txt
SPARE_USED_used_not_spare = tests/cases/spares_used_not_spare.txt
SPARE_USED_used_tie_cell = tests/cases/spares_used_tie_cell.txt
spare_case_used = $(or $(SPARE_USED_$(1)),tests/cases/spares_used_none.txt)
# The share case keeps the placed lane as it is and raises the bar through the environment, above the lane's share
SPARE_ENV_low_share = SPARE_MIN_PERCENT=2

SPARE_STATUS_good = 0
SPARE_STATUS_truncated_netlist = 2
SPARE_STATUS_missing_database = 2
SPARE_STATUS_used_listed = 0
SPARE_STATUS_used_bad_line = 2
SPARE_STATUS_used_missing_file = 2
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
SPARE_REASON_used_listed = ^island 19: 13 of 15 spares free, used spare_19_inverter_1, spare_19_nand_1$$
SPARE_REASON_used_unlisted = ^ties: FAIL spare_19_nand_1/A is on .*, not on its tie net spare_19_high$$
SPARE_REASON_used_floating = ^used: FAIL spare_19_nand_1/B floats (no net)
SPARE_REASON_used_undriven = ^used: FAIL spare_19_nand_1/B floats on net eco_spare_19_open, which nothing drives$$
SPARE_REASON_used_contention = ^used: FAIL spare_19_inverter_1/Y drives net .* with 1 other driver (
SPARE_REASON_used_bad_line = cannot run: unparsed line 4 of tests/cases/spares_used_bad_line.txt: rxu_lane
SPARE_REASON_used_missing_file = cannot run: no used-spares file
SPARE_REASON_used_not_spare = ^used: FAIL spare_99_nand_1 is listed as used in .* but is no spare of rxu_lane$$
SPARE_REASON_used_tie_cell = ^used: FAIL spare_03_tie_high_1 is listed as used in .* but is a tie cell$$
SPARE_REASON_mark_missing = ^marks: FAIL spare_05_buffer_1 is not dont_touch$$
SPARE_REASON_net_mark_missing = ^marks: FAIL net spare_06_low is not dont_touch$$

$(SPARE_TEST)/%.odb: $(SPARE_PLACED) tests/cases/spare_%.tcl tests/cases/save_fault.tcl
	@mkdir -p $(@D)
	SPARE_REACH=$(call spare_setting,rxu_lane,SPARE_REACH) INPUT_DB=$< FAULT=tests/cases/spare_$*.tcl OUTPUT_DB=$@ \
	  $(PNR_RUN) -log $(@D)/$*_plant.log tests/cases/save_fault.tcl > /dev/null || { tail -5 $(@D)/$*_plant.log; exit 1; }
$(SPARE_TEST)/used_floating.odb $(SPARE_TEST)/used_undriven.odb $(SPARE_TEST)/used_contention.odb: tests/cases/spare_used.tcl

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
	    $(SPARE_TEST)/$(1).rpt,$(call spare_case_used,$(1))) \
	    > /dev/null && status=0 || status=$$?; \
	  result="as expected"; \
	  [ $$status -eq $(or $(SPARE_STATUS_$(1)),1) ] || result="MISS, exit $$status"; \
	  grep -q '$(SPARE_REASON_$(1))' $(SPARE_TEST)/$(1).rpt || result="MISS, no line '$(SPARE_REASON_$(1))'"; \
	  echo "$(1): exit $$status, $$result ($(SPARE_TEST)/$(1).rpt)"; \
	  [ "$$result" = "as expected" ] && echo pass >> $(SPARE_TEST)/results || echo miss >> $(SPARE_TEST)/results

endef

# The lists. The top-frame list is made from hand-written inputs: a top with an R0 and an MY lane and an R180
# descriptor partition. Its cells must land where they were worked out by hand and where the layout viewer's DEF
# reader puts them in a GDS streamed from the same placements, and a list that ignores the mirror must fail that
# comparison. The top's dump is written from the case's top DEF, which it names as its database.
SPARE_FRAME = tests/cases/spare_frame
SPARE_FRAME_LIST = $(SPARE_TEST)/frame_spares_all.txt
SPARE_LIST_CASES = list_used list_not_spare frame_list frame_list_missing frame_gds frame_gds_wrong
spare_frame_lists = $(foreach level,$(1),--list $(level)=$(SPARE_FRAME)_$(level).txt)
spare_frame_top_list = $(PYTHON) scripts/check_spares.py top-list --level rxu_top --database $(SPARE_FRAME)_top.def \
  --dump $(SPARE_FRAME)_top.dump $(call spare_frame_lists,$(1)) --out $(2)

SPARE_COMMAND_list_used = $(call spare_list,rxu_lane,$(SPARE_TEST)/used.odb,$(SPARE_TEST)/used_listed.dump,\
  tests/cases/spares_used_island_19.txt,$(SPARE_TEST)/list_used.txt) && grep '^spare_19_' $(SPARE_TEST)/list_used.txt
SPARE_COMMAND_list_not_spare = $(call spare_list,rxu_lane,$(SPARE_PLACED),$(SPARE_TEST)/good.dump,\
  tests/cases/spares_used_not_spare.txt,$(SPARE_TEST)/list_not_spare.txt)
SPARE_COMMAND_frame_list = $(call spare_frame_top_list,$(LEVELS),$(SPARE_FRAME_LIST)) \
  && grep -v '^\#' $(SPARE_FRAME_LIST) | diff - $(SPARE_FRAME)_expected.txt && echo "frame_list: as $(SPARE_FRAME)_expected.txt"
SPARE_COMMAND_frame_list_missing = $(call spare_frame_top_list,rxu_top rxu_lane,$(SPARE_TEST)/frame_missing.txt)
SPARE_COMMAND_frame_gds = $(KLAYOUT_PYTHON) scripts/check_spare_frame.py --gds $(SPARE_TEST)/frame.gds --cell rxu_top \
  --list $(SPARE_FRAME_LIST)
SPARE_COMMAND_frame_gds_wrong = $(KLAYOUT_PYTHON) scripts/check_spare_frame.py --gds $(SPARE_TEST)/frame.gds --cell rxu_top \
  --list $(SPARE_FRAME)_wrong.txt

SPARE_STATUS_list_used = 0
SPARE_STATUS_list_not_spare = 2
SPARE_STATUS_frame_list = 0
SPARE_STATUS_frame_list_missing = 2
SPARE_STATUS_frame_gds = 0
SPARE_REASON_list_used = ^spare_19_nand_1 NAND2x1_ASAP7_75t_R [0-9.]* [0-9.]* 0.324 0.270 [A-Z0-9]* 19 yes$$
SPARE_REASON_list_not_spare = cannot run: spare_99_nand_1 listed as used in .* but no spare of rxu_lane$$
SPARE_REASON_frame_list = ^frame_list: as $(SPARE_FRAME)_expected.txt$$
SPARE_REASON_frame_list_missing = cannot run: no spare list of rxu_desc$$
SPARE_REASON_frame_gds = ^spare-frame rxu_top: PASS$$
SPARE_REASON_frame_gds_wrong = ^spare-frame: FAIL u_lane2/spare_05_flop_1: no SDFHx1_ASAP7_75t_R at (281.556,96.088;282.906,96.358)

$(SPARE_TEST)/frame.gds: $(SPARE_FRAME)_gds.py $(SPARE_FRAME).lef $(SPARE_FRAME)_lane.def $(SPARE_FRAME)_desc.def \
  $(SPARE_FRAME)_top.def
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) $< $@

# case of a list
define spare_list_case
	@rm -f $(SPARE_TEST)/$(1).rpt; { $(SPARE_COMMAND_$(1)); } > $(SPARE_TEST)/$(1).rpt 2>&1 && status=0 || status=$$?; \
	  result="as expected"; \
	  [ $$status -eq $(or $(SPARE_STATUS_$(1)),1) ] || result="MISS, exit $$status"; \
	  grep -q '$(SPARE_REASON_$(1))' $(SPARE_TEST)/$(1).rpt || result="MISS, no line '$(SPARE_REASON_$(1))'"; \
	  echo "$(1): exit $$status, $$result ($(SPARE_TEST)/$(1).rpt)"; \
	  [ "$$result" = "as expected" ] && echo pass >> $(SPARE_TEST)/results || echo miss >> $(SPARE_TEST)/results

endef

.PHONY: test-spare-check
test-spare-check: $(SPARE_TEST)/good.v $(SPARE_TEST)/no_spares.v $(SPARE_TEST)/truncated.v \
  $(foreach plant,$(SPARE_PLANTS),$(SPARE_TEST)/$(plant).v) $(SPARE_TEST)/frame.gds
	@rm -f $(SPARE_TEST)/results $(SPARE_TEST)/missing.odb $(SPARE_TEST)/no_used_spares.txt $(SPARE_FRAME_LIST)
	$(foreach case,$(SPARE_CASES),$(call spare_case,$(case)))
	$(foreach case,$(SPARE_LIST_CASES),$(call spare_list_case,$(case)))
	@passed=$$(grep -c pass $(SPARE_TEST)/results); failed=$$(grep -c miss $(SPARE_TEST)/results); \
	  echo "test-spare-check: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
