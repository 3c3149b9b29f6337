# Release 2.1, spare cells and ECO 2

# Release 2.0's layouts, as make signoff-quad builds them, without its verdict runs and checks
# The partition's run before its views takes parasitics, slack and electrical rules, which is all that the
# views read, and the chip stops after its views are written for the slews of its last round.
.PHONY: quad-release-layouts signoff-2.1 release21-layouts
quad-release-layouts:
	$(MAKE) quad-layouts
	$(SIGNOFF) run signoff/fec_channel_quad.toml -j $(SIGNOFF_CORES) --only parasitics,slack,electrical \
	  --out $(BUILD)/signoff/fec_channel_quad; true
	$(MAKE) quad-channel-routed-views
	$(MAKE) quad-chip-synth
	$(MAKE) quad-chip-place
	$(MAKE) quad-chip-gds
	$(SIGNOFF) run signoff/clarion_fec_quad.toml -j $(SIGNOFF_CORES) -D layout=base --only parasitics,slack,clocks,electrical \
	  --out $(BUILD)/signoff/clarion_fec_quad.full; true
	$(MAKE) quad-partition-slews QUAD_SLEWS_SIGNOFF=$(CURDIR)/build/signoff/clarion_fec_quad.full
	$(MAKE) quad-channel-routed-views
	$(MAKE) quad-chip-eco QUAD_CHIP_ECO_GDS=0
	$(SIGNOFF) run signoff/clarion_fec_quad.toml -j $(SIGNOFF_CORES) --only parasitics,slack,clocks,electrical \
	  --out $(BUILD)/signoff/clarion_fec_quad; true
	$(MAKE) quad-chip-eco-again
	$(SIGNOFF) run signoff/clarion_fec_quad.toml -j $(SIGNOFF_CORES) --only parasitics,slack,clocks,electrical \
	  --out $(BUILD)/signoff/clarion_fec_quad.slews; true
	$(MAKE) quad-partition-slews QUAD_SLEWS_SIGNOFF=$(CURDIR)/build/signoff/clarion_fec_quad.slews
	$(MAKE) quad-channel-routed-views

# The spare base and ECO 2, in four groups of two branches each, so that a sign-off run and the next
# layout step share the machine
# The spare chip's insertion reads release 2.0's partition views, whose abstract the spare partition keeps,
# so it runs beside the spare partition's verdict run. ECO 2's partition needs only the spare partition,
# so it runs beside the spare chip's stream and fill, and ECO 2's chip beside the spare chip's verdict
# run. The ECO 2 partition's views are written twice, first with release 2.0's pin slews, which the chip's
# ECO reads, and again with the slews that the ECO 2 chip drives, on which the chip's verdict run times it.
ECO2_PIN_SLEWS := $(FLOW_BUILD)/fec_channel_quad/pin_slews_eco2.txt
.PHONY: release21-spare-channel-verdict release21-spare-chip-insert release21-eco2-channel release21-eco2-chip
release21-layouts:
	$(MAKE) spare-plans
	$(MAKE) spare-channel
	$(MAKE) -j2 release21-spare-channel-verdict release21-spare-chip-insert
	$(MAKE) -j2 spare-chip release21-eco2-channel
	$(MAKE) -j2 spare-signoff-chip release21-eco2-chip
	$(SIGNOFF) run signoff/clarion_fec_quad_eco.toml -j $(ECO2_JOBS) $(SIGNOFF_RECORD) \
	  --out $(BUILD)/signoff/clarion_fec_quad_eco || touch $(BUILD)/signoff/clarion_fec_quad_eco.missed

release21-spare-channel-verdict:
	$(MAKE) spare-signoff-channel
	$(MAKE) spare-channel-views

release21-spare-chip-insert:
	$(MAKE) $(SPARE_CHIP)/6_1_fill.odb

release21-eco2-channel:
	$(MAKE) ahead-off-sources
	$(MAKE) ahead-off-channel-synth
	$(MAKE) eco2-channel
	$(MAKE) eco2-channel-views
	$(SIGNOFF) run signoff/fec_channel_quad_eco.toml -j $(ECO2_CHANNEL_JOBS) $(SIGNOFF_RECORD) \
	  --out $(ECO2_CHANNEL_SIGNOFF) || touch $(BUILD)/signoff/fec_channel_quad_eco.missed

release21-eco2-chip:
	$(MAKE) ahead-off-chip-synth
	$(MAKE) eco2-chip
	$(SIGNOFF) run signoff/clarion_fec_quad_eco.toml -j $(ECO2_JOBS) --only parasitics,slack,clocks,electrical \
	  --out $(BUILD)/signoff/clarion_fec_quad_eco.slews; true
	$(MAKE) quad-partition-slews QUAD_SLEWS_SIGNOFF=$(CURDIR)/build/signoff/clarion_fec_quad_eco.slews \
	  QUAD_CHANNEL_LAYOUT=eco2 QUAD_PIN_SLEWS=$(ECO2_PIN_SLEWS)
	$(MAKE) quad-channel-routed-views QUAD_CHANNEL_LAYOUT=eco2 QUAD_PIN_SLEWS=$(ECO2_PIN_SLEWS) \
	  QUAD_CHANNEL_VIEWS_SIGNOFF=$(CURDIR)/$(ECO2_CHANNEL_SIGNOFF)

# Build release 2.1 from an empty build folder: release 2.0's layouts, the spare base with its verdict
# runs, ECO 2 with its verdict runs, the project checks on ECO 2's layouts, the spare-cell reports and the
# hand-off views. A level whose verdict misses leaves a mark, so that the checks still run before make fails.
# make spare-checks runs the same checks on the spare base, apart from the release.
signoff-2.1:
	rm -f $(BUILD)/signoff/*.missed
	$(MAKE) quad-release-layouts
	$(MAKE) release21-layouts
	$(MAKE) -k eco2-checks
	$(MAKE) eco2-reports
	@for level in fec_channel_quad_eco clarion_fec_quad_eco; do \
	  if [ -e $(BUILD)/signoff/$$level.missed ]; then echo "signoff: $$level did not pass"; exit 1; fi; \
	done

# Spare-cell reports and pictures of ECO 2's layouts, with the spares that it used and the share of each
# kind used within 200 um of the cells that it reconnected, which fails above half
ECO2_REPORTS := $(BUILD)/eco2_reports
ECO2_CHANNEL_FINAL := $(FLOW_BUILD)/fec_channel_quad/results/ihp-sg13g2/fec_channel/eco2
ECO2_CHIP_FINAL := $(FLOW_BUILD)/clarion_fec_quad/results/ihp-sg13g2/clarion_fec/eco2
.PHONY: eco2-reports
eco2-reports:
	mkdir -p $(ECO2_REPORTS)
	CHANGES_START=$(SPARE_CHANNEL)/6_final.odb CHANGES_FINAL=$(ECO2_CHANNEL_FINAL)/6_final.odb \
	  CHANGES_USED=$(ECO2_REPORTS)/channel_used.txt CHANGES_CHANGED=$(ECO2_REPORTS)/channel_changed.txt \
	  $(OPENROAD) -python -exit $(SPARE_SCRIPTS)/changes.py
	CHANGES_START=$(SPARE_CHIP)/6_final.odb CHANGES_FINAL=$(ECO2_CHIP_FINAL)/6_final.odb \
	  CHANGES_USED=$(ECO2_REPORTS)/chip_used.txt CHANGES_CHANGED=$(ECO2_REPORTS)/chip_changed.txt \
	  $(OPENROAD) -python -exit $(SPARE_SCRIPTS)/changes.py
	$(MAKE) spare-reports SPARE_CHANNEL=$(ECO2_CHANNEL_FINAL) SPARE_CHIP=$(ECO2_CHIP_FINAL) SPARE_REPORTS=$(ECO2_REPORTS) SPARE_TAG=eco \
	  SPARE_CHANNEL_USED=$(ECO2_REPORTS)/channel_used.txt SPARE_CHANNEL_CHANGED=$(ECO2_REPORTS)/channel_changed.txt \
	  SPARE_CHIP_USED=$(ECO2_REPORTS)/chip_used.txt SPARE_CHIP_CHANGED=$(ECO2_REPORTS)/chip_changed.txt
