# Hold-buffer, SLVT, cell-count and M6 corridor targets

CHECK_TARGETS = BUILD=$(BUILD) $(PYTHON) scripts/check_targets.py
TARGETS_DIR = $(BUILD)/targets
TARGET_CASES = tests/cases

# every level, then the corridors over each partition
# A level without a final DEF fails the hold target rather than being skipped.
.PHONY: check-targets
check-targets:
	@mkdir -p $(TARGETS_DIR); failed=0; \
	for level in $(LEVELS); do \
	  for target in hold slvt cells; do \
	    $(CHECK_TARGETS) $$target --level $$level || failed=$$((failed + 1)); \
	  done; \
	done; \
	for level in $(PARTITIONS); do \
	  $(CHECK_TARGETS) m6 --level $$level || failed=$$((failed + 1)); \
	done; \
	echo "check-targets: $$failed failed or could not run"; \
	test $$failed -eq 0

# bad inputs
# Each case must fail the check, not crash it, and the report must name the planted fault. The clean corridor
# case and the top's count at its bound must pass, so the others fail on their own fault. A cell report without
# its cells line must end the check as unable to run (exit 2).
TARGET_TESTS = hold slvt_def slvt_netlist cells cells_top_at cells_top_over cells_unread m6_good m6_wire m6_supply m6_share m6_pin m6_abstract

test_args_hold = hold --level rxu_lane --def $(TARGET_CASES)/targets_hold_bad.def
test_expect_hold = 1 hold: FAIL.*2 hold buffers

test_args_slvt_def = slvt --level rxu_lane --def $(TARGET_CASES)/targets_slvt_bad.def
test_expect_slvt_def = 1 slvt: FAIL.*3 of 6 cells

test_args_slvt_netlist = slvt --level rxu_lane --netlist $(TARGET_CASES)/targets_slvt_bad.v
test_expect_slvt_netlist = 1 slvt: FAIL.*3 of 8 cells

test_args_cells = cells --level rxu_lane --cells $(TARGET_CASES)/targets_cells_bad.cells
test_expect_cells = 1 cells: FAIL.*33001

# The top's count at its bound passes and one cell more fails, so the bound is 1.1 times the planned size.
test_args_cells_top_at = cells --level rxu_top --cells $(TARGET_CASES)/targets_cells_top_at.cells
test_expect_cells_top_at = 0 cells: PASS.*19690 synthesized cells against a planned size of 17900

test_args_cells_top_over = cells --level rxu_top --cells $(TARGET_CASES)/targets_cells_top_over.cells
test_expect_cells_top_over = 1 cells: FAIL.*19691 synthesized cells against a planned size of 17900

test_args_cells_unread = cells --level rxu_top --cells $(TARGET_CASES)/targets_cells_unread.cells
test_expect_cells_unread = 2 could not run.*no cells line

test_args_m6_good = m6 --level rxu_lane --def $(TARGET_CASES)/targets_m6_good.def --lef $(TARGET_CASES)/targets_m6_good.lef
test_expect_m6_good = 0 m6: PASS.*120 of 360

test_args_m6_wire = m6 --level rxu_lane --def $(TARGET_CASES)/targets_m6_wire.def --lef $(TARGET_CASES)/targets_m6_good.lef
test_expect_m6_wire = 1 m6: FAIL.*signal clk

test_args_m6_supply = m6 --level rxu_lane --def $(TARGET_CASES)/targets_m6_supply.def --lef $(TARGET_CASES)/targets_m6_good.lef
test_expect_m6_supply = 1 m6: FAIL.*supply VDD

test_args_m6_share = m6 --level rxu_lane --def $(TARGET_CASES)/targets_m6_share.def --lef $(TARGET_CASES)/targets_m6_good.lef
test_expect_m6_share = 1 m6: FAIL.*118 of 360

test_args_m6_pin = m6 --level rxu_lane --def $(TARGET_CASES)/targets_m6_pin.def --lef $(TARGET_CASES)/targets_m6_good.lef
test_expect_m6_pin = 1 m6: FAIL.*pin clk

test_args_m6_abstract = m6 --level rxu_lane --def $(TARGET_CASES)/targets_m6_good.def --lef $(TARGET_CASES)/targets_m6_obs.lef
test_expect_m6_abstract = 1 m6: FAIL.*abstract obstruction

.PHONY: test-check-targets
test-check-targets:
	@mkdir -p $(TARGETS_DIR)/tests; missed=0; \
	$(foreach test,$(TARGET_TESTS),\
	  $(CHECK_TARGETS) $(test_args_$(test)) > $(TARGETS_DIR)/tests/$(test).rpt; status=$$?; \
	  cat $(TARGETS_DIR)/tests/$(test).rpt; \
	  if test $$status -eq $(word 1,$(test_expect_$(test))) && grep -q '$(wordlist 2,99,$(test_expect_$(test)))' $(TARGETS_DIR)/tests/$(test).rpt; \
	  then echo "$(test): as expected (exit $$status)"; \
	  else echo "$(test): MISS, exit $$status, wanted $(word 1,$(test_expect_$(test))) and '$(wordlist 2,99,$(test_expect_$(test)))'"; missed=$$((missed + 1)); fi;) \
	echo "test-check-targets: $$missed missed"; \
	test $$missed -eq 0
