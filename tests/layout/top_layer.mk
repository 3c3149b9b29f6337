# TopMetal2 kept for supplies

.PHONY: top-layer

# Signals end at TopMetal1, and the chip's ports are the kit's bond pads on TopMetal2
TOPLAYER_CHIP ?= build/flow/clarion_fec/results/ihp-sg13g2/clarion_fec/eco
TOPLAYER_CHANNEL_VIEWS ?= build/flow/fec_channel/results/ihp-sg13g2/fec_channel/eco/routed_views
TOPLAYER_SIGNAL_TOP ?= TopMetal1
TOPLAYER_BUILD ?= build/checks/topmetal

# TOPLAYER_BREAK=1 draws one signal wire on TopMetal2 in copies of the DEF and the GDS
TOPLAYER_BREAK ?= 0
top-layer:
	FLOW_HOME="$(FLOW_HOME)" bash tests/layout/top_layer.sh $(TOPLAYER_CHIP) $(TOPLAYER_CHANNEL_VIEWS) $(TOPLAYER_SIGNAL_TOP) \
	  $(TOPLAYER_BUILD) $(TOPLAYER_BREAK)
