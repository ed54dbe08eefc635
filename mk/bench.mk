# Testbench runs in Verilator

BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_BUILD ?= $(BENCH_ROOT)/build/tb
BENCH_RTL ?= $(BENCH_ROOT)/rtl/rxu_pkg.sv $(filter-out $(BENCH_ROOT)/rtl/rxu_pkg.sv,$(wildcard $(BENCH_ROOT)/rtl/*.sv)) \
  $(wildcard $(BENCH_ROOT)/tb/models/*.v)
BENCH_FILES = $(BENCH_RTL) $(addprefix $(BENCH_ROOT)/,$(shell cat $(BENCH_ROOT)/tb/files.f))
BENCH_PERIOD ?= 0.889
BENCH_JOBS ?= 4
VERILATOR ?= verilator

.PHONY: bench bench-16

# Build into a folder, then run each line of a runs file from the project root. Verilator's own
# closing lines start with "- " and are left out when the last line is judged. A runs file that is missing or holds
# no run fails.
define bench_build
	mkdir -p $(1)
	$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_JOBS) --top-module rxu_tb \
	  -Mdir $(1) $(2) $(BENCH_FILES) > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
endef

define bench_runs
	@cd $(BENCH_ROOT) && test -s $(2) || { echo "FAIL  no runs in $(2)"; exit 1; }; \
	failed=0; runs=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  runs=$$((runs + 1)); \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  log=$(1)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(1)/Vrxu_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "pass  %-20s %6.2f s\n" $$name $$seconds; \
	  else \
	    printf "FAIL  %-20s %6.2f s  %s\n" $$name $$seconds "$$(grep -m 1 'BENCH FAIL' $$log)"; failed=1; \
	  fi; \
	  grep "^FIGURE" $$log || true; \
	done < $(2); \
	[ $$runs -gt 0 ] || { echo "FAIL  no runs in $(2)"; exit 1; }; \
	exit $$failed
endef

bench:
	$(call bench_build,$(BENCH_BUILD)/verilator,)
	$(call bench_runs,$(BENCH_BUILD)/verilator,tb/runs.txt)

# context exhaustion, allocation drops and sustained rates at the smallest IN_FLIGHT
bench-16:
	$(call bench_build,$(BENCH_BUILD)/verilator-16,+define+RXU_IN_FLIGHT=16)
	@printf "+test=conflict\n+test=drops\n+test=rates +part=illegal\n+test=rates +part=backlog\n+test=rates +part=stride1\n+test=rates +part=cmsg\n+test=rates +part=spacing\n" \
	  > $(BENCH_BUILD)/verilator-16/runs.txt
	$(call bench_runs,$(BENCH_BUILD)/verilator-16,$(BENCH_BUILD)/verilator-16/runs.txt)
