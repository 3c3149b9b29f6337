# ECO 3, the restart state after a short span and the alarm at a disabled channel's carrier loss

# Release 1.2: ECO 3 on release 1.1's partition, and release 1.1's chip streamed again with it
# The patched sources come from make restart-alarm-sources. Synthesis takes release 1.0's partition
# settings with only the sources moved, so that registers keep their names.
ECO3_SOURCE := $(BUILD)/restart_alarm/src
ECO3_SYNTH_BUILD := $(FLOW_BUILD)/fec_channel_eco3
ECO3_SYNTH_RESULTS := $(ECO3_SYNTH_BUILD)/results/ihp-sg13g2/fec_channel/base
ECO3_VERILOG = $(addprefix $(CURDIR)/$(ECO3_SOURCE)/,$(shell $(FLOW_DIR)/design_files.py designs/fec_channel.json))
ECO3_NAME := restart_alarm
ECO3_CHANNEL := $(FLOW_BUILD)/fec_channel/results/ihp-sg13g2/fec_channel/$(ECO3_NAME)
ECO3_CHANNEL_REPORTS := $(FLOW_BUILD)/fec_channel/reports/ihp-sg13g2/fec_channel/$(ECO3_NAME)
eco3_orfs = $(call orfs,fec_channel) FLOW_VARIANT=$(ECO3_NAME)

.PHONY: eco3-channel-synth eco3-channel eco3-channel-final eco3-channel-timing eco3-channel-round-signoff
.PHONY: eco3-channel-rounds eco3-chip release12-layouts

eco3-channel-synth:
	test -f $(ECO3_SOURCE)/rtl/fec_fano.sv || { echo "eco3-channel-synth: run make restart-alarm-sources first"; exit 1; }
	rm -rf $(ECO3_SYNTH_BUILD)
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/fec_channel/config.mk WORK_HOME=$(ECO3_SYNTH_BUILD) \
	  NUM_CORES=$(FLOW_CORES) VERILOG_FILES="$(ECO3_VERILOG)" synth
	$(OPENROAD) -python -exit $(FLOW_DIR)/lib/eco_cones.py --list --new-registers --liberty $(ECO_LIBERTY) $(ECO3_ALIASES) \
	  --work $(ECO3_SYNTH_BUILD)/cones $(ECO_SYNTH_RESULTS)/1_synth.odb $(ECO3_SYNTH_RESULTS)/1_synth.odb

# Rebuild the changed cones in release 1.1's routed partition
# The routed partition comes from release 1.0's synthesis run, whose net names and structure differ
# from those of ECO 1's and ECO 3's runs, so a routed net is reused by its function once proved. The
# patched run keeps another register of two groups of equal registers than the frozen run.
# New cells and nets take names without brackets (--plain-names): with the tap buffers named after bus
# bits, such as eco_restart_tap_depth[11], sign-off's parasitics check read 36 tapped nets as having no
# or partial parasitics, and the same layout with the names changed passed it. A tap on a frozen net that
# already has eight loads takes over one scan input (--scan-handoff), since the tap alone put eight
# register outputs at nine loads, over the fanout limit.
ECO3_ALIASES := --alias 'u_fano/best_metric\[7\]=u_fano/best_metric\[8\]' \
  --alias 'u_fano/low_mask\[3\]=u_fano/spacing_log2\[2\]'

eco3-channel:
	mkdir -p $(ECO3_CHANNEL)
	cp $(ECO_RESULTS)/6_final.odb $(ECO3_CHANNEL)/6_0_frozen.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO3_CHANNEL)/6_0_frozen.sdc
	$(OPENROAD) -python -exit $(FLOW_DIR)/lib/eco_cones.py --liberty $(ECO_LIBERTY) --work $(ECO3_CHANNEL)/cones \
	  --match-function --new-registers --prefix eco_restart_ --plain-names --scan-handoff $(ECO3_ALIASES) --routed $(ECO3_CHANNEL)/6_0_frozen.odb --plan $(ECO3_CHANNEL)/6_0_functional.plan \
	  $(ECO_SYNTH_RESULTS)/1_synth.odb $(ECO3_SYNTH_RESULTS)/1_synth.odb
	$(eco3_orfs) run RUN_SCRIPT=$(FLOW_DIR)/fec_channel/functional_eco.tcl RUN_LOG_NAME_STEM=6_0_functional \
	  FEC_ECO_NAME=6_0_functional FEC_ECO_INPUT=6_0_frozen FEC_ECO_OUTPUT=6_1_fill \
	  FEC_ECO_PLAN=$(ECO3_CHANNEL)/6_0_functional.plan FEC_ECO_CLOCK_PREFIX=eco_restart_ FEC_ECO_TAP_PREFIX=eco_restart_tap_
	$(MAKE) eco3-channel-final

eco3-channel-final:
	cp $(ECO3_CHANNEL)/6_1_fill.sdc $(ECO3_CHANNEL)/6_final.sdc
	$(eco3_orfs) do-6_report do-gds
	test -s $(ECO_PIN_SLEWS) || { echo "eco3: missing $(ECO_PIN_SLEWS), run make partition-slews"; exit 1; }
	$(MAKE) channel-routed-views CHANNEL_LAYOUT=$(ECO3_NAME) CHANNEL_VIEWS_SCRIPT=$(FLOW_DIR)/lib/routed_views.tcl \
	  CHANNEL_VIEWS_SLEWS=$(ECO_PIN_SLEWS)

# Timing round on the logic that the ECO added, against a sign-off run's parasitics
# The target is release 1.1's worst setup slack (0.2055 ns) less the allowed 20 ps, with 8 ps kept
# for the difference between flow and sign-off.
ECO3_SETUP_SLACK ?= 0.19

# The rounds only resize the added cells, since the frozen nets that they read may not change and other
# moves connect to them. The sizes need not keep the cell's footprint (the platform's default), since
# the round legalizes the added and resized cells with every other cell locked: with the footprint
# kept, release 1.2's first round resized 15 cells and stopped at +0.098 ns in the flow's timing.
# They repair setup only: hold stays above its goal, and a hold buffer on a held register's output stops
# the round (RSZ-3009 on release 1.2's partition at hold +0.049 ns against the flow's margin of 0.05).
ECO3_REPAIR ?= -setup -sequence sizeup
ECO3_MATCH_FOOTPRINT ?= 0

# The repair aims past the round's target, since the flow's setup margin of 0.05 ns stopped release 1.2's
# first round at +0.098 ns. Each round first moves the functional round's tap buffers next to the frozen
# drivers that they tap (flow/lib/eco_repair.tcl).
ECO3_REPAIR_MARGIN ?= 0.25
ECO3_MAX_WIRE_LENGTH ?=
ECO3_TAP_SOURCE ?=
ECO3_ROUND_VARS = FEC_ECO_REPAIR="$(ECO3_REPAIR)" MATCH_CELL_FOOTPRINT=$(ECO3_MATCH_FOOTPRINT) \
  SETUP_SLACK_MARGIN=$(ECO3_REPAIR_MARGIN) FEC_ECO_TAP_PREFIX=eco_restart_tap_ \
  FEC_ECO_MAX_WIRE_LENGTH=$(ECO3_MAX_WIRE_LENGTH) FEC_ECO_TAP_SOURCE="$(ECO3_TAP_SOURCE)"
ECO3_ROUND ?= 1
ECO3_SIGNOFF ?= $(CURDIR)/build/signoff/fec_channel_eco3.round$(ECO3_ROUND)

eco3-channel-round-signoff:
	$(SIGNOFF) run signoff/fec_channel_eco3.toml -j $(SIGNOFF_CORES) --only parasitics,slack,electrical \
	  --out $(ECO3_SIGNOFF); true

eco3-channel-timing:
	cp $(ECO3_CHANNEL)/6_final.odb $(ECO3_CHANNEL)/6_2_round$(ECO3_ROUND)_input.odb
	echo "# Empty: the timing round reads FEC_SDC once the sign-off parasitics are in" \
	  > $(ECO3_CHANNEL)/6_2_round$(ECO3_ROUND)_input.sdc
	$(eco3_orfs) run RUN_SCRIPT=$(FLOW_DIR)/fec_channel/functional_eco.tcl RUN_LOG_NAME_STEM=6_2_round$(ECO3_ROUND) \
	  FEC_ECO_NAME=6_2_round$(ECO3_ROUND) FEC_ECO_INPUT=6_2_round$(ECO3_ROUND)_input FEC_ECO_OUTPUT=6_1_fill \
	  FEC_ECO_FROZEN=6_0_frozen FEC_SIGNOFF_DIR=$(ECO3_SIGNOFF) FEC_ECO_SETUP_SLACK=$(ECO3_SETUP_SLACK) \
	  $(ECO3_ROUND_VARS)
	set -o pipefail; $(PYTHON) $(FLOW_DIR)/lib/eco_slack_table.py --title "Round $(ECO3_ROUND): flow against sign-off" \
	  $(ECO3_CHANNEL_REPORTS)/6_2_round$(ECO3_ROUND)_timing.rpt $(ECO3_SIGNOFF)/report.json \
	  | tee $(ECO3_CHANNEL_REPORTS)/6_2_round$(ECO3_ROUND)_slack_table.txt
	$(MAKE) eco3-channel-final

eco3-channel-rounds:
	$(MAKE) eco3-channel-synth
	$(MAKE) eco3-channel
	$(MAKE) eco3-channel-round-signoff ECO3_ROUND=1
	$(MAKE) eco3-channel-timing ECO3_ROUND=1
	$(MAKE) eco3-channel-round-signoff ECO3_ROUND=2
	$(MAKE) eco3-channel-timing ECO3_ROUND=2

# Stream release 1.1's chip again with the ECO 3 partition
# The chip's netlist, placement and wiring stay as released. Its database takes the new partition's
# antenna figures, as ECO 1's stream does.
ECO3_CHIP := $(FLOW_BUILD)/clarion_fec/results/ihp-sg13g2/clarion_fec/$(ECO3_NAME)

eco3-chip:
	mkdir -p $(ECO3_CHIP) $(FLOW_BUILD)/clarion_fec/logs/ihp-sg13g2/clarion_fec/$(ECO3_NAME)
	for file in 6_final.v 6_final.sdc; do \
	  cp -p $(CHIP_ECO_RESULTS)/$$file $(ECO3_CHIP)/$$file || exit 1; \
	done
	$(MAKE) channel-eco-antenna-lef ECO_CHANNEL_RESULTS=$(ECO3_CHANNEL)
	$(OPENROAD) -python -no_splash -exit $(CHIP_BLOCK)/partition_antenna.py $(CHIP_ECO_RESULTS)/6_final.odb \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(ECO3_CHANNEL)/routed_views/fec_channel_antenna.lef \
	  $(ECO3_CHIP)/6_final.odb $(ECO3_CHIP)/6_final.def
	touch $(ECO3_CHIP)/6_final.v
	$(call orfs,clarion_fec) FLOW_VARIANT=$(ECO3_NAME) CHANNEL_LAYOUT=$(ECO3_CHANNEL) \
	  CHANNEL_VIEWS=$(ECO3_CHANNEL)/routed_views do-gds
	$(MAKE) -W $(ECO3_CHIP)/6_final.gds $(ECO3_CHIP)/clarion_fec.gds

$(ECO3_CHIP)/clarion_fec.gds: $(ECO3_CHIP)/6_final.gds $(CHIP_BLOCK)/seal_fill.py $(CHIP_BLOCK)/metal_fill.drc \
  $(CHIP_BLOCK)/metal4_fill.drc
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(CHIP_BLOCK)/seal_fill.py \
	  -rd input=$< -rd output=$(@:.gds=_front.gds)
	klayout -b -r $(CHIP_BLOCK)/metal_fill.drc -rd input=$(@:.gds=_front.gds) -rd output=$(@:.gds=_rows.gds)
	klayout -b -r $(CHIP_BLOCK)/metal4_fill.drc -rd input=$(@:.gds=_rows.gds) -rd output=$(@:.gds=_metal4.gds)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/filler.py \
	  -rd no_activ -rd output_file=$@ $(@:.gds=_metal4.gds)

# Release 1.1's layouts to ECO 3's partition and chip, without the verdict runs
release12-layouts:
	$(MAKE) release-layouts
	$(MAKE) eco-layouts
	$(MAKE) restart-alarm-sources
	$(MAKE) eco3-channel-rounds
	$(MAKE) eco3-chip

# Release 2.2: ECO 3 on release 2.1's partition, and release 2.1's chip streamed again with it
# The patched sources come from make restart-alarm-quad-sources. The old netlist is ECO 2's synthesis
# run, while the routed partition comes from release 2.0's and carries ECO 2 on spares, so routed nets
# are again matched by function, with the same register groups as above.
ECO3Q_SYNTH_RESULTS := $(FLOW_BUILD)/fec_channel_quad_eco3/results/ihp-sg13g2/fec_channel/base
ECO3Q_CHANNEL := $(FLOW_BUILD)/fec_channel_quad/results/ihp-sg13g2/fec_channel/eco3
ECO3Q_CHANNEL_REPORTS := $(FLOW_BUILD)/fec_channel_quad/reports/ihp-sg13g2/fec_channel/eco3
ECO3Q_CHANNEL_SIGNOFF := $(BUILD)/signoff/fec_channel_quad_eco3
ECO3Q_CORES ?= $(FLOW_CORES)
ECO3Q_JOBS ?= $(SIGNOFF_CORES)
eco3q_orfs = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/fec_channel_quad/config.mk \
  WORK_HOME=$(FLOW_BUILD)/fec_channel_quad NUM_CORES=$(ECO3Q_CORES) FLOW_VARIANT=eco3

.PHONY: eco3q-channel-synth eco3q-channel eco3q-channel-final eco3q-channel-timing eco3q-channel-round-signoff
.PHONY: eco3q-channel-rounds eco3q-channel-views eco3q-chip release22-layouts

eco3q-channel-synth:
	test -f $(BUILD)/restart_alarm_quad/src/rtl/fec_fano.sv \
	  || { echo "eco3q-channel-synth: run make restart-alarm-quad-sources first"; exit 1; }
	rm -rf $(FLOW_BUILD)/fec_channel_quad_eco3
	$(call orfs,fec_channel_quad_eco3) synth
	$(OPENROAD) -python -exit $(FLOW_DIR)/lib/eco_cones.py --list --new-registers --liberty $(ECO_LIBERTY) $(ECO3_ALIASES) \
	  --work $(FLOW_BUILD)/fec_channel_quad_eco3/cones $(AHEAD_OFF_CHANNEL_RESULTS)/1_synth.odb \
	  $(ECO3Q_SYNTH_RESULTS)/1_synth.odb

# The new cells are spread by global placement (flow/fec_channel/functional_eco.tcl). Judged at placement
# on ECO 2's partition with placement parasitics (runs/eco3_place): the chain from u_fano/depth went from
# -0.43 ns with the mean of the pins to +1.82 ns, the changed nets' length from 106,250 to 79,044 um;
# densities 0.7, 0.8 and 0.85 came within 0.04 ns of each other, and 0.9 and 0.95 stopped the placer.
ECO3Q_GLOBAL_DENSITY ?= 0.7

eco3q-channel:
	mkdir -p $(ECO3Q_CHANNEL)
	cp $(ECO2_CHANNEL_RESULTS)/6_final.odb $(ECO3Q_CHANNEL)/6_0_frozen.odb
	cp $(ECO2_CHANNEL_RESULTS)/6_final.sdc $(ECO3Q_CHANNEL)/6_0_frozen.sdc
	$(OPENROAD) -python -exit $(FLOW_DIR)/lib/eco_cones.py --liberty $(ECO_LIBERTY) --work $(ECO3Q_CHANNEL)/cones \
	  --match-function --new-registers --prefix eco_restart_ --plain-names --scan-handoff $(ECO3_ALIASES) --routed $(ECO3Q_CHANNEL)/6_0_frozen.odb --plan $(ECO3Q_CHANNEL)/6_0_functional.plan \
	  $(AHEAD_OFF_CHANNEL_RESULTS)/1_synth.odb $(ECO3Q_SYNTH_RESULTS)/1_synth.odb
	$(eco3q_orfs) run RUN_SCRIPT=$(FLOW_DIR)/fec_channel/functional_eco.tcl RUN_LOG_NAME_STEM=6_0_functional \
	  FEC_ECO_NAME=6_0_functional FEC_ECO_INPUT=6_0_frozen FEC_ECO_OUTPUT=6_1_fill \
	  FEC_ECO_PLAN=$(ECO3Q_CHANNEL)/6_0_functional.plan FEC_ECO_CLOCK_PREFIX=eco_restart_ FEC_ECO_TAP_PREFIX=eco_restart_tap_ \
	  FEC_ECO_GLOBAL_DENSITY=$(ECO3Q_GLOBAL_DENSITY)
	$(MAKE) eco3q-channel-final

eco3q-channel-final:
	cp $(ECO3Q_CHANNEL)/6_1_fill.sdc $(ECO3Q_CHANNEL)/6_final.sdc
	$(eco3q_orfs) do-6_report do-gds

# The setup target is release 2.1's worst setup slack (0.0780 ns) less 20 ps, with 8 ps kept as above
ECO3Q_SETUP_SLACK ?= 0.066
ECO3Q_ROUND ?= 1
ECO3Q_SIGNOFF ?= $(CURDIR)/build/signoff/fec_channel_quad_eco3.round$(ECO3Q_ROUND)

eco3q-channel-round-signoff:
	$(SIGNOFF) run signoff/fec_channel_quad_eco3.toml -j $(ECO3Q_JOBS) --only parasitics,slack,electrical \
	  --out $(ECO3Q_SIGNOFF); true

eco3q-channel-timing:
	cp $(ECO3Q_CHANNEL)/6_final.odb $(ECO3Q_CHANNEL)/6_2_round$(ECO3Q_ROUND)_input.odb
	echo "# Empty: the timing round reads FEC_SDC once the sign-off parasitics are in" \
	  > $(ECO3Q_CHANNEL)/6_2_round$(ECO3Q_ROUND)_input.sdc
	$(eco3q_orfs) run RUN_SCRIPT=$(FLOW_DIR)/fec_channel/functional_eco.tcl RUN_LOG_NAME_STEM=6_2_round$(ECO3Q_ROUND) \
	  FEC_ECO_NAME=6_2_round$(ECO3Q_ROUND) FEC_ECO_INPUT=6_2_round$(ECO3Q_ROUND)_input FEC_ECO_OUTPUT=6_1_fill \
	  FEC_ECO_FROZEN=6_0_frozen FEC_SIGNOFF_DIR=$(ECO3Q_SIGNOFF) FEC_ECO_SETUP_SLACK=$(ECO3Q_SETUP_SLACK) \
	  $(ECO3_ROUND_VARS)
	set -o pipefail; $(PYTHON) $(FLOW_DIR)/lib/eco_slack_table.py --title "Round $(ECO3Q_ROUND): flow against sign-off" \
	  $(ECO3Q_CHANNEL_REPORTS)/6_2_round$(ECO3Q_ROUND)_timing.rpt $(ECO3Q_SIGNOFF)/report.json \
	  | tee $(ECO3Q_CHANNEL_REPORTS)/6_2_round$(ECO3Q_ROUND)_slack_table.txt
	$(MAKE) eco3q-channel-final

# Views of the ECO 3 partition on sign-off's parasitics, for the slews that ECO 2's chip drives
eco3q-channel-views:
	$(SIGNOFF) run signoff/fec_channel_quad_eco3.toml -j $(ECO3Q_JOBS) --only parasitics \
	  --out $(ECO3Q_CHANNEL_SIGNOFF).parasitics
	$(MAKE) quad-channel-routed-views QUAD_CHANNEL_LAYOUT=eco3 QUAD_PIN_SLEWS=$(ECO2_PIN_SLEWS) \
	  QUAD_CHANNEL_VIEWS_SIGNOFF=$(CURDIR)/$(ECO3Q_CHANNEL_SIGNOFF).parasitics

# Release 2.2's first round buffers as well as sizes, with the frozen nets free for buffers: sizing alone
# left the path from u_window's last_down to u_fano/history[0] at -1.0 ns. Its second round buffers the
# new nets over 300 um in the design repair and then sizes, aiming at 0.12 ns, since sign-off read
# +0.0117 ns where the flow had +0.073 after round 1, and a second buffering repair stops on RSZ-0074.
# Its third round sizes against round 2's sign-off parasitics, aiming at 0.2 ns: after round 2 sign-off
# read +0.0236 ns where the flow had estimated +0.135 ns for the buffered nets, on a path from
# u_clock/flush whose frozen buffer fanout1932 (buf_1, 200 fF) the third round sizes up.
# Its fourth round feeds the new registers' reset tap from the reset tree's buffer fanout2133 instead of
# the port net rst_n (flow/lib/eco_repair.tcl), since the chip missed its hold goal at the partition pin
# rst_n after round 3, and sizes as round 3 does.
eco3q-channel-rounds:
	$(MAKE) eco3q-channel-synth
	$(MAKE) eco3q-channel
	$(MAKE) eco3q-channel-round-signoff ECO3Q_ROUND=1
	$(MAKE) eco3q-channel-timing ECO3Q_ROUND=1 ECO3_REPAIR=-setup FEC_ECO_FREE_NETS=1
	$(MAKE) eco3q-channel-round-signoff ECO3Q_ROUND=2
	$(MAKE) eco3q-channel-timing ECO3Q_ROUND=2 ECO3_MAX_WIRE_LENGTH=300 ECO3Q_SETUP_SLACK=0.12
	$(MAKE) eco3q-channel-round-signoff ECO3Q_ROUND=3
	$(MAKE) eco3q-channel-timing ECO3Q_ROUND=3 ECO3_MAX_WIRE_LENGTH=300 ECO3Q_SETUP_SLACK=0.2
	$(MAKE) eco3q-channel-round-signoff ECO3Q_ROUND=4
	$(MAKE) eco3q-channel-timing ECO3Q_ROUND=4 ECO3_MAX_WIRE_LENGTH=300 ECO3Q_SETUP_SLACK=0.2 \
	  ECO3_TAP_SOURCE="eco_restart_tap_rst_n net2132"
	$(MAKE) eco3q-channel-views

# Stream ECO 2's chip again with the ECO 3 partition
# The partition's pins and their antenna figures are ECO 2's, which the check below holds, so the
# chip's database is taken as it is.
ECO3Q_CHIP := $(FLOW_BUILD)/clarion_fec_quad/results/ihp-sg13g2/clarion_fec/eco3

eco3q-chip:
	diff -q $(ECO2_CHANNEL_RESULTS)/routed_views/fec_channel.lef $(ECO3Q_CHANNEL)/routed_views/fec_channel.lef \
	  || { echo "eco3q-chip: the ECO 3 partition's abstract differs from ECO 2's"; exit 1; }
	mkdir -p $(ECO3Q_CHIP) $(FLOW_BUILD)/clarion_fec_quad/logs/ihp-sg13g2/clarion_fec/eco3
	for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc; do \
	  cp -p $(ECO2_CHIP_FINAL)/$$file $(ECO3Q_CHIP)/$$file || exit 1; \
	done
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/clarion_fec_quad/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/clarion_fec_quad NUM_CORES=$(ECO3Q_CORES) FLOW_VARIANT=eco3 \
	  CHANNEL_LAYOUT=$(ECO3Q_CHANNEL) CHANNEL_VIEWS=$(ECO3Q_CHANNEL)/routed_views do-gds
	$(MAKE) -W $(ECO3Q_CHIP)/6_final.gds $(ECO3Q_CHIP)/clarion_fec.gds
	$(MAKE) eco3q-chip-same

# The chip's database, netlist and DEF are ECO 2's byte for byte, which sign-off's [frozen] check cannot
# judge ("frozen.start is the final layout itself"); this comparison stands in for it (tb/pending)
.PHONY: eco3q-chip-same
eco3q-chip-same:
	for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc; do \
	  cmp $(ECO2_CHIP_FINAL)/$$file $(ECO3Q_CHIP)/$$file || exit 1; \
	done
	@echo "eco3q-chip-same: the ECO 3 chip's database, DEF, netlist and constraints are ECO 2's"

$(ECO3Q_CHIP)/clarion_fec.gds: $(ECO3Q_CHIP)/6_final.gds $(CHIP_BLOCK)/seal_fill.py $(CHIP_BLOCK)/metal_fill.drc \
  $(CHIP_BLOCK)/metal4_fill.drc $(FLOW_DIR)/clarion_fec_quad/metal5_fill.drc
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(CHIP_BLOCK)/seal_fill.py \
	  -rd input=$< -rd output=$(@:.gds=_front.gds)
	klayout -b -r $(CHIP_BLOCK)/metal_fill.drc -rd input=$(@:.gds=_front.gds) -rd output=$(@:.gds=_rows.gds)
	klayout -b -r $(CHIP_BLOCK)/metal4_fill.drc -rd input=$(@:.gds=_rows.gds) -rd output=$(@:.gds=_metal4.gds)
	klayout -b -r $(FLOW_DIR)/clarion_fec_quad/metal5_fill.drc -rd input=$(@:.gds=_metal4.gds) \
	  -rd output=$(@:.gds=_metal5.gds)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/filler.py \
	  -rd no_activ -rd output_file=$@ $(@:.gds=_metal5.gds)

# Release 2.1's layouts, with the verdict runs that its build interleaves, to ECO 3's partition and chip
release22-layouts:
	$(MAKE) quad-release-layouts
	$(MAKE) release21-layouts
	$(MAKE) restart-alarm-quad-sources
	$(MAKE) eco3q-channel-rounds
	$(MAKE) eco3q-chip

# Project checks on the layouts of release 1.2, as eco-checks runs them on release 1.1's
ECO3_CHANNEL_SIGNOFF := build/signoff/fec_channel_eco3
ECO3_CHIP_SIGNOFF := build/signoff/clarion_fec_eco3
ECO3_CHECK_VARS := XCHECK_DESIGN=designs/clarion_fec_eco3.json \
  CHANNEL_FINAL=$(ECO3_CHANNEL) CHIP_FINAL=$(ECO3_CHIP) \
  CHANNEL_SPEF_DIR=$(ECO3_CHANNEL_SIGNOFF)/parasitics CHIP_SPEF_DIR=$(ECO3_CHIP_SIGNOFF)/parasitics \
  CHIP_TIMING_DIR=$(ECO3_CHIP_SIGNOFF)/timing \
  IR_CHIP_SIGNOFF=$(ECO3_CHIP_SIGNOFF) IR_CHANNEL_SIGNOFF=$(ECO3_CHANNEL_SIGNOFF) \
  IR_CHIP_ODB=$(ECO3_CHIP)/6_final.odb IR_CHANNEL_ODB=$(ECO3_CHANNEL)/6_final.odb \
  BUSES_CHIP=$(ECO3_CHIP) BUSES_CHIP_SIGNOFF=$(ECO3_CHIP_SIGNOFF) \
  BUSES_CHANNEL=$(ECO3_CHANNEL) BUSES_CHANNEL_SIGNOFF=$(ECO3_CHANNEL_SIGNOFF) \
  IDLE_CHIP_NETLIST=$(ECO3_CHIP)/6_final.v IDLE_CHANNEL_NETLIST=$(ECO3_CHANNEL)/6_final.v \
  IDLE_CHIP_SPEF_DIR=$(ECO3_CHIP_SIGNOFF)/parasitics IDLE_CHANNEL_SPEF_DIR=$(ECO3_CHANNEL_SIGNOFF)/parasitics \
  TOPLAYER_CHIP=$(ECO3_CHIP) TOPLAYER_CHANNEL_VIEWS=$(ECO3_CHANNEL)/routed_views \
  CHANNEL_ECO_RESULTS=$(ECO3_CHANNEL) CHIP_ECO_RESULTS=$(ECO3_CHIP) \
  VIEWS_CHANNEL_SIGNOFF=$(CURDIR)/$(ECO3_CHANNEL_SIGNOFF) VIEWS_CHIP_SIGNOFF=$(CURDIR)/$(ECO3_CHIP_SIGNOFF) \
  CHANNEL_VIEW_LIBERTY=$(CURDIR)/flow/views/liberty_flat.tcl VIEW_SLEWS=$(ECO_PIN_SLEWS) \
  VIEWS_CHANNEL_ANTENNA=1 VIEWS=$(CURDIR)/build/eco3_views

.PHONY: eco3-checks signoff-1.2
eco3-checks:
	$(MAKE) -k $(ECO3_CHECK_VARS) xcheck scan-check scan-check-chip check-bonding flat-timing buses ir-levels \
	  idle-power top-layer bonding-gds views

# Build and sign off release 1.2 from an empty build folder: release 1.1's layouts, ECO 3 on the partition
# with its verdict, the chip streamed again with its verdict, then the project checks and hand-off views
signoff-1.2:
	rm -f $(BUILD)/signoff/*.missed
	$(MAKE) release12-layouts
	$(SIGNOFF) run signoff/fec_channel_eco3.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(ECO3_CHANNEL_SIGNOFF) \
	  || touch $(BUILD)/signoff/fec_channel_eco3.missed
	$(SIGNOFF) run signoff/clarion_fec_eco3.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(ECO3_CHIP_SIGNOFF) \
	  || touch $(BUILD)/signoff/clarion_fec_eco3.missed
	$(MAKE) eco3-checks
	@for level in fec_channel_eco3 clarion_fec_eco3; do \
	  if [ -e $(BUILD)/signoff/$$level.missed ]; then echo "signoff: $$level did not pass"; exit 1; fi; \
	done

# Project checks on the layouts of release 2.2, as eco2-checks runs them on release 2.1's
ECO3Q_CHIP_SIGNOFF := $(BUILD)/signoff/clarion_fec_quad_eco3
ECO3Q_CHECKS := build/eco3q_checks
ECO3Q_CHECK_VARS = $(call release21_check_vars,$(ECO3Q_CHANNEL),$(ECO3Q_CHIP),$(ECO3Q_CHANNEL_SIGNOFF),$(ECO3Q_CHIP_SIGNOFF),$(ECO3Q_CHECKS),designs/clarion_fec_quad_eco3.json,$(ECO2_CHECK_SLEWS)) \
  SCAN_CHANNEL_OFF_CHAIN=$(ECO2_CHANNEL_SCAN_OFF) SCAN_CHIP_OFF_CHAIN=$(ECO2_CHIP_SCAN_OFF) QUAD_FLOORPLAN_PINS=cfg_ahead_off

.PHONY: eco3q-checks signoff-2.2
eco3q-checks:
	mkdir -p $(ECO3Q_CHECKS)
	set -o pipefail; $(MAKE) -k $(ECO3Q_CHECK_VARS) $(RELEASE21_CHECKS) 2>&1 | tee $(ECO3Q_CHECKS)/checks.log

# Build and sign off release 2.2 from an empty build folder: release 2.1's layouts, ECO 3 on the partition
# with its verdict, ECO 2's chip streamed again with its verdict, then the project checks and views
signoff-2.2:
	rm -f $(BUILD)/signoff/*.missed
	$(MAKE) release22-layouts
	$(SIGNOFF) run signoff/fec_channel_quad_eco3.toml -j $(ECO3Q_JOBS) $(SIGNOFF_RECORD) --out $(ECO3Q_CHANNEL_SIGNOFF) \
	  || touch $(BUILD)/signoff/fec_channel_quad_eco3.missed
	$(SIGNOFF) run signoff/clarion_fec_quad_eco3.toml -j $(ECO3Q_JOBS) $(SIGNOFF_RECORD) --out $(ECO3Q_CHIP_SIGNOFF) \
	  || touch $(BUILD)/signoff/clarion_fec_quad_eco3.missed
	$(MAKE) -k eco3q-checks
	@for level in fec_channel_quad_eco3 clarion_fec_quad_eco3; do \
	  if [ -e $(BUILD)/signoff/$$level.missed ]; then echo "signoff: $$level did not pass"; exit 1; fi; \
	done
