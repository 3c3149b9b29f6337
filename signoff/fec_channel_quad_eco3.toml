# Quad-channel partition sign-off after ECO 3, the restart state after a short span and the alarm at a disabled channel's carrier loss
include = "signoff/fec_channel.limits.toml"
design = "designs/fec_channel_quad_eco3.json"
# Time-outs stretched for three SRAMs and 14,000 cells
patience = 3

# Release 2.1's partition with ECO 3 (make eco3q-channel-rounds) and the patched RTL's netlist
[vars]
layout = "eco3"

[files]
synth = "build/flow/fec_channel_quad_eco3/results/ihp-sg13g2/fec_channel/base/1_2_yosys.v"
odb = "build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/$layout/6_final.odb"
gds = "build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/$layout/6_final.gds"

# Only the cones of the changed registers may change
[frozen]
start = "build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
]
reason = "ECO 3 rebuilds the fan-in cones of the registers whose function changed in the decoder, the path window and the clock unit: the old cones' gates are removed, and the new cones' cells, named eco_restart_*, are added. The last timing round lists them in 6_2_round2_except.toml"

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

# Targets of ECO 3, set from its functional round before the partition's verdict run
# The functional round of the ECO's RTL of 53c6e46 added 935 cells and their nets (37 of them new registers
# and 5 their clock leaves), removed 237 cells and their nets, and changed the pins of 443 more nets. Each
# bound is that plus 50%, as for ECO 1 and release 1.2's partition. Setup and hold stay within 20 ps of
# release 2.1's +0.0780 and +0.0869 ns.
[[goal]]
figure = "cells_added"
max = 1403

[[goal]]
figure = "cells_removed"
max = 356

[[goal]]
figure = "nets_rerouted"
max = 2423

[[goal]]
figure = "bench_wrong_codewords"
max = 0

[[goal]]
figure = "bench_ahead_off_wrong_codewords"
min = 6
max = 6

[[goal]]
figure = "setup_slack_ns"
min = 0.0580

[[goal]]
figure = "hold_slack_ns"
min = 0.0669
