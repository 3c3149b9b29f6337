# Quad-channel chip setup

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = clarion_fec
export DESIGN_NICKNAME = clarion_fec
export FLOW_VARIANT = base

# Project paths
export FEC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FEC_FLOW = $(FEC_ROOT)/flow
export FEC_BLOCK = $(FEC_FLOW)/clarion_fec_quad
# Release 1.x's chip scripts serve where the floorplan does not change them
export FEC_CHIP_BLOCK = $(FEC_FLOW)/clarion_fec
CHANNEL = $(FEC_ROOT)/build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/base
export FEC_CHANNEL_CONTENTS = $(CHANNEL)/fec_channel.contents
# The routed quad partition after its timing ECO rounds, whose abstract equals the placed one's
# FEC_CHANNEL_STAGE=placed takes the placed partition's views instead, for a synthesis or placement
# of the chip before the partition is routed (CI), and FEC_CHANNEL_STAGE=base the routed partition
# before its ECO rounds, whose clock tree the rounds keep.
FEC_CHANNEL_STAGE ?= routed
ifeq ($(FEC_CHANNEL_STAGE),placed)
CHANNEL_LAYOUT = $(CHANNEL)
CHANNEL_VIEWS = $(CHANNEL)
else ifeq ($(FEC_CHANNEL_STAGE),base)
CHANNEL_LAYOUT = $(CHANNEL)
CHANNEL_VIEWS = $(CHANNEL_LAYOUT)/routed_views
else
CHANNEL_LAYOUT = $(FEC_ROOT)/build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/eco
CHANNEL_VIEWS = $(CHANNEL_LAYOUT)/routed_views
endif

# Sources, in the order of the design file
export VERILOG_FILES = $(addprefix $(FEC_ROOT)/,$(shell $(FEC_FLOW)/design_files.py $(FEC_ROOT)/designs/clarion_fec_quad.json))
export SDC_FILE = $(FEC_FLOW)/sdc/clarion_fec_func.sdc
export FEC_SDC = $(SDC_FILE)

# Partition views and corners
# The SRAM views are read too, because the file list still holds the partition's SRAM wrappers.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(CHANNEL_VIEWS)/fec_channel.lef
export ADDITIONAL_LIBS = $(CHANNEL_VIEWS)/fec_channel_typ.lib
export ADDITIONAL_TYP_LIBS = $(CHANNEL_VIEWS)/fec_channel_typ.lib $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(CHANNEL_VIEWS)/fec_channel_slow.lib $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(CHANNEL_VIEWS)/fec_channel_fast.lib $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_GDS = $(CHANNEL_LAYOUT)/6_final.gds
export CORNERS = slow fast

# Synthesis
# The pads stay out of ABC's reach, or it uses input pads as buffers.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9708
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_IOPad*

# Floorplan
# The die was derived at the first placement: the contents of every level, with the chip's own cells
# plus 15% for the tree and repair, fill 52% of a square core, with release 1.0's pad margin round it.
# That placement measured 51.3% over all levels (268,624 um2 of chip cells and four partitions of
# 579,218 um2), and the outline is now fixed: FEC_OUTLINE gives the die's side and the core's width and
# height in um, 8.827 mm2 of die.
export FEC_OUTLINE = 2971.08 2244.96 2245.32
export PRE_FLOORPLAN_TCL = $(FEC_BLOCK)/outline.tcl
export FOOTPRINT_TCL = $(FEC_CHIP_BLOCK)/pads.tcl
export POST_FLOORPLAN_TCL = $(FEC_BLOCK)/floorplan.tcl
export FEC_UTILIZATION = 0.52
export FEC_GROWTH = 1.15
export FEC_CHANNEL_EDGE = 30
export FEC_HALO = 15
export MACRO_PLACE_HALO = 15 15
export TAPCELL_TCL = $(FEC_FLOW)/lib/halo_rows.tcl
export PDN_TCL = $(FEC_CHIP_BLOCK)/pdn.tcl
export MAKE_TRACKS = $(FEC_FLOW)/lib/tracks.tcl
export FASTROUTE_TCL = $(FEC_CHIP_BLOCK)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
# Timing-driven placement stays off, because the scan chains are stitched only after global placement.
export DONT_BUFFER_PORTS = 1
# Release 1.x's chip placed its own cells at 0.5, which left room for the hold cells of global routing.
export PLACE_DENSITY = 0.5
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FEC_CHIP_BLOCK)/scan.tcl
# Chain 0 carries channels 0 and 3, so the chip's own registers go to chains 1 and 2.
export FEC_CHAIN_SHARES = 0 1 1
# Setup repair follows the placement-stage buffering, ahead of detailed placement.
export POST_RESIZE_TCL = $(FEC_FLOW)/lib/place_repair.tcl

# Electrical repair
# The decoder's shared address registers drive every partition's pins with their diodes, which the
# diodes placed before global routing push over the 300 fF limit unless repair leaves a margin.
export CAP_MARGIN = 20

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FEC_CHIP_BLOCK)/clock.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# Metrics reports stay off, because test_mode selects the clocks ahead of the tree's reference pins.
export SKIP_REPORT_METRICS = 1

# Routing
# Signals stay below TopMetal2, which carries only the supply straps.
# Each partition input and each gate that a partition drives gets a diode first, because the
# partition's abstract has no antenna values.
export PRE_GLOBAL_ROUTE_TCL = $(FEC_CHIP_BLOCK)/channel_diodes.tcl
# Setup is repaired once more after the hold repair's cells have been legalised.
export POST_GLOBAL_ROUTE_TCL = $(FEC_CHIP_BLOCK)/grt_setup.tcl

# Fill without decap cells, which break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
