Clarion-FEC bus plan
====================

The three channel partitions are stacked on the west side of the core, and
every bus between them and the chip-level units runs along their edges. The
input distribution leaves the west strip and enters each partition on its west
edge. The RS read port, the configuration and the status use the partition's
east edge, where they meet the RS decoder, the return stations, the control
unit and the output stage in the east strip. The decoder sits at mid-height,
beside the middle partition (channel 1), so channels 0 and 2 are its far
channels.

Every figure on this page comes from the routed chip of the second full pass
(layout of commit 2f5d857, sign-off run ``clarion_fec.full2`` parasitics) and
from the routed partition (ECO database, sign-off run ``fec_channel``
parasitics), unless a row says otherwise. Slack is in ns, with the functional
constraints of sign-off (``scan_en`` held low), propagated clocks, 5% OCV
derates and 0.3 ns setup and 50 ps hold uncertainty. The tables give setup and
hold at the slow and fast corners, and the typical corner is in the output of
the bus check.

Buses
-----

.. list-table:: Buses per channel
   :header-rows: 1
   :widths: 18 27 27 10 18

   * - Bus
     - From
     - To
     - Latency
     - Stations
   * - RS read
     - decoder's address register (``u_rs/rs_addr``, ``rs_rd_en[k]``)
     - decoder's input register (``u_rs/in_data``, ``in_erase``,
       ``in_valid[k]``)
     - 5 cycles
     - return station ``g_channel[k].u_return``
   * - Frame ready and done
     - ``rs_ready`` register in the partition, ``u_rs/ch_done[k]``
     - decoder state registers, ``done_request`` in the partition
     - 1 cycle
     - none
   * - Input distribution
     - input station ``u_input/in_*`` of channel k
     - partition's stream register (``stream_*``)
     - 1 cycle
     - input station
   * - Configuration
     - shadow registers ``u_control/cfg_*``
     - partition's configuration registers
     - 1 cycle
     - none
   * - Status
     - partition's ``stat_*`` registers
     - ``u_control`` counters and snapshot, ``u_output`` lock and alarm
     - 1 cycle
     - none
   * - Output collection
     - decoder's output queue (``u_rs``)
     - output FIFO entries, then the port registers
     - 1 cycle to the FIFO
     - output FIFO, shared

The latency counts the register edges from the first register to the last
one, both included. Every partition pin of these buses is registered inside
the partition, which the bus check confirms on the routed netlist.

RS read path
------------

The read takes exactly five cycles on every channel, as the specification
requires in its section on the RS read path, with one register at each step.
The assertions ``read_latency`` and ``read_consume`` in ``fec_rs_decoder``
check in every simulation that the decoder's input valid of channel k equals
``rs_rd_en[k]`` five edges earlier.

.. list-table:: RS read steps
   :header-rows: 1
   :widths: 6 34 34 26

   * - Step
     - Launched by
     - Captured by
     - Timed in
   * - 1
     - ``u_rs/rs_addr[6:0]``, ``u_rs/rs_rd_en[k]``
     - ``u_deinterleave/read_address``, ``read_request`` behind the partition's
       ``rs_addr`` and ``rs_rd_en`` pins
     - chip, partition view
   * - 2
     - ``u_deinterleave/read_address``, ``read_request``
     - codeword buffer ``u_codeword/u_macro`` (port B address latch) and the
       ``read_step2``, ``valid_step2``, ``erase_step2`` registers beside it
     - partition
   * - 3
     - codeword buffer read, ``*_step2`` registers
     - ``u_deinterleave/rs_rd_data``, ``rs_rd_erase``, ``rs_rd_valid``
     - partition
   * - 4
     - read-data register, through the partition's ``rs_rd_*`` pins
     - return station ``g_channel[k].u_return/ret_*``
     - chip, partition view
   * - 5
     - return station
     - ``u_rs/in_data``, ``in_erase``, ``in_valid[k]`` behind the channel
       select
     - chip

The five edges were counted on the routed netlists. From the outputs of each
stage the check follows the timing graph to the next data endpoints and keeps
only register data pins, SRAM inputs, partition pins and ports, so scan inputs,
resets, clock-gate enables and antenna diodes do not count as stages. On every
channel the address registers reach the partition's pins with no register
between, the partition holds three stages between its ``rs_addr`` and
``rs_rd_data`` pins, and one stage (the channel's own return station) lies
between its ``rs_rd_data`` pins and the decoder's input register.

Steps 2 and 3 are timed once in the partition's own netlist and parasitics,
because the three instances share one layout. Both ends of these steps sit on
the channel's gated tree, so the chip's insertion to the partition's clock pin
cancels.

.. list-table:: RS read slack at the slow corner (1.08 V, 125 C), setup / hold
   :header-rows: 1

   * - Step
     - Channel 0
     - Channel 1
     - Channel 2
   * - 1
     - 7.265 / 0.902
     - 7.543 / 0.801
     - 7.251 / 0.449
   * - 2
     - 4.322 / 0.383
     - 4.322 / 0.383
     - 4.322 / 0.383
   * - 3
     - 2.656 / 0.456
     - 2.656 / 0.456
     - 2.656 / 0.456
   * - 4
     - 4.513 / 1.351
     - 4.977 / 1.412
     - 4.821 / 1.709
   * - 5
     - 7.673 / 0.180
     - 7.967 / 0.015
     - 7.433 / 0.735

.. list-table:: RS read slack at the fast corner (1.32 V, -40 C), setup / hold
   :header-rows: 1

   * - Step
     - Channel 0
     - Channel 1
     - Channel 2
   * - 1
     - 8.622 / 0.299
     - 8.792 / 0.202
     - 8.653 / 0.060
   * - 2
     - 7.505 / 0.066
     - 7.505 / 0.066
     - 7.505 / 0.066
   * - 3
     - 6.932 / 0.151
     - 6.932 / 0.151
     - 6.932 / 0.151
   * - 4
     - 7.467 / 0.476
     - 7.573 / 0.581
     - 7.487 / 0.716
   * - 5
     - 8.736 / 0.034
     - 8.839 / **-0.029**
     - 8.703 / 0.199

At the typical corner step 5 of channel 1 misses hold by 0.021 ns, and every
other step meets setup and hold (the lowest hold slack is 0.083 ns, step 5 of
channel 0). Step 3 has the least setup slack, because the codeword buffer's
clock to data takes 5.25 ns at the slow corner. The long wires of steps 1 and 5
keep more than 7 ns of setup slack at the farthest channel.

The clock insertion of each step includes the gates. The decoder's registers
sit behind the RS decoder's gate and the return stations on the ungated
register tree. Inside the partition the channel gate and tree add the same
insertion to the address input register and to the read-data register, and
the partition view folds it into its pin timing.

.. list-table:: Clock insertion of the worst setup path, slow corner, ns
   :header-rows: 1
   :widths: 10 30 20 20 20

   * - Step
     - Clock pin
     - Channel 0
     - Channel 1
     - Channel 2
   * - 1
     - launch ``u_rs/rs_addr``
     - 2.560
     - 2.560
     - 2.552
   * - 1
     - capture at the partition pin, plus 1.982 inside
     - 0.733 + 1.982
     - 0.977 + 1.982
     - 1.108 + 1.982
   * - 2, 3
     - launch and capture inside the partition
     - 1.98 to 2.19
     - 1.98 to 2.19
     - 1.98 to 2.19
   * - 4
     - launch at the partition pin, plus 2.193 inside
     - 0.867 + 2.193
     - 1.136 + 2.193
     - 1.281 + 2.193
   * - 4
     - capture ``ret_*``
     - 1.941
     - 1.915
     - 1.835
   * - 5
     - launch ``ret_*``
     - 2.211
     - 2.170
     - 2.090
   * - 5
     - capture ``u_rs/in_*``
     - 2.254
     - 2.253
     - 2.258

The hold miss of step 5 is on ``g_channel[1].u_return/ret_valid`` to
``u_rs/in_valid[1]``. Channel 1's return station is placed 39 um from the
decoder, so the path has almost no wire, while the decoder's gated tree reaches
``in_valid[1]`` 0.25 ns (fast corner) after the station's clock. Sign-off's hold
check reports the same endpoint with the same slack. A hold buffer on that net,
or a return station on the decoder's gated tree, closes it.

Other buses
-----------

.. list-table:: Bus timing per channel, worst setup / hold slack
   :header-rows: 1
   :widths: 19 9 24 24 24

   * - Bus
     - Corner
     - Channel 0
     - Channel 1
     - Channel 2
   * - Frame ready
     - slow
     - 5.182 / 1.874
     - 5.525 / 1.736
     - 4.688 / 2.204
   * - Frame ready
     - fast
     - 7.831 / 0.675
     - 7.875 / 0.696
     - 7.580 / 0.844
   * - Frame done
     - slow
     - 8.074 / 0.823
     - 8.177 / 0.729
     - 7.332 / 1.448
   * - Frame done
     - fast
     - 8.897 / 0.271
     - 8.949 / 0.220
     - 8.685 / 0.433
   * - Input distribution
     - slow
     - 7.506 / 0.154
     - 7.977 / **-0.188**
     - 8.002 / **-0.116**
   * - Input distribution
     - fast
     - 8.605 / 0.050
     - 8.824 / **-0.131**
     - 8.844 / **-0.129**
   * - Configuration
     - slow
     - 6.790 / 0.446
     - 6.937 / 0.287
     - 6.388 / 0.340
   * - Configuration
     - fast
     - 8.320 / 0.158
     - 8.454 / 0.029
     - 8.210 / 0.065
   * - Status to control
     - slow
     - 4.594 / 1.163
     - 3.557 / 1.090
     - 2.569 / 1.328
   * - Status to control
     - fast
     - 7.574 / 0.392
     - 7.179 / 0.424
     - 6.845 / 0.522
   * - Lock and alarm to the output stage
     - slow
     - 5.388 / 1.662
     - 4.830 / 2.151
     - 3.867 / 2.720
   * - Lock and alarm to the output stage
     - fast
     - 7.857 / 0.579
     - 7.603 / 0.800
     - 7.308 / 1.007

The output collection is shared by the channels, because the decoder tags each
byte with its channel. Its byte bus from the decoder's queue to the output FIFO
entries has 6.688 / 1.153 ns at the slow corner and 8.341 / 0.451 ns at the
fast corner, and the port registers meet the output budget at the pins with
10.040 / 5.575 ns and 11.140 / 6.064 ns.

The input distribution misses hold on channels 1 and 2 at every corner (worst
``u_input/in_i[3]`` to ``g_channel[1].u_channel/in_i[0]``). At the slow corner
the input stations are clocked 2.0 ns after the ``core_clk`` pin through the
west strip's gate, and the partition's stream registers 1.1 to 1.3 ns after it
at the partition's clock pin plus about 2.0 ns inside. The station's data
therefore reaches the pin before the capturing clock, over routes of less than
0.8 mm. This miss stands in the pending list of the chip's sign-off.

Routes
------

The routes below were measured in the chip's routed database, along the routed
wire from the driving cell through the inserted repeaters to the first logic
cell, register or partition pin. The longest route is that of the worst bit,
and the wire is the total of the bus's nets. The address nets ``rs_addr[6:0]``
are one tree that reaches all three partitions, so most of the 9.4 to 11.0 mm
of wire in each channel's row is that shared tree. Repeaters are the buffers that
the flow inserted on these nets, and the hold buffers are counted among them.

.. list-table:: Bus routes per channel, in um
   :header-rows: 1
   :widths: 20 8 12 12 16 32

   * - Bus
     - Channel
     - Longest
     - Wire
     - Repeaters (hold)
     - Layers, share of the wire
   * - RS address
     - 0
     - 826
     - 11,003
     - 3 (0)
     - M3 9%, M4 70%, M5 4%, TM1 16%
   * - RS address
     - 1
     - 191
     - 10,365
     - 4 (1)
     - M3 10%, M4 68%, M5 4%, TM1 17%
   * - RS address
     - 2
     - 672
     - 9,426
     - 3 (3)
     - M2 4%, M3 9%, M4 76%, M5 3%, TM1 8%
   * - Read data to station
     - 0
     - 496
     - 14,755
     - 5 (0)
     - M2 16%, M3 9%, M4 75%
   * - Read data to station
     - 1
     - 198
     - 3,339
     - 5 (0)
     - M2 31%, M3 48%, M4 14%, M5 7%
   * - Read data to station
     - 2
     - 174
     - 4,363
     - 5 (0)
     - M2 37%, M3 35%, M4 29%
   * - Station to decoder
     - 0
     - 310
     - 9,405
     - 0
     - M2 7%, M3 10%, M4 83%
   * - Station to decoder
     - 1
     - 39
     - 1,876
     - 0
     - M2 55%, M3 33%, M4 12%
   * - Station to decoder
     - 2
     - 634
     - 21,405
     - 1 (1)
     - M2 8%, M3 6%, M4 83%, M5 1%, TM1 2%
   * - Input distribution
     - 0
     - 375
     - 3,469
     - 0
     - M2 56%, M3 8%, M4 36%
   * - Input distribution
     - 1
     - 190
     - 851
     - 3 (3)
     - M2 55%, M3 33%, M4 11%
   * - Input distribution
     - 2
     - 745
     - 5,450
     - 0
     - M2 80%, M3 5%, M4 15%
   * - Configuration
     - 0
     - 192
     - 3,891
     - 0
     - M2 7%, M3 37%, M4 40%, M5 16%
   * - Configuration
     - 1
     - 231
     - 5,249
     - 5 (5)
     - M2 15%, M3 28%, M4 53%, M5 3%, TM1 1%
   * - Configuration
     - 2
     - 1,198
     - 5,241
     - 20 (20)
     - M2 11%, M3 39%, M4 45%, M5 4%
   * - Status and lock
     - 0
     - 449
     - 1,651
     - 1 (1)
     - M2 8%, M3 25%, M4 57%, M5 10%
   * - Status and lock
     - 1
     - 541
     - 2,233
     - 0
     - M2 4%, M3 22%, M4 74%
   * - Status and lock
     - 2
     - 1,248
     - 5,542
     - 0
     - M2 3%, M3 8%, M4 86%, M5 3%
   * - Frame ready and done
     - 0
     - 748
     - 1,433
     - 0
     - M3 16%, M4 83%
   * - Frame ready and done
     - 1
     - 116
     - 298
     - 1 (1)
     - M2 21%, M3 79%
   * - Frame ready and done
     - 2
     - 782
     - 1,931
     - 1 (1)
     - M3 10%, M4 83%, M5 5%
   * - Output byte bus
     - shared
     - 448
     - 6,536
     - 38 (0)
     - M2 22%, M3 21%, M4 57%, M5 1%

The requirements expect these buses to cross the die on Metal5 and TopMetal1,
because the SRAM strips block Metal1 to Metal4. The router did not do so. It
put 68% to 88% of every long bus on Metal4, and Metal5 and TopMetal1 together
carry at most 21% of any bus (the shared address tree) and less than 10% of
most. The buses do not cross the SRAMs in this floorplan. They run north and
south in the east strip and in the 30 um gaps between the partitions, where
Metal4 is free, so the layer plan of the requirements is not what was built.

Views and limits
----------------

Steps 1 and 4 of the read and every bus timed at a partition pin rest on the
partition's abstract view, which holds timing written from the routed
partition. The view folds the partition's own insertion and the path between
the pin and its register into the pin timing, so these figures are only as
good as the view. Steps 2 and 3 and the insertion inside the partition come
from the partition's own netlist and parasitics, and steps 5, the byte bus and
the output pins from the chip alone. The route figures count the chip's wires
only, and the wire inside a partition between its pin and its register is not
included.

Checking the buses
------------------

``make buses`` times every step of every channel at each corner, counts the
read's register edges, measures the routes and ends with ``buses: PASS`` or
``buses: FAIL``. It passes only if every read step of every channel meets setup
and hold at every corner it runs and the read takes exactly five register edges
on every channel. The other buses are reported beside it, with their misses
listed. You point it at a run with these variables, whose defaults are the
live flow and sign-off folders:

.. list-table:: Variables of ``make buses``
   :header-rows: 1
   :widths: 28 72

   * - Variable
     - Meaning
   * - ``BUSES_CHIP``
     - folder of the routed chip's ``6_final.odb`` and ``6_final.v``
   * - ``BUSES_CHIP_SIGNOFF``
     - chip sign-off folder, whose ``parasitics`` hold one SPEF per corner
   * - ``BUSES_CHANNEL``
     - folder of the routed partition, with its ``routed_views``
   * - ``BUSES_CHANNEL_SIGNOFF``
     - partition sign-off folder with its parasitics
   * - ``BUSES_CORNERS``
     - corners to time, by default slow, typical and fast
   * - ``BUSES_OUT``
     - output folder, by default ``build/buses``
   * - ``BUSES_BREAK``
     - 1 bypasses channel 1's return station for the valid bit in the
       check's copy of the netlist, so the read takes four edges and the
       check fails

On the second full pass the check fails at the typical and fast corners on
the hold miss of step 5 described above, and passes with the slow corner
alone. With ``BUSES_BREAK=1`` it fails on the four-edge read of channel 1.
