# Reference model targets

PYTHON ?= python3
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

.PHONY: model cases

# Run the self-test
model:
	cd $(ROOT) && $(PYTHON) -m model.selftest

# Rebuild the unit test cases
cases:
	cd $(ROOT) && $(PYTHON) -m model.make_cases --out tests/cases
