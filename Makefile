# Clarion-FEC build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 12
BUILD := build

.PHONY: all model cases bench bench-channel bench-chip mutants mutants-channel mutants-chip early early-channel early-chip unit ci ci-sim ci-flow signoff clean

all: bench

# Reference model and generated cases
model:
	$(PYTHON) -m model.selftest

cases:
	$(PYTHON) -m model.make_cases --out tests/cases

# Testbench through the sign-off command, each level in its own folder
bench: bench-channel bench-chip

bench-channel:
	$(SIGNOFF) run signoff/fec_channel.toml --only lock,design,bench --out $(BUILD)/signoff/fec_channel.bench

bench-chip:
	$(SIGNOFF) run signoff/clarion_fec.toml --only lock,design,bench --out $(BUILD)/signoff/clarion_fec.bench

# Testbench with coverage and mutants, as CI runs it
mutants: mutants-channel mutants-chip

mutants-channel:
	$(SIGNOFF) run signoff/fec_channel.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/fec_channel.mutants

mutants-chip:
	$(SIGNOFF) run signoff/clarion_fec.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/clarion_fec.mutants

# Include the flow first, because the views and checks read its result folders
include flow/flow.mk
include flow/density.mk
include flow/views.mk
include tests/checks.mk
include tests/timing/timing.mk
include tests/scan/scan.mk
include tests/power/ir.mk
include tests/buses/buses.mk
include tests/power/idle.mk
include tests/layout/top_layer.mk

# Constraints and taps before routing: the placed partition and the synthesized chip
CHANNEL_PLACED := build/flow/fec_channel/results/ihp-sg13g2/fec_channel/base/3_place.odb
CHIP_SYNTH := build/flow/clarion_fec/results/ihp-sg13g2/clarion_fec/base/1_2_yosys.v

early: early-channel early-chip

early-channel:
	$(SIGNOFF) run signoff/fec_channel.toml --early $(CHANNEL_PLACED) --out $(BUILD)/signoff/fec_channel.early

CHANNEL_PLACED_VIEWS := build/flow/fec_channel/results/ihp-sg13g2/fec_channel/base

early-chip:
	$(SIGNOFF) run signoff/clarion_fec.toml --early $(CHIP_SYNTH) --out $(BUILD)/signoff/clarion_fec.early \
	  -D channel_layout=$(CHANNEL_PLACED_VIEWS) -D channel_views=$(CHANNEL_PLACED_VIEWS)

# Unit testbenches of the channel, decoder and chip units
unit:
	bash tests/unit/run_fano.sh
	bash tests/unit/run_backend.sh
	bash tests/unit/run_rs.sh
	bash tests/unit/run_chip.sh

# Continuous integration
# The simulations and the flow share no files, so they run side by side.
ci:
	$(MAKE) -j2 ci-sim ci-flow

# The flow runs one make job at a time, since the flow's own makefile is not written for parallel jobs.
ci-sim:
	$(MAKE) -j1 model
	$(MAKE) -j2 mutants
	$(MAKE) -j1 unit
	$(MAKE) -j1 xcheck

ci-flow:
	$(MAKE) -j1 channel-place
	$(MAKE) -j1 chip-synth
	$(MAKE) -j2 early
	$(MAKE) -j1 check-floorplan CHECK_LEVELS=fec_channel

# Build and sign off every level, then run the project checks
# The sign-off runs ahead of a level's last ECO round check only parasitics, slack and electrical
# rules, which is what the next round reads, and the run after the last round is the level's verdict.
# The partition takes a second round against the parasitics of its first ECO layout, and the chip two
# more rounds, each against the sign-off run of the one before and skipping what an earlier round put
# in. A level whose last run misses leaves a mark, so that the checks still run on both levels before
# make fails. Only the last round streams the chip's layout, since the runs before it read the database
# alone. RECORD=1 makes each verdict run write its figures to runs/signoff.csv, for a release run
# after a change that moved them.
RECORD ?=
SIGNOFF_RECORD := $(if $(filter 1,$(RECORD)),--record)

signoff:
	rm -f $(BUILD)/signoff/*.missed
	$(MAKE) channel-place channel-gds
	$(SIGNOFF) run signoff/fec_channel.toml -j $(SIGNOFF_CORES) -D layout=base --only parasitics,slack,electrical \
	  --out $(BUILD)/signoff/fec_channel.full; true
	$(MAKE) channel-eco
	$(SIGNOFF) run signoff/fec_channel.toml -j $(SIGNOFF_CORES) --only parasitics,slack,electrical --out $(BUILD)/signoff/fec_channel.eco; true
	$(MAKE) channel-eco-again channel-routed-views
	$(SIGNOFF) run signoff/fec_channel.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/fec_channel \
	  || touch $(BUILD)/signoff/fec_channel.missed
	$(MAKE) chip-place chip-final
	$(SIGNOFF) run signoff/clarion_fec.toml -j $(SIGNOFF_CORES) -D layout=base --only parasitics,slack,clocks,electrical \
	  --out $(BUILD)/signoff/clarion_fec.full; true
	$(MAKE) chip-eco CHIP_ECO_GDS=0
	$(SIGNOFF) run signoff/clarion_fec.toml -j $(SIGNOFF_CORES) --only parasitics,slack,clocks,electrical \
	  --out $(BUILD)/signoff/clarion_fec; true
	$(MAKE) chip-eco-again CHIP_ECO_GDS=0
	$(SIGNOFF) run signoff/clarion_fec.toml -j $(SIGNOFF_CORES) --only parasitics,slack,clocks,electrical \
	  --out $(BUILD)/signoff/clarion_fec; true
	$(MAKE) chip-eco-again
	$(SIGNOFF) run signoff/clarion_fec.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/clarion_fec \
	  || touch $(BUILD)/signoff/clarion_fec.missed
	$(MAKE) -k xcheck scan-check scan-check-chip check-bonding flat-timing buses ir-levels idle-power top-layer bonding-gds views
	@for level in fec_channel clarion_fec; do \
	  if [ -e $(BUILD)/signoff/$$level.missed ]; then echo "signoff: $$level did not pass"; exit 1; fi; \
	done

clean:
	rm -rf $(BUILD)/*

# ECO 1, erasure ahead of the span
# The frozen release's sources stay as they are. The ECO's patches apply in name order to a copy of
# them under the build folder, and the ECO's checks and flow read that copy.
ECO_PATCHES := $(sort $(wildcard eco/erase_ahead/*.patch))
ECO_SOURCE := $(BUILD)/eco/src

.PHONY: eco-sources eco-study
eco-sources:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-sources: applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done

# The study of the reference model, 1.0 against the ECO on the same streams
eco-study: eco-sources
	cd $(ECO_SOURCE) && $(PYTHON) -m model.study_erase_ahead --jobs 6

# The ECO's unit testbench of the path window, which compares every other pin with release 1.0's RTL
.PHONY: unit-eco
unit-eco: eco-sources
	PATH_WINDOW_REFERENCE=$(CURDIR)/rtl bash $(ECO_SOURCE)/tests/unit/run_path_window.sh $(CURDIR)/$(ECO_SOURCE)/rtl
