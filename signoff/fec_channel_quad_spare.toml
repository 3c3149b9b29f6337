# Quad-channel partition sign-off with spare cells
include = "signoff/fec_channel.limits.toml"
design = "designs/fec_channel_quad.json"
# Time-outs stretched for three SRAMs and 14,000 cells
patience = 3

# Release 2.0's routed layout with spare clusters in free sites (make spare-channel)
[vars]
layout = "spare"

[files]
synth = "build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/base/1_2_yosys.v"
odb = "build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/$layout/6_final.odb"
gds = "build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/$layout/6_final.gds"

# Only filler gives way to the spares
# The check leaves filler out of its counts, and fails an exception that matches no change, so the
# fillers that the spares replace (make spare-plans lists them in fec_channel/spare/spare_fillers.txt)
# stand in no exception. It counts each new flip-flop as a change of the clock tree.
[frozen]
start = "build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*_dff*"]
reason = "the spare flip-flops are new registers whose clock pins are tied low, on no clock net, so the clock tree keeps its cells, places and sinks"

[[mode]]
name = "func"
sdc = ["flow/sdc/fec_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/fec_channel_shift.sdc"]

# The kit's corners; the pad views serve the chip's bench, which tests the partition where it stands
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Port budgets of the partition, in percent of the core period, from the mean clock arrival
# Every pin is registered inside, so the chip side takes most of each cycle.
[[timing.port]]
name = "in_*"
input_pct = [2.5, 60.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_*"
input_pct = [2.5, 60.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
input_pct = [2.5, 40.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rs_*"
input_pct = [2.5, 70.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "stat_*"
output_pct = [0.0, 40.0]
load_ff = 20

[[timing.port]]
name = "*"
input_pct = [2.5, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Backtrack buffer, path memory and codeword buffer
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the flow swaps in scan flip-flops at the floorplan and stitches the chain after placement, and scan_out is tied low in the RTL"

# Targets of the spare insertion, set before its sign-off run
# The plan places 20 clusters of 14 spares and 5 ties, so 380 cells are added, and filler, which the
# check does not count, is all that goes. Each cluster brings 5 new tie nets, and the router may move
# up to 10 neighbouring nets a cluster where the new pins crowd them, plus the 21 clock nets with the
# tree's non-default rule, which the router routes again though no pin of theirs changes (19 and 9 of
# them in release 2.0's two ECO rounds): 321 nets.
# Setup and hold stay within 20 ps of release 2.0's +0.097 and +0.084 ns.
[[goal]]
figure = "cells_added"
min = 380
max = 380

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 321

[[goal]]
figure = "setup_slack_ns"
min = 0.077

[[goal]]
figure = "hold_slack_ns"
min = 0.064
