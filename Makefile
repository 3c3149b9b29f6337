# Clarion-FEC build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build

.PHONY: all model cases lint bench bench-channel bench-chip early ci check-floorplan signoff clean

all: bench

# Reference model and generated cases
model:
	$(PYTHON) -m model.selftest

cases:
	$(PYTHON) -m model.make_cases --out tests/cases

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module clarion_fec \
	  $(shell $(PYTHON) flow/design_files.py designs/clarion_fec.json) \
	  $(shell $(PYTHON) flow/design_files.py designs/clarion_fec.json --models)

# Testbench through the sign-off command, each level in its own folder
bench: bench-channel bench-chip

bench-channel:
	$(SIGNOFF) run signoff/fec_channel.toml --only lock,design,bench --out $(BUILD)/signoff/fec_channel.bench

bench-chip:
	$(SIGNOFF) run signoff/clarion_fec.toml --only lock,design,bench --out $(BUILD)/signoff/clarion_fec.bench

include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
