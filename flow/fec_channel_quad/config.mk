# Quad partition setup

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = fec_channel
export DESIGN_NICKNAME = fec_channel
export FLOW_VARIANT = base

# Project paths
export FEC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FEC_FLOW = $(FEC_ROOT)/flow
export FEC_BLOCK = $(FEC_FLOW)/fec_channel_quad
# The released partition's grid, scan, tree and ECO scripts serve this outline unchanged
export FEC_CHANNEL_BLOCK = $(FEC_FLOW)/fec_channel
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Sources, in the order of the design file
export VERILOG_FILES = $(addprefix $(FEC_ROOT)/,$(shell $(FEC_FLOW)/design_files.py $(FEC_ROOT)/designs/fec_channel_quad.json))
export SDC_FILE = $(FEC_FLOW)/sdc/fec_channel_func.sdc
export FEC_SDC = $(SDC_FILE)

# Macros and corners
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9708
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The outline is about 1.04 mm wide, so that two fit across the quad chip's core with a channel between
# them. Its height is sized for the cells plus 15% for the tree and repair, at 65% density in the logic
# rows, and every pin is on the south edge.
export PRE_FLOORPLAN_TCL = $(FEC_BLOCK)/outline.tcl
export POST_FLOORPLAN_TCL = $(FEC_BLOCK)/floorplan.tcl
export FEC_HALO = 40
export FEC_LOGIC_DENSITY = 0.65
export FEC_GROWTH = 1.15
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(FEC_FLOW)/lib/halo_rows.tcl
export PDN_TCL = $(FEC_CHANNEL_BLOCK)/pdn.tcl
export MAKE_TRACKS = $(FEC_FLOW)/lib/tracks.tcl
export FASTROUTE_TCL = $(FEC_FLOW)/lib/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
# Timing-driven placement stays off, because the scan chains are stitched only after global placement.
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FEC_CHANNEL_BLOCK)/scan.tcl
# Setup repair follows the placement-stage buffering, ahead of detailed placement.
export POST_RESIZE_TCL = $(FEC_FLOW)/lib/place_repair.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FEC_CHANNEL_BLOCK)/clock.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# Metrics reports stay off, because scan_en and test_mode gate the clock ahead of the tree's reference pin.
export SKIP_REPORT_METRICS = 1

# Routing
# The chip's wires to the input pins are judged without the gate area inside, so each input gets a diode first.
export PRE_GLOBAL_ROUTE_TCL = $(FEC_FLOW)/lib/port_diodes.tcl

# Fill without decap cells, which break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
