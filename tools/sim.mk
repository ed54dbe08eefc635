# Testbench runs in Poppy, the team's four-state simulator

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD ?= $(SIM_ROOT)/build/tb/poppy
SIM_RTL ?= rtl/rxu_pkg.sv $(filter-out rtl/rxu_pkg.sv,$(patsubst $(SIM_ROOT)/%,%,$(wildcard $(SIM_ROOT)/rtl/*.sv))) \
  $(patsubst $(SIM_ROOT)/%,%,$(wildcard $(SIM_ROOT)/tb/models/*.v))
SIM_PERIOD ?= 0.889
SIM_SEED ?= 1
SIM_CHECKS ?= tests/cases/bench_checks.txt
POPPY ?= poppy

.PHONY: sim-bench sim-bench-16 test-bench-checks

# files.f for Poppy: the RTL, the models and the bench's own list, from the project root
define sim_files
	mkdir -p $(1)
	printf "%s\n" $(SIM_RTL) > $(1)/files.f
	cat $(SIM_ROOT)/tb/files.f >> $(1)/files.f
endef

# Each line of a runs file is one run, judged by its last line. A runs file that is missing or holds no run fails.
define sim_runs
	@cd $(SIM_ROOT) && test -s $(3) || { echo "FAIL  no runs in $(3)"; exit 1; }; \
	failed=0; runs=0; all_start=$$(date +%s.%N); \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  runs=$$((runs + 1)); \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  log=$(1)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(1)/files.f --timescale 1ns/1ps $(2) --top rxu_tb --seed $(SIM_SEED) \
	    $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(tail -n 1 $$log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "pass  %-20s %6.2f s\n" $$name $$seconds; \
	  else \
	    printf "FAIL  %-20s %6.2f s  %s\n" $$name $$seconds "$$(grep -m 1 'BENCH FAIL' $$log || tail -n 1 $$log)"; failed=1; \
	  fi; \
	done < $(3); \
	[ $$runs -gt 0 ] || { echo "FAIL  no runs in $(3)"; exit 1; }; \
	printf "%d runs in %.1f s\n" $$runs $$(echo "$$(date +%s.%N) - $$all_start" | bc); \
	exit $$failed
endef

sim-bench:
	$(call sim_files,$(SIM_BUILD))
	$(call sim_runs,$(SIM_BUILD),,tb/runs.txt)

sim-bench-16:
	$(call sim_files,$(SIM_BUILD)-16)
	@printf "+test=conflict\n+test=drops\n+test=rates +part=illegal\n+test=rates +part=backlog\n+test=rates +part=stride1\n+test=rates +part=cmsg\n+test=rates +part=spacing\n" \
	  > $(SIM_BUILD)-16/runs.txt
	$(call sim_runs,$(SIM_BUILD)-16,+define+RXU_IN_FLIGHT=16,$(SIM_BUILD)-16/runs.txt)

# The bench's own checks on bad expectations. Each line of SIM_CHECKS is a run's plusargs, a '|' and a text that
# one of its BENCH FAIL lines must hold; the target fails if such a run passes or fails for another reason.
test-bench-checks:
	$(call sim_files,$(SIM_BUILD)-checks)
	@cd $(SIM_ROOT) && test -s $(SIM_CHECKS) || { echo "FAIL  no cases in $(SIM_CHECKS)"; exit 1; }; \
	failed=0; cases=0; \
	while IFS='|' read -r args expected; do \
	  args=$$(echo $$args); expected=$$(echo $$expected); \
	  case "$$args" in ''|'#'*) continue;; esac; \
	  cases=$$((cases + 1)); \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g; s/=/-/g'); \
	  log=$(SIM_BUILD)-checks/$$name.log; \
	  $(POPPY) sim -f $(SIM_BUILD)-checks/files.f --timescale 1ns/1ps --top rxu_tb --seed $(SIM_SEED) \
	    $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  if [ -z "$$expected" ]; then \
	    printf "FAIL  %s: no expected text\n" "$$args"; failed=1; \
	  elif tail -n 1 $$log | grep -q "^BENCH FAIL" && grep "BENCH FAIL" $$log | grep -qF -- "$$expected"; then \
	    printf "pass  %-45s failed as expected: %s\n" "$$args" "$$expected"; \
	  else \
	    printf "FAIL  %-45s did not fail with '%s': %s\n" "$$args" "$$expected" "$$(tail -n 1 $$log)"; failed=1; \
	  fi; \
	done < $(SIM_CHECKS); \
	[ $$cases -gt 0 ] || { echo "FAIL  no cases in $(SIM_CHECKS)"; exit 1; }; \
	exit $$failed
