# Clarion-FEC build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 12
BUILD := build

.PHONY: signoff-1.0 release-layouts
.PHONY: all model cases bench bench-channel bench-chip mutants mutants-channel mutants-chip
.PHONY: mutants-eco mutants-channel-eco mutants-chip-eco early early-channel early-chip unit ci ci-mutants ci-units ci-proofs ci-flow
.PHONY: ci-mutants-chip ci-mutants-channel
.PHONY: ci-flow-quad signoff clean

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
# CI runs the configurations side by side, on three cores for each chip and two for each partition.
MUTANT_CORES ?= $(SIGNOFF_CORES)
mutants: mutants-channel mutants-chip

mutants-channel:
	$(SIGNOFF) run signoff/fec_channel.toml -j $(MUTANT_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/fec_channel.mutants

mutants-chip:
	$(SIGNOFF) run signoff/clarion_fec.toml -j $(MUTANT_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/clarion_fec.mutants

# The same on the ECO's patched sources, after make eco-sources
mutants-eco: mutants-channel-eco mutants-chip-eco

mutants-channel-eco:
	$(SIGNOFF) run signoff/fec_channel_eco.toml -j $(MUTANT_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/fec_channel_eco.mutants

mutants-chip-eco:
	$(SIGNOFF) run signoff/clarion_fec_eco.toml -j $(MUTANT_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/clarion_fec_eco.mutants

# Include the flow first, because the views and checks read its result folders
include flow/flow.mk
include flow/eco.mk
include flow/density.mk
include flow/views.mk
include tests/checks.mk
include tests/formal/formal.mk
include tests/timing/timing.mk
include tests/scan/scan.mk
include tests/power/ir.mk
include tests/buses/buses.mk
include tests/power/idle.mk
include tests/layout/top_layer.mk
include flow/quad.mk
include tests/quad_checks.mk
include flow/ahead_off.mk
include flow/spare.mk
include tests/eco2_checks.mk
include flow/release_2_1.mk
include flow/restart_alarm.mk
include flow/eco3.mk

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
# The patched sources and the derivative's sources are written once, ahead of the jobs that read them.
# The simulations, the proofs and the flows share no other files, so they run side by side. The mutant
# proofs take about 27 minutes of one core, most of it the ob_ready proof, so they start with the rest.
ci:
	$(MAKE) -j1 model eco-sources quad-sources ahead-off-sources restart-alarm-sources restart-alarm-quad-sources
	$(MAKE) -j6 ci-mutants ci-units ci-proofs ci-flow ci-flow-quad

# Mutant runs by level
# A chip configuration's run has about 1.5 times the work of a partition's and ends last on equal cores,
# so each chip configuration takes three cores and each partition two. ECO 3's two configurations of
# each level follow the other four, and the mutant runs yield to the mutant proofs, because with all
# six side by side the ob_ready proof beside them reached its time limit, and with four it took
# 2,295 of its 2,400 s.
ci-mutants: ci-mutants-chip ci-mutants-channel
CI_MUTANT_SIGNOFF := nice -n 10 $(SIGNOFF)

ci-mutants-chip:
	$(MAKE) -j4 mutants-chip mutants-chip-eco mutants-chip-quad mutants-chip-ahead-off MUTANT_CORES=3 \
	  SIGNOFF="$(CI_MUTANT_SIGNOFF)"
	$(MAKE) -j2 mutants-chip-eco3 mutants-chip-quad-eco3 MUTANT_CORES=3 SIGNOFF="$(CI_MUTANT_SIGNOFF)"

ci-mutants-channel:
	$(MAKE) -j4 mutants-channel mutants-channel-eco mutants-channel-quad mutants-channel-ahead-off MUTANT_CORES=2 \
	  SIGNOFF="$(CI_MUTANT_SIGNOFF)"
	$(MAKE) -j2 mutants-channel-eco3 mutants-channel-quad-eco3 MUTANT_CORES=2 SIGNOFF="$(CI_MUTANT_SIGNOFF)"

ci-units:
	$(MAKE) -j1 unit unit-eco-run unit-ahead-off-run unit-restart-alarm-run unit-restart-alarm-quad-run xcheck

ci-proofs:
	$(MAKE) -j1 mutant-proofs

# The flow runs one make job at a time, since the flow's own makefile is not written for parallel jobs.
# The derivative's flow runs beside release 1.x's, each on four threads.
ci-flow-quad:
	$(MAKE) -j1 quad-channel-place FLOW_CORES=4
	$(MAKE) -j1 quad-chip-synth FLOW_CORES=4
	$(MAKE) -j1 early-quad
	$(MAKE) -j1 check-floorplan CHECK_LEVELS=fec_channel_quad

ci-flow:
	$(MAKE) -j1 channel-place
	$(MAKE) -j1 chip-synth
	$(MAKE) -j2 early
	$(MAKE) -j1 check-floorplan CHECK_LEVELS=fec_channel

# Build and sign off release 1.0, then run the project checks on its layouts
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

signoff-1.0:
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

# Release 1.0's layouts without its verdict runs and checks, as the start of ECO 1
# The chip's last round streams no layout, because ECO 1 streams the chip again with the new partition.
release-layouts:
	$(MAKE) channel-place channel-gds
	$(SIGNOFF) run signoff/fec_channel.toml -j $(SIGNOFF_CORES) -D layout=base --only parasitics,slack,electrical \
	  --out $(BUILD)/signoff/fec_channel.full; true
	$(MAKE) channel-eco
	$(SIGNOFF) run signoff/fec_channel.toml -j $(SIGNOFF_CORES) --only parasitics,slack,electrical --out $(BUILD)/signoff/fec_channel.eco; true
	$(MAKE) channel-eco-again channel-routed-views
	$(MAKE) chip-place chip-final
	$(SIGNOFF) run signoff/clarion_fec.toml -j $(SIGNOFF_CORES) -D layout=base --only parasitics,slack,clocks,electrical \
	  --out $(BUILD)/signoff/clarion_fec.full; true
	$(MAKE) chip-eco CHIP_ECO_GDS=0
	$(SIGNOFF) run signoff/clarion_fec.toml -j $(SIGNOFF_CORES) --only parasitics,slack,clocks,electrical \
	  --out $(BUILD)/signoff/clarion_fec; true
	$(MAKE) chip-eco-again CHIP_ECO_GDS=0
	$(SIGNOFF) run signoff/clarion_fec.toml -j $(SIGNOFF_CORES) --only parasitics,slack,clocks,electrical \
	  --out $(BUILD)/signoff/clarion_fec; true
	$(MAKE) chip-eco-again CHIP_ECO_GDS=0

# Build and sign off release 1.1: release 1.0's layouts, ECO 1 on the partition, the partition's
# verdict, the chip streamed again with the new partition and its verdict, then the project checks on
# the ECO's layouts and the hand-off views from them. Release 1.0's verdicts and checks are those of
# make signoff-1.0.
signoff:
	rm -f $(BUILD)/signoff/*.missed
	$(MAKE) release-layouts
	$(MAKE) eco-layouts
	$(SIGNOFF) run signoff/fec_channel_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/fec_channel_eco \
	  || touch $(BUILD)/signoff/fec_channel_eco.missed
	$(MAKE) chip-erase-ahead
	$(SIGNOFF) run signoff/clarion_fec_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/clarion_fec_eco \
	  || touch $(BUILD)/signoff/clarion_fec_eco.missed
	$(MAKE) eco-checks
	@for level in fec_channel_eco clarion_fec_eco; do \
	  if [ -e $(BUILD)/signoff/$$level.missed ]; then echo "signoff: $$level did not pass"; exit 1; fi; \
	done

clean:
	rm -rf $(BUILD)/*

# ECO 1, erasure ahead of the span
# The frozen release's sources stay as they are. The ECO's patches apply in name order to a copy of
# them under the build folder, and the ECO's checks and flow read that copy. The bench's burst streams
# of the ECO are generated there by the patched model.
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
	cd $(ECO_SOURCE) && $(PYTHON) -m model.make_cases --erase-ahead --out tests/cases

# The project's checks on the ECO's layouts and sign-off runs, in place of release 1.0's
ECO_CHANNEL := build/flow/fec_channel/results/ihp-sg13g2/fec_channel/erase_ahead
ECO_CHIP := build/flow/clarion_fec/results/ihp-sg13g2/clarion_fec/erase_ahead
ECO_CHANNEL_SIGNOFF := build/signoff/fec_channel_eco
ECO_CHIP_SIGNOFF := build/signoff/clarion_fec_eco
ECO_CHECK_VARS := XCHECK_DESIGN=designs/clarion_fec_eco.json \
  CHANNEL_FINAL=$(ECO_CHANNEL) CHIP_FINAL=$(ECO_CHIP) \
  CHANNEL_SPEF_DIR=$(ECO_CHANNEL_SIGNOFF)/parasitics CHIP_SPEF_DIR=$(ECO_CHIP_SIGNOFF)/parasitics \
  CHIP_TIMING_DIR=$(ECO_CHIP_SIGNOFF)/timing \
  IR_CHIP_SIGNOFF=$(ECO_CHIP_SIGNOFF) IR_CHANNEL_SIGNOFF=$(ECO_CHANNEL_SIGNOFF) \
  IR_CHIP_ODB=$(ECO_CHIP)/6_final.odb IR_CHANNEL_ODB=$(ECO_CHANNEL)/6_final.odb \
  BUSES_CHIP=$(ECO_CHIP) BUSES_CHIP_SIGNOFF=$(ECO_CHIP_SIGNOFF) \
  BUSES_CHANNEL=$(ECO_CHANNEL) BUSES_CHANNEL_SIGNOFF=$(ECO_CHANNEL_SIGNOFF) \
  IDLE_CHIP_NETLIST=$(ECO_CHIP)/6_final.v IDLE_CHANNEL_NETLIST=$(ECO_CHANNEL)/6_final.v \
  IDLE_CHIP_SPEF_DIR=$(ECO_CHIP_SIGNOFF)/parasitics IDLE_CHANNEL_SPEF_DIR=$(ECO_CHANNEL_SIGNOFF)/parasitics \
  TOPLAYER_CHIP=$(ECO_CHIP) TOPLAYER_CHANNEL_VIEWS=$(ECO_CHANNEL)/routed_views \
  CHANNEL_ECO_RESULTS=$(CURDIR)/$(ECO_CHANNEL) CHIP_ECO_RESULTS=$(CURDIR)/$(ECO_CHIP) \
  VIEWS_CHANNEL_SIGNOFF=$(CURDIR)/$(ECO_CHANNEL_SIGNOFF) VIEWS_CHIP_SIGNOFF=$(CURDIR)/$(ECO_CHIP_SIGNOFF) \
  CHANNEL_VIEW_LIBERTY=$(CURDIR)/flow/views/liberty_flat.tcl VIEW_SLEWS=$(CURDIR)/build/flow/fec_channel/pin_slews.txt \
  VIEWS_CHANNEL_ANTENNA=1

# The project's checks on the ECO's layouts, each run even where another fails
.PHONY: eco-checks
eco-checks:
	$(MAKE) -k $(ECO_CHECK_VARS) xcheck scan-check scan-check-chip check-bonding flat-timing buses ir-levels \
	  idle-power top-layer bonding-gds views

# The study of the reference model, 1.0 against the ECO on the same streams
eco-study: eco-sources
	cd $(ECO_SOURCE) && $(PYTHON) -m model.study_erase_ahead --jobs 6

# The ECO's unit testbench of the path window, which compares every other pin with release 1.0's RTL
.PHONY: unit-eco
unit-eco: eco-sources
	$(MAKE) unit-eco-run

.PHONY: unit-eco-run
unit-eco-run:
	PATH_WINDOW_REFERENCE=$(CURDIR)/rtl bash $(ECO_SOURCE)/tests/unit/run_path_window.sh $(CURDIR)/$(ECO_SOURCE)/rtl

# The chip on the ECO'd partition
# The chip's netlist, placement and wiring stay release 1.0's. Its database takes the partition's
# antenna figures on the partition's master, so that the antenna check reaches the nets into the
# partitions, and its DEF is written from that database. The netlist is marked current with it, since
# no connection changed. Only its layout is streamed again, with the partition's new GDS, and takes its
# seal ring and fill as before.
.PHONY: chip-erase-ahead
chip-erase-ahead:
	mkdir -p $(ECO_CHIP) $(FLOW_BUILD)/clarion_fec/logs/ihp-sg13g2/clarion_fec/erase_ahead
	for file in 6_final.v 6_final.sdc; do \
	  cp -p $(CHIP_ECO_RESULTS)/$$file $(ECO_CHIP)/$$file || exit 1; \
	done
	$(MAKE) channel-eco-antenna-lef
	$(OPENROAD) -python -no_splash -exit $(CHIP_BLOCK)/partition_antenna.py $(CHIP_ECO_RESULTS)/6_final.odb \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(ECO_CHANNEL)/routed_views/fec_channel_antenna.lef \
	  $(ECO_CHIP)/6_final.odb $(ECO_CHIP)/6_final.def
	touch $(ECO_CHIP)/6_final.v
	$(call orfs,clarion_fec) FLOW_VARIANT=erase_ahead CHANNEL_LAYOUT=$(CURDIR)/$(ECO_CHANNEL) \
	  CHANNEL_VIEWS=$(CURDIR)/$(ECO_CHANNEL)/routed_views do-gds
	$(MAKE) -W $(ECO_CHIP)/6_final.gds $(ECO_CHIP)/clarion_fec.gds

# Metal4 takes the chip's own fill as well, since the partition's new wires left the kit's fill short
$(ECO_CHIP)/clarion_fec.gds: $(ECO_CHIP)/6_final.gds $(CHIP_BLOCK)/seal_fill.py $(CHIP_BLOCK)/metal_fill.drc \
  $(CHIP_BLOCK)/metal4_fill.drc
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(CHIP_BLOCK)/seal_fill.py \
	  -rd input=$< -rd output=$(@:.gds=_front.gds)
	klayout -b -r $(CHIP_BLOCK)/metal_fill.drc -rd input=$(@:.gds=_front.gds) -rd output=$(@:.gds=_rows.gds)
	klayout -b -r $(CHIP_BLOCK)/metal4_fill.drc -rd input=$(@:.gds=_rows.gds) -rd output=$(@:.gds=_metal4.gds)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/filler.py \
	  -rd no_activ -rd output_file=$@ $(@:.gds=_metal4.gds)
