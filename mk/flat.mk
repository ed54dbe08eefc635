# Flat timing of the whole design with every level's parasitics, one run a corner

FLAT_DIR ?= $(BUILD)/rxu_top/flat
FLAT_CORNERS = slow fast
FLAT_REPORTS = $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/flat_$(corner).rpt)
FLAT_INPUTS = $(BUILD)/rxu_top/final.odb $(BUILD)/rxu_top/final.v \
  $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/$(partition).v $(BUILD)/$(partition)/$(partition).spef)
FLAT_ENV = PYTHON=$(PYTHON) LEVEL=rxu_top BUILD_DIR=$(BUILD)/rxu_top BUILD_ROOT=$(BUILD) SDC=$(SDC_DIR)/rxu_top.sdc \
  TOP_NETLIST=$(BUILD)/rxu_top/final.v
FLAT_CHECK = $(PYTHON) scripts/flat_timing.py

# The layout's outputs are looked for, not made, so that a run on another build folder never starts its flow.
# Every target here is therefore run again on each call.
.PHONY: flat-timing flat-inputs
flat-inputs:
	@missing=0; for file in $(FLAT_INPUTS); do test -s $$file || { echo "flat-timing: no $$file"; missing=1; }; done; \
	  test $$missing -eq 0

$(FLAT_DIR)/rxu_top.spef: flat-inputs scripts/flat_timing.tcl
	mkdir -p $(@D)
	$(FLAT_ENV) FLAT_STEP=spef INPUT_DB=$(BUILD)/rxu_top/final.odb TOP_SPEF=$@ \
	  $(PNR_RUN) -log $(@D)/spef.log scripts/flat_timing.tcl > /dev/null || { tail -20 $(@D)/spef.log; exit 1; }

$(FLAT_DIR)/flat_%.rpt: $(FLAT_DIR)/rxu_top.spef scripts/flat_timing.tcl
	$(FLAT_ENV) FLAT_STEP=timing FLAT_CORNER=$* TOP_SPEF=$< FLAT_REPORT=$@.tmp \
	  $(PNR_RUN) -log $(@D)/flat_$*.log scripts/flat_timing.tcl > /dev/null || { tail -20 $(@D)/flat_$*.log; exit 1; }
	mv $@.tmp $@

# The two corners must not run side by side, to keep to the thread count.
.NOTPARALLEL: flat-timing
flat-timing: $(FLAT_REPORTS)
	$(FLAT_CHECK) --budgets $(CLOCK_BUDGETS) --slow $(FLAT_DIR)/flat_slow.rpt --fast $(FLAT_DIR)/flat_fast.rpt > $(FLAT_DIR)/flat_check.rpt; \
	  status=$$?; cat $(FLAT_DIR)/flat_check.rpt; exit $$status

# bad inputs
# Each case must fail the check with its own fault named. The good pair must pass, so that the others fail on their
# planted fault alone. Each case names its budgets file, so that the cases hold whatever the committed budgets say.
FLAT_CASES = tests/cases/flat_timing
FLAT_TEST_DIR = $(BUILD)/flat-tests
FLAT_TESTS = good insertion skew no_section unparsed spef_unmatched spef_limited spef_empty annotation partial link \
  budget_slow budget_fast budget_missing budget_unparsed budget_absent pin_early hold setup falling_edge missing_report \
  swapped_corners
FLAT_BUDGETS = $(FLAT_CASES)_budgets_good.txt

flat_budgets_budget_slow = $(FLAT_CASES)_budgets_slow.txt
flat_budgets_budget_fast = $(FLAT_CASES)_budgets_fast.txt
flat_budgets_budget_missing = $(FLAT_CASES)_budgets_missing.txt
flat_budgets_budget_unparsed = $(FLAT_CASES)_budgets_unparsed.txt
flat_budgets_budget_absent = $(FLAT_CASES)_budgets_absent.txt

flat_reports_good = good_slow good_fast
flat_expect_good = 0 flat-timing: 0 failed
flat_reports_insertion = insertion_slow good_fast
flat_expect_insertion = 1 FAIL insertion clk SS: latest 601.40
flat_reports_skew = good_slow skew_fast
flat_expect_skew = 1 FAIL skew clk FF: 104.15
flat_reports_no_section = good_slow no_section_fast
flat_expect_no_section = 1 FAIL report FF: .*no section \[partition_pins\]
flat_reports_unparsed = unparsed_slow good_fast
flat_expect_unparsed = 1 FAIL report SS: .*unparsed line in \[insertion\]
flat_reports_spef_unmatched = spef_unmatched_slow good_fast
flat_expect_spef_unmatched = 1 FAIL spef u_lane0 SS: .*381 unmatched
flat_reports_spef_limited = spef_limited_slow good_fast
flat_expect_spef_limited = 1 FAIL spef u_lane2 SS: .*cut off by the message limit
flat_reports_spef_empty = good_slow spef_empty_fast
flat_expect_spef_empty = 1 FAIL spef rxu_top FF: .* 0 drivers annotated
flat_reports_annotation = annotation_slow good_fast
flat_expect_annotation = 1 FAIL annotation SS: 1888 loaded
flat_reports_partial = good_slow partial_fast
flat_expect_partial = 1 FAIL annotation FF: .*1328 partly annotated
flat_reports_link = good_slow link_fast
flat_expect_link = 1 FAIL link FF: 1 cells .*DFFHQNx2_ASAP7_75t_SL
flat_reports_budget_slow = good_slow good_fast
flat_expect_budget_slow = 1 FAIL clock pin u_desc SS: .*budget 140
flat_reports_budget_fast = good_slow good_fast
flat_expect_budget_fast = 1 FAIL clock pin u_lane3 FF: .*budget 40
flat_reports_budget_missing = good_slow good_fast
flat_expect_budget_missing = 1 FAIL budgets: .*no fast budget for u_lane2
flat_reports_budget_unparsed = good_slow good_fast
flat_expect_budget_unparsed = 1 FAIL budgets: .*unparsed line: pin u_desc slow ninety
flat_reports_budget_absent = good_slow good_fast
flat_expect_budget_absent = 1 FAIL budgets: .*No such file
flat_reports_pin_early = good_slow pin_early_fast
flat_expect_pin_early = 1 FAIL clock pin u_desc FF: early 35.20
flat_reports_hold = good_slow hold_fast
flat_expect_hold = 1 FAIL hold FF: worst -3.20
flat_reports_setup = setup_slow good_fast
flat_expect_setup = 1 FAIL setup SS: worst -12.60
flat_reports_falling_edge = falling_edge_slow good_fast
flat_expect_falling_edge = 1 FAIL clock pins clk SS: .*12 falling-edge
flat_reports_missing_report = good_slow absent_fast
flat_expect_missing_report = 1 FAIL report FF: .*no such report
flat_reports_swapped_corners = good_fast good_slow
flat_expect_swapped_corners = 1 FAIL report SS: .*a fast report given as the slow one

.PHONY: test-flat-timing
test-flat-timing:
	@mkdir -p $(FLAT_TEST_DIR); missed=0; \
	$(foreach test,$(FLAT_TESTS),\
	  $(FLAT_CHECK) --budgets $(or $(flat_budgets_$(test)),$(FLAT_BUDGETS)) \
	    --slow $(FLAT_CASES)_$(word 1,$(flat_reports_$(test))).rpt --fast $(FLAT_CASES)_$(word 2,$(flat_reports_$(test))).rpt \
	    > $(FLAT_TEST_DIR)/$(test).rpt; status=$$?; \
	  if test $$status -eq $(word 1,$(flat_expect_$(test))) && grep -q -- '$(wordlist 2,99,$(flat_expect_$(test)))' $(FLAT_TEST_DIR)/$(test).rpt; \
	  then echo "$(test): as expected (exit $$status): $$(grep -m1 -- '$(wordlist 2,99,$(flat_expect_$(test)))' $(FLAT_TEST_DIR)/$(test).rpt)"; \
	  else cat $(FLAT_TEST_DIR)/$(test).rpt; \
	    echo "$(test): MISS, exit $$status, wanted $(word 1,$(flat_expect_$(test))) and '$(wordlist 2,99,$(flat_expect_$(test)))'"; \
	    missed=$$((missed + 1)); fi;) \
	echo "test-flat-timing: $$missed missed"; \
	test $$missed -eq 0

# A timing run given the descriptor partition's SPEF in place of the top's must fail the check. Such a file still
# annotates many drivers whose names it happens to share, so only its unmatched names show the fault.
.PHONY: test-flat-timing-run
test-flat-timing-run: flat-inputs
	mkdir -p $(FLAT_TEST_DIR)
	$(FLAT_ENV) FLAT_STEP=timing FLAT_CORNER=slow TOP_SPEF=$(BUILD)/rxu_desc/rxu_desc.spef FLAT_REPORT=$(FLAT_TEST_DIR)/wrong_spef_slow.rpt \
	  $(PNR_RUN) -log $(FLAT_TEST_DIR)/wrong_spef_slow.log scripts/flat_timing.tcl > /dev/null || { tail -20 $(FLAT_TEST_DIR)/wrong_spef_slow.log; exit 1; }
	$(FLAT_CHECK) --budgets $(FLAT_BUDGETS) --slow $(FLAT_TEST_DIR)/wrong_spef_slow.rpt --fast $(FLAT_CASES)_good_fast.rpt \
	  > $(FLAT_TEST_DIR)/wrong_spef.rpt; status=$$?; \
	  if test $$status -eq 1 && grep -q '^FAIL spef rxu_top SS:' $(FLAT_TEST_DIR)/wrong_spef.rpt; \
	  then echo "wrong_spef: as expected (exit $$status): $$(grep -m1 '^FAIL spef rxu_top' $(FLAT_TEST_DIR)/wrong_spef.rpt)"; \
	  else cat $(FLAT_TEST_DIR)/wrong_spef.rpt; echo "wrong_spef: MISS, exit $$status"; exit 1; fi

# The excerpt of the flat check and of each boundary group's worst paths in runs/flat_timing.txt
.PHONY: flat-timing-excerpt
flat-timing-excerpt:
	@for file in $(FLAT_DIR)/flat_check.rpt $(FLAT_DIR)/flat_paths_slow.rpt $(FLAT_DIR)/flat_paths_fast.rpt; do \
	  test -s $$file || { echo "flat-timing-excerpt: no $$file"; exit 1; }; done
	{ echo "Flat timing, an excerpt written by make flat-timing-excerpt (mk/flat.mk) from $(FLAT_DIR); do not edit."; \
	  echo "Excerpt written at commit $$(git rev-parse --short HEAD); reports written $$(date -u -r $(FLAT_DIR)/flat_check.rpt '+%Y-%m-%d %H:%M UTC')."; \
	  echo; echo "Flat check (scripts/flat_timing.py)"; grep -v '^PASS spef' $(FLAT_DIR)/flat_check.rpt; \
	  for corner in slow fast; do echo; echo "Worst path of each boundary group, $$corner corner (scripts/flat_reports.tcl)"; \
	    sed -n '/^\[groups\]/,/^\[/p' $(FLAT_DIR)/flat_paths_$$corner.rpt | grep -v '^\['; done; } > runs/flat_timing.txt
	@wc -l runs/flat_timing.txt
