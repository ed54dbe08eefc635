# Static leakage of the decap fill at the typical corner, and each level's from its final DEF

DECAP_DIR = $(BUILD)/decap
DECAP_LEAKAGE = $(PYTHON) scripts/decap_leakage.py
DECAP_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/asap7
DECAP_REPORTS = $(foreach level,$(LEVELS),$(DECAP_DIR)/$(level).rpt)

# The final DEFs are looked for, not made, since no rule writes them by name, so no layout starts from here.
.PHONY: decap-report decap-cells test-decap-report
decap-report: $(DECAP_REPORTS)
	@for level in $(LEVELS); do \
	  echo "$$level: $$(grep -E '^(decap cells|decap leakage|decap share of fill area):' $(DECAP_DIR)/$$level.rpt | paste -sd ',')"; \
	done

$(DECAP_REPORTS): $(DECAP_DIR)/%.rpt: $(BUILD)/%/final.def scripts/decap_leakage.py
	mkdir -p $(@D)
	$(DECAP_LEAKAGE) --def $< --output $@.tmp
	mv $@.tmp $@

decap-cells: $(DECAP_DIR)/cells.rpt
	@cat $<

$(DECAP_DIR)/cells.rpt: scripts/decap_leakage.py
	mkdir -p $(@D)
	$(DECAP_LEAKAGE) --output $@.tmp
	mv $@.tmp $@

# Each case gives the expected exit status and a line that its report must hold. The broken kits are links into
# the real one, made here, since no kit file may be copied into the tests.
DECAP_CASES = tests/cases/decap_leakage
DECAP_TEST_DIR = $(abspath $(DECAP_DIR))/tests

test-decap-report:
	rm -rf $(DECAP_TEST_DIR)
	mkdir -p $(DECAP_TEST_DIR)/no_netlist/models $(DECAP_TEST_DIR)/bad_models/models/ngspice $(DECAP_TEST_DIR)/bad_models/models/osdi
	ln -s $(DECAP_KIT)/models/ngspice $(DECAP_KIT)/models/osdi $(DECAP_TEST_DIR)/no_netlist/models/
	ln -s $(abspath $(DECAP_CASES))/bad_models.pm $(DECAP_TEST_DIR)/bad_models/models/ngspice/7nm_TT.pm
	ln -s $(DECAP_KIT)/models/osdi/bsimcmg.osdi $(DECAP_TEST_DIR)/bad_models/models/osdi/
	ln -s $(DECAP_KIT)/netlist $(DECAP_TEST_DIR)/bad_models/
	@missed=0; \
	run_case() { expected=$$1; pattern=$$2; name=$$3; shift 3; \
	  $(DECAP_LEAKAGE) "$$@" > $(DECAP_TEST_DIR)/$$name.rpt 2>&1; status=$$?; \
	  if test $$status -eq $$expected && grep -q -- "$$pattern" $(DECAP_TEST_DIR)/$$name.rpt; \
	  then echo "$$name: as expected (exit $$status): $$(grep -m1 -- "$$pattern" $(DECAP_TEST_DIR)/$$name.rpt)"; \
	  else cat $(DECAP_TEST_DIR)/$$name.rpt; echo "$$name: MISS, exit $$status, wanted $$expected"; missed=$$((missed + 1)); fi; }; \
	run_case 0 '^DECAPx1_ASAP7_75t_R .* 2\.348 ' cells --kit $(DECAP_KIT); \
	run_case 0 'decap share of fill area: 82.8 %' counts --kit $(DECAP_KIT) --counts $(DECAP_CASES)/good.counts; \
	run_case 0 'decap share of fill area: 84.2 %' def --kit $(DECAP_KIT) --def $(DECAP_CASES)/level.def; \
	run_case 1 'cannot run: no models file' no_kit --kit $(DECAP_TEST_DIR)/no_kit --counts $(DECAP_CASES)/good.counts; \
	run_case 1 'cannot run: no netlist' no_netlist --kit $(DECAP_TEST_DIR)/no_netlist --counts $(DECAP_CASES)/good.counts; \
	run_case 1 'cannot run: DECAPx10_ASAP7_75t_R: ngspice failed' bad_models --kit $(DECAP_TEST_DIR)/bad_models \
	  --counts $(DECAP_CASES)/good.counts; \
	run_case 1 'cannot run: .*unparsed line DECAPx1_ASAP7_75t_L one' unparsed --counts $(DECAP_CASES)/unparsed.counts; \
	run_case 1 'cannot run: DECAPx3_ASAP7_75t_R is not in the kit' unknown_cell --counts $(DECAP_CASES)/unknown_cell.counts; \
	run_case 1 'cannot run: .*COMPONENTS declares 4, 3 read' components_short --def $(DECAP_CASES)/components_short.def; \
	run_case 1 'cannot run: .*no FILLER or DECAP cell' no_fill --def $(DECAP_CASES)/no_fill.def; \
	run_case 1 'cannot run: no DEF' no_def --def $(DECAP_TEST_DIR)/none.def; \
	run_case 1 'cannot run: DECAPx1_ASAP7_75t_R is in 0 Liberty files' no_liberty --reference DECAPx1_ASAP7_75t_R; \
	echo "test-decap-report: $$missed missed"; test $$missed -eq 0
