# Hand-off of every level to chip integration: build/handoff/, one folder a level, with a README and a manifest
#
# GDS, abstract, netlist, timing views at SS, TT and FF, parasitics, each mode's constraints and the spare cells of
# every level (and all of them in the top's frame), the partitions' budgets and the flat timing reports. The layout's outputs and the flat timing run's reports are looked
# for, not made, so that the hand-off never starts the layout flow: it runs after make signoff, which runs the flat
# timing as well. Each call builds the hand-off anew in HANDOFF_DIR/.new and moves it up in place of the last one only
# once every step has passed, so a failed call leaves the last good hand-off as it was, beside the failed attempt.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_NEW = $(HANDOFF_DIR)/.new
HANDOFF_RUN = $(HANDOFF_NEW)/run
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_INSTANCES = u_lane0 u_lane1 u_lane2 u_lane3 u_desc
CLOCK_BUDGET_FILE ?= $(or $(CLOCK_BUDGETS),constraints/clock_budgets.txt)
HANDOFF_FLAT_FILES = rxu_top.spef flat_check.rpt \
  $(foreach corner,$(FLAT_CORNERS),flat_$(corner).rpt flat_paths_$(corner).rpt flat_clock_$(corner).rpt)
HANDOFF_DBS = $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)

# Every input must be there and not empty. Only that is checked, as flat-inputs does: the build folder is shared and
# has been seen restored with new file times, so the times tell nothing of which output was made from which.
HANDOFF_INPUTS = $(HANDOFF_DBS) $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds $(SDC_DIR)/$(level).sdc) \
  $(foreach partition,$(PARTITIONS),$(addprefix $(BUILD)/$(partition)/$(partition),.lef .v .spef \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))) \
  $(BUILD)/rxu_top/final.v $(addprefix $(FLAT_DIR)/,$(HANDOFF_FLAT_FILES)) $(CLOCK_BUDGET_FILE)

.PHONY: handoff handoff-inputs test-handoff
handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS); do test -s $$file || { echo "handoff: no $$file"; missing=1; }; done; \
	  test $$missing -eq 0

HANDOFF_ENV = PYTHON=$(PYTHON) BUILD_ROOT=$(BUILD) HANDOFF_WORK=$(HANDOFF_RUN)

# Copies of a partition's views, as the top was built and timed on them
define handoff_partition
	cp $(BUILD)/$(1)/final.gds $(HANDOFF_NEW)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1).v $(BUILD)/$(1)/$(1).spef $(SDC_DIR)/$(1).sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) $(HANDOFF_NEW)/$(1)/

endef

# The top's own view of one corner
define handoff_top_lib
	$(HANDOFF_ENV) LEVEL=rxu_top BUILD_DIR=$(BUILD)/rxu_top SDC=$(SDC_DIR)/rxu_top.sdc INPUT_DB=$(BUILD)/rxu_top/final.odb \
	  LEVEL_SPEF=$(HANDOFF_NEW)/rxu_top/rxu_top.spef VIEW=$(1) HANDOFF_OUT=$(HANDOFF_NEW)/rxu_top \
	  $(PNR_RUN) -log $(HANDOFF_RUN)/top_$(1).log flow/handoff_views.tcl > /dev/null || { tail -20 $(HANDOFF_RUN)/top_$(1).log; exit 1; }

endef

# The spare cells of a level, listed from its final database with the used ones marked
define handoff_spares
	@$(call spare_dump,$(BUILD)/$(1)/final.odb,$(HANDOFF_RUN)/spares_$(1).dump)
	$(call spare_list,$(1),$(BUILD)/$(1)/final.odb,$(HANDOFF_RUN)/spares_$(1).dump,$(SPARES_USED),$(HANDOFF_NEW)/$(1)/$(1)_spares.txt)

endef

# One mode's constraints of a level: the copy with the mode fixed, then the committed SDC read in that mode and the
# copy read in the other mode, both resolved at SS; the two must be the same
define handoff_sdc
	$(PYTHON) scripts/handoff_sdc.py --source $(SDC_DIR)/$(1).sdc --mode $(2) --out $(HANDOFF_NEW)/$(1)/$(1)_$(2).sdc
	$(HANDOFF_ENV) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(SDC_DIR)/$(1).sdc INPUT_DB=$(BUILD)/$(1)/final.odb \
	  LEVEL_SPEF=$(HANDOFF_NEW)/$(1)/$(1).spef VIEW=sdc MODE=$(2) CORNER=slow HANDOFF_OUT=$(HANDOFF_RUN) \
	  SDC_OUT=$(HANDOFF_RUN)/sdc_$(1)_$(2)_slow.sdc \
	  $(PNR_RUN) -log $(HANDOFF_RUN)/sdc_$(1)_$(2).log flow/handoff_views.tcl > /dev/null || { tail -20 $(HANDOFF_RUN)/sdc_$(1)_$(2).log; exit 1; }
	$(HANDOFF_ENV) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(HANDOFF_NEW)/$(1)/$(1)_$(2).sdc INPUT_DB=$(BUILD)/$(1)/final.odb \
	  LEVEL_SPEF=$(HANDOFF_NEW)/$(1)/$(1).spef VIEW=sdc MODE=$(if $(filter func,$(2)),shift,func) CORNER=slow \
	  HANDOFF_OUT=$(HANDOFF_RUN) SDC_OUT=$(HANDOFF_RUN)/sdc_$(1)_$(2)_copy_slow.sdc \
	  $(PNR_RUN) -log $(HANDOFF_RUN)/sdc_$(1)_$(2)_copy.log flow/handoff_views.tcl > /dev/null || { tail -20 $(HANDOFF_RUN)/sdc_$(1)_$(2)_copy.log; exit 1; }
	if cmp $(HANDOFF_RUN)/sdc_$(1)_$(2)_slow.sdc $(HANDOFF_RUN)/sdc_$(1)_$(2)_copy_slow.sdc > /dev/null; \
	  then echo "PASS $(1)_$(2).sdc read in mode $(if $(filter func,$(2)),shift,func) resolves at SS as $(SDC_DIR)/$(1).sdc in mode $(2)" \
	  > $(HANDOFF_RUN)/sdc_$(1)_$(2).cmp; \
	  else echo "FAIL $(1)_$(2).sdc resolves otherwise than $(SDC_DIR)/$(1).sdc in mode $(2)"; exit 1; fi

endef

handoff: handoff-inputs
	@echo "handoff: building $(HANDOFF_NEW), started $$(date -u '+%Y-%m-%d %H:%M:%S UTC')"
	rm -rf $(HANDOFF_NEW)
	mkdir -p $(HANDOFF_RUN) $(HANDOFF_NEW)/rxu_top/flat $(addprefix $(HANDOFF_NEW)/,$(PARTITIONS))
	$(foreach partition,$(PARTITIONS),$(call handoff_partition,$(partition)))
	cp $(BUILD)/rxu_top/final.gds $(HANDOFF_NEW)/rxu_top/rxu_top.gds
	cp $(BUILD)/rxu_top/final.v $(HANDOFF_NEW)/rxu_top/rxu_top.v
	cp $(FLAT_DIR)/rxu_top.spef $(HANDOFF_NEW)/rxu_top/rxu_top.spef
	cp $(addprefix $(FLAT_DIR)/,$(filter-out rxu_top.spef,$(HANDOFF_FLAT_FILES))) $(HANDOFF_NEW)/rxu_top/flat/
	cp $(CLOCK_BUDGET_FILE) $(HANDOFF_NEW)/rxu_top/clock_budgets.txt
	$(HANDOFF_ENV) LEVEL=rxu_top BUILD_DIR=$(BUILD)/rxu_top INPUT_DB=$(BUILD)/rxu_top/final.odb VIEW=abstract \
	  HANDOFF_OUT=$(HANDOFF_NEW)/rxu_top $(PNR_RUN) -log $(HANDOFF_RUN)/top_abstract.log flow/handoff_views.tcl \
	  > /dev/null || { tail -20 $(HANDOFF_RUN)/top_abstract.log; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_lib,$(corner)))
	$(foreach level,$(LEVELS),$(call handoff_spares,$(level)))
	$(call spare_top_list,$(BUILD)/rxu_top/final.odb,$(HANDOFF_RUN)/spares_rxu_top.dump,$(HANDOFF_NEW)/%/%_spares.txt,\
	  $(HANDOFF_NEW)/rxu_top/rxu_top_spares_all.txt)
	@$(call spare_frame_check,$(HANDOFF_NEW)/rxu_top/rxu_top_spares_all.txt,$(HANDOFF_NEW)/rxu_top/rxu_top.gds,\
	  $(HANDOFF_RUN)/spare_frame.rpt)
	@failed=0; for level in $(LEVELS); do \
	  $(KLAYOUT_PYTHON) scripts/check_gds_extent.py --gds $(HANDOFF_NEW)/$$level/$$level.gds --cell $$level \
	    --lef $(HANDOFF_NEW)/$$level/$$level.lef > $(HANDOFF_RUN)/gds_extent_$$level.rpt 2>&1 || failed=1; \
	  cat $(HANDOFF_RUN)/gds_extent_$$level.rpt; done; test $$failed -eq 0
	$(HANDOFF_ENV) LEVEL=rxu_top BUILD_DIR=$(BUILD)/rxu_top VIEW=readback HANDOFF_OUT=$(HANDOFF_RUN) \
	  READBACK_LEF=$(HANDOFF_NEW)/rxu_top/rxu_top.lef READBACK_MACRO=rxu_top READBACK_REPORT=$(HANDOFF_RUN)/lef_readback.rpt \
	  $(PNR_RUN) -log $(HANDOFF_RUN)/lef_readback.log flow/handoff_views.tcl > /dev/null; \
	  $(PYTHON) scripts/handoff_lef_check.py --level rxu_top --lef $(HANDOFF_NEW)/rxu_top/rxu_top.lef \
	    --readback $(HANDOFF_RUN)/lef_readback.rpt --log $(HANDOFF_RUN)/lef_readback.log --netlist $(HANDOFF_NEW)/rxu_top/rxu_top.v \
	    > $(HANDOFF_RUN)/lef_check.rpt; status=$$?; cat $(HANDOFF_RUN)/lef_check.rpt; exit $$status
	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(level),$(mode))))
	$(PYTHON) scripts/handoff_budgets.py \
	  $(foreach partition,$(PARTITIONS),--partition $(partition) $(SDC_DIR)/$(partition).sdc $(HANDOFF_NEW)/$(partition)/$(partition).v \
	    $(HANDOFF_RUN)/sdc_$(partition)_func_slow.sdc $(HANDOFF_RUN)/sdc_$(partition)_shift_slow.sdc) \
	  --instances "$(HANDOFF_INSTANCES)" --clock-budgets $(CLOCK_BUDGET_FILE) --out $(HANDOFF_NEW)/rxu_top/budgets.txt
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_NEW) $(addprefix --input ,$(HANDOFF_DBS))
	find $(HANDOFF_DIR) -mindepth 1 -maxdepth 1 ! -name .new -exec rm -rf {} +
	mv $(HANDOFF_NEW)/* $(HANDOFF_DIR)/
	rmdir $(HANDOFF_NEW)
	@echo "handoff: $(HANDOFF_DIR), $$(find $(HANDOFF_DIR) -type f | wc -l) files, $$(du -sh $(HANDOFF_DIR) | cut -f1)," \
	  "ended $$(date -u '+%Y-%m-%d %H:%M:%S UTC')"

# The hand-off's own checks, each shown failing on a bad input: the top's LEF check on a pin moved to the wrong side
# and on a LEF that the layout tool can't read, the SDC copy on a file whose mode it can't fix, the budgets on a
# clock budget file with an unread row or a missing corner, and the input check on a build without the layout.
# Each good case must pass, so that the others fail on their planted fault alone.
HANDOFF_CASES = tests/cases/handoff
HANDOFF_TEST_DIR = $(BUILD)/handoff-dev/tests
HANDOFF_LEF_TESTS = good wrong_side unreadable
handoff_lef_expect_good = 0 ^handoff-lef: 0 failed
handoff_lef_expect_wrong_side = 1 ^FAIL pin sides: .*spm0_valid .* on N, not S
handoff_lef_expect_unreadable = 1 ^FAIL report: .*did not finish reading
HANDOFF_SDC_TESTS = good no_selection unknown_variable
handoff_sdc_source_good = $(SDC_DIR)/rxu_lane.sdc
handoff_sdc_expect_good = 0 ^handoff_sdc: .* in mode func
handoff_sdc_expect_no_selection = 1 ^handoff_sdc: FAIL .*0 mode selections
handoff_sdc_expect_unknown_variable = 1 ^handoff_sdc: FAIL .*reads PERIOD from the environment
HANDOFF_BUDGET_TESTS = good unread missing_corner
handoff_budgets_expect_good = 0 ^handoff_budgets: 
handoff_budgets_expect_unread = 1 ^handoff_budgets: FAIL .*unread line
handoff_budgets_expect_missing_corner = 1 ^handoff_budgets: FAIL clock budget of u_desc/clk: no row at FF

# One case: the command, its report, the expected exit status and the pattern its report must hold
define handoff_case
	$(2) > $(HANDOFF_TEST_DIR)/$(1).rpt 2>&1; status=$$?; \
	  if test $$status -eq $(word 1,$(3)) && grep -q -- '$(wordlist 2,99,$(3))' $(HANDOFF_TEST_DIR)/$(1).rpt; \
	  then echo "$(1): as expected (exit $$status): $$(grep -m1 -- '$(wordlist 2,99,$(3))' $(HANDOFF_TEST_DIR)/$(1).rpt)"; \
	  else cat $(HANDOFF_TEST_DIR)/$(1).rpt; echo "$(1): MISS, exit $$status, wanted $(3)"; \
	    echo $(1) >> $(HANDOFF_TEST_DIR)/missed; fi

endef

test-handoff:
	rm -rf $(HANDOFF_TEST_DIR)
	mkdir -p $(HANDOFF_TEST_DIR)/empty
	@$(foreach test,$(HANDOFF_LEF_TESTS),$(call handoff_case,lef_$(test),\
	  LEVEL=rxu_top BUILD_DIR=$(HANDOFF_TEST_DIR) BUILD_ROOT=$(HANDOFF_TEST_DIR) VIEW=readback HANDOFF_OUT=$(HANDOFF_TEST_DIR) \
	    READBACK_LEF=$(HANDOFF_CASES)_lef_$(test).lef READBACK_MACRO=rxu_top READBACK_REPORT=$(HANDOFF_TEST_DIR)/lef_$(test).readback \
	    $(PNR_RUN) -log $(HANDOFF_TEST_DIR)/lef_$(test).log flow/handoff_views.tcl > /dev/null 2>&1; \
	  $(PYTHON) scripts/handoff_lef_check.py --level rxu_top --lef $(HANDOFF_CASES)_lef_$(test).lef \
	    --readback $(HANDOFF_TEST_DIR)/lef_$(test).readback --log $(HANDOFF_TEST_DIR)/lef_$(test).log,$(handoff_lef_expect_$(test))))
	@$(foreach test,$(HANDOFF_SDC_TESTS),$(call handoff_case,sdc_$(test),\
	  $(PYTHON) scripts/handoff_sdc.py --source $(or $(handoff_sdc_source_$(test)),$(HANDOFF_CASES)_sdc_$(test).sdc) --mode func \
	    --out $(HANDOFF_TEST_DIR)/sdc_$(test).sdc,$(handoff_sdc_expect_$(test))))
	@$(foreach test,$(HANDOFF_BUDGET_TESTS),$(call handoff_case,budgets_$(test),\
	  $(PYTHON) scripts/handoff_budgets.py --instances "$(HANDOFF_INSTANCES)" \
	    --clock-budgets $(HANDOFF_CASES)_clock_budgets_$(test).txt --out $(HANDOFF_TEST_DIR)/budgets_$(test).txt,\
	  $(handoff_budgets_expect_$(test))))
	@$(call handoff_case,inputs_missing,$(MAKE) --no-print-directory handoff-inputs BUILD=$(HANDOFF_TEST_DIR)/empty,\
	  2 ^handoff: no $(HANDOFF_TEST_DIR)/empty/rxu_lane/final.odb)
	@missed=$$(cat $(HANDOFF_TEST_DIR)/missed 2>/dev/null | wc -l); echo "test-handoff: $$missed missed"; test $$missed -eq 0

# The excerpt of the flat clock reports in runs/flat_clock.txt, from the flat run in FLAT_DIR
.PHONY: flat-clock-excerpt
flat-clock-excerpt:
	$(PYTHON) scripts/handoff_excerpt.py --flat-dir $(FLAT_DIR) $(addprefix --input ,$(HANDOFF_DBS)) --out runs/flat_clock.txt
