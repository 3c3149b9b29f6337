# Functional ECO of the frozen partition

ECO_NAME := erase_ahead

.PHONY: channel-eco-synth channel-erase-ahead channel-erase-ahead-final channel-erase-ahead-timing
.PHONY: channel-erase-ahead-signoff channel-erase-ahead-rounds

# Synthesis of the patched RTL
# The frozen partition's configuration is used as it is, with only the sources moved, so that
# registers get the same names as in the frozen netlist.
ECO_SYNTH_BUILD := $(FLOW_BUILD)/fec_channel_eco
ECO_SYNTH_RESULTS := $(ECO_SYNTH_BUILD)/results/ihp-sg13g2/fec_channel/base
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_VERILOG = $(addprefix $(CURDIR)/$(ECO_SOURCE)/,$(shell $(FLOW_DIR)/design_files.py designs/fec_channel.json))

channel-eco-synth: eco-sources
	rm -rf $(ECO_SYNTH_BUILD)
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/fec_channel/config.mk WORK_HOME=$(ECO_SYNTH_BUILD) \
	  NUM_CORES=$(FLOW_CORES) VERILOG_FILES="$(ECO_VERILOG)" synth
	$(OPENROAD) -python -exit $(FLOW_DIR)/lib/eco_cones.py --list --liberty $(ECO_LIBERTY) \
	  --work $(ECO_SYNTH_BUILD)/cones $(CHANNEL_RESULTS)/1_synth.odb $(ECO_SYNTH_RESULTS)/1_synth.odb

# Scripted ECO on the frozen routed partition
# The functional round writes the fill stage of the variant erase_ahead, whose final report, GDS and
# routed views are then made as for any other variant.
ECO_FROZEN ?= $(CHANNEL_ECO_RESULTS)/6_final
ECO_RESULTS := $(FLOW_BUILD)/fec_channel/results/ihp-sg13g2/fec_channel/$(ECO_NAME)
ECO_REPORTS := $(FLOW_BUILD)/fec_channel/reports/ihp-sg13g2/fec_channel/$(ECO_NAME)
eco_orfs = $(call orfs,fec_channel) FLOW_VARIANT=$(ECO_NAME)

channel-erase-ahead:
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_FROZEN).odb $(ECO_RESULTS)/6_0_frozen.odb
	cp $(ECO_FROZEN).sdc $(ECO_RESULTS)/6_0_frozen.sdc
	$(OPENROAD) -python -exit $(FLOW_DIR)/lib/eco_cones.py --liberty $(ECO_LIBERTY) --work $(ECO_RESULTS)/cones \
	  --routed $(ECO_RESULTS)/6_0_frozen.odb --plan $(ECO_RESULTS)/6_0_functional.plan \
	  $(CHANNEL_RESULTS)/1_synth.odb $(ECO_SYNTH_RESULTS)/1_synth.odb
	$(eco_orfs) run RUN_SCRIPT=$(FLOW_DIR)/fec_channel/functional_eco.tcl RUN_LOG_NAME_STEM=6_0_functional \
	  FEC_ECO_NAME=6_0_functional FEC_ECO_INPUT=6_0_frozen FEC_ECO_OUTPUT=6_1_fill \
	  FEC_ECO_PLAN=$(ECO_RESULTS)/6_0_functional.plan
	$(MAKE) channel-erase-ahead-final

# The routed views are written as flat timing of the chip reads them, with the slews that the chip
# drives into the partition pins (make partition-slews) and the parasitics extracted as sign-off does.
ECO_PIN_SLEWS ?= $(FLOW_BUILD)/fec_channel/pin_slews.txt

channel-erase-ahead-final:
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(eco_orfs) do-6_report do-gds
	test -s $(ECO_PIN_SLEWS) || { echo "eco: missing $(ECO_PIN_SLEWS), run make partition-slews"; exit 1; }
	$(MAKE) channel-routed-views CHANNEL_LAYOUT=$(ECO_NAME) CHANNEL_VIEWS_SCRIPT=$(FLOW_DIR)/lib/routed_views.tcl \
	  CHANNEL_VIEWS_SLEWS=$(ECO_PIN_SLEWS)

# Setup target of the timing rounds
# Release 1.0's worst setup slack (0.202 ns) less the allowed 20 ps, with 8 ps kept for the difference
# between flow and sign-off.
ECO_SETUP_SLACK ?= 0.19

# Timing round on the logic that the ECO added, against a sign-off run's parasitics of the variant
# Each round reads the variant's final layout and writes it again.
ECO_ROUND ?= 1
ECO_SIGNOFF ?= $(CURDIR)/build/signoff/fec_channel_eco.round$(ECO_ROUND)

channel-erase-ahead-timing:
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_2_round$(ECO_ROUND)_input.odb
	echo "# Empty: the timing round reads FEC_SDC once the sign-off parasitics are in" > $(ECO_RESULTS)/6_2_round$(ECO_ROUND)_input.sdc
	$(eco_orfs) run RUN_SCRIPT=$(FLOW_DIR)/fec_channel/functional_eco.tcl RUN_LOG_NAME_STEM=6_2_round$(ECO_ROUND) \
	  FEC_ECO_NAME=6_2_round$(ECO_ROUND) FEC_ECO_INPUT=6_2_round$(ECO_ROUND)_input FEC_ECO_OUTPUT=6_1_fill \
	  FEC_ECO_FROZEN=6_0_frozen FEC_SIGNOFF_DIR=$(ECO_SIGNOFF) \
	  FEC_ECO_SETUP_SLACK=$(ECO_SETUP_SLACK)
	set -o pipefail; $(PYTHON) $(FLOW_DIR)/lib/eco_slack_table.py --title "Round $(ECO_ROUND): flow against sign-off" \
	  $(ECO_REPORTS)/6_2_round$(ECO_ROUND)_timing.rpt $(ECO_SIGNOFF)/report.json \
	  | tee $(ECO_REPORTS)/6_2_round$(ECO_ROUND)_slack_table.txt
	$(MAKE) channel-erase-ahead-final

# Sign-off parasitics, slack and electrical checks of the variant, for the next timing round
channel-erase-ahead-signoff:
	$(SIGNOFF) run signoff/fec_channel_eco.toml -j $(SIGNOFF_CORES) --only parasitics,slack,electrical \
	  --out $(ECO_SIGNOFF); true

# The whole ECO, from the patched RTL to the second timing round
# The second round's sign-off run finds nothing left to repair when the first round closed the ECO,
# and then only records that the flow and sign-off agree.
channel-erase-ahead-rounds: channel-eco-synth
	$(MAKE) channel-erase-ahead
	$(MAKE) channel-erase-ahead-signoff ECO_ROUND=1
	$(MAKE) channel-erase-ahead-timing ECO_ROUND=1
	$(MAKE) channel-erase-ahead-signoff ECO_ROUND=2
	$(MAKE) channel-erase-ahead-timing ECO_ROUND=2

# Release 1.0's layouts to ECO 1's partition
# The pin slews come from the chip's last sign-off run ahead of its final ECO round, which touched hold
# paths only.
.PHONY: eco-layouts
eco-layouts:
	$(MAKE) partition-slews SLEWS_SIGNOFF=$(CURDIR)/build/signoff/clarion_fec
	$(MAKE) channel-erase-ahead-rounds
