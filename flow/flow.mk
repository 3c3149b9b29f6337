# Physical flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES := 8
FLOW_BUILD := $(CURDIR)/build/flow
FLOW_DIR := $(CURDIR)/flow
OPENROAD ?= openroad

# ORFS run of one level, in its own work folder
# ORFS's makefile is written for one job at a time and for its goals in the order given, so every ORFS run
# takes -j1: a parent make with job slots (make -j2 in make signoff-2.1) otherwise lends them to it, and
# do-6_report and do-gds then ran side by side and the stream read a DEF not yet written.
orfs = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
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
# Synthesis reads the partition as a black box, so the placed partition's views serve.
chip-synth: channel-views | designs/clarion_fec.json
	$(call orfs,clarion_fec) synth FEC_CHANNEL_STAGE=placed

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
.PHONY: channel-eco channel-eco-again chip-eco chip-eco-again

# The partition's round writes its result as the fill stage of the variant eco, whose final
# report and GDS are then made by ORFS as usual.
CHANNEL_SIGNOFF ?= $(CURDIR)/build/signoff/fec_channel.full
CHANNEL_ECO_RESULTS := $(FLOW_BUILD)/fec_channel/results/ihp-sg13g2/fec_channel/eco

channel-eco:
	$(call orfs,fec_channel) run RUN_SCRIPT=$(FLOW_DIR)/fec_channel/eco.tcl RUN_LOG_NAME_STEM=6_1_eco \
	  FEC_SIGNOFF_DIR=$(CHANNEL_SIGNOFF)
	mkdir -p $(CHANNEL_ECO_RESULTS)
	cp $(CHANNEL_RESULTS)/6_1_eco.odb $(CHANNEL_ECO_RESULTS)/6_1_fill.odb
	cp $(CHANNEL_RESULTS)/6_1_eco.sdc $(CHANNEL_ECO_RESULTS)/6_1_fill.sdc
	cp $(CHANNEL_RESULTS)/6_1_eco.sdc $(CHANNEL_ECO_RESULTS)/6_final.sdc
	$(call orfs,fec_channel) FLOW_VARIANT=eco do-6_report do-gds

# A second round reads the first round's layout and the parasitics of a sign-off run on it, and
# writes the variant eco again.
CHANNEL_ECO_SIGNOFF ?= $(CURDIR)/build/signoff/fec_channel.eco
channel-eco-again:
	$(call orfs,fec_channel) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/fec_channel/eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_eco_again FEC_SIGNOFF_DIR=$(CHANNEL_ECO_SIGNOFF) FEC_ECO_OUTPUT=6_1_eco_again
	cp $(CHANNEL_ECO_RESULTS)/6_1_eco_again.odb $(CHANNEL_ECO_RESULTS)/6_1_fill.odb
	cp $(CHANNEL_ECO_RESULTS)/6_1_eco_again.sdc $(CHANNEL_ECO_RESULTS)/6_1_fill.sdc
	cp $(CHANNEL_ECO_RESULTS)/6_1_eco_again.sdc $(CHANNEL_ECO_RESULTS)/6_final.sdc
	$(call orfs,fec_channel) FLOW_VARIANT=eco do-6_report do-gds

# The chip's round reads the parasitics of a sign-off run on the routed layout and writes the variant
# eco in the same way, with its own seal ring and fill.
CHIP_SIGNOFF ?= $(CURDIR)/build/signoff/clarion_fec.full
CHIP_ECO_RESULTS := $(FLOW_BUILD)/clarion_fec/results/ihp-sg13g2/clarion_fec/eco

# The first round reads the functional constraints as written, without the flow's own exceptions,
# with scan_en free. A second round repairs hold against the shift mode's port budgets and clocks.
# The hold margin covers the up to 0.13 ns by which the partition's timing views overstate hold at
# its inputs against flat timing.
CHIP_ECO_HOLD_MARGIN ?= 0.15
# CHIP_ECO_GDS=0 leaves out the streamed layout, its seal ring and its fill, which take about 20 minutes
# a round and which only the last round's full sign-off reads.
CHIP_ECO_GDS ?= 1
chip-eco:
	cp $(FLOW_DIR)/sdc/clarion_fec_func.sdc $(CHIP_RESULTS)/6_1_func.sdc
	$(call orfs,clarion_fec) run RUN_SCRIPT=$(FLOW_DIR)/clarion_fec/eco.tcl RUN_LOG_NAME_STEM=6_1_eco_func \
	  FEC_SIGNOFF_DIR=$(CHIP_SIGNOFF) FEC_ECO_SDC=6_1_func.sdc FEC_ECO_OUTPUT=6_1_eco_func \
	  HOLD_SLACK_MARGIN=$(CHIP_ECO_HOLD_MARGIN)
	cp $(FLOW_DIR)/sdc/clarion_fec_shift.sdc $(CHIP_RESULTS)/6_1_shift.sdc
	$(call orfs,clarion_fec) run RUN_SCRIPT=$(FLOW_DIR)/clarion_fec/eco.tcl RUN_LOG_NAME_STEM=6_1_eco_shift \
	  FEC_SIGNOFF_DIR=$(CHIP_SIGNOFF) FEC_ECO_INPUT=6_1_eco_func FEC_ECO_SDC=6_1_shift.sdc \
	  FEC_ECO_OUTPUT=6_1_eco FEC_ECO_REPAIR=-hold FEC_ECO_EDITS= HOLD_SLACK_MARGIN=$(CHIP_ECO_HOLD_MARGIN)
	mkdir -p $(CHIP_ECO_RESULTS)
	cp $(CHIP_RESULTS)/6_1_eco.odb $(CHIP_ECO_RESULTS)/6_1_fill.odb
	cp $(CHIP_RESULTS)/6_1_eco_func.sdc $(CHIP_ECO_RESULTS)/6_1_fill.sdc
	cp $(CHIP_RESULTS)/6_1_eco_func.sdc $(CHIP_ECO_RESULTS)/6_final.sdc
	$(call orfs,clarion_fec) FLOW_VARIANT=eco do-6_report
ifneq ($(CHIP_ECO_GDS),0)
	$(call orfs,clarion_fec) FLOW_VARIANT=eco do-gds
	$(MAKE) $(CHIP_ECO_RESULTS)/clarion_fec.gds
endif

# A second round reads the first round's layout and the sign-off run on it, mends what that run
# reports by its own edits, and writes the variant eco again. Its setup repair removes no buffers,
# because that move crashed the repair (signal 11 in UnbufferMove) on a chip trial placed at 0.5.
CHIP_ECO_SIGNOFF ?= $(CURDIR)/build/signoff/clarion_fec
chip-eco-again:
	cp $(FLOW_DIR)/sdc/clarion_fec_func.sdc $(CHIP_ECO_RESULTS)/6_1_func.sdc
	$(call orfs,clarion_fec) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/clarion_fec/eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_eco_again FEC_SIGNOFF_DIR=$(CHIP_ECO_SIGNOFF) FEC_ECO_SDC=6_1_func.sdc \
	  FEC_ECO_EDITS=$(FLOW_DIR)/clarion_fec/eco_again_edits.tcl FEC_ECO_OUTPUT=6_1_eco_again \
	  HOLD_SLACK_MARGIN=$(CHIP_ECO_HOLD_MARGIN) SKIP_BUFFER_REMOVAL=1
	cp $(CHIP_ECO_RESULTS)/6_1_eco_again.odb $(CHIP_ECO_RESULTS)/6_1_fill.odb
	cp $(CHIP_ECO_RESULTS)/6_1_eco_again.sdc $(CHIP_ECO_RESULTS)/6_1_fill.sdc
	cp $(CHIP_ECO_RESULTS)/6_1_eco_again.sdc $(CHIP_ECO_RESULTS)/6_final.sdc
	$(call orfs,clarion_fec) FLOW_VARIANT=eco do-6_report
	$(call orfs,clarion_fec) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/clarion_fec/connect_supplies.tcl \
	  RUN_LOG_NAME_STEM=6_supplies
ifneq ($(CHIP_ECO_GDS),0)
	$(call orfs,clarion_fec) FLOW_VARIANT=eco do-gds
	$(MAKE) -W $(CHIP_ECO_RESULTS)/6_final.gds $(CHIP_ECO_RESULTS)/clarion_fec.gds
endif

# Worst slack of a level's layout per mode and corner, as a round with FEC_ECO_SIGNOFF_MODE reads it
# tests/timing/eco_table.py sets the figures against the sign-off run of the same layout.
.PHONY: eco-report
ECO_REPORT_LEVEL ?= clarion_fec
ECO_REPORT_VARIANT ?= eco
ECO_REPORT_SIGNOFF ?= $(CURDIR)/build/signoff/$(ECO_REPORT_LEVEL)
ECO_REPORT_RESULTS = $(FLOW_BUILD)/$(ECO_REPORT_LEVEL)/results/ihp-sg13g2/$(ECO_REPORT_LEVEL)/$(ECO_REPORT_VARIANT)
eco-report:
	for mode in func shift; do \
	  cp $(FLOW_DIR)/sdc/$(ECO_REPORT_LEVEL)_$$mode.sdc $(ECO_REPORT_RESULTS)/6_1_$$mode.sdc || exit 1; \
	  for corner in slow fast; do \
	    $(call orfs,$(ECO_REPORT_LEVEL)) FLOW_VARIANT=$(ECO_REPORT_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/lib/eco_report.tcl \
	      RUN_LOG_NAME_STEM=eco_report_$${mode}_$$corner FEC_SIGNOFF_DIR=$(ECO_REPORT_SIGNOFF) FEC_ECO_SDC=6_1_$$mode.sdc \
	      FEC_ECO_SIGNOFF_MODE=$$mode CORNERS=$$corner || exit 1; \
	  done; \
	done

# Clock tree, routing and layout of the placed partition
# Each stage starts from the last one's saved database, so placement is never run again here.
.PHONY: channel-cts channel-grt channel-route channel-final channel-gds channel-routed-views

channel-cts: $(CHANNEL_RESULTS)/4_cts.odb
channel-grt: $(CHANNEL_RESULTS)/5_1_grt.odb
channel-route: $(CHANNEL_RESULTS)/5_route.odb
channel-final: $(CHANNEL_RESULTS)/6_final.odb
channel-gds: $(CHANNEL_RESULTS)/6_final.gds

$(CHANNEL_RESULTS)/4_cts.odb: $(CHANNEL_RESULTS)/3_place.odb $(FLOW_DIR)/fec_channel/config.mk \
  $(FLOW_DIR)/fec_channel/clock.tcl $(FLOW_DIR)/sdc/fec_channel_func.sdc
	$(call orfs,fec_channel) do-cts

$(CHANNEL_RESULTS)/5_1_grt.odb: $(CHANNEL_RESULTS)/4_cts.odb $(FLOW_DIR)/lib/port_diodes.tcl \
  $(FLOW_DIR)/lib/fastroute.tcl
	$(call orfs,fec_channel) do-grt

$(CHANNEL_RESULTS)/5_route.odb: $(CHANNEL_RESULTS)/5_1_grt.odb
	$(call orfs,fec_channel) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(CHANNEL_RESULTS)/6_final.odb: $(CHANNEL_RESULTS)/5_route.odb
	$(call orfs,fec_channel) do-finish

$(CHANNEL_RESULTS)/6_final.gds: $(CHANNEL_RESULTS)/6_final.odb
	$(call orfs,fec_channel) do-gds

# Timing and abstract views of the routed partition, one corner a session
# They go to a folder of their own, beside the placed views that only the chip's synthesis reads.
# The layout variant is eco once the ECO round has run, else base.
CHANNEL_LAYOUT ?= eco
CHANNEL_ROUTED_VIEWS = $(FLOW_BUILD)/fec_channel/results/ihp-sg13g2/fec_channel/$(CHANNEL_LAYOUT)/routed_views

# CHANNEL_VIEWS_SCRIPT=$(FLOW_DIR)/lib/routed_views.tcl writes them as flat timing of the chip reads them:
# with the parasitics of the partition's sign-off run CHANNEL_VIEWS_SIGNOFF (or extracted as sign-off does),
# with the constraints' derates in the setup and hold values, and for the slews at the partition pins in
# the chip that make partition-slews writes to CHANNEL_VIEWS_SLEWS.
CHANNEL_VIEWS_SCRIPT ?= $(FLOW_DIR)/lib/views.tcl
CHANNEL_VIEWS_SIGNOFF ?=
CHANNEL_VIEWS_SLEWS ?=

channel-routed-views:
	for corner in slow fast ""; do \
	  $(call orfs,fec_channel) FLOW_VARIANT=$(CHANNEL_LAYOUT) run RUN_SCRIPT=$(CHANNEL_VIEWS_SCRIPT) \
	    RUN_LOG_NAME_STEM=6_views_$$corner FEC_VIEW_SOURCE=6_final FEC_VIEW_DIR=$(CHANNEL_ROUTED_VIEWS) \
	    FEC_VIEW_SPEF_DIR=$(if $(CHANNEL_VIEWS_SIGNOFF),$(CHANNEL_VIEWS_SIGNOFF)/parasitics) \
	    FEC_VIEW_SLEWS=$(CHANNEL_VIEWS_SLEWS) CORNERS="$$corner" || exit 1; \
	done

# Slews at the partition pins in a chip sign-off run, slowest and fastest over the three partitions
# The run's chip reads the partition views in SLEWS_VIEWS.
.PHONY: partition-slews
SLEWS_SIGNOFF ?= $(CURDIR)/build/signoff/clarion_fec
SLEWS_VIEWS ?= $(FLOW_BUILD)/fec_channel/results/ihp-sg13g2/fec_channel/eco/routed_views
SLEWS_OUT ?= $(FLOW_BUILD)/fec_channel/pin_slews.txt
partition-slews:
	rm -f $(SLEWS_OUT)
	for corner in slow typ fast; do \
	  SLEW_CORNER=$$corner SLEW_SIGNOFF=$(SLEWS_SIGNOFF) SLEW_VIEWS=$(SLEWS_VIEWS) SLEW_OUT=$(SLEWS_OUT) \
	    FEC_ROOT=$(CURDIR) FEC_FLOW=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_splash -no_init -threads 1 -exit $(FLOW_DIR)/lib/partition_slews.tcl || exit 1; \
	done

# Clock tree, routing and layout of the placed chip
# Each stage starts from the last one's saved database, so neither the chip's placement nor the
# partition is run again here.
.PHONY: chip-cts chip-grt chip-route chip-final chip-gds

CHIP_BLOCK := $(FLOW_DIR)/clarion_fec
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

chip-cts: $(CHIP_RESULTS)/4_cts.odb
chip-grt: $(CHIP_RESULTS)/5_1_grt.odb
chip-route: $(CHIP_RESULTS)/5_route.odb
chip-final: $(CHIP_RESULTS)/6_final.odb
chip-gds: $(CHIP_RESULTS)/clarion_fec.gds

$(CHIP_RESULTS)/4_cts.odb: $(CHIP_RESULTS)/3_place.odb $(CHIP_BLOCK)/config.mk $(CHIP_BLOCK)/clock.tcl \
  $(FLOW_DIR)/sdc/clarion_fec_func.sdc
	$(call orfs,clarion_fec) do-cts

$(CHIP_RESULTS)/5_1_grt.odb: $(CHIP_RESULTS)/4_cts.odb $(CHIP_BLOCK)/channel_diodes.tcl $(CHIP_BLOCK)/fastroute.tcl \
  $(CHIP_BLOCK)/grt_setup.tcl
	$(call orfs,clarion_fec) do-grt

$(CHIP_RESULTS)/5_route.odb: $(CHIP_RESULTS)/5_1_grt.odb
	$(call orfs,clarion_fec) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(CHIP_RESULTS)/6_final.odb: $(CHIP_RESULTS)/5_route.odb
	$(call orfs,clarion_fec) do-finish

$(CHIP_RESULTS)/6_final.gds: $(CHIP_RESULTS)/6_final.odb
	$(call orfs,clarion_fec) do-gds

# Add the seal ring and the fill to the streamed layout
# Metal2 and Metal3 get a denser fill of their own ahead of the kit's, which then fills the other layers.
$(CHIP_RESULTS)/clarion_fec.gds $(CHIP_ECO_RESULTS)/clarion_fec.gds: %/clarion_fec.gds: %/6_final.gds \
  $(CHIP_BLOCK)/seal_fill.py $(CHIP_BLOCK)/metal_fill.drc
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(CHIP_BLOCK)/seal_fill.py \
	  -rd input=$< -rd output=$(@:.gds=_front.gds)
	klayout -b -r $(CHIP_BLOCK)/metal_fill.drc -rd input=$(@:.gds=_front.gds) -rd output=$(@:.gds=_rows.gds)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/filler.py \
	  -rd no_activ -rd output_file=$@ $(@:.gds=_rows.gds)

# Layout pictures of both levels for runs/, from the final layouts
# The chip's picture places each partition's SRAMs from the partition's own database.
.PHONY: pictures
PICTURE_BUILD := build/pictures
pictures:
	mkdir -p $(PICTURE_BUILD)
	PICTURE_DB=$(CHANNEL_ECO_RESULTS)/6_final.odb PICTURE_OUT=$(PICTURE_BUILD)/fec_channel.txt \
	  $(OPENROAD) -python -exit $(FLOW_DIR)/lib/picture_boxes.py
	klayout -zz -r $(FLOW_DIR)/lib/picture.py -rd boxes=$(PICTURE_BUILD)/fec_channel.txt -rd out=runs/layout_fec_channel.png -rd size=900
	PICTURE_DB=$(CHIP_ECO_RESULTS)/6_final.odb PICTURE_CHANNEL_DB=$(CHANNEL_ECO_RESULTS)/6_final.odb \
	  PICTURE_OUT=$(PICTURE_BUILD)/clarion_fec.txt $(OPENROAD) -python -exit $(FLOW_DIR)/lib/picture_boxes.py
	klayout -zz -r $(FLOW_DIR)/lib/picture.py -rd boxes=$(PICTURE_BUILD)/clarion_fec.txt -rd out=runs/layout_clarion_fec.png -rd size=900 -rd legend=1
