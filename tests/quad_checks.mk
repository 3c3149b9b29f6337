# Project checks on the quad-channel derivative

# Final layouts and sign-off runs of both quad levels
# QUAD_LAYOUT=base takes the layouts before the timing ECO rounds. The floorplan check reads the placed
# databases, as CI does for release 1.x. Flat timing holds the partition views to 20 ps, as quad-flat-timing does.
QUAD_LAYOUT ?= eco
QUAD_FINAL_CHANNEL = build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/$(QUAD_LAYOUT)
QUAD_FINAL_CHIP = build/flow/clarion_fec_quad/results/ihp-sg13g2/clarion_fec/$(QUAD_LAYOUT)
QUAD_PLACED_CHANNEL := build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/base/3_place.odb
QUAD_PLACED_CHIP := build/flow/clarion_fec_quad/results/ihp-sg13g2/clarion_fec/base/3_place.odb
QUAD_CHECK_CHANNEL_SIGNOFF := build/signoff/fec_channel_quad
QUAD_CHECK_CHIP_SIGNOFF := build/signoff/clarion_fec_quad

# Every check writes under its own folder here, beside release 1.x's results
QUAD_CHECKS := build/quad_checks

QUAD_CHECK_VARS = XCHECK_DESIGN=designs/clarion_fec_quad.json XCHECK_BUILD=$(QUAD_CHECKS)/xcheck \
  CHANNEL_FINAL=$(QUAD_FINAL_CHANNEL) CHIP_FINAL=$(QUAD_FINAL_CHIP) \
  SCAN_BUILD=$(QUAD_CHECKS)/scan SCAN_CHIP_CHAINS=tests/scan/clarion_fec_quad.chains \
  CHANNEL_SPEF_DIR=$(QUAD_CHECK_CHANNEL_SIGNOFF)/parasitics CHIP_SPEF_DIR=$(QUAD_CHECK_CHIP_SIGNOFF)/parasitics \
  CHIP_TIMING_DIR=$(QUAD_CHECK_CHIP_SIGNOFF)/timing FLAT_BUILD=$(QUAD_CHECKS)/timing \
  FLAT_CHANNEL_VIEWS=$(QUAD_FINAL_CHANNEL)/routed_views FLAT_VIEWS_BOUND=0.020 \
  IR_CHIP_SIGNOFF=$(QUAD_CHECK_CHIP_SIGNOFF) IR_CHANNEL_SIGNOFF=$(QUAD_CHECK_CHANNEL_SIGNOFF) \
  IR_CHIP_ODB=$(QUAD_FINAL_CHIP)/6_final.odb IR_CHANNEL_ODB=$(QUAD_FINAL_CHANNEL)/6_final.odb \
  IR_CHIP_PLACED=$(QUAD_PLACED_CHIP) IR_CHANNEL_PLACED=$(QUAD_PLACED_CHANNEL) IR_BUILD=$(QUAD_CHECKS)/ir \
  BUSES_CHIP=$(QUAD_FINAL_CHIP) BUSES_CHIP_SIGNOFF=$(QUAD_CHECK_CHIP_SIGNOFF) \
  BUSES_CHANNEL=$(QUAD_FINAL_CHANNEL) BUSES_CHANNEL_SIGNOFF=$(QUAD_CHECK_CHANNEL_SIGNOFF) \
  BUSES_OUT=$(QUAD_CHECKS)/buses BUSES_CHANNELS=4 BUSES_FARTHEST=1 \
  IDLE_CHIP_NETLIST=$(QUAD_FINAL_CHIP)/6_final.v IDLE_CHANNEL_NETLIST=$(QUAD_FINAL_CHANNEL)/6_final.v \
  IDLE_CHIP_SPEF_DIR=$(QUAD_CHECK_CHIP_SIGNOFF)/parasitics IDLE_CHANNEL_SPEF_DIR=$(QUAD_CHECK_CHANNEL_SIGNOFF)/parasitics \
  IDLE_DESIGN=designs/clarion_fec_quad.json IDLE_CHANNELS=4 IDLE_BUILD=$(QUAD_CHECKS)/idle \
  TOPLAYER_CHIP=$(QUAD_FINAL_CHIP) TOPLAYER_CHANNEL_VIEWS=$(QUAD_FINAL_CHANNEL)/routed_views \
  TOPLAYER_BUILD=$(QUAD_CHECKS)/topmetal \
  CHANNEL_ECO_RESULTS=$(CURDIR)/$(QUAD_FINAL_CHANNEL) CHIP_ECO_RESULTS=$(CURDIR)/$(QUAD_FINAL_CHIP) \
  VIEWS=$(CURDIR)/$(QUAD_CHECKS)/views \
  VIEWS_CHANNEL_SIGNOFF=$(CURDIR)/$(QUAD_CHECK_CHANNEL_SIGNOFF) VIEWS_CHIP_SIGNOFF=$(CURDIR)/$(QUAD_CHECK_CHIP_SIGNOFF) \
  CHANNEL_VIEW_LIBERTY=$(CURDIR)/flow/views/liberty_flat.tcl \
  VIEW_SLEWS=$(wildcard $(QUAD_PIN_SLEWS)) VIEWS_CHANNEL_ANTENNA=1 \
  BONDING_DIE=quad

# Floorplan, pins, tracks, keep-outs, chains, routing layers and bonding of both placed quad levels
# QUAD_FLOORPLAN_BREAK=1 moves one partition pin, and in the chip channel 1, 0.16 um off the tracks in
# memory. BONDING_BREAK=1 swaps leads 2 and 3 in a copy of the bonding table, as check-bonding does.
# A layout without a placement of its own is checked in its final databases (QUAD_FLOORPLAN_CHANNEL and
# QUAD_FLOORPLAN_CHIP), and QUAD_FLOORPLAN_FIGURES then names the partition database whose cells, macros
# and chain the chip's figures count in place of the placed contents. QUAD_FLOORPLAN_PINS names pins that
# an ECO adds to the partition, each checked on the south edge among the cfg_* pins and on a vertical
# track in every copy, and QUAD_FLOORPLAN_BREAK=2 moves the first of them 0.16 um off its track in memory.
# QUAD_FLOORPLAN_PLACED_CHANNEL and QUAD_FLOORPLAN_PLACED_CHIP name the placed databases whose cells, with
# the spare cells of the layouts checked, count for density and utilization. The chains take the off-chain
# lists of the scan checks (SCAN_CHANNEL_OFF_CHAIN, SCAN_CHIP_OFF_CHAIN).
QUAD_FLOORPLAN_BREAK ?= 0
QUAD_FLOORPLAN_CHANNEL ?= $(QUAD_PLACED_CHANNEL)
QUAD_FLOORPLAN_CHIP ?= $(QUAD_PLACED_CHIP)
QUAD_FLOORPLAN_FIGURES ?=
QUAD_FLOORPLAN_PINS ?=
QUAD_FLOORPLAN_PLACED_CHANNEL ?=
QUAD_FLOORPLAN_PLACED_CHIP ?=
QUAD_FLOORPLAN_BUILD ?= $(QUAD_CHECKS)
.PHONY: quad-floorplan
quad-floorplan:
	mkdir -p $(QUAD_FLOORPLAN_BUILD)
	if [ "$(BONDING_BREAK)" = 1 ]; then \
	  sed -e 's/u_pad_w14_sym_tag1/SWAP/; s/u_pad_w13_sym_tag0/u_pad_w14_sym_tag1/; s/SWAP/u_pad_w13_sym_tag0/' \
	    doc/bonding.rst > $(QUAD_FLOORPLAN_BUILD)/bonding.rst; \
	else \
	  cp doc/bonding.rst $(QUAD_FLOORPLAN_BUILD)/bonding.rst; \
	fi
	FEC_BONDING=$(abspath $(QUAD_FLOORPLAN_BUILD))/bonding.rst FEC_CHECK_BREAK=$(QUAD_FLOORPLAN_BREAK) \
	  FEC_CHECK_ODB_fec_channel_quad=$(abspath $(QUAD_FLOORPLAN_CHANNEL)) FEC_CHECK_ODB_clarion_fec_quad=$(abspath $(QUAD_FLOORPLAN_CHIP)) \
	  $(if $(QUAD_FLOORPLAN_FIGURES),FEC_CHECK_CHANNEL_ODB=$(abspath $(QUAD_FLOORPLAN_FIGURES))) FEC_CHECK_PINS="$(QUAD_FLOORPLAN_PINS)" \
	  FEC_CHECK_OFF_CHAIN_fec_channel_quad=$(abspath $(SCAN_CHANNEL_OFF_CHAIN)) \
	  FEC_CHECK_OFF_CHAIN_clarion_fec_quad=$(abspath $(SCAN_CHIP_OFF_CHAIN)) \
	  FEC_CHECK_PLACED_fec_channel_quad=$(abspath $(QUAD_FLOORPLAN_PLACED_CHANNEL)) \
	  FEC_CHECK_PLACED_clarion_fec_quad=$(abspath $(QUAD_FLOORPLAN_PLACED_CHIP)) \
	  FEC_CHECK_LEVELS="fec_channel_quad clarion_fec_quad" $(OPENROAD) -no_init -exit $(FLOW_DIR)/check_floorplan.tcl

# The project's checks on the quad levels' final layouts, each run even where another fails
# The break switches of the single checks (XCHECK_BREAK, SCAN_BREAK, FLAT_BREAK, BUSES_BREAK, IR_BREAK,
# IDLE_BREAK, TOPLAYER_BREAK, VIEWS_BREAK, BONDING_BREAK, QUAD_FLOORPLAN_BREAK) pass through.
.PHONY: quad-checks
quad-checks:
	$(MAKE) -k $(QUAD_CHECK_VARS) xcheck scan-check scan-check-chip quad-floorplan flat-timing buses ir-levels \
	  idle-power top-layer bonding-gds views

# Bonding table of the quad-channel die, written into doc/bonding.rst from the quad chip's DEF
# The pads are fixed at the floorplan, so the final DEF and one written from the floorplan give the same table.
QUAD_BONDING_DEF ?= $(QUAD_FINAL_CHIP)/6_final.def
.PHONY: bonding-table-quad
bonding-table-quad:
	$(PYTHON_EXE) flow/views/bonding_quad.py doc/bonding.rst $(QUAD_BONDING_DEF) \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

# Layout pictures of both quad levels for runs/, from the final layouts
QUAD_PICTURES ?= runs
.PHONY: quad-pictures
quad-pictures:
	mkdir -p $(QUAD_CHECKS)/pictures
	PICTURE_DB=$(QUAD_FINAL_CHANNEL)/6_final.odb PICTURE_OUT=$(QUAD_CHECKS)/pictures/fec_channel.txt \
	  $(OPENROAD) -python -exit $(FLOW_DIR)/lib/picture_boxes.py
	klayout -zz -r $(FLOW_DIR)/lib/picture.py -rd boxes=$(QUAD_CHECKS)/pictures/fec_channel.txt \
	  -rd out=$(QUAD_PICTURES)/layout_fec_channel_quad.png -rd size=900
	PICTURE_DB=$(QUAD_FINAL_CHIP)/6_final.odb PICTURE_CHANNEL_DB=$(QUAD_FINAL_CHANNEL)/6_final.odb \
	  PICTURE_OUT=$(QUAD_CHECKS)/pictures/clarion_fec.txt $(OPENROAD) -python -exit $(FLOW_DIR)/lib/picture_boxes.py
	klayout -zz -r $(FLOW_DIR)/lib/picture.py -rd boxes=$(QUAD_CHECKS)/pictures/clarion_fec.txt \
	  -rd out=$(QUAD_PICTURES)/layout_clarion_fec_quad.png -rd size=900 -rd legend=1
