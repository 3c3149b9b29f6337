Bonding
=======

Clarion-FEC is bonded into a 64-lead QFN with 16 leads a side and one pad of
the I/O ring to each lead. Leads are counted in the usual QFN way, seen from
the top and counter-clockwise from lead 1 at the north end of the west edge.
Leads 1 to 16 run down the west edge, and leads 17 to 32 run along the south
edge from west to east. Leads 33 to 48 run up the east edge, and leads 49 to 64
run along the north edge from east to west.

Each pad instance lies in ``u_io`` (``fec_io_ring``). Its name carries the edge
and its place on that edge, which is the order in which the flow places the
pads. West and east pads are counted from south to north, and north and south
pads from west to east. The pin of a supply pad is the supply net that the ring
joins it to.

The placed chip is held to this table by ``make check-bonding``, which
fails when a pad stands on another edge or in another order than its lead.
``make bonding-gds`` holds the finished chip to it as well. It reads every
pad's edge, order and port from the final DEF, checks that the streamed GDS
places each pad cell where the DEF has it, and that each bond pad carries its
pin's label.

.. list-table:: Bonding
   :header-rows: 1
   :widths: 8 10 34 20 28

   * - Lead
     - Edge
     - Pad instance
     - Pin
     - Cell
   * - 1
     - West
     - ``u_pad_w15_iovdd``
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
   * - 2
     - West
     - ``u_pad_w14_sym_tag1``
     - ``sym_tag[1]``
     - ``sg13g2_IOPadIn``
   * - 3
     - West
     - ``u_pad_w13_sym_tag0``
     - ``sym_tag[0]``
     - ``sg13g2_IOPadIn``
   * - 4
     - West
     - ``u_pad_w12_sym_punct``
     - ``sym_punct``
     - ``sg13g2_IOPadIn``
   * - 5
     - West
     - ``u_pad_w11_vdd``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
   * - 6
     - West
     - ``u_pad_w10_sym_valid``
     - ``sym_valid``
     - ``sg13g2_IOPadIn``
   * - 7
     - West
     - ``u_pad_w09_sym_q2``
     - ``sym_q[2]``
     - ``sg13g2_IOPadIn``
   * - 8
     - West
     - ``u_pad_w08_vss``
     - ``VSS``
     - ``sg13g2_IOPadVss``
   * - 9
     - West
     - ``u_pad_w07_sym_clk``
     - ``sym_clk``
     - ``sg13g2_IOPadIn``
   * - 10
     - West
     - ``u_pad_w06_sym_q1``
     - ``sym_q[1]``
     - ``sg13g2_IOPadIn``
   * - 11
     - West
     - ``u_pad_w05_sym_q0``
     - ``sym_q[0]``
     - ``sg13g2_IOPadIn``
   * - 12
     - West
     - ``u_pad_w04_vdd``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
   * - 13
     - West
     - ``u_pad_w03_sym_i2``
     - ``sym_i[2]``
     - ``sg13g2_IOPadIn``
   * - 14
     - West
     - ``u_pad_w02_sym_i1``
     - ``sym_i[1]``
     - ``sg13g2_IOPadIn``
   * - 15
     - West
     - ``u_pad_w01_sym_i0``
     - ``sym_i[0]``
     - ``sg13g2_IOPadIn``
   * - 16
     - West
     - ``u_pad_w00_iovss``
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
   * - 17
     - South
     - ``u_pad_s00_vss``
     - ``VSS``
     - ``sg13g2_IOPadVss``
   * - 18
     - South
     - ``u_pad_s01_scan_in0``
     - ``scan_in[0]``
     - ``sg13g2_IOPadIn``
   * - 19
     - South
     - ``u_pad_s02_vdd``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
   * - 20
     - South
     - ``u_pad_s03_scan_in1``
     - ``scan_in[1]``
     - ``sg13g2_IOPadIn``
   * - 21
     - South
     - ``u_pad_s04_vss``
     - ``VSS``
     - ``sg13g2_IOPadVss``
   * - 22
     - South
     - ``u_pad_s05_scan_in2``
     - ``scan_in[2]``
     - ``sg13g2_IOPadIn``
   * - 23
     - South
     - ``u_pad_s06_vdd``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
   * - 24
     - South
     - ``u_pad_s07_test_mode``
     - ``test_mode``
     - ``sg13g2_IOPadIn``
   * - 25
     - South
     - ``u_pad_s08_scan_en``
     - ``scan_en``
     - ``sg13g2_IOPadIn``
   * - 26
     - South
     - ``u_pad_s09_vss``
     - ``VSS``
     - ``sg13g2_IOPadVss``
   * - 27
     - South
     - ``u_pad_s10_scan_out0``
     - ``scan_out[0]``
     - ``sg13g2_IOPadOut16mA``
   * - 28
     - South
     - ``u_pad_s11_vdd``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
   * - 29
     - South
     - ``u_pad_s12_scan_out1``
     - ``scan_out[1]``
     - ``sg13g2_IOPadOut16mA``
   * - 30
     - South
     - ``u_pad_s13_iovss``
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
   * - 31
     - South
     - ``u_pad_s14_scan_out2``
     - ``scan_out[2]``
     - ``sg13g2_IOPadOut16mA``
   * - 32
     - South
     - ``u_pad_s15_iovdd``
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
   * - 33
     - East
     - ``u_pad_e00_out_data0``
     - ``out_data[0]``
     - ``sg13g2_IOPadOut16mA``
   * - 34
     - East
     - ``u_pad_e01_out_data1``
     - ``out_data[1]``
     - ``sg13g2_IOPadOut16mA``
   * - 35
     - East
     - ``u_pad_e02_out_data2``
     - ``out_data[2]``
     - ``sg13g2_IOPadOut16mA``
   * - 36
     - East
     - ``u_pad_e03_out_data3``
     - ``out_data[3]``
     - ``sg13g2_IOPadOut16mA``
   * - 37
     - East
     - ``u_pad_e04_out_data4``
     - ``out_data[4]``
     - ``sg13g2_IOPadOut16mA``
   * - 38
     - East
     - ``u_pad_e05_out_data5``
     - ``out_data[5]``
     - ``sg13g2_IOPadOut16mA``
   * - 39
     - East
     - ``u_pad_e06_iovss``
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
   * - 40
     - East
     - ``u_pad_e07_out_clk``
     - ``out_clk``
     - ``sg13g2_IOPadOut16mA``
   * - 41
     - East
     - ``u_pad_e08_iovdd``
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
   * - 42
     - East
     - ``u_pad_e09_out_data6``
     - ``out_data[6]``
     - ``sg13g2_IOPadOut16mA``
   * - 43
     - East
     - ``u_pad_e10_out_data7``
     - ``out_data[7]``
     - ``sg13g2_IOPadOut16mA``
   * - 44
     - East
     - ``u_pad_e11_out_tag0``
     - ``out_tag[0]``
     - ``sg13g2_IOPadOut16mA``
   * - 45
     - East
     - ``u_pad_e12_out_tag1``
     - ``out_tag[1]``
     - ``sg13g2_IOPadOut16mA``
   * - 46
     - East
     - ``u_pad_e13_out_strobe``
     - ``out_strobe``
     - ``sg13g2_IOPadOut16mA``
   * - 47
     - East
     - ``u_pad_e14_out_frame``
     - ``out_frame``
     - ``sg13g2_IOPadOut16mA``
   * - 48
     - East
     - ``u_pad_e15_out_uncorr``
     - ``out_uncorr``
     - ``sg13g2_IOPadOut16mA``
   * - 49
     - North
     - ``u_pad_n15_iovdd``
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
   * - 50
     - North
     - ``u_pad_n14_core_clk``
     - ``core_clk``
     - ``sg13g2_IOPadIn``
   * - 51
     - North
     - ``u_pad_n13_vss``
     - ``VSS``
     - ``sg13g2_IOPadVss``
   * - 52
     - North
     - ``u_pad_n12_ring_dout``
     - ``ring_dout``
     - ``sg13g2_IOPadOut16mA``
   * - 53
     - North
     - ``u_pad_n11_ring_load``
     - ``ring_load``
     - ``sg13g2_IOPadIn``
   * - 54
     - North
     - ``u_pad_n10_ring_din``
     - ``ring_din``
     - ``sg13g2_IOPadIn``
   * - 55
     - North
     - ``u_pad_n09_ring_clk``
     - ``ring_clk``
     - ``sg13g2_IOPadIn``
   * - 56
     - North
     - ``u_pad_n08_vss``
     - ``VSS``
     - ``sg13g2_IOPadVss``
   * - 57
     - North
     - ``u_pad_n07_rst_n``
     - ``rst_n``
     - ``sg13g2_IOPadIn``
   * - 58
     - North
     - ``u_pad_n06_vdd``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
   * - 59
     - North
     - ``u_pad_n05_alarm``
     - ``alarm``
     - ``sg13g2_IOPadOut16mA``
   * - 60
     - North
     - ``u_pad_n04_lock3``
     - ``lock[3]``
     - ``sg13g2_IOPadOut16mA``
   * - 61
     - North
     - ``u_pad_n03_lock2``
     - ``lock[2]``
     - ``sg13g2_IOPadOut16mA``
   * - 62
     - North
     - ``u_pad_n02_lock1``
     - ``lock[1]``
     - ``sg13g2_IOPadOut16mA``
   * - 63
     - North
     - ``u_pad_n01_lock0``
     - ``lock[0]``
     - ``sg13g2_IOPadOut16mA``
   * - 64
     - North
     - ``u_pad_n00_iovss``
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``

Quad-channel die
----------------

The quad-channel die is bonded into the same package with the leads of the
table above unchanged. Its I/O ring holds the same 64 pad instances, 16 on
each edge, in release 1.x's order, with the same pins, cells and leads. Only
the die is larger (2,971.08 um square, 8.827 mm2, within the goal of 8.55 to
9.00 mm2). The flow places each edge's bond pads at a pitch of 141 um, from
421 um to 2,536 um along the edge.

The table below gives each lead's bond pad centre on the quad die, with the
origin at the die's south-west corner. ``make bonding-table-quad`` writes it
from the quad chip's DEF, and the pads are fixed at the floorplan, so a DEF
of the floorplan and the final DEF give the same table. On the quad chip,
``make quad-checks`` runs ``make bonding-gds`` against this table, which fails
when a bond pad of the final DEF stands more than 5 nm from its position here
(``BONDING_BREAK=2`` sets one coordinate to 0.00), and holds the placed pads to
the table's edges, order and pins as on release 1.x.

.. The table below is written by make bonding-table-quad from the quad chip's DEF.

.. list-table:: Bonding on the quad-channel die
   :header-rows: 1
   :widths: 7 8 30 16 23 8 8

   * - Lead
     - Edge
     - Pad instance
     - Pin
     - Cell
     - Bond pad x (um)
     - Bond pad y (um)
   * - 1
     - West
     - ``u_pad_w15_iovdd``
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 105.00
     - 2536.00
   * - 2
     - West
     - ``u_pad_w14_sym_tag1``
     - ``sym_tag[1]``
     - ``sg13g2_IOPadIn``
     - 105.00
     - 2395.00
   * - 3
     - West
     - ``u_pad_w13_sym_tag0``
     - ``sym_tag[0]``
     - ``sg13g2_IOPadIn``
     - 105.00
     - 2254.00
   * - 4
     - West
     - ``u_pad_w12_sym_punct``
     - ``sym_punct``
     - ``sg13g2_IOPadIn``
     - 105.00
     - 2113.00
   * - 5
     - West
     - ``u_pad_w11_vdd``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 105.00
     - 1972.00
   * - 6
     - West
     - ``u_pad_w10_sym_valid``
     - ``sym_valid``
     - ``sg13g2_IOPadIn``
     - 105.00
     - 1831.00
   * - 7
     - West
     - ``u_pad_w09_sym_q2``
     - ``sym_q[2]``
     - ``sg13g2_IOPadIn``
     - 105.00
     - 1690.00
   * - 8
     - West
     - ``u_pad_w08_vss``
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 105.00
     - 1549.00
   * - 9
     - West
     - ``u_pad_w07_sym_clk``
     - ``sym_clk``
     - ``sg13g2_IOPadIn``
     - 105.00
     - 1408.00
   * - 10
     - West
     - ``u_pad_w06_sym_q1``
     - ``sym_q[1]``
     - ``sg13g2_IOPadIn``
     - 105.00
     - 1267.00
   * - 11
     - West
     - ``u_pad_w05_sym_q0``
     - ``sym_q[0]``
     - ``sg13g2_IOPadIn``
     - 105.00
     - 1126.00
   * - 12
     - West
     - ``u_pad_w04_vdd``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 105.00
     - 985.00
   * - 13
     - West
     - ``u_pad_w03_sym_i2``
     - ``sym_i[2]``
     - ``sg13g2_IOPadIn``
     - 105.00
     - 844.00
   * - 14
     - West
     - ``u_pad_w02_sym_i1``
     - ``sym_i[1]``
     - ``sg13g2_IOPadIn``
     - 105.00
     - 703.00
   * - 15
     - West
     - ``u_pad_w01_sym_i0``
     - ``sym_i[0]``
     - ``sg13g2_IOPadIn``
     - 105.00
     - 562.00
   * - 16
     - West
     - ``u_pad_w00_iovss``
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 105.00
     - 421.00
   * - 17
     - South
     - ``u_pad_s00_vss``
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 421.00
     - 105.00
   * - 18
     - South
     - ``u_pad_s01_scan_in0``
     - ``scan_in[0]``
     - ``sg13g2_IOPadIn``
     - 562.00
     - 105.00
   * - 19
     - South
     - ``u_pad_s02_vdd``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 703.00
     - 105.00
   * - 20
     - South
     - ``u_pad_s03_scan_in1``
     - ``scan_in[1]``
     - ``sg13g2_IOPadIn``
     - 844.00
     - 105.00
   * - 21
     - South
     - ``u_pad_s04_vss``
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 985.00
     - 105.00
   * - 22
     - South
     - ``u_pad_s05_scan_in2``
     - ``scan_in[2]``
     - ``sg13g2_IOPadIn``
     - 1126.00
     - 105.00
   * - 23
     - South
     - ``u_pad_s06_vdd``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 1267.00
     - 105.00
   * - 24
     - South
     - ``u_pad_s07_test_mode``
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - 1408.00
     - 105.00
   * - 25
     - South
     - ``u_pad_s08_scan_en``
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - 1549.00
     - 105.00
   * - 26
     - South
     - ``u_pad_s09_vss``
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 1690.00
     - 105.00
   * - 27
     - South
     - ``u_pad_s10_scan_out0``
     - ``scan_out[0]``
     - ``sg13g2_IOPadOut16mA``
     - 1831.00
     - 105.00
   * - 28
     - South
     - ``u_pad_s11_vdd``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 1972.00
     - 105.00
   * - 29
     - South
     - ``u_pad_s12_scan_out1``
     - ``scan_out[1]``
     - ``sg13g2_IOPadOut16mA``
     - 2113.00
     - 105.00
   * - 30
     - South
     - ``u_pad_s13_iovss``
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 2254.00
     - 105.00
   * - 31
     - South
     - ``u_pad_s14_scan_out2``
     - ``scan_out[2]``
     - ``sg13g2_IOPadOut16mA``
     - 2395.00
     - 105.00
   * - 32
     - South
     - ``u_pad_s15_iovdd``
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 2536.00
     - 105.00
   * - 33
     - East
     - ``u_pad_e00_out_data0``
     - ``out_data[0]``
     - ``sg13g2_IOPadOut16mA``
     - 2866.00
     - 421.00
   * - 34
     - East
     - ``u_pad_e01_out_data1``
     - ``out_data[1]``
     - ``sg13g2_IOPadOut16mA``
     - 2866.00
     - 562.00
   * - 35
     - East
     - ``u_pad_e02_out_data2``
     - ``out_data[2]``
     - ``sg13g2_IOPadOut16mA``
     - 2866.00
     - 703.00
   * - 36
     - East
     - ``u_pad_e03_out_data3``
     - ``out_data[3]``
     - ``sg13g2_IOPadOut16mA``
     - 2866.00
     - 844.00
   * - 37
     - East
     - ``u_pad_e04_out_data4``
     - ``out_data[4]``
     - ``sg13g2_IOPadOut16mA``
     - 2866.00
     - 985.00
   * - 38
     - East
     - ``u_pad_e05_out_data5``
     - ``out_data[5]``
     - ``sg13g2_IOPadOut16mA``
     - 2866.00
     - 1126.00
   * - 39
     - East
     - ``u_pad_e06_iovss``
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 2866.00
     - 1267.00
   * - 40
     - East
     - ``u_pad_e07_out_clk``
     - ``out_clk``
     - ``sg13g2_IOPadOut16mA``
     - 2866.00
     - 1408.00
   * - 41
     - East
     - ``u_pad_e08_iovdd``
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 2866.00
     - 1549.00
   * - 42
     - East
     - ``u_pad_e09_out_data6``
     - ``out_data[6]``
     - ``sg13g2_IOPadOut16mA``
     - 2866.00
     - 1690.00
   * - 43
     - East
     - ``u_pad_e10_out_data7``
     - ``out_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - 2866.00
     - 1831.00
   * - 44
     - East
     - ``u_pad_e11_out_tag0``
     - ``out_tag[0]``
     - ``sg13g2_IOPadOut16mA``
     - 2866.00
     - 1972.00
   * - 45
     - East
     - ``u_pad_e12_out_tag1``
     - ``out_tag[1]``
     - ``sg13g2_IOPadOut16mA``
     - 2866.00
     - 2113.00
   * - 46
     - East
     - ``u_pad_e13_out_strobe``
     - ``out_strobe``
     - ``sg13g2_IOPadOut16mA``
     - 2866.00
     - 2254.00
   * - 47
     - East
     - ``u_pad_e14_out_frame``
     - ``out_frame``
     - ``sg13g2_IOPadOut16mA``
     - 2866.00
     - 2395.00
   * - 48
     - East
     - ``u_pad_e15_out_uncorr``
     - ``out_uncorr``
     - ``sg13g2_IOPadOut16mA``
     - 2866.00
     - 2536.00
   * - 49
     - North
     - ``u_pad_n15_iovdd``
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 2536.00
     - 2866.00
   * - 50
     - North
     - ``u_pad_n14_core_clk``
     - ``core_clk``
     - ``sg13g2_IOPadIn``
     - 2395.00
     - 2866.00
   * - 51
     - North
     - ``u_pad_n13_vss``
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 2254.00
     - 2866.00
   * - 52
     - North
     - ``u_pad_n12_ring_dout``
     - ``ring_dout``
     - ``sg13g2_IOPadOut16mA``
     - 2113.00
     - 2866.00
   * - 53
     - North
     - ``u_pad_n11_ring_load``
     - ``ring_load``
     - ``sg13g2_IOPadIn``
     - 1972.00
     - 2866.00
   * - 54
     - North
     - ``u_pad_n10_ring_din``
     - ``ring_din``
     - ``sg13g2_IOPadIn``
     - 1831.00
     - 2866.00
   * - 55
     - North
     - ``u_pad_n09_ring_clk``
     - ``ring_clk``
     - ``sg13g2_IOPadIn``
     - 1690.00
     - 2866.00
   * - 56
     - North
     - ``u_pad_n08_vss``
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 1549.00
     - 2866.00
   * - 57
     - North
     - ``u_pad_n07_rst_n``
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - 1408.00
     - 2866.00
   * - 58
     - North
     - ``u_pad_n06_vdd``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 1267.00
     - 2866.00
   * - 59
     - North
     - ``u_pad_n05_alarm``
     - ``alarm``
     - ``sg13g2_IOPadOut16mA``
     - 1126.00
     - 2866.00
   * - 60
     - North
     - ``u_pad_n04_lock3``
     - ``lock[3]``
     - ``sg13g2_IOPadOut16mA``
     - 985.00
     - 2866.00
   * - 61
     - North
     - ``u_pad_n03_lock2``
     - ``lock[2]``
     - ``sg13g2_IOPadOut16mA``
     - 844.00
     - 2866.00
   * - 62
     - North
     - ``u_pad_n02_lock1``
     - ``lock[1]``
     - ``sg13g2_IOPadOut16mA``
     - 703.00
     - 2866.00
   * - 63
     - North
     - ``u_pad_n01_lock0``
     - ``lock[0]``
     - ``sg13g2_IOPadOut16mA``
     - 562.00
     - 2866.00
   * - 64
     - North
     - ``u_pad_n00_iovss``
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 421.00
     - 2866.00

.. End of the written table.
