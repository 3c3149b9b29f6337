# Chip sign-off on the partition after ECO 3, the restart state after a short span and the alarm at a disabled channel's carrier loss
include = "signoff/clarion_fec.limits.toml"
design = "designs/clarion_fec_eco3.json"
# Time-outs stretched for a 2.7 mm die, whose rule decks alone take over 20 minutes
patience = 8

# The partition's layout and views after ECO 3
[vars]
channel_layout = "build/flow/fec_channel/results/ihp-sg13g2/fec_channel/restart_alarm"
channel_views = "build/flow/fec_channel/results/ihp-sg13g2/fec_channel/restart_alarm/routed_views"

# The chip's release 1.0 netlist and database, streamed again with the new partition (make eco3-chip)
[files]
synth = "build/flow/clarion_fec/results/ihp-sg13g2/clarion_fec/base/1_2_yosys.v"
odb = "build/flow/clarion_fec/results/ihp-sg13g2/clarion_fec/restart_alarm/6_final.odb"
gds = "build/flow/clarion_fec/results/ihp-sg13g2/clarion_fec/restart_alarm/clarion_fec.gds"

# Release 1.1's chip, which ECO 3 leaves as it is apart from the partition's own layout
[frozen]
start = "build/flow/clarion_fec/results/ihp-sg13g2/clarion_fec/erase_ahead/6_final.odb"
keep = ["netlist", "placement", "base_layers", "pins", "outline"]
reason = "the chip's netlist, placement, base layers, pins and outline are release 1.1's, and only its stream takes the partition's new layout"

[[mode]]
name = "func"
sdc = ["flow/sdc/clarion_fec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/clarion_fec_shift.sdc"]

# The kit's corners, each with its pad views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Budgets of the pins that the specification leaves to the design, in percent of the core period
# from the clock edge at the pin: scan and test pins, reset and clocks in functional mode, every pin in shift.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [2.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.5, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# Channel partition, hardened once and placed three times, by its layout after ECO 1 and the sign-off
# run of that layout
[[macro]]
name = "fec_channel"
lef = "$channel_views/fec_channel_antenna.lef"
gds = "$channel_layout/6_final.gds"
lib = { slow = "$channel_views/fec_channel_slow.lib", typical = "$channel_views/fec_channel_typ.lib", fast = "$channel_views/fec_channel_fast.lib" }
report = "build/signoff/fec_channel_eco3/report.json"

# The partition's SRAMs
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, "fec_channel/scan_in" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops at the floorplan and stitches the chip-level registers into the three chains after placement, ahead of each partition's scan_in, which the partition reads only while scan_en is high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock domains, open while the launching clock is low"

[[timing.macro_pin]]
name = ["u_io/u_pad_*/pad"]
reason = "the board's 10 pF load lies above the output pads' Liberty limits; their tables reach it"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_input.write_gray", "u_input.write_binary[3]", "u_input.read_gray", "u_input.read_binary[3]", "u_input.read_ready"]
reason = "the input FIFO's Gray pointers and the read side's ready level, each taken through two flip-flops of the other domain (a pointer's top bit is merged with its binary count's)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_update_sync.toggle", "u_control.g_sender[*].u_event_sync.toggle"]
reason = "update and acknowledge events between the ring and the core, sent as toggles and taken through two flip-flops of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_input.storage"]
to = ["u_input.word"]
reason = "FIFO words, read only below the write pointer that came through its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_*"]
reason = "configuration held in the ring from a commit and taken by the core behind the gate that the synchronised update event opens"

[[crossing]]
scheme = "qualified"
from = ["u_control.snapshot_*", "u_control.sequence_count"]
reason = "status snapshot held in the core from an update and taken by the ring behind the gate that the synchronised acknowledge opens (the sequence count is merged with its snapshot)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_clock_reset.soft_active[3]"]
gated_by = ["u_clock_reset.soft_active", "u_control.channel_soft_reset", "u_control.input_soft_reset", "u_control.decoder_soft_reset"]
reason = "the chip reset asserts at once and is released by a two-stage synchroniser in each domain, and the input soft reset reaches the symbol side's synchroniser in the same way (the core's soft resets clear the core-side synchronisers at a clock edge)"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "test mode bypasses the reset synchronisers, so the reset pin drives the flops directly and the tester holds it steady while scan shifts"

# Targets of ECO 3, set before its release run
# The chip's cells and wires stay as release 1.1 left them, and its timing stays within 20 ps of release
# 1.1's +0.0549 and +0.0954 ns. The burst run's count of wrong codewords is a goal of the partition's
# configuration, whose bench has the erase_ahead run; the chip's bench has the search run in its place, as
# release 1.1's chip has.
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
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.0349

[[goal]]
figure = "hold_slack_ns"
min = 0.0754
