# Physical flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES := 4
FLOW_BUILD := $(CURDIR)/build/flow
FLOW_DIR := $(CURDIR)/flow
OPENROAD ?= openroad

# ORFS run of one level, in its own work folder
orfs = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) NUM_CORES=$(FLOW_CORES)
results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

CHANNEL_RESULTS := $(call results,fec_channel)
CHIP_RESULTS := $(call results,clarion_fec)

.PHONY: channel-synth channel-floorplan channel-place channel-timing channel-views
.PHONY: chip-synth chip-floorplan chip-place chip-timing flow-clean

# Partition
channel-synth: | designs/fec_channel.json
	$(call orfs,fec_channel) synth

channel-floorplan: | designs/fec_channel.json
	$(call orfs,fec_channel) floorplan

channel-place: | designs/fec_channel.json
	$(call orfs,fec_channel) place
	$(MAKE) channel-timing

channel-timing:
	$(call orfs,fec_channel) run RUN_SCRIPT=$(FLOW_DIR)/lib/report_placed.tcl RUN_LOG_NAME_STEM=3_placed_timing

# Abstract and timing views of the placed partition, one corner a session
channel-views: $(CHANNEL_RESULTS)/fec_channel.contents

$(CHANNEL_RESULTS)/3_place.odb: | designs/fec_channel.json
	$(call orfs,fec_channel) place

$(CHANNEL_RESULTS)/fec_channel.contents: $(CHANNEL_RESULTS)/3_place.odb
	for corner in slow fast ""; do \
	  $(call orfs,fec_channel) run RUN_SCRIPT=$(FLOW_DIR)/lib/views.tcl RUN_LOG_NAME_STEM=3_views_$$corner \
	    FEC_VIEW_SOURCE=3_place CORNERS="$$corner" || exit 1; \
	done
	$(call orfs,fec_channel) run RUN_SCRIPT=$(FLOW_DIR)/lib/contents.tcl RUN_LOG_NAME_STEM=3_contents

# Chip, with the partition as a macro
chip-synth: channel-views | designs/clarion_fec.json
	$(call orfs,clarion_fec) synth

chip-floorplan: channel-views | designs/clarion_fec.json
	$(call orfs,clarion_fec) floorplan

chip-place: channel-views | designs/clarion_fec.json
	$(call orfs,clarion_fec) place
	$(MAKE) chip-timing

chip-timing:
	$(call orfs,clarion_fec) run RUN_SCRIPT=$(FLOW_DIR)/lib/report_placed.tcl RUN_LOG_NAME_STEM=3_placed_timing

# Floorplan and scan targets of the placed levels
CHECK_LEVELS ?= fec_channel clarion_fec
check-floorplan:
	FEC_CHECK_LEVELS="$(CHECK_LEVELS)" $(OPENROAD) -no_init -exit $(FLOW_DIR)/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)

# Timing ECO rounds on the routed levels, against the last sign-off parasitics
.PHONY: channel-eco chip-eco

channel-eco:
	$(call orfs,fec_channel) run RUN_SCRIPT=$(FLOW_DIR)/fec_channel/eco.tcl RUN_LOG_NAME_STEM=6_1_eco

chip-eco:
	$(call orfs,clarion_fec) run RUN_SCRIPT=$(FLOW_DIR)/clarion_fec/eco.tcl RUN_LOG_NAME_STEM=6_1_eco
