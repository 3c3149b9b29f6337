# Spare cells in release 2.0's routed layouts

# Folders and threads
# Each level starts from release 2.0's final layout (variant eco) and writes the variant spare.
SPARE_CORES ?= 6
SPARE_JOBS ?= 6
SPARE_FROM ?= eco
SPARE_CHANNEL_FROM := $(FLOW_BUILD)/fec_channel_quad/results/ihp-sg13g2/fec_channel/$(SPARE_FROM)
SPARE_CHANNEL := $(FLOW_BUILD)/fec_channel_quad/results/ihp-sg13g2/fec_channel/spare
SPARE_CHIP_FROM := $(FLOW_BUILD)/clarion_fec_quad/results/ihp-sg13g2/clarion_fec/$(SPARE_FROM)
SPARE_CHIP := $(FLOW_BUILD)/clarion_fec_quad/results/ihp-sg13g2/clarion_fec/spare
SPARE_CHANNEL_SIGNOFF := $(BUILD)/signoff/fec_channel_quad_spare
SPARE_CHIP_SIGNOFF := $(BUILD)/signoff/clarion_fec_quad_spare
SPARE_SCRIPTS := $(FLOW_DIR)/spare

# ORFS run of a level's variant spare
# The chip's final report and stream take the spare partition's layout and routed views.
spare_orfs = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(SPARE_CORES) FLOW_VARIANT=spare
SPARE_CHIP_ORFS = $(call spare_orfs,clarion_fec_quad) CHANNEL_LAYOUT=$(SPARE_CHANNEL) \
  CHANNEL_VIEWS=$(SPARE_CHANNEL)/routed_views

.PHONY: spare-plans spare-channel spare-channel-views spare-chip spare-reports
.PHONY: spare-frozen-channel spare-frozen-chip spare-signoff-channel spare-signoff-chip spare-signoff

# Plan of each level's clusters, with the list of the fillers that the spares replace
spare-plans: $(SPARE_CHANNEL)/spare_plan.txt $(SPARE_CHIP)/spare_plan.txt

$(SPARE_CHANNEL)/spare_plan.txt: $(SPARE_CHANNEL_FROM)/6_final.odb $(SPARE_SCRIPTS)/plan.py
	mkdir -p $(@D)
	rm -f $@.tmp
	SPARE_START=$< SPARE_PLAN=$@.tmp SPARE_FILLERS=$(@D)/spare_fillers.txt \
	  $(OPENROAD) -python -exit $(SPARE_SCRIPTS)/plan.py | tee $(@D)/spare_plan.log
	mv $@.tmp $@

$(SPARE_CHIP)/spare_plan.txt: $(SPARE_CHIP_FROM)/6_final.odb $(SPARE_SCRIPTS)/plan.py
	mkdir -p $(@D)
	rm -f $@.tmp
	SPARE_START=$< SPARE_PLAN=$@.tmp SPARE_FILLERS=$(@D)/spare_fillers.txt \
	  $(OPENROAD) -python -exit $(SPARE_SCRIPTS)/plan.py | tee $(@D)/spare_plan.log
	mv $@.tmp $@

# Insert the clusters, route their ties, then write the final layout and stream it
# The constraints are release 2.0's, unchanged.
spare-channel: $(SPARE_CHANNEL)/6_final.gds

$(SPARE_CHANNEL)/6_1_fill.odb: $(SPARE_CHANNEL)/spare_plan.txt $(SPARE_SCRIPTS)/insert.tcl
	rm -f $@
	$(call spare_orfs,fec_channel_quad) run RUN_SCRIPT=$(SPARE_SCRIPTS)/insert.tcl RUN_LOG_NAME_STEM=6_1_spare \
	  SPARE_FROM=$(SPARE_FROM) SPARE_PLAN=$<
	test -f $@
	cp $(SPARE_CHANNEL_FROM)/6_final.sdc $(SPARE_CHANNEL)/6_1_fill.sdc
	cp $(SPARE_CHANNEL_FROM)/6_final.sdc $(SPARE_CHANNEL)/6_final.sdc

$(SPARE_CHANNEL)/6_final.odb: $(SPARE_CHANNEL)/6_1_fill.odb
	$(call spare_orfs,fec_channel_quad) do-6_report

$(SPARE_CHANNEL)/6_final.gds: $(SPARE_CHANNEL)/6_final.odb
	$(call spare_orfs,fec_channel_quad) do-gds

# Timing and abstract views of the spare partition, one corner a session, from its own sign-off run
# The pin slews stay those of release 2.0's last chip run, since the insertion changes no driver of a
# partition pin.
spare-channel-views: $(SPARE_CHANNEL)/routed_views/fec_channel.lef

$(SPARE_CHANNEL)/routed_views/fec_channel.lef: $(SPARE_CHANNEL_SIGNOFF).done
	$(MAKE) quad-channel-routed-views QUAD_CHANNEL_LAYOUT=spare FLOW_CORES=$(SPARE_CORES) \
	  QUAD_CHANNEL_VIEWS_SIGNOFF=$(CURDIR)/$(SPARE_CHANNEL_SIGNOFF)

# The chip in the same way, on the spare partition
# The insertion reads release 2.0's partition views, whose abstract the spare partition keeps, so that it
# can start while the partition is signed off. The final report and the stream take the spare partition's.
spare-chip: $(SPARE_CHIP)/clarion_fec.gds

$(SPARE_CHIP)/6_1_fill.odb: $(SPARE_CHIP)/spare_plan.txt $(SPARE_SCRIPTS)/insert.tcl
	rm -f $@
	$(call spare_orfs,clarion_fec_quad) run RUN_SCRIPT=$(SPARE_SCRIPTS)/insert.tcl RUN_LOG_NAME_STEM=6_1_spare \
	  SPARE_FROM=$(SPARE_FROM) SPARE_PLAN=$<
	test -f $@
	cp $(SPARE_CHIP_FROM)/6_final.sdc $(SPARE_CHIP)/6_1_fill.sdc
	cp $(SPARE_CHIP_FROM)/6_final.sdc $(SPARE_CHIP)/6_final.sdc

$(SPARE_CHIP)/6_final.odb: $(SPARE_CHIP)/6_1_fill.odb $(SPARE_CHANNEL)/routed_views/fec_channel.lef
	$(SPARE_CHIP_ORFS) do-6_report

$(SPARE_CHIP)/6_final.gds: $(SPARE_CHIP)/6_final.odb $(SPARE_CHANNEL)/6_final.gds
	$(SPARE_CHIP_ORFS) do-gds

# Add the seal ring and the fill to the streamed chip, as release 2.0's chip takes them
$(SPARE_CHIP)/clarion_fec.gds: $(SPARE_CHIP)/6_final.gds $(CHIP_BLOCK)/seal_fill.py $(CHIP_BLOCK)/metal_fill.drc \
  $(CHIP_BLOCK)/metal4_fill.drc $(FLOW_DIR)/clarion_fec_quad/metal5_fill.drc
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(CHIP_BLOCK)/seal_fill.py \
	  -rd input=$< -rd output=$(@:.gds=_front.gds)
	klayout -b -r $(CHIP_BLOCK)/metal_fill.drc -rd input=$(@:.gds=_front.gds) -rd output=$(@:.gds=_rows.gds)
	klayout -b -r $(CHIP_BLOCK)/metal4_fill.drc -rd input=$(@:.gds=_rows.gds) -rd output=$(@:.gds=_metal4.gds)
	klayout -b -r $(FLOW_DIR)/clarion_fec_quad/metal5_fill.drc -rd input=$(@:.gds=_metal4.gds) \
	  -rd output=$(@:.gds=_metal5.gds)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/filler.py \
	  -rd no_activ -rd output_file=$@ $(@:.gds=_metal5.gds)

# Sign-off runs
# The frozen check alone shows what the check counts, ahead of the goals.
spare-frozen-channel:
	$(SIGNOFF) run signoff/fec_channel_quad_spare.toml --only frozen --out $(SPARE_CHANNEL_SIGNOFF).frozen

spare-frozen-chip:
	$(SIGNOFF) run signoff/clarion_fec_quad_spare.toml --only frozen --out $(SPARE_CHIP_SIGNOFF).frozen

# A run that passes, or is open on listed rows alone, leaves a mark beside its folder. RECORD=1 writes
# its figures to runs/signoff.csv, which the record check reads.
spare-signoff-channel: $(SPARE_CHANNEL_SIGNOFF).done
spare-signoff-chip: $(SPARE_CHIP_SIGNOFF).done

$(SPARE_CHANNEL_SIGNOFF).done: $(SPARE_CHANNEL)/6_final.gds signoff/fec_channel_quad_spare.toml
	rm -f $@
	$(SIGNOFF) run signoff/fec_channel_quad_spare.toml -j $(SPARE_JOBS) $(SIGNOFF_RECORD) --out $(SPARE_CHANNEL_SIGNOFF)
	touch $@

$(SPARE_CHIP_SIGNOFF).done: $(SPARE_CHIP)/clarion_fec.gds $(SPARE_CHANNEL_SIGNOFF).done signoff/clarion_fec_quad_spare.toml
	rm -f $@
	$(SIGNOFF) run signoff/clarion_fec_quad_spare.toml -j $(SPARE_JOBS) $(SIGNOFF_RECORD) --out $(SPARE_CHIP_SIGNOFF)
	touch $@

# Both levels in order: partition, its sign-off and views, then the chip and its sign-off
spare-signoff:
	$(MAKE) spare-signoff-channel
	$(MAKE) spare-channel-views
	$(MAKE) spare-signoff-chip

# Spare-cell report and layout picture of each level, from its final layout
# A change that uses spares names them in SPARE_CHANNEL_USED or SPARE_CHIP_USED and the cells that it
# changes (names or patterns) in SPARE_CHANNEL_CHANGED or SPARE_CHIP_CHANGED, one a line, and the report
# then gives the share of each kind used within 200 um of those cells.
SPARE_REPORTS := $(BUILD)/spare_reports
SPARE_TAG ?= spare
SPARE_CHANNEL_USED ?=
SPARE_CHANNEL_CHANGED ?=
SPARE_CHIP_USED ?=
SPARE_CHIP_CHANGED ?=
spare-reports:
	mkdir -p $(SPARE_REPORTS)
	SPARE_DB=$(SPARE_CHANNEL)/6_final.odb SPARE_REPORT=$(SPARE_REPORTS)/fec_channel_quad_$(SPARE_TAG).txt \
	  SPARE_MARKS=$(SPARE_REPORTS)/fec_channel_marks.txt SPARE_USED=$(SPARE_CHANNEL_USED) \
	  SPARE_CHANGED=$(SPARE_CHANNEL_CHANGED) $(OPENROAD) -python -exit $(SPARE_SCRIPTS)/report.py
	SPARE_DB=$(SPARE_CHIP)/6_final.odb SPARE_REPORT=$(SPARE_REPORTS)/clarion_fec_quad_$(SPARE_TAG).txt \
	  SPARE_MARKS=$(SPARE_REPORTS)/clarion_fec_marks.txt SPARE_USED=$(SPARE_CHIP_USED) \
	  SPARE_CHANGED=$(SPARE_CHIP_CHANGED) $(OPENROAD) -python -exit $(SPARE_SCRIPTS)/report.py
	PICTURE_DB=$(SPARE_CHANNEL)/6_final.odb PICTURE_OUT=$(SPARE_REPORTS)/fec_channel_boxes.txt \
	  $(OPENROAD) -python -exit $(FLOW_DIR)/lib/picture_boxes.py
	klayout -zz -r $(SPARE_SCRIPTS)/picture.py -rd boxes=$(SPARE_REPORTS)/fec_channel_boxes.txt \
	  -rd marks=$(SPARE_REPORTS)/fec_channel_marks.txt -rd out=$(SPARE_REPORTS)/layout_fec_channel_quad_$(SPARE_TAG).png -rd size=900
	PICTURE_DB=$(SPARE_CHIP)/6_final.odb PICTURE_CHANNEL_DB=$(SPARE_CHANNEL)/6_final.odb \
	  PICTURE_OUT=$(SPARE_REPORTS)/clarion_fec_boxes.txt $(OPENROAD) -python -exit $(FLOW_DIR)/lib/picture_boxes.py
	klayout -zz -r $(SPARE_SCRIPTS)/picture.py -rd boxes=$(SPARE_REPORTS)/clarion_fec_boxes.txt \
	  -rd marks=$(SPARE_REPORTS)/clarion_fec_marks.txt -rd out=$(SPARE_REPORTS)/layout_clarion_fec_quad_$(SPARE_TAG).png -rd size=900

# TopMetal2 check of the spare chip, which stands in for the sign-off row routing:top_layer
.PHONY: spare-top-layer
spare-top-layer:
	$(MAKE) top-layer TOPLAYER_CHIP=$(SPARE_CHIP) TOPLAYER_CHANNEL_VIEWS=$(SPARE_CHANNEL)/routed_views \
	  TOPLAYER_BUILD=$(SPARE_REPORTS)/topmetal
