# Sign-off runs, early constraint checks and the design files

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
# SIGNOFF_ARGS=--release applies the release bars in the whole runs of every level
SIGNOFF_ARGS ?=
SIGNOFF_RUNS = $(BUILD)/signoff-runs

# design files
.PHONY: design-json design-json-check
design-json:
	$(PYTHON) scripts/gen_design_json.py

design-json-check:
	$(PYTHON) scripts/gen_design_json.py --check

# bench and mutants at the top
# Every run empties its own output folder, so each group of checks has one of its own.
.PHONY: signoff-bench signoff-mutants
signoff-bench: design-json-check
	$(SIGNOFF) run signoff/rxu_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_RUNS)/bench

signoff-mutants: design-json-check
	$(SIGNOFF) run signoff/rxu_top.toml -j $(SIGNOFF_CORES) --only mutants --out $(SIGNOFF_RUNS)/mutants

# early constraint checks
# CI places the lane, so its check reads the placed DEF. The other levels are judged on their synthesized netlists.
.PHONY: early early-rxu_lane early-rxu_desc early-rxu_top
early: early-rxu_lane early-rxu_desc early-rxu_top

early-rxu_lane: $(BUILD)/rxu_lane/5_3_place.odb
	$(SIGNOFF) run signoff/rxu_lane.toml -j $(SIGNOFF_CORES) --early $(BUILD)/rxu_lane/5_3_place.def --out $(SIGNOFF_RUNS)/early-rxu_lane

early-rxu_desc early-rxu_top: early-%: $(BUILD)/%/1_synth.v
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_RUNS)/early-$*

# whole runs, partitions first
.PHONY: signoff-rxu_lane signoff-rxu_desc signoff-rxu_top
signoff-rxu_lane signoff-rxu_desc: signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-rxu_top: signoff-rxu_lane signoff-rxu_desc
	$(SIGNOFF) run signoff/rxu_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# Equivalence checks of the placed netlists live with the tool's own make include under tools/.
include $(filter-out $(MAKEFILE_LIST),$(wildcard tools/*.mk))
