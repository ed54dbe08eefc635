# Equivalence of the placed lane netlist with its RTL, by eqcheck

EQCHECK ?= eqcheck
EQCHECK_LEVELS := rxu_lane
EQCHECK_WALL ?= 900
EQCHECK_THREADS ?= 4
EQCHECK_STAGE ?= 5_3_place
EQCHECK_SCAN_PORTS := scan_out
EQCHECK_FAULT := AND2x2_ASAP7_75t_R=OR2x2_ASAP7_75t_R

# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real
# folder under build/, with its inputs one folder below.
EQCHECK_ROOT = $(abspath $(realpath $(BUILD)))/eqcheck
eqcheck_settings = $(shell $(PYTHON) -B -c "import sys; sys.path.insert(0, 'flow'); import settings; print(settings.load('$(1)')['$(2)'])")

# inputs of one job: level, folder, fault
define eqcheck_inputs
	rm -rf $(2)
	mkdir -p $(2)/in
	EQ_DATABASE=$(BUILD)/$(1)/$(EQCHECK_STAGE).odb EQ_NETLIST=$(2)/in/placed.v \
	  EQ_PHYSICAL_CELLS="$(call eqcheck_settings,$(1),TAP_CELL)" \
	  $(PNR_RUN) -log $(2)/netlist.log tools/eqcheck/netlist.tcl
	$(PYTHON) tools/eqcheck/drop_ports.py $(2)/in/placed.v $(2)/in/net.v $(addprefix --port ,$(EQCHECK_SCAN_PORTS)) $(if $(3),--fault $(3))
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(call eqcheck_settings,$(1),SLOW_LIBS) $(call eqcheck_settings,$(1),MACRO_LIBS)) \
	  $(addprefix --remove-port ,$(EQCHECK_SCAN_PORTS)) -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(RTL_FILES) > $(2)/ref.log 2>&1
	cp -r $(BUILD)/$(1)/1_synth.stages $(2)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(call eqcheck_settings,$(1),SLOW_LIBS) $(call eqcheck_settings,$(1),MACRO_LIBS),'$(lib)',)|; s|,\]|]|" \
	  -e "s|@THREADS@|$(EQCHECK_THREADS)|; s|@WALL@|$(EQCHECK_WALL)|" tools/eqcheck/$(1).yaml.in > $(2)/job.yaml
endef

# Only exit 0 is a proof. A time-out, no answer (2) or a refused input fails like a difference.
.PHONY: $(addprefix equiv-,$(EQCHECK_LEVELS))
$(addprefix equiv-,$(EQCHECK_LEVELS)): equiv-%: $(BUILD)/%/$(EQCHECK_STAGE).odb $(BUILD)/%/1_synth.v
	$(call eqcheck_inputs,$*,$(EQCHECK_ROOT)/$*,)
	cd $(EQCHECK_ROOT)/$* && timeout $$(( $(EQCHECK_WALL) + 120 )) $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -n 3 run.log; echo "eqcheck $*: exit $$status"; test $$status -eq 0

# The same job on a copy with one gate swapped must end in a difference (exit 1).
.PHONY: $(addprefix equiv-fault-,$(EQCHECK_LEVELS))
$(addprefix equiv-fault-,$(EQCHECK_LEVELS)): equiv-fault-%: $(BUILD)/%/$(EQCHECK_STAGE).odb $(BUILD)/%/1_synth.v
	$(call eqcheck_inputs,$*,$(EQCHECK_ROOT)/$*_fault,$(EQCHECK_FAULT))
	cd $(EQCHECK_ROOT)/$*_fault && timeout $$(( $(EQCHECK_WALL) + 120 )) $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -n 3 run.log; echo "eqcheck $* with $(EQCHECK_FAULT): exit $$status"; test $$status -eq 1
