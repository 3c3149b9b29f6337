# Quad-channel partition sign-off after ECO 2, the control of the erasure ahead of the span
include = "signoff/fec_channel.limits.toml"
design = "designs/fec_channel_quad_eco.json"
# Time-outs stretched for three SRAMs and 14,000 cells
patience = 3

# The spare partition with ECO 2 on its metal and via layers, and the patched RTL's netlist
[vars]
layout = "eco2"

[files]
synth = "build/flow/fec_channel_quad_eco/results/ihp-sg13g2/fec_channel/base/1_2_yosys.v"
odb = "build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/$layout/6_final.odb"
gds = "build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/$layout/6_final.gds"

# Metal and via layers only: every cell of the spare partition, fill included, stays as and where it is
[frozen]
start = "build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/spare/6_final.odb"
keep = ["base_layers", "outline"]
reason = "ECO 2 reconnects spares on the metal and via layers of the spare partition and adds the pin cfg_ahead_off as a Metal2 shape, so only the base layers and the outline are held; the flip-flop that it uses joins a leaf of the configuration registers' clock tree"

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

# Targets of ECO 2, set before its sign-off run
# The patch connects six spares (a flip-flop, an input buffer, two multiplexers and an XOR gate) and the
# new pin, so the pins of 16 nets change: the pin's net, the flip-flop's input and output and the three
# new gate outputs, which are new nets, and ten existing nets (u_window/_04968_, net1799, the reset net
# net1952, the flip-flop's clock leaf and six tie nets of the spares' clusters). The router moved one
# more signal net on the spare partition and up to five on a trial copy with stand-in spares, so the
# bound adds half the changed nets again, as ECO 1 did: 24. The clock nets whose pin access the router
# redoes are put back as they were and do not count.
# The bench's ahead_off case passes no codeword with wrong bytes on the channels whose spans keep their
# lead, as the model, and on the channels with AHEAD_OFF set exactly as many as the model gives for
# ahead_off.hex (6).
# Setup and hold stay within 20 ps of the spare partition's +0.0786 and +0.0869 ns.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24

[[goal]]
figure = "bench_wrong_codewords"
max = 0

[[goal]]
figure = "bench_ahead_off_wrong_codewords"
min = 6
max = 6

[[goal]]
figure = "setup_slack_ns"
min = 0.0586

[[goal]]
figure = "hold_slack_ns"
min = 0.0670
