# Quad-channel derivative

# Sources of the derivative
# They are release 1.1's sources as make eco-sources writes them. Sign-off reads the RTL with no
# parameter override, so the copy's chip top carries NUM_CHANNELS = 4 as its default, and the copy
# must differ from release 1.1's sources in that one line alone.
QUAD_SOURCE := $(BUILD)/quad/src

.PHONY: quad-sources
quad-sources:
	test -f $(ECO_SOURCE)/rtl/clarion_fec.sv || { echo "quad-sources: run make eco-sources first"; exit 1; }
	rm -rf $(QUAD_SOURCE)
	mkdir -p $(dir $(QUAD_SOURCE))
	cp -r $(ECO_SOURCE) $(QUAD_SOURCE)
	sed -i 's/^\(  parameter int NUM_CHANNELS = \)3$$/\14/' $(QUAD_SOURCE)/rtl/clarion_fec.sv
	changed=$$(diff $(ECO_SOURCE)/rtl/clarion_fec.sv $(QUAD_SOURCE)/rtl/clarion_fec.sv | grep -c '^>'); \
	  others=$$(diff -rq $(ECO_SOURCE)/rtl $(QUAD_SOURCE)/rtl | grep -vc 'clarion_fec.sv differ'); \
	  echo "quad-sources: $$changed line of the chip top changed, $$others other files differ"; \
	  test "$$changed" = 1 -a "$$others" = 0

# Quad partition
QUAD_CHANNEL_RESULTS := $(FLOW_BUILD)/fec_channel_quad/results/ihp-sg13g2/fec_channel/base

.PHONY: quad-channel-synth quad-channel-floorplan quad-channel-place quad-channel-timing

quad-channel-synth:
	$(call orfs,fec_channel_quad) synth

quad-channel-floorplan:
	$(call orfs,fec_channel_quad) floorplan

quad-channel-place:
	$(call orfs,fec_channel_quad) place
	$(MAKE) quad-channel-timing

quad-channel-timing:
	$(call orfs,fec_channel_quad) run RUN_SCRIPT=$(FLOW_DIR)/lib/report_placed.tcl RUN_LOG_NAME_STEM=3_placed_timing

# Abstract and timing views of the placed quad partition, one corner a session
quad-channel-views: $(QUAD_CHANNEL_RESULTS)/fec_channel.contents

$(QUAD_CHANNEL_RESULTS)/3_place.odb:
	$(call orfs,fec_channel_quad) place

$(QUAD_CHANNEL_RESULTS)/fec_channel.contents: $(QUAD_CHANNEL_RESULTS)/3_place.odb
	for corner in slow fast ""; do \
	  $(call orfs,fec_channel_quad) run RUN_SCRIPT=$(FLOW_DIR)/lib/views.tcl RUN_LOG_NAME_STEM=3_views_$$corner \
	    FEC_VIEW_SOURCE=3_place CORNERS="$$corner" || exit 1; \
	done
	$(call orfs,fec_channel_quad) run RUN_SCRIPT=$(FLOW_DIR)/lib/contents.tcl RUN_LOG_NAME_STEM=3_contents

# Clock tree, routing and layout of the placed quad partition, each stage from the last one's database
.PHONY: quad-channel-views quad-channel-cts quad-channel-grt quad-channel-route quad-channel-final quad-channel-gds
quad-channel-cts: $(QUAD_CHANNEL_RESULTS)/4_cts.odb
quad-channel-grt: $(QUAD_CHANNEL_RESULTS)/5_1_grt.odb
quad-channel-route: $(QUAD_CHANNEL_RESULTS)/5_route.odb
quad-channel-final: $(QUAD_CHANNEL_RESULTS)/6_final.odb
quad-channel-gds: $(QUAD_CHANNEL_RESULTS)/6_final.gds

$(QUAD_CHANNEL_RESULTS)/4_cts.odb: $(QUAD_CHANNEL_RESULTS)/3_place.odb $(FLOW_DIR)/fec_channel_quad/config.mk \
  $(FLOW_DIR)/fec_channel/clock.tcl $(FLOW_DIR)/sdc/fec_channel_func.sdc
	$(call orfs,fec_channel_quad) do-cts

$(QUAD_CHANNEL_RESULTS)/5_1_grt.odb: $(QUAD_CHANNEL_RESULTS)/4_cts.odb $(FLOW_DIR)/lib/port_diodes.tcl \
  $(FLOW_DIR)/lib/fastroute.tcl
	$(call orfs,fec_channel_quad) do-grt

$(QUAD_CHANNEL_RESULTS)/5_route.odb: $(QUAD_CHANNEL_RESULTS)/5_1_grt.odb
	$(call orfs,fec_channel_quad) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(QUAD_CHANNEL_RESULTS)/6_final.odb: $(QUAD_CHANNEL_RESULTS)/5_route.odb
	$(call orfs,fec_channel_quad) do-finish

$(QUAD_CHANNEL_RESULTS)/6_final.gds: $(QUAD_CHANNEL_RESULTS)/6_final.odb
	$(call orfs,fec_channel_quad) do-gds

# Quad chip, with the quad partition as a macro
# Synthesis reads the partition as a black box, so the placed partition's views serve.
QUAD_CHIP_RESULTS := $(FLOW_BUILD)/clarion_fec_quad/results/ihp-sg13g2/clarion_fec/base
QUAD_CHIP_STAGE ?= routed

.PHONY: quad-chip-synth quad-chip-floorplan quad-chip-place quad-chip-timing
quad-chip-synth: quad-channel-views
	$(call orfs,clarion_fec_quad) synth FEC_CHANNEL_STAGE=placed

quad-chip-floorplan: quad-channel-views
	$(call orfs,clarion_fec_quad) floorplan FEC_CHANNEL_STAGE=$(QUAD_CHIP_STAGE)

quad-chip-place: quad-channel-views
	$(call orfs,clarion_fec_quad) place FEC_CHANNEL_STAGE=$(QUAD_CHIP_STAGE)
	$(MAKE) quad-chip-timing

quad-chip-timing:
	$(call orfs,clarion_fec_quad) run RUN_SCRIPT=$(FLOW_DIR)/lib/report_placed.tcl RUN_LOG_NAME_STEM=3_placed_timing \
	  FEC_CHANNEL_STAGE=$(QUAD_CHIP_STAGE)

# Testbench, coverage and mutants on the derivative's sources, after make quad-sources
.PHONY: bench-quad mutants-quad mutants-channel-quad mutants-chip-quad
bench-quad:
	$(SIGNOFF) run signoff/fec_channel_quad.toml --only lock,design,bench --out $(BUILD)/signoff/fec_channel_quad.bench
	$(SIGNOFF) run signoff/clarion_fec_quad.toml --only lock,design,bench --out $(BUILD)/signoff/clarion_fec_quad.bench

mutants-quad: mutants-channel-quad mutants-chip-quad

mutants-channel-quad:
	$(SIGNOFF) run signoff/fec_channel_quad.toml -j $(MUTANT_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/fec_channel_quad.mutants

mutants-chip-quad:
	$(SIGNOFF) run signoff/clarion_fec_quad.toml -j $(MUTANT_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/clarion_fec_quad.mutants

# Constraints and taps before routing: the placed quad partition and the synthesized quad chip
.PHONY: early-quad early-quad-channel early-quad-chip
QUAD_CHIP_SYNTH := $(QUAD_CHIP_RESULTS)/1_2_yosys.v
early-quad: early-quad-channel early-quad-chip

early-quad-channel:
	$(SIGNOFF) run signoff/fec_channel_quad.toml --early $(QUAD_CHANNEL_RESULTS)/3_place.odb \
	  --out $(BUILD)/signoff/fec_channel_quad.early

early-quad-chip:
	$(SIGNOFF) run signoff/clarion_fec_quad.toml --early $(QUAD_CHIP_SYNTH) --out $(BUILD)/signoff/clarion_fec_quad.early \
	  -D channel_layout=$(QUAD_CHANNEL_RESULTS) -D channel_views=$(QUAD_CHANNEL_RESULTS)

# Timing ECO rounds on the routed quad partition, against the last sign-off parasitics
# Each round holds the clock tree (no clock net is routed again) and writes its result as the fill
# stage of the variant eco, whose final report and GDS ORFS then makes as usual.
.PHONY: quad-channel-eco quad-channel-eco-again
QUAD_CHANNEL_SIGNOFF ?= $(CURDIR)/build/signoff/fec_channel_quad.full
QUAD_CHANNEL_ECO_SIGNOFF ?= $(CURDIR)/build/signoff/fec_channel_quad.eco
QUAD_CHANNEL_ECO_RESULTS := $(FLOW_BUILD)/fec_channel_quad/results/ihp-sg13g2/fec_channel/eco

quad-channel-eco:
	$(call orfs,fec_channel_quad) run RUN_SCRIPT=$(FLOW_DIR)/fec_channel_quad/eco.tcl RUN_LOG_NAME_STEM=6_1_eco \
	  FEC_SIGNOFF_DIR=$(QUAD_CHANNEL_SIGNOFF)
	mkdir -p $(QUAD_CHANNEL_ECO_RESULTS)
	cp $(QUAD_CHANNEL_RESULTS)/6_1_eco.odb $(QUAD_CHANNEL_ECO_RESULTS)/6_1_fill.odb
	cp $(QUAD_CHANNEL_RESULTS)/6_1_eco.sdc $(QUAD_CHANNEL_ECO_RESULTS)/6_1_fill.sdc
	cp $(QUAD_CHANNEL_RESULTS)/6_1_eco.sdc $(QUAD_CHANNEL_ECO_RESULTS)/6_final.sdc
	$(call orfs,fec_channel_quad) FLOW_VARIANT=eco do-6_report do-gds

quad-channel-eco-again:
	$(call orfs,fec_channel_quad) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/fec_channel_quad/eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_eco_again FEC_SIGNOFF_DIR=$(QUAD_CHANNEL_ECO_SIGNOFF) FEC_ECO_OUTPUT=6_1_eco_again
	cp $(QUAD_CHANNEL_ECO_RESULTS)/6_1_eco_again.odb $(QUAD_CHANNEL_ECO_RESULTS)/6_1_fill.odb
	cp $(QUAD_CHANNEL_ECO_RESULTS)/6_1_eco_again.sdc $(QUAD_CHANNEL_ECO_RESULTS)/6_1_fill.sdc
	cp $(QUAD_CHANNEL_ECO_RESULTS)/6_1_eco_again.sdc $(QUAD_CHANNEL_ECO_RESULTS)/6_final.sdc
	$(call orfs,fec_channel_quad) FLOW_VARIANT=eco do-6_report do-gds

# Timing and abstract views of the routed quad partition, one corner a session, as flat timing reads them
QUAD_CHANNEL_LAYOUT ?= eco
QUAD_CHANNEL_ROUTED_VIEWS = $(FLOW_BUILD)/fec_channel_quad/results/ihp-sg13g2/fec_channel/$(QUAD_CHANNEL_LAYOUT)/routed_views
QUAD_CHANNEL_VIEWS_SIGNOFF ?= $(CURDIR)/build/signoff/fec_channel_quad
.PHONY: quad-channel-routed-views
quad-channel-routed-views:
	for corner in slow fast ""; do \
	  $(call orfs,fec_channel_quad) FLOW_VARIANT=$(QUAD_CHANNEL_LAYOUT) run RUN_SCRIPT=$(FLOW_DIR)/lib/routed_views.tcl \
	    RUN_LOG_NAME_STEM=6_views_$$corner FEC_VIEW_SOURCE=6_final FEC_VIEW_DIR=$(QUAD_CHANNEL_ROUTED_VIEWS) \
	    FEC_VIEW_SPEF_DIR=$(QUAD_CHANNEL_VIEWS_SIGNOFF)/parasitics CORNERS="$$corner" || exit 1; \
	done

# Clock tree, routing and layout of the placed quad chip, each stage from the last one's database
.PHONY: quad-chip-cts quad-chip-grt quad-chip-route quad-chip-final quad-chip-gds
QUAD_CHIP_ORFS = $(call orfs,clarion_fec_quad) FEC_CHANNEL_STAGE=$(QUAD_CHIP_STAGE)
quad-chip-cts: $(QUAD_CHIP_RESULTS)/4_cts.odb
quad-chip-grt: $(QUAD_CHIP_RESULTS)/5_1_grt.odb
quad-chip-route: $(QUAD_CHIP_RESULTS)/5_route.odb
quad-chip-final: $(QUAD_CHIP_RESULTS)/6_final.odb
quad-chip-gds: $(QUAD_CHIP_RESULTS)/clarion_fec.gds

$(QUAD_CHIP_RESULTS)/4_cts.odb: $(QUAD_CHIP_RESULTS)/3_place.odb $(FLOW_DIR)/clarion_fec_quad/config.mk \
  $(CHIP_BLOCK)/clock.tcl $(FLOW_DIR)/clarion_fec_quad/channel_feed.tcl $(FLOW_DIR)/sdc/clarion_fec_func.sdc
	$(QUAD_CHIP_ORFS) do-cts

$(QUAD_CHIP_RESULTS)/5_1_grt.odb: $(QUAD_CHIP_RESULTS)/4_cts.odb $(CHIP_BLOCK)/channel_diodes.tcl $(CHIP_BLOCK)/fastroute.tcl \
  $(CHIP_BLOCK)/grt_setup.tcl
	$(QUAD_CHIP_ORFS) do-grt

$(QUAD_CHIP_RESULTS)/5_route.odb: $(QUAD_CHIP_RESULTS)/5_1_grt.odb
	$(QUAD_CHIP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(QUAD_CHIP_RESULTS)/6_final.odb: $(QUAD_CHIP_RESULTS)/5_route.odb
	$(QUAD_CHIP_ORFS) do-finish

$(QUAD_CHIP_RESULTS)/6_final.gds: $(QUAD_CHIP_RESULTS)/6_final.odb
	$(QUAD_CHIP_ORFS) do-gds

# Add the seal ring and the fill to the streamed layout, as release 1.x's chip takes them
QUAD_CHIP_ECO_RESULTS := $(FLOW_BUILD)/clarion_fec_quad/results/ihp-sg13g2/clarion_fec/eco
$(QUAD_CHIP_RESULTS)/clarion_fec.gds $(QUAD_CHIP_ECO_RESULTS)/clarion_fec.gds: %/clarion_fec.gds: %/6_final.gds \
  $(CHIP_BLOCK)/seal_fill.py $(CHIP_BLOCK)/metal_fill.drc $(CHIP_BLOCK)/metal4_fill.drc
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(CHIP_BLOCK)/seal_fill.py \
	  -rd input=$< -rd output=$(@:.gds=_front.gds)
	klayout -b -r $(CHIP_BLOCK)/metal_fill.drc -rd input=$(@:.gds=_front.gds) -rd output=$(@:.gds=_rows.gds)
	klayout -b -r $(CHIP_BLOCK)/metal4_fill.drc -rd input=$(@:.gds=_rows.gds) -rd output=$(@:.gds=_metal4.gds)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/filler.py \
	  -rd no_activ -rd output_file=$@ $(@:.gds=_metal4.gds)

# Timing ECO rounds on the routed quad chip, as release 1.x's chip takes them
# The first round repairs against the functional constraints with scan_en free, and a second pass
# repairs hold against the shift mode's. Later rounds read the sign-off run of the round before.
.PHONY: quad-chip-eco quad-chip-eco-again
QUAD_CHIP_SIGNOFF ?= $(CURDIR)/build/signoff/clarion_fec_quad.full
QUAD_CHIP_ECO_SIGNOFF ?= $(CURDIR)/build/signoff/clarion_fec_quad
QUAD_CHIP_ECO_GDS ?= 1
quad-chip-eco:
	cp $(FLOW_DIR)/sdc/clarion_fec_func.sdc $(QUAD_CHIP_RESULTS)/6_1_func.sdc
	$(QUAD_CHIP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/clarion_fec_quad/eco.tcl RUN_LOG_NAME_STEM=6_1_eco_func \
	  FEC_SIGNOFF_DIR=$(QUAD_CHIP_SIGNOFF) FEC_ECO_SDC=6_1_func.sdc FEC_ECO_OUTPUT=6_1_eco_func \
	  HOLD_SLACK_MARGIN=$(CHIP_ECO_HOLD_MARGIN)
	cp $(FLOW_DIR)/sdc/clarion_fec_shift.sdc $(QUAD_CHIP_RESULTS)/6_1_shift.sdc
	$(QUAD_CHIP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/clarion_fec_quad/eco.tcl RUN_LOG_NAME_STEM=6_1_eco_shift \
	  FEC_SIGNOFF_DIR=$(QUAD_CHIP_SIGNOFF) FEC_ECO_INPUT=6_1_eco_func FEC_ECO_SDC=6_1_shift.sdc \
	  FEC_ECO_OUTPUT=6_1_eco FEC_ECO_REPAIR=-hold FEC_ECO_EDITS= HOLD_SLACK_MARGIN=$(CHIP_ECO_HOLD_MARGIN)
	mkdir -p $(QUAD_CHIP_ECO_RESULTS)
	cp $(QUAD_CHIP_RESULTS)/6_1_eco.odb $(QUAD_CHIP_ECO_RESULTS)/6_1_fill.odb
	cp $(QUAD_CHIP_RESULTS)/6_1_eco_func.sdc $(QUAD_CHIP_ECO_RESULTS)/6_1_fill.sdc
	cp $(QUAD_CHIP_RESULTS)/6_1_eco_func.sdc $(QUAD_CHIP_ECO_RESULTS)/6_final.sdc
	$(QUAD_CHIP_ORFS) FLOW_VARIANT=eco do-6_report
ifneq ($(QUAD_CHIP_ECO_GDS),0)
	$(QUAD_CHIP_ORFS) FLOW_VARIANT=eco do-gds
	$(MAKE) $(QUAD_CHIP_ECO_RESULTS)/clarion_fec.gds
endif

quad-chip-eco-again:
	cp $(FLOW_DIR)/sdc/clarion_fec_func.sdc $(QUAD_CHIP_ECO_RESULTS)/6_1_func.sdc
	$(QUAD_CHIP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/clarion_fec_quad/eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_eco_again FEC_SIGNOFF_DIR=$(QUAD_CHIP_ECO_SIGNOFF) FEC_ECO_SDC=6_1_func.sdc \
	  FEC_ECO_EDITS=$(CHIP_BLOCK)/eco_again_edits.tcl FEC_ECO_OUTPUT=6_1_eco_again \
	  HOLD_SLACK_MARGIN=$(CHIP_ECO_HOLD_MARGIN) SKIP_BUFFER_REMOVAL=1
	cp $(QUAD_CHIP_ECO_RESULTS)/6_1_eco_again.odb $(QUAD_CHIP_ECO_RESULTS)/6_1_fill.odb
	cp $(QUAD_CHIP_ECO_RESULTS)/6_1_eco_again.sdc $(QUAD_CHIP_ECO_RESULTS)/6_1_fill.sdc
	cp $(QUAD_CHIP_ECO_RESULTS)/6_1_eco_again.sdc $(QUAD_CHIP_ECO_RESULTS)/6_final.sdc
	$(QUAD_CHIP_ORFS) FLOW_VARIANT=eco do-6_report
	$(QUAD_CHIP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CHIP_BLOCK)/connect_supplies.tcl RUN_LOG_NAME_STEM=6_supplies
ifneq ($(QUAD_CHIP_ECO_GDS),0)
	$(QUAD_CHIP_ORFS) FLOW_VARIANT=eco do-gds
	$(MAKE) -W $(QUAD_CHIP_ECO_RESULTS)/6_final.gds $(QUAD_CHIP_ECO_RESULTS)/clarion_fec.gds
endif
