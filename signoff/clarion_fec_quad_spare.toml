# Quad-channel chip sign-off with spare cells
include = "signoff/clarion_fec_quad.limits.toml"
design = "designs/clarion_fec_quad.json"
# Time-outs stretched for a 2.9 mm die, whose rule decks alone take over 20 minutes
patience = 8

# The spare partition's layout and the routed views written from its sign-off run (make spare-channel-views)
# Release 2.0's routed chip with spare clusters in free sites (make spare-chip)
[vars]
channel_layout = "build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/spare"
channel_views = "build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/spare/routed_views"
layout = "spare"

[files]
synth = "build/flow/clarion_fec_quad/results/ihp-sg13g2/clarion_fec/base/1_2_yosys.v"
odb = "build/flow/clarion_fec_quad/results/ihp-sg13g2/clarion_fec/$layout/6_final.odb"
# The streamed layout with the seal ring and fill (make spare-chip)
gds = "build/flow/clarion_fec_quad/results/ihp-sg13g2/clarion_fec/$layout/clarion_fec.gds"

# Only filler gives way to the spares
# The check leaves filler out of its counts, and fails an exception that matches no change, so the
# fillers that the spares replace (make spare-plans lists them in clarion_fec/spare/spare_fillers.txt)
# stand in no exception. It counts each new flip-flop as a change of the clock tree.
[frozen]
start = "build/flow/clarion_fec_quad/results/ihp-sg13g2/clarion_fec/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*_dff*"]
reason = "the spare flip-flops are new registers whose clock pins are tied low, on no clock net, so the clock tree keeps its cells, places and sinks"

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

# Spare partition, hardened once and placed four times, by its routed layout and the sign-off run of that layout
[[macro]]
name = "fec_channel"
lef = "$channel_views/fec_channel.lef"
gds = "$channel_layout/6_final.gds"
lib = { slow = "$channel_views/fec_channel_slow.lib", typical = "$channel_views/fec_channel_typ.lib", fast = "$channel_views/fec_channel_fast.lib" }
report = "build/signoff/fec_channel_quad_spare/report.json"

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
from = ["rst_n", "u_clock_reset.soft_active[4]"]
gated_by = ["u_clock_reset.soft_active", "u_control.channel_soft_reset", "u_control.input_soft_reset", "u_control.decoder_soft_reset"]
reason = "the chip reset asserts at once and is released by a two-stage synchroniser in each domain, and the input soft reset (soft_active[4] at four channels, after the four channels' own) reaches the symbol side's synchroniser in the same way (the core's soft resets clear the core-side synchronisers at a clock edge)"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "test mode bypasses the reset synchronisers, so the reset pin drives the flops directly and the tester holds it steady while scan shifts"

# Targets of the spare insertion, set before its sign-off run
# The plan places 49 clusters of 14 spares and 5 ties, so 931 cells are added, and filler, which the
# check does not count, is all that goes. Each cluster brings 5 new tie nets, and the router may move
# up to 10 neighbouring nets a cluster where the new pins crowd them, plus the 93 clock nets with the
# tree's non-default rule, which the router may route again though no pin of theirs changes: 828 nets.
# Setup and hold stay within 20 ps of release 2.0's +1.040 and +0.149 ns.
[[goal]]
figure = "cells_added"
min = 931
max = 931

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 828

[[goal]]
figure = "setup_slack_ns"
min = 1.020

[[goal]]
figure = "hold_slack_ns"
min = 0.129
