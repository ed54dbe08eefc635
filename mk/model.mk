# Reference model and traffic cases

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(MODEL_PYTHON) $(MODEL_ROOT)/tests/cases/gen_cases.py --out $(MODEL_ROOT)/tests/cases

model-test:
	cd $(MODEL_ROOT) && $(MODEL_PYTHON) -m unittest discover -s model -p 'test_*.py'
