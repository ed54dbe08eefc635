# Continuous integration: the README's test command
# Each step is a make target of its own; the runner logs each one under build/ci and ends with a count.

CI_STEPS = design-json-check model-test reset-sim test-reset-sim bench-16 sim-bench test-bench-checks signoff-bench signoff-mutants \
  place-rxu_lane test-flow test-spare-check scan-shift-rxu_lane test-scan-shift-rxu_lane test-scan-cover equiv-rxu_lane equiv-fault-rxu_lane \
  synth-rxu_desc synth-rxu_top early-rxu_lane early-rxu_desc early-rxu_top test-check-targets test-flat-timing \
  test-clock-budgets test-handoff test-gds-extent test-decap-report

.PHONY: ci
ci:
	$(PYTHON) scripts/run_steps.py $(CI_STEPS)
