# Channel partition sign-off after ECO 3, the restart state after a short span and the alarm at a disabled channel's carrier loss
include = "signoff/fec_channel.limits.toml"
design = "designs/fec_channel_eco3.json"
# Time-outs stretched for three SRAMs and 14,000 cells
patience = 3

# Release 1.1's partition with ECO 3 (make eco3-channel-rounds) and the patched RTL's netlist
[vars]
layout = "restart_alarm"

[files]
synth = "build/flow/fec_channel_eco3/results/ihp-sg13g2/fec_channel/base/1_2_yosys.v"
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
start = "build/flow/fec_channel/results/ihp-sg13g2/fec_channel/erase_ahead/6_final.odb"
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
  "u_fano.fanout1008",
  "u_fano.fanout1009",
  "u_fano.fanout1520",
  "u_fano.fanout1522",
  "u_fano.fanout955",
  "u_fano.fanout956",
  "u_fano.fanout957",
  "u_window._07695_",
  "u_window._07696_",
  "u_window._07697_",
  "u_window._07698_",
  "u_window._07699_",
  "u_window._07700_",
  "u_window._07739_",
  "u_window._07740_",
  "u_window._07741_",
  "u_window._07742_",
  "u_window._07745_",
  "u_window._07746_",
  "u_window._07747_",
  "u_window._07748_",
  "u_window._07751_",
  "u_window._07752_",
  "u_window._07753_",
  "u_window._07754_",
  "u_window._07771_",
  "u_window._07772_",
  "u_window._07779_",
  "u_window._07782_",
  "u_window._07783_",
  "u_window._07784_",
  "u_window._07785_",
  "u_window._07786_",
  "u_window._07787_",
  "u_window._07788_",
  "u_window._07789_",
  "u_window._07790_",
  "u_window._07791_",
  "u_window._07792_",
  "u_window._07794_",
  "u_window._07795_",
  "u_window._08274_",
  "u_window._08282_",
  "u_window._08311_",
  "u_window._08312_",
  "u_window._08313_",
  "u_window._08314_",
  "u_window._08316_",
  "u_window._08359_",
  "u_window._08361_",
  "u_window._08363_",
  "u_window._08367_",
  "u_window._08368_",
  "u_window._08369_",
  "u_window._08372_",
  "u_window._08373_",
  "u_window._08374_",
  "u_window._08376_",
  "u_window._08377_",
  "u_window._08378_",
  "u_window._08379_",
  "u_window._08381_",
  "u_window._08382_",
  "u_window._08383_",
  "u_window._08386_",
  "u_window._08387_",
  "u_window._08388_",
  "u_window._08389_",
  "u_window._08390_",
  "u_window._08393_",
  "u_window._08394_",
  "u_window._08396_",
  "u_window._08399_",
  "u_window._08465_",
  "u_window._09319_",
  "u_window._09321_",
  "u_window._09323_",
  "u_window._09330_",
  "u_window._09337_",
  "u_window._09338_",
  "u_window._09339_",
  "u_window._09340_",
  "u_window._09341_",
  "u_window._09344_",
  "u_window._09345_",
  "u_window._09346_",
  "u_window._09347_",
  "u_window._09349_",
  "u_window._09350_",
  "u_window._09352_",
  "u_window._09353_",
  "u_window._09354_",
  "u_window._09355_",
  "u_window._09356_",
  "u_window._09357_",
  "u_window._09359_",
  "u_window._09360_",
  "u_window._09361_",
  "u_window._09362_",
  "u_window._09364_",
  "u_window._09365_",
  "u_window._09366_",
  "u_window._09369_",
  "u_window._09370_",
  "u_window._09371_",
  "u_window._09376_",
  "u_window._09377_",
  "u_window._09378_",
  "u_window._09379_",
  "u_window._09387_",
  "u_window._09388_",
  "u_window._09389_",
  "u_window._09391_",
  "u_window._09392_",
  "u_window._09393_",
  "u_window._09394_",
  "u_window._09395_",
  "u_window._09396_",
  "u_window._09397_",
  "u_window._09398_",
  "u_window._09399_",
  "u_window._09400_",
  "u_window._09401_",
  "u_window._09402_",
  "u_window._09406_",
  "u_window._09407_",
  "u_window._09408_",
  "u_window._09409_",
  "u_window._09411_",
  "u_window._09412_",
  "u_window._09413_",
  "u_window._09414_",
  "u_window._09415_",
  "u_window._09416_",
  "u_window._09417_",
  "u_window._09418_",
  "u_window._09419_",
  "u_window._09420_",
  "u_window._09421_",
  "u_window._09422_",
  "u_window._09423_",
  "u_window._09424_",
  "u_window._09425_",
  "u_window._09426_",
  "u_window._09572_",
  "u_window._09573_",
  "u_window._09574_",
  "u_window._09575_",
  "u_window._09576_",
  "u_window._09577_",
  "u_window._09578_",
  "u_window._09579_",
  "u_window._09580_",
  "u_window._09581_",
  "u_window._09582_",
  "u_window._09583_",
  "u_window._09584_",
  "u_window._09585_",
  "u_window._10278_",
  "u_window._10279_",
  "u_window._10280_",
  "u_window._10283_",
  "u_window._10284_",
  "u_window._10285_",
  "u_window._10286_",
  "u_window._10288_",
  "u_window._10289_",
  "u_window._10290_",
  "u_window._10291_",
  "u_window._10292_",
  "u_window._10293_",
  "u_window._10304_",
  "u_window._10305_",
  "u_window.fanout1023",
  "u_window.fanout1024",
  "u_window.fanout1025",
  "u_window.fanout1026",
  "u_window.fanout1036",
  "u_window.fanout1037",
  "u_window.fanout1038",
  # Resized in place: recovery/setup path slowed by the ECO's wire coupling
  #   fanout1833 sg13g2_buf_2
  #   u_window.fanout1702 sg13g2_buf_8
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
reason = "ECO 3 rebuilds the fan-in cones of the registers whose function changed in the decoder, the path window and the clock unit: the old cones' gates are removed, and the new cones' cells, named eco_restart_*, are added with 37 new registers and their 5 clock leaf buffers. The list is the second timing round's 6_2_round2_except.toml of 2026-12-27 (the ECO's RTL of 53c6e46), whose resized cells stay comments, since the placement check counts no resize in place"

# Targets of ECO 3, set from its functional round before the partition's verdict run
# The functional round of the ECO's RTL of 53c6e46 added 993 cells and their nets (37 of them new registers
# and 5 their clock leaves), removed 265 cells and their nets, and changed the pins of 465 more nets. Each
# bound is that plus 50%, as for ECO 1. The bench's burst run passes no codeword with wrong bytes, and setup
# and hold stay within 20 ps of release 1.1's +0.2055 and +0.0609 ns.
[[goal]]
figure = "cells_added"
max = 1490

[[goal]]
figure = "cells_removed"
max = 398

[[goal]]
figure = "nets_rerouted"
max = 2585

[[goal]]
figure = "bench_wrong_codewords"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.1855

[[goal]]
figure = "hold_slack_ns"
min = 0.0409
