# ECO 2 chip setup

# Take release 2.0's chip settings as they are, so that registers get the same names as in its
# netlist, and read the sources of ECO 2 instead
include $(dir $(DESIGN_CONFIG))../clarion_fec_quad/config.mk

export VERILOG_FILES = $(addprefix $(FEC_ROOT)/,$(shell $(FEC_FLOW)/design_files.py $(FEC_ROOT)/designs/clarion_fec_quad_eco.json))

# Partition views with the new pin cfg_ahead_off
# The default is the quad partition after ECO 2 (its layout variant eco2 and the routed views beside
# it). FEC_CHANNEL_STAGE=placed takes a placement of the patched partition in its own work folder
# (make ahead-off-channel-views) instead, which serves the chip's synthesis while that layout does not
# exist yet, because synthesis reads only the partition's pins.
ifeq ($(FEC_CHANNEL_STAGE),placed)
CHANNEL = $(FEC_ROOT)/build/flow/fec_channel_quad_eco/results/ihp-sg13g2/fec_channel/base
CHANNEL_LAYOUT = $(CHANNEL)
CHANNEL_VIEWS = $(CHANNEL)
else
CHANNEL_LAYOUT = $(FEC_ROOT)/build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/eco2
CHANNEL_VIEWS = $(CHANNEL_LAYOUT)/routed_views
endif
