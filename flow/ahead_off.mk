# ECO 2, the control of the erasure ahead of the span

# Sources of ECO 2
# They are release 2.0's sources as make quad-sources writes them, with the ECO's patches applied in
# name order to a copy. The bench's cases are generated there again by the patched model.
AHEAD_OFF_SOURCE := $(BUILD)/ahead_off/src
AHEAD_OFF_PATCHES := $(sort $(wildcard eco/ahead_off/*.patch))

.PHONY: ahead-off-sources
ahead-off-sources:
	test -f $(QUAD_SOURCE)/rtl/clarion_fec.sv || { echo "ahead-off-sources: run make eco-sources quad-sources first"; exit 1; }
	rm -rf $(AHEAD_OFF_SOURCE)
	mkdir -p $(dir $(AHEAD_OFF_SOURCE))
	cp -r $(QUAD_SOURCE) $(AHEAD_OFF_SOURCE)
	for patch in $(AHEAD_OFF_PATCHES); do \
	  echo "ahead-off-sources: applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(AHEAD_OFF_SOURCE) < $$patch || exit 1; \
	done
	cd $(AHEAD_OFF_SOURCE) && $(PYTHON) -m model.make_cases --ahead-off --out tests/cases

# Synthesis of the patched partition and chip, for the equivalence check of ECO 2
# Both levels take release 2.0's settings with only the sources moved. The chip reads the partition
# as a black box, whose views must carry the new pin: those of ECO 2's partition layout by default, or
# with AHEAD_OFF_CHANNEL_STAGE=placed those of a placement of the patched partition, made here only for
# that purpose.
AHEAD_OFF_CHANNEL_RESULTS := $(FLOW_BUILD)/fec_channel_quad_eco/results/ihp-sg13g2/fec_channel/base
AHEAD_OFF_CHANNEL_STAGE ?= routed

.PHONY: ahead-off-channel-synth ahead-off-channel-views ahead-off-chip-synth
ahead-off-channel-synth:
	$(call orfs,fec_channel_quad_eco) synth

ahead-off-channel-views: $(AHEAD_OFF_CHANNEL_RESULTS)/fec_channel.contents

$(AHEAD_OFF_CHANNEL_RESULTS)/3_place.odb:
	$(call orfs,fec_channel_quad_eco) place

$(AHEAD_OFF_CHANNEL_RESULTS)/fec_channel.contents: $(AHEAD_OFF_CHANNEL_RESULTS)/3_place.odb
	for corner in slow fast ""; do \
	  $(call orfs,fec_channel_quad_eco) run RUN_SCRIPT=$(FLOW_DIR)/lib/views.tcl RUN_LOG_NAME_STEM=3_views_$$corner \
	    FEC_VIEW_SOURCE=3_place CORNERS="$$corner" || exit 1; \
	done
	$(call orfs,fec_channel_quad_eco) run RUN_SCRIPT=$(FLOW_DIR)/lib/contents.tcl RUN_LOG_NAME_STEM=3_contents

AHEAD_OFF_CHANNEL_VIEWS = $(if $(filter placed,$(AHEAD_OFF_CHANNEL_STAGE)),$(AHEAD_OFF_CHANNEL_RESULTS),$(FLOW_BUILD)/fec_channel_quad/results/ihp-sg13g2/fec_channel/eco2/routed_views)

ahead-off-chip-synth: $(if $(filter placed,$(AHEAD_OFF_CHANNEL_STAGE)),ahead-off-channel-views)
	grep -q cfg_ahead_off $(AHEAD_OFF_CHANNEL_VIEWS)/fec_channel_typ.lib \
	  || { echo "ahead-off-chip-synth: no partition view with the pin cfg_ahead_off in $(AHEAD_OFF_CHANNEL_VIEWS)"; exit 1; }
	$(call orfs,clarion_fec_quad_eco) synth FEC_CHANNEL_STAGE=$(AHEAD_OFF_CHANNEL_STAGE)

# Unit testbenches of ECO 2 on its sources: the path window against release 1.0's, ring and control, output
.PHONY: unit-ahead-off-run
unit-ahead-off-run:
	PATH_WINDOW_REFERENCE=$(CURDIR)/rtl bash $(AHEAD_OFF_SOURCE)/tests/unit/run_path_window.sh $(CURDIR)/$(AHEAD_OFF_SOURCE)/rtl
	bash $(AHEAD_OFF_SOURCE)/tests/unit/run_chip.sh

# Testbench, coverage and mutants on the sources of ECO 2, after make ahead-off-sources
.PHONY: bench-ahead-off mutants-ahead-off mutants-channel-ahead-off mutants-chip-ahead-off
bench-ahead-off:
	$(SIGNOFF) run signoff/fec_channel_quad_eco.toml --only lock,design,bench --out $(BUILD)/signoff/fec_channel_quad_eco.bench
	$(SIGNOFF) run signoff/clarion_fec_quad_eco.toml --only lock,design,bench --out $(BUILD)/signoff/clarion_fec_quad_eco.bench

mutants-ahead-off: mutants-channel-ahead-off mutants-chip-ahead-off

mutants-channel-ahead-off:
	$(SIGNOFF) run signoff/fec_channel_quad_eco.toml -j $(MUTANT_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/fec_channel_quad_eco.mutants

mutants-chip-ahead-off:
	$(SIGNOFF) run signoff/clarion_fec_quad_eco.toml -j $(MUTANT_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/clarion_fec_quad_eco.mutants

# Partition of ECO 2, on the spare partition's metal and via layers
# The edit reads the spare partition's final layout as the input of the variant eco2, and writes its
# fill stage, whose final report and stream ORFS then makes as for any variant. The router's checker
# runs on the input and on the result, and the result may have no violation that the input lacks.
# ECO2_CHANNEL_BREAK=1 shorts the new pin's net to its neighbour in the result's check, which must then fail.
ECO2_CHANNEL_CORES ?= 6
ECO2_CHANNEL_JOBS ?= 6
ECO2_CHANNEL_BASE ?= $(FLOW_BUILD)/fec_channel_quad/results/ihp-sg13g2/fec_channel/spare
ECO2_CHANNEL_RESULTS := $(FLOW_BUILD)/fec_channel_quad/results/ihp-sg13g2/fec_channel/eco2
ECO2_CHANNEL_FAULTS ?= $(CURDIR)/$(BUILD)/eco2/channel_scan_faults.txt
ECO2_CHANNEL_SIGNOFF := $(BUILD)/signoff/fec_channel_quad_eco
ECO2_CHANNEL_BREAK ?= 0
eco2_channel_orfs = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/fec_channel_quad/config.mk \
  WORK_HOME=$(FLOW_BUILD)/fec_channel_quad NUM_CORES=$(ECO2_CHANNEL_CORES) FLOW_VARIANT=eco2

.PHONY: eco2-channel eco2-channel-check eco2-channel-views eco2-channel-signoff
eco2-channel:
	test -f $(ECO2_CHANNEL_BASE)/6_final.odb || { echo "eco2-channel: no spare partition, run make spare-channel"; exit 1; }
	mkdir -p $(ECO2_CHANNEL_RESULTS)
	cp $(ECO2_CHANNEL_BASE)/6_final.odb $(ECO2_CHANNEL_RESULTS)/6_0_spare.odb
	cp $(ECO2_CHANNEL_BASE)/6_final.sdc $(ECO2_CHANNEL_RESULTS)/6_0_spare.sdc
	$(eco2_channel_orfs) run RUN_SCRIPT=$(FLOW_DIR)/eco2/channel_check.tcl RUN_LOG_NAME_STEM=6_0_check \
	  FEC_CHECK_INPUT=6_0_spare
	$(eco2_channel_orfs) run RUN_SCRIPT=$(FLOW_DIR)/eco2/channel_eco.tcl RUN_LOG_NAME_STEM=6_1_eco2 \
	  FEC_ECO_INPUT=6_0_spare FEC_ECO_OUTPUT=6_1_fill FEC_ECO_FAULTS=$(ECO2_CHANNEL_FAULTS)
	$(MAKE) eco2-channel-check
	cp $(ECO2_CHANNEL_RESULTS)/6_1_fill.sdc $(ECO2_CHANNEL_RESULTS)/6_final.sdc
	$(eco2_channel_orfs) do-6_report do-gds

eco2-channel-check:
	$(eco2_channel_orfs) run RUN_SCRIPT=$(FLOW_DIR)/eco2/channel_check.tcl RUN_LOG_NAME_STEM=6_1_check \
	  FEC_CHECK_INPUT=6_1_fill FEC_CHECK_BEFORE=6_0_spare FEC_CHECK_BREAK=$(ECO2_CHANNEL_BREAK)

# Abstract and timing views of the ECO 2 partition, one corner a session, on sign-off's parasitics
eco2-channel-views:
	$(SIGNOFF) run signoff/fec_channel_quad_eco.toml -j $(ECO2_CHANNEL_JOBS) --only parasitics \
	  --out $(ECO2_CHANNEL_SIGNOFF).parasitics
	$(MAKE) quad-channel-routed-views QUAD_CHANNEL_LAYOUT=eco2 FLOW_CORES=$(ECO2_CHANNEL_CORES) \
	  QUAD_CHANNEL_VIEWS_SIGNOFF=$(CURDIR)/$(ECO2_CHANNEL_SIGNOFF).parasitics

eco2-channel-signoff:
	$(SIGNOFF) run signoff/fec_channel_quad_eco.toml -j $(ECO2_CHANNEL_JOBS) $(SIGNOFF_RECORD) --out $(ECO2_CHANNEL_SIGNOFF)

# Chip of ECO 2, on the spare chip's metal and via layers
# The spare chip goes through DEF onto the ECO 2 partition's abstract. The patch connects spares in each
# channel and routes the touched nets again, each layout is timed at the fast corner in both modes, and
# hold on the new paths is repaired with spare delay cells. ORFS then writes the final report and stream
# of the variant eco2, with the ECO 2 partition's layout and views. ECO2_GDS=0 stops after the report.
ECO2_CORES ?= 6
ECO2_JOBS ?= 6
ECO2_CHIP_BASE ?= $(FLOW_BUILD)/clarion_fec_quad/results/ihp-sg13g2/clarion_fec/spare
ECO2_CHANNEL ?= $(FLOW_BUILD)/fec_channel_quad/results/ihp-sg13g2/fec_channel/eco2
ECO2_CHIP_WORK ?= $(FLOW_BUILD)/clarion_fec_quad
ECO2_CHIP = $(ECO2_CHIP_WORK)/results/ihp-sg13g2/clarion_fec/eco2
ECO2_FAULTS ?= $(CURDIR)/$(BUILD)/eco2/chip_scan_faults.txt
ECO2_SCAN_OFF ?= $(CURDIR)/$(BUILD)/eco2/chip_scan_off.txt
ECO2_GDS ?= 1
# ECO2_BREAK=rebuild moves a fill cell in the rebuilt database, =clock puts a shadow bit on the holding
# registers' gate and =reset a holding bit on the core's reset, and each stops the scripts.
ECO2_BREAK ?=
# A new sink's hold must reach the chip's worst hold in its mode before the change plus this margin, in
# the scripts' own extraction at the fast corner, which sets hold. That extraction reads hold lower than
# sign-off, by 0.15 to 0.17 ns on the chip's worst paths but by only 0.03 ns on the holding bits' inputs,
# so the target is a floor for the repair, and the sign-off run's hold goal judges the result. A spare
# delay cell is counted at 0.15 ns there.
ECO2_HOLD_MARGIN ?= 0.02
ECO2_DELAY_NS ?= 0.15
ECO2_CHIP_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/clarion_fec_quad/config.mk \
  WORK_HOME=$(ECO2_CHIP_WORK) NUM_CORES=$(ECO2_CORES) FLOW_VARIANT=eco2 \
  CHANNEL_LAYOUT=$(ECO2_CHANNEL) CHANNEL_VIEWS=$(ECO2_CHANNEL)/routed_views \
  FEC_ECO2_BREAK=$(ECO2_BREAK) FEC_ECO2_HOLD_MARGIN=$(ECO2_HOLD_MARGIN)
eco2_timing = for mode in func shift; do \
	  $(ECO2_CHIP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco2/chip_timing.tcl RUN_LOG_NAME_STEM=$(1)_$$mode \
	    FEC_ECO2_LAYOUT=$(1) FEC_ECO2_MODE=$$mode CORNERS=fast || exit 1; \
	done

.PHONY: eco2-chip eco2-chip-signoff
eco2-chip:
	test -f $(ECO2_CHIP_BASE)/6_final.odb || { echo "eco2-chip: no spare chip, run make spare-chip"; exit 1; }
	test -f $(ECO2_CHANNEL)/routed_views/fec_channel.lef || { echo "eco2-chip: no ECO 2 partition views"; exit 1; }
	mkdir -p $(ECO2_CHIP) $(dir $(ECO2_FAULTS))
	$(ECO2_CHIP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco2/chip_rebuild.tcl RUN_LOG_NAME_STEM=6_0_rebuild \
	  FEC_ECO2_BASE=$(ECO2_CHIP_BASE)/6_final.odb
	cp $(ECO2_CHIP_BASE)/6_final.sdc $(ECO2_CHIP)/6_0_rebuilt.sdc
	cp $(FLOW_DIR)/sdc/clarion_fec_func.sdc $(ECO2_CHIP)/6_0_func.sdc
	cp $(FLOW_DIR)/sdc/clarion_fec_shift.sdc $(ECO2_CHIP)/6_0_shift.sdc
	$(ECO2_CHIP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco2/chip_patch.tcl RUN_LOG_NAME_STEM=6_1_patch
	$(call eco2_timing,6_0_rebuilt)
	$(call eco2_timing,6_1_patch)
	$(ECO2_CHIP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco2/chip_hold.tcl RUN_LOG_NAME_STEM=6_1_hold \
	  FEC_ECO2_DELAY_NS=$(ECO2_DELAY_NS)
	$(call eco2_timing,6_1_fill)
	$(ECO2_CHIP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco2/chip_record.tcl RUN_LOG_NAME_STEM=6_1_record \
	  FEC_ECO2_FAULTS=$(ECO2_FAULTS) FEC_ECO2_SCAN_OFF=$(ECO2_SCAN_OFF)
	cp $(ECO2_CHIP_BASE)/6_final.sdc $(ECO2_CHIP)/6_1_fill.sdc
	cp $(ECO2_CHIP_BASE)/6_final.sdc $(ECO2_CHIP)/6_final.sdc
	$(ECO2_CHIP_ORFS) do-6_report
ifneq ($(ECO2_GDS),0)
	$(ECO2_CHIP_ORFS) do-gds
	$(MAKE) -W $(ECO2_CHIP)/6_final.gds $(ECO2_CHIP)/clarion_fec.gds
endif

# Add the seal ring and the fill to the streamed chip, as release 2.0's chip takes them
$(ECO2_CHIP)/clarion_fec.gds: $(ECO2_CHIP)/6_final.gds $(CHIP_BLOCK)/seal_fill.py $(CHIP_BLOCK)/metal_fill.drc \
  $(CHIP_BLOCK)/metal4_fill.drc $(FLOW_DIR)/clarion_fec_quad/metal5_fill.drc
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(CHIP_BLOCK)/seal_fill.py \
	  -rd input=$< -rd output=$(@:.gds=_front.gds)
	klayout -b -r $(CHIP_BLOCK)/metal_fill.drc -rd input=$(@:.gds=_front.gds) -rd output=$(@:.gds=_rows.gds)
	klayout -b -r $(CHIP_BLOCK)/metal4_fill.drc -rd input=$(@:.gds=_rows.gds) -rd output=$(@:.gds=_metal4.gds)
	klayout -b -r $(FLOW_DIR)/clarion_fec_quad/metal5_fill.drc -rd input=$(@:.gds=_metal4.gds) \
	  -rd output=$(@:.gds=_metal5.gds)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/filler.py \
	  -rd no_activ -rd output_file=$@ $(@:.gds=_metal5.gds)

# Sign-off of the chip, which needs the partition's own run to have passed on the same GDS
eco2-chip-signoff:
	$(SIGNOFF) run signoff/clarion_fec_quad_eco.toml -j $(ECO2_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/clarion_fec_quad_eco
