# Testbench runs in Poppy, the team's four-state simulator

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD ?= $(SIM_ROOT)/build/tb/poppy
SIM_RTL ?= rtl/rxu_pkg.sv $(filter-out rtl/rxu_pkg.sv,$(patsubst $(SIM_ROOT)/%,%,$(wildcard $(SIM_ROOT)/rtl/*.sv))) \
  $(patsubst $(SIM_ROOT)/%,%,$(wildcard $(SIM_ROOT)/tb/models/*.v))
SIM_PERIOD ?= 0.889
SIM_SEED ?= 1
POPPY ?= poppy

.PHONY: sim-bench sim-bench-16

# files.f for Poppy: the RTL, the models and the bench's own list, from the project root
define sim_files
	mkdir -p $(1)
	printf "%s\n" $(SIM_RTL) > $(1)/files.f
	cat $(SIM_ROOT)/tb/files.f >> $(1)/files.f
endef

define sim_runs
	@cd $(SIM_ROOT) && failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  log=$(1)/$$name.log; \
	  $(POPPY) sim -f $(1)/files.f --timescale 1ns/1ps $(2) --top rxu_tb --seed $(SIM_SEED) \
	    $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	  last=$$(tail -n 1 $$log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "pass  %s\n" $$name; \
	  else \
	    printf "FAIL  %s  %s\n" $$name "$$(grep -m 1 'BENCH FAIL' $$log)"; failed=1; \
	  fi; \
	done < $(3); \
	exit $$failed
endef

sim-bench:
	$(call sim_files,$(SIM_BUILD))
	$(call sim_runs,$(SIM_BUILD),,tb/runs.txt)

sim-bench-16:
	$(call sim_files,$(SIM_BUILD)-16)
	@echo "+test=conflict" > $(SIM_BUILD)-16/runs.txt
	$(call sim_runs,$(SIM_BUILD)-16,+define+RXU_IN_FLIGHT=16,$(SIM_BUILD)-16/runs.txt)
