# ECO 3 partition setup, quad-channel

# Take release 2.0's partition settings as they are, so that registers get the same names as in its
# netlist, and read the sources of ECO 3 on release 2.1 instead
include $(dir $(DESIGN_CONFIG))../fec_channel_quad/config.mk

export VERILOG_FILES = $(addprefix $(FEC_ROOT)/,$(shell $(FEC_FLOW)/design_files.py $(FEC_ROOT)/designs/fec_channel_quad_eco3.json))
