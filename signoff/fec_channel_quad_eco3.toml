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
  # Removed with the old fan-in cones
  "u_fano._3632_",
  "u_fano._3633_",
  "u_fano._3636_",
  "u_fano._4262_",
  "u_fano._4263_",
  "u_fano._4264_",
  "u_fano._4265_",
  "u_fano._4268_",
  "u_fano._4269_",
  "u_fano._4270_",
  "u_fano._4273_",
  "u_fano._4274_",
  "u_fano._4275_",
  "u_fano._5411_",
  "u_fano._5412_",
  "u_fano._5415_",
  "u_fano._5416_",
  "u_fano._5510_",
  "u_fano._5511_",
  "u_fano._5512_",
  "u_fano._5513_",
  "u_fano._5514_",
  "u_fano._5515_",
  "u_fano._5516_",
  "u_fano._5517_",
  "u_fano._5519_",
  "u_fano._5520_",
  "u_fano._5521_",
  "u_fano._5522_",
  "u_fano._5523_",
  "u_fano._5524_",
  "u_fano._5526_",
  "u_fano._5527_",
  "u_fano._5528_",
  "u_fano._5529_",
  "u_fano._5530_",
  "u_fano._5531_",
  "u_fano._5532_",
  "u_fano._5533_",
  "u_fano._5593_",
  "u_fano._5594_",
  "u_fano._5595_",
  "u_fano._5596_",
  "u_fano._5597_",
  "u_fano._5598_",
  "u_fano._5599_",
  "u_fano._5600_",
  "u_fano._5601_",
  "u_fano._5602_",
  "u_fano._5603_",
  "u_fano._5604_",
  "u_fano._5605_",
  "u_fano._5606_",
  "u_fano._5607_",
  "u_fano._5608_",
  "u_fano._5609_",
  "u_fano._5610_",
  "u_fano._5611_",
  "u_fano._5612_",
  "u_fano._5613_",
  "u_fano._5614_",
  "u_fano._5615_",
  "u_fano._5616_",
  "u_fano._5617_",
  "u_fano._5618_",
  "u_fano._5619_",
  "u_fano._5620_",
  "u_fano._5621_",
  "u_fano._5622_",
  "u_fano._5623_",
  "u_fano._5624_",
  "u_fano._5625_",
  "u_fano._5626_",
  "u_fano._5627_",
  "u_fano._5628_",
  "u_fano._5629_",
  "u_fano._5630_",
  "u_fano._5879_",
  "u_fano._5881_",
  "u_fano._5882_",
  "u_fano._5883_",
  "u_fano._5884_",
  "u_fano._5885_",
  "u_fano._5886_",
  "u_fano._5887_",
  "u_fano.fanout1009",
  "u_fano.fanout1010",
  "u_fano.fanout1548",
  "u_fano.fanout953",
  "u_fano.fanout954",
  "u_fano.fanout955",
  "u_fano.wire1127",
  "u_window._07893_",
  "u_window._07894_",
  "u_window._07895_",
  "u_window._07896_",
  "u_window._07901_",
  "u_window._07934_",
  "u_window._07935_",
  "u_window._07936_",
  "u_window._07951_",
  "u_window._07954_",
  "u_window._07955_",
  "u_window._07956_",
  "u_window._07957_",
  "u_window._07958_",
  "u_window._07962_",
  "u_window._07963_",
  "u_window._07964_",
  "u_window._07967_",
  "u_window._07968_",
  "u_window._07969_",
  "u_window._07970_",
  "u_window._07971_",
  "u_window._07972_",
  "u_window._07973_",
  "u_window._07989_",
  "u_window._07990_",
  "u_window._07991_",
  "u_window._07992_",
  "u_window._07993_",
  "u_window._07994_",
  "u_window._07995_",
  "u_window._08495_",
  "u_window._08522_",
  "u_window._08524_",
  "u_window._08549_",
  "u_window._08550_",
  "u_window._08551_",
  "u_window._08552_",
  "u_window._08558_",
  "u_window._08611_",
  "u_window._08613_",
  "u_window._08614_",
  "u_window._08615_",
  "u_window._08616_",
  "u_window._08619_",
  "u_window._08685_",
  "u_window._09388_",
  "u_window._09389_",
  "u_window._09391_",
  "u_window._09392_",
  "u_window._09400_",
  "u_window._09401_",
  "u_window._09408_",
  "u_window._09409_",
  "u_window._09411_",
  "u_window._09412_",
  "u_window._09413_",
  "u_window._09414_",
  "u_window._09415_",
  "u_window._09417_",
  "u_window._09419_",
  "u_window._09420_",
  "u_window._09421_",
  "u_window._09423_",
  "u_window._09426_",
  "u_window._09427_",
  "u_window._09429_",
  "u_window._09432_",
  "u_window._09433_",
  "u_window._09434_",
  "u_window._09438_",
  "u_window._09439_",
  "u_window._09440_",
  "u_window._09446_",
  "u_window._09447_",
  "u_window._09448_",
  "u_window._09449_",
  "u_window._09452_",
  "u_window._09453_",
  "u_window._09454_",
  "u_window._09455_",
  "u_window._09456_",
  "u_window._09463_",
  "u_window._09464_",
  "u_window._09465_",
  "u_window._09466_",
  "u_window._09468_",
  "u_window._09469_",
  "u_window._09470_",
  "u_window._09472_",
  "u_window._09473_",
  "u_window._09474_",
  "u_window._09476_",
  "u_window._09477_",
  "u_window._09478_",
  "u_window._09480_",
  "u_window._09481_",
  "u_window._09482_",
  "u_window._09483_",
  "u_window._09484_",
  "u_window._09485_",
  "u_window._09486_",
  "u_window._09487_",
  "u_window._09488_",
  "u_window._09489_",
  "u_window._09490_",
  "u_window._09491_",
  "u_window._09492_",
  "u_window._09633_",
  "u_window._09634_",
  "u_window._09635_",
  "u_window._09636_",
  "u_window._09637_",
  "u_window._09638_",
  "u_window._09639_",
  "u_window._09640_",
  "u_window._09641_",
  "u_window._09642_",
  "u_window._09643_",
  "u_window._09644_",
  "u_window._09645_",
  "u_window._09646_",
  "u_window._10593_",
  "u_window._10594_",
  "u_window._10595_",
  "u_window._10596_",
  "u_window._10597_",
  "u_window._10600_",
  "u_window._10601_",
  "u_window._10602_",
  "u_window._10603_",
  "u_window._10604_",
  "u_window._10605_",
  "u_window._10606_",
  "u_window._10607_",
  "u_window._10618_",
  "u_window._10619_",
  "u_window.fanout1021",
  "u_window.fanout1022",
  "u_window.fanout1023",
  "u_window.fanout1039",
  "u_window.fanout1040",
  "u_window.fanout1041",
  "u_window.fanout990",
  # Resized in place: recovery/setup path slowed by the ECO's wire coupling
  #   _34_ sg13g2_or2_2
  #   fanout1912 sg13g2_buf_2
  #   fanout1932 sg13g2_buf_2
  #   fanout2133 sg13g2_buf_2
  #   u_window._06740_ sg13g2_inv_8
  #   u_window._08019_ sg13g2_inv_2
  #   u_window.fanout1473 sg13g2_buf_2
  #   u_window.fanout1474 sg13g2_buf_2
  #   u_window.fanout936 sg13g2_buf_2
  # Added to the clock tree: new registers and their leaf buffers
  "eco_restart_clkbuf_0",
  "eco_restart_clkbuf_1",
  "eco_restart_clkbuf_2",
  "eco_restart_clkbuf_3",
  "eco_restart_clkbuf_4",
  "eco_restart_u_fano_restart_bits_0_",
  "eco_restart_u_fano_restart_bits_10_",
  "eco_restart_u_fano_restart_bits_11_",
  "eco_restart_u_fano_restart_bits_12_",
  "eco_restart_u_fano_restart_bits_13_",
  "eco_restart_u_fano_restart_bits_14_",
  "eco_restart_u_fano_restart_bits_15_",
  "eco_restart_u_fano_restart_bits_16_",
  "eco_restart_u_fano_restart_bits_17_",
  "eco_restart_u_fano_restart_bits_18_",
  "eco_restart_u_fano_restart_bits_19_",
  "eco_restart_u_fano_restart_bits_1_",
  "eco_restart_u_fano_restart_bits_20_",
  "eco_restart_u_fano_restart_bits_21_",
  "eco_restart_u_fano_restart_bits_22_",
  "eco_restart_u_fano_restart_bits_23_",
  "eco_restart_u_fano_restart_bits_24_",
  "eco_restart_u_fano_restart_bits_25_",
  "eco_restart_u_fano_restart_bits_26_",
  "eco_restart_u_fano_restart_bits_27_",
  "eco_restart_u_fano_restart_bits_28_",
  "eco_restart_u_fano_restart_bits_29_",
  "eco_restart_u_fano_restart_bits_2_",
  "eco_restart_u_fano_restart_bits_30_",
  "eco_restart_u_fano_restart_bits_31_",
  "eco_restart_u_fano_restart_bits_32_",
  "eco_restart_u_fano_restart_bits_33_",
  "eco_restart_u_fano_restart_bits_34_",
  "eco_restart_u_fano_restart_bits_35_",
  "eco_restart_u_fano_restart_bits_3_",
  "eco_restart_u_fano_restart_bits_4_",
  "eco_restart_u_fano_restart_bits_5_",
  "eco_restart_u_fano_restart_bits_6_",
  "eco_restart_u_fano_restart_bits_7_",
  "eco_restart_u_fano_restart_bits_8_",
  "eco_restart_u_fano_restart_bits_9_",
  "eco_restart_u_fano_restart_live",
]
reason = "ECO 3 rebuilds the fan-in cones of the registers whose function changed in the decoder, the path window and the clock unit: the old cones' gates are removed, and the new cones' cells, named eco_restart_*, are added. The last timing round lists them in 6_2_round4_except.toml"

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
