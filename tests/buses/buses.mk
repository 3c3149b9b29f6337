# Bus steps and routes of the routed chip

.PHONY: buses

# Routed chip, its sign-off parasitics, the routed partition and the partition's sign-off parasitics
BUSES_CHIP ?= build/flow/clarion_fec/results/ihp-sg13g2/clarion_fec/eco
BUSES_CHIP_SIGNOFF ?= build/signoff/clarion_fec
BUSES_CHANNEL ?= build/flow/fec_channel/results/ihp-sg13g2/fec_channel/eco
BUSES_CHANNEL_SIGNOFF ?= build/signoff/fec_channel
BUSES_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
BUSES_OUT ?= build/buses

# BUSES_BREAK=1 bypasses channel 1's return station for the valid bit in the session's copy of the chip netlist
BUSES_BREAK ?= 0
# BUSES_CHANNELS is the chip's channel count, counted in its netlist if empty, and BUSES_FARTHEST=1 names
# the farthest read port and input station.
BUSES_CHANNELS ?=
BUSES_FARTHEST ?=

buses:
	BUSES_CHIP=$(BUSES_CHIP) BUSES_CHIP_SIGNOFF=$(BUSES_CHIP_SIGNOFF) \
	BUSES_CHANNEL=$(BUSES_CHANNEL) BUSES_CHANNEL_SIGNOFF=$(BUSES_CHANNEL_SIGNOFF) \
	BUSES_CORNERS="$(BUSES_CORNERS)" BUSES_OUT=$(BUSES_OUT) BUSES_BREAK=$(BUSES_BREAK) \
	BUSES_CHANNELS=$(BUSES_CHANNELS) BUSES_FARTHEST=$(BUSES_FARTHEST) \
	bash tests/buses/run_buses.sh
