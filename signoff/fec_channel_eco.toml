# Channel partition sign-off after ECO 1, erasure ahead of the span
include = "signoff/fec_channel.limits.toml"
design = "designs/fec_channel_eco.json"
# Time-outs stretched for three SRAMs and 14,000 cells
patience = 3

# The frozen layout with the functional ECO (make channel-erase-ahead) and the patched RTL's netlist
[vars]
layout = "erase_ahead"

[files]
synth = "build/flow/fec_channel_eco/results/ihp-sg13g2/fec_channel/base/1_2_yosys.v"
odb = "build/flow/fec_channel/results/ihp-sg13g2/fec_channel/$layout/6_final.odb"
gds = "build/flow/fec_channel/results/ihp-sg13g2/fec_channel/$layout/6_final.gds"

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

# Only the cones of the changed registers may change
[frozen]
start = "build/flow/fec_channel/results/ihp-sg13g2/fec_channel/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # Removed with the old fan-in cones
  "u_window._10459_",
  "u_window._10460_",
  "u_window._10462_",
  "u_window._10464_",
  "u_window._10465_",
  "u_window._10466_",
  "u_window._10468_",
  "u_window._10472_",
  "u_window._10473_",
  "u_window._10475_",
  "u_window._10479_",
  "u_window._10480_",
  "u_window._10482_",
  "u_window._10486_",
  "u_window._10487_",
  "u_window._10565_",
  "u_window._10566_",
  "u_window._10567_",
  "u_window._10568_",
  "u_window._10569_",
  "u_window._10570_",
  "u_window._10571_",
  "u_window._10572_",
  "u_window._10573_",
  "u_window._10574_",
  "u_window._10575_",
  "u_window._10576_",
  "u_window._10577_",
  "u_window._10578_",
  "u_window._10579_",
  "u_window._10580_",
  "u_window._10581_",
  "u_window._10582_",
  "u_window._10583_",
  "u_window._10584_",
  "u_window._10585_",
  "u_window._10586_",
  "u_window._10587_",
  "u_window._10588_",
  "u_window._10589_",
  "u_window._10590_",
  "u_window._10591_",
  "u_window._10592_",
  "u_window._10593_",
  "u_window._10594_",
  "u_window._10595_",
  "u_window._10596_",
  "u_window._10597_",
  "u_window._10598_",
  "u_window._10599_",
  "u_window._10600_",
  "u_window._10601_",
  "u_window._10602_",
  "u_window._10603_",
  "u_window._10604_",
  "u_window._10605_",
  "u_window._10607_",
  "u_window._10608_",
  "u_window._10609_",
  "u_window._10610_",
  "u_window._10611_",
  "u_window._10612_",
  "u_window._10613_",
  "u_window._10615_",
  "u_window._10616_",
  "u_window._10617_",
  "u_window._10618_",
  "u_window._10619_",
  "u_window._10620_",
  "u_window._10621_",
  "u_window._10622_",
  "u_window._10623_",
  "u_window._10624_",
  "u_window._10625_",
  "u_window._10626_",
  "u_window._10627_",
  "u_window._10628_",
  "u_window._10629_",
  "u_window._10630_",
  "u_window._10631_",
  "u_window._10632_",
  "u_window._10633_",
  "u_window._10634_",
  "u_window._10635_",
  "u_window._10636_",
  "u_window._10637_",
  "u_window._10638_",
  "u_window._10639_",
  "u_window._10640_",
  "u_window._10641_",
  "u_window._10642_",
  "u_window._10643_",
  "u_window._10644_",
  "u_window._10645_",
  "u_window._10646_",
  "u_window._10647_",
  "u_window._10648_",
  "u_window._10649_",
  "u_window._10650_",
  "u_window._10651_",
  "u_window._10652_",
  "u_window._10653_",
  "u_window._10654_",
  "u_window._10655_",
  "u_window._10656_",
  "u_window._10657_",
  "u_window._10658_",
  "u_window._10659_",
  "u_window._10660_",
  "u_window._10661_",
  "u_window._10662_",
  "u_window.fanout1284",
  "u_window.fanout1285",
  "u_window.fanout1286",
  "u_window.fanout1287",
  "u_window.fanout1359",
  "u_window.fanout1360",
  "u_window.fanout1361",
  "u_window.fanout1362",
  "u_window.fanout1363",
  "u_window.fanout1364",
  "u_window.fanout1365",
  "u_window.fanout1366",
  "u_window.fanout1367",
  "u_window.fanout1368",
  "u_window.fanout1369",
  "u_window.fanout1370",
  # Resized in place: recovery/setup path slowed by the ECO's wire coupling
  #   input867 sg13g2_buf_2
]
reason = "ECO 1 replaces the fan-in cones of the span queue's start registers (span_first): the old cones' gates are removed, and the new cones' cells, named eco_*, are added. The last timing round lists them in 6_2_round2_except.toml, with the frozen drivers that the rounds resize in place where the new wires' coupling slowed a recovery or setup path, which the placement check does not count"

# Targets of ECO 1, set before its release run
# The synthesized patch adds 372 cells and 372 nets, removes 127 cells and their 127 nets, and changes
# the pins of 150 more nets. Each bound is that plus 50%. A first bound of 783 nets counted only the 522
# nets whose pins change, without the new and removed nets that the command also counts. The burst run
# of the bench must pass no more codewords with wrong bytes than the reference model of the ECO on the
# same stream, which passes none.
[[goal]]
figure = "cells_added"
max = 558

[[goal]]
figure = "cells_removed"
max = 190

[[goal]]
figure = "nets_rerouted"
max = 973

[[goal]]
figure = "bench_wrong_codewords"
max = 0
