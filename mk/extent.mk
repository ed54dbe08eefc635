# Extent of every level's GDS against its outline, and the check's failure on bad inputs

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_EXTENT_DIR = $(BUILD)/gds_extent

.PHONY: gds-extent test-gds-extent
gds-extent:
	mkdir -p $(GDS_EXTENT_DIR)
	@failed=0; for level in $(LEVELS); do \
	  $(KLAYOUT_PYTHON) scripts/check_gds_extent.py --gds $(BUILD)/$$level/final.gds --cell $$level \
	    --def $(BUILD)/$$level/final.def > $(GDS_EXTENT_DIR)/$$level.rpt 2>&1 || failed=1; \
	  cat $(GDS_EXTENT_DIR)/$$level.rpt; done; test $$failed -eq 0

# Each case gives the expected exit status and a line that its report must hold
GDS_EXTENT_CASES = tests/cases/gds_extent
GDS_EXTENT_TEST_DIR = $(GDS_EXTENT_DIR)/tests

test-gds-extent:
	rm -rf $(GDS_EXTENT_TEST_DIR)
	mkdir -p $(GDS_EXTENT_TEST_DIR)
	$(KLAYOUT_PYTHON) tests/cases/gds_extent_cases.py $(GDS_EXTENT_TEST_DIR)
	@missed=0; \
	run_case() { expected=$$1; pattern=$$2; name=$$3; shift 3; \
	  $(KLAYOUT_PYTHON) scripts/check_gds_extent.py --cell extent_case "$$@" > $(GDS_EXTENT_TEST_DIR)/$$name.rpt 2>&1; status=$$?; \
	  if test $$status -eq $$expected && grep -q -- "$$pattern" $(GDS_EXTENT_TEST_DIR)/$$name.rpt; \
	  then echo "$$name: as expected (exit $$status): $$(grep -m1 -- "$$pattern" $(GDS_EXTENT_TEST_DIR)/$$name.rpt)"; \
	  else cat $(GDS_EXTENT_TEST_DIR)/$$name.rpt; echo "$$name: MISS, exit $$status, wanted $$expected"; missed=$$((missed + 1)); fi; }; \
	run_case 0 'PASS extent_case north' good_def --gds $(GDS_EXTENT_TEST_DIR)/good.gds --def $(GDS_EXTENT_CASES).def; \
	run_case 0 'PASS extent_case north' good_lef --gds $(GDS_EXTENT_TEST_DIR)/good.gds --lef $(GDS_EXTENT_CASES).lef; \
	run_case 1 'FAIL extent_case north edge, um past it by layer: 20/0 0.0090' past_north \
	  --gds $(GDS_EXTENT_TEST_DIR)/past_north.gds --def $(GDS_EXTENT_CASES).def; \
	run_case 1 'FAIL extent_case north edge' past_north_lef --gds $(GDS_EXTENT_TEST_DIR)/past_north.gds --lef $(GDS_EXTENT_CASES).lef; \
	run_case 2 'FAIL could not judge: no GDS' no_gds --gds $(GDS_EXTENT_TEST_DIR)/none.gds --def $(GDS_EXTENT_CASES).def; \
	run_case 2 'FAIL could not judge: .*no rectangular DIEAREA' no_diearea \
	  --gds $(GDS_EXTENT_TEST_DIR)/good.gds --def $(GDS_EXTENT_CASES)_no_diearea.def; \
	echo "test-gds-extent: $$missed missed"; test $$missed -eq 0
