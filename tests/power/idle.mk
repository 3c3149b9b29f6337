# Idle power against the workload's standard-cell power

.PHONY: idle-power

# Routed netlists and the folders of their extracted parasitics
# IDLE_BREAK=1 gives the idle window the workload's activity, which must fail.
IDLE_CHIP_NETLIST ?= build/flow/clarion_fec/results/ihp-sg13g2/clarion_fec/eco/6_final.v
IDLE_CHANNEL_NETLIST ?= build/flow/fec_channel/results/ihp-sg13g2/fec_channel/eco/6_final.v
IDLE_CHIP_SPEF_DIR ?= build/signoff/clarion_fec/parasitics
IDLE_CHANNEL_SPEF_DIR ?= build/signoff/fec_channel/parasitics
IDLE_BREAK ?= 0
# The design file whose RTL and bench give the activity, and with IDLE_CHANNELS the partition instances
# that the workload must load
IDLE_DESIGN ?= designs/clarion_fec.json
IDLE_CHANNELS ?=
IDLE_BUILD ?= build/idle

idle-power:
	IDLE_CHIP_NETLIST=$(IDLE_CHIP_NETLIST) IDLE_CHANNEL_NETLIST=$(IDLE_CHANNEL_NETLIST) \
	  IDLE_CHIP_SPEF_DIR=$(IDLE_CHIP_SPEF_DIR) IDLE_CHANNEL_SPEF_DIR=$(IDLE_CHANNEL_SPEF_DIR) \
	  IDLE_BREAK=$(IDLE_BREAK) IDLE_DESIGN=$(IDLE_DESIGN) IDLE_CHANNELS=$(IDLE_CHANNELS) IDLE_BUILD=$(IDLE_BUILD) \
	  bash tests/power/idle_power.sh
