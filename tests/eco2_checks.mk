# Project checks on release 2.1

# Final layouts and sign-off runs of the spare base and of ECO 2
SPARE_CHECK_CHANNEL ?= build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/spare
SPARE_CHECK_CHIP ?= build/flow/clarion_fec_quad/results/ihp-sg13g2/clarion_fec/spare
SPARE_CHECK_CHANNEL_SIGNOFF ?= build/signoff/fec_channel_quad_spare
SPARE_CHECK_CHIP_SIGNOFF ?= build/signoff/clarion_fec_quad_spare
ECO2_CHECK_CHANNEL ?= build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/eco2
ECO2_CHECK_CHIP ?= build/flow/clarion_fec_quad/results/ihp-sg13g2/clarion_fec/eco2
ECO2_CHECK_CHANNEL_SIGNOFF ?= build/signoff/fec_channel_quad_eco
ECO2_CHECK_CHIP_SIGNOFF ?= build/signoff/clarion_fec_quad_eco

# Flip-flops that ECO 2 leaves off the chains, one instance of the level's netlist and its reason a line
ECO2_CHANNEL_SCAN_OFF ?= build/eco2/channel_scan_faults.txt
ECO2_CHIP_SCAN_OFF ?= build/eco2/chip_scan_off.txt

# Slews that the chip drives into the partition pins, for the partition's hand-off timing views
# The spare base keeps every driver of release 2.0's chip, so release 2.0's slews hold for it. ECO 2 drives
# a new pin, so its views take slews from a sign-off run of the ECO 2 chip.
SPARE_CHECK_SLEWS ?= $(QUAD_PIN_SLEWS)
ECO2_CHECK_SLEWS ?= $(FLOW_BUILD)/fec_channel_quad/pin_slews_eco2.txt

# Every check writes under its own folder here
SPARE_CHECKS := build/spare_checks
ECO2_CHECKS := build/eco2_checks

# Variables of the checks on one pair of levels
# $(1) partition layout, $(2) chip layout, $(3) partition sign-off run, $(4) chip sign-off run, $(5) result
# folder, $(6) chip design file, $(7) pin slews. Neither level has a placement of its own, so the floorplan
# check reads the final databases and counts release 2.0's placed cells, which stay where they were, with
# the spares for density and utilization. Both figures of the IR check count the spares too.
release21_check_vars = XCHECK_DESIGN=$(6) XCHECK_BUILD=$(5)/xcheck \
  CHANNEL_FINAL=$(1) CHIP_FINAL=$(2) \
  SCAN_BUILD=$(5)/scan SCAN_CHIP_CHAINS=tests/scan/clarion_fec_quad.chains \
  QUAD_FLOORPLAN_CHANNEL=$(1)/6_final.odb QUAD_FLOORPLAN_CHIP=$(2)/6_final.odb QUAD_FLOORPLAN_FIGURES=$(1)/6_final.odb \
  QUAD_FLOORPLAN_PLACED_CHANNEL=$(QUAD_PLACED_CHANNEL) QUAD_FLOORPLAN_PLACED_CHIP=$(QUAD_PLACED_CHIP) \
  QUAD_FLOORPLAN_BUILD=$(5)/floorplan \
  CHANNEL_SPEF_DIR=$(3)/parasitics CHIP_SPEF_DIR=$(4)/parasitics \
  CHIP_TIMING_DIR=$(4)/timing FLAT_BUILD=$(5)/timing \
  FLAT_CHANNEL_VIEWS=$(1)/routed_views FLAT_VIEWS_BOUND=0.020 \
  IR_CHIP_SIGNOFF=$(4) IR_CHANNEL_SIGNOFF=$(3) \
  IR_CHIP_ODB=$(2)/6_final.odb IR_CHANNEL_ODB=$(1)/6_final.odb \
  IR_CHIP_PLACED=$(QUAD_PLACED_CHIP) IR_CHANNEL_PLACED=$(QUAD_PLACED_CHANNEL) IR_BUILD=$(5)/ir \
  BUSES_CHIP=$(2) BUSES_CHIP_SIGNOFF=$(4) BUSES_CHANNEL=$(1) BUSES_CHANNEL_SIGNOFF=$(3) \
  BUSES_OUT=$(5)/buses BUSES_CHANNELS=4 BUSES_FARTHEST=1 \
  IDLE_CHIP_NETLIST=$(2)/6_final.v IDLE_CHANNEL_NETLIST=$(1)/6_final.v \
  IDLE_CHIP_SPEF_DIR=$(4)/parasitics IDLE_CHANNEL_SPEF_DIR=$(3)/parasitics \
  IDLE_DESIGN=$(6) IDLE_CHANNELS=4 IDLE_BUILD=$(5)/idle \
  TOPLAYER_CHIP=$(2) TOPLAYER_CHANNEL_VIEWS=$(1)/routed_views TOPLAYER_BUILD=$(5)/topmetal \
  CHANNEL_ECO_RESULTS=$(abspath $(1)) CHIP_ECO_RESULTS=$(abspath $(2)) \
  VIEWS=$(abspath $(5))/views \
  VIEWS_CHANNEL_SIGNOFF=$(abspath $(3)) VIEWS_CHIP_SIGNOFF=$(abspath $(4)) \
  CHANNEL_VIEW_LIBERTY=$(CURDIR)/flow/views/liberty_flat.tcl VIEW_SLEWS=$(abspath $(7)) VIEWS_CHANNEL_ANTENNA=1 \
  BONDING_DIE=quad

# The spare base on release 2.0's sources
SPARE_CHECK_VARS = $(call release21_check_vars,$(SPARE_CHECK_CHANNEL),$(SPARE_CHECK_CHIP),$(SPARE_CHECK_CHANNEL_SIGNOFF),$(SPARE_CHECK_CHIP_SIGNOFF),$(SPARE_CHECKS),designs/clarion_fec_quad.json,$(SPARE_CHECK_SLEWS)) \
  SCAN_CHANNEL_OFF_CHAIN= SCAN_CHIP_OFF_CHAIN= QUAD_FLOORPLAN_PINS=

# ECO 2 on its own sources, with its off-chain lists and its new partition pin
ECO2_CHECK_VARS = $(call release21_check_vars,$(ECO2_CHECK_CHANNEL),$(ECO2_CHECK_CHIP),$(ECO2_CHECK_CHANNEL_SIGNOFF),$(ECO2_CHECK_CHIP_SIGNOFF),$(ECO2_CHECKS),designs/clarion_fec_quad_eco.json,$(ECO2_CHECK_SLEWS)) \
  SCAN_CHANNEL_OFF_CHAIN=$(ECO2_CHANNEL_SCAN_OFF) SCAN_CHIP_OFF_CHAIN=$(ECO2_CHIP_SCAN_OFF) QUAD_FLOORPLAN_PINS=cfg_ahead_off

# The project's checks on each step of release 2.1, each run even where another fails
# The break switches of the single checks pass through, as in quad-checks, and make's output is kept in
# the folder's checks.log.
RELEASE21_CHECKS := xcheck scan-check scan-check-chip quad-floorplan flat-timing buses ir-levels idle-power top-layer \
  bonding-gds views
.PHONY: spare-checks eco2-checks
spare-checks:
	mkdir -p $(SPARE_CHECKS)
	set -o pipefail; $(MAKE) -k $(SPARE_CHECK_VARS) $(RELEASE21_CHECKS) 2>&1 | tee $(SPARE_CHECKS)/checks.log

eco2-checks:
	mkdir -p $(ECO2_CHECKS)
	set -o pipefail; $(MAKE) -k $(ECO2_CHECK_VARS) $(RELEASE21_CHECKS) 2>&1 | tee $(ECO2_CHECKS)/checks.log
