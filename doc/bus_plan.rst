Clarion-FEC bus plan
====================

The three channel partitions are stacked on the west side of the core, and
all buses between them and the chip-level units run along their edges. The
input distribution leaves the west strip and enters each partition on its west
edge. The RS read port, the configuration and the status use the partition's
east edge, where they meet the RS decoder, the return stations, the control
unit and the output stage in the east strip. The decoder sits at mid-height,
beside the middle partition (channel 1), which makes channels 0 and 2 the far
channels.

The figures in this document come from ``make buses`` in release run 8, one
``make signoff RECORD=1`` from a fresh clone of commit 71df06c. The chip is
the layout of that run's third ECO round, with the parasitics of its sign-off
run ``clarion_fec``. The partition is the routed ECO database of
``fec_channel`` from the same run, with the parasitics of its sign-off run
``fec_channel``. Slack is given in ns under the functional constraints of
sign-off (``scan_en`` held low), with propagated clocks, 5% OCV derates, 0.3 ns
setup uncertainty and 50 ps hold uncertainty. The tables give setup and hold at
the slow and fast corners. The typical corner is summarized in the text, and
the output of the bus check gives it in full.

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
one, both included. All partition pins of these buses are registered inside
the partition, which the bus check confirms on the routed netlist.

RS read path
------------

The read takes exactly five cycles on every channel, with one register at
each step, as the RS read path section of the Clarion-FEC specification
requires. The assertions ``read_latency`` and ``read_consume`` in
``fec_rs_decoder`` check in every simulation that the input valid of channel k
at the decoder equals ``rs_rd_en[k]`` five edges earlier.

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
stage, the check follows the timing graph to the next data endpoints and keeps
only register data pins, SRAM inputs, partition pins and ports. Scan inputs,
resets, clock-gate enables and antenna diodes therefore do not count as stages.
On each channel, the address registers reach the partition pins with no
register in between. The partition holds three stages between its ``rs_addr``
and ``rs_rd_data`` pins, and one stage (the return station of that channel)
lies between its ``rs_rd_data`` pins and the input register of the decoder.

Steps 2 and 3 are timed once, in the netlist and parasitics of the partition,
because the three instances share one layout. Both ends of these steps sit on
the gated tree of the channel, so the insertion from the chip to the partition
clock pin cancels.

.. list-table:: RS read slack at the slow corner (1.08 V, 125 C), setup / hold
   :header-rows: 1

   * - Step
     - Channel 0
     - Channel 1
     - Channel 2
   * - 1
     - 7.380 / 1.122
     - 7.648 / 0.978
     - 7.002 / 0.976
   * - 2
     - 4.663 / 0.493
     - 4.663 / 0.493
     - 4.663 / 0.493
   * - 3
     - 2.590 / 0.477
     - 2.590 / 0.477
     - 2.590 / 0.477
   * - 4
     - 4.833 / 1.302
     - 5.663 / 1.334
     - 3.773 / 1.473
   * - 5
     - 6.842 / 0.728
     - 6.416 / 0.826
     - 6.181 / 0.552

.. list-table:: RS read slack at the fast corner (1.32 V, -40 C), setup / hold
   :header-rows: 1

   * - Step
     - Channel 0
     - Channel 1
     - Channel 2
   * - 1
     - 8.598 / 0.351
     - 8.755 / 0.253
     - 8.591 / 0.290
   * - 2
     - 7.625 / 0.146
     - 7.625 / 0.146
     - 7.625 / 0.146
   * - 3
     - 6.921 / 0.153
     - 6.921 / 0.153
     - 6.921 / 0.153
   * - 4
     - 7.544 / 0.555
     - 7.793 / 0.618
     - 7.146 / 0.657
   * - 5
     - 8.429 / 0.204
     - 8.234 / 0.263
     - 8.207 / 0.181

All steps of all channels meet setup and hold at the three corners. At the
typical corner the least setup slack is 5.455 ns and the least hold slack
0.270 ns, both at step 3. Over all corners the least hold slack is 0.146 ns,
at step 2 in the fast corner.

Step 3 has the least setup slack, 2.590 ns at the slow corner on every
channel, because the codeword buffer's data leaves 5.60 ns after its clock pin
at the slow corner, derate included. Step 4 follows with 3.773 ns on channel 2.
Its worst path there runs from the partition's ``rs_rd_valid`` pin through
seven ``sg13g2_buf_1`` fanout buffers, which add 3.02 ns at the slow corner,
and then through the station's load enable. The long wires of steps 1 and 5
keep more than 6.1 ns of setup slack on every channel.

The clock insertion of each step includes the gates. The registers of the
decoder sit behind the gate of the RS decoder, and each return station sits
behind its own gate (``g_channel[k].u_return/u_gate``) on the register tree.
Inside the partition, the channel gate and tree add the same insertion to the
address input register and to the read-data register, and the partition view
folds it into its pin timing.

.. list-table:: Clock insertion of the worst setup path, slow corner, ns
   :header-rows: 1
   :widths: 10 30 20 20 20

   * - Step
     - Clock pin
     - Channel 0
     - Channel 1
     - Channel 2
   * - 1
     - launch ``u_rs/rs_addr`` (``rs_rd_en`` on channel 2)
     - 2.898
     - 2.898
     - 2.895
   * - 1
     - capture at the partition pin, plus 1.968 inside
     - 0.774 + 1.968
     - 0.998 + 1.968
     - 1.149 + 1.968
   * - 2, 3
     - launch and capture inside the partition
     - 1.95 to 2.17
     - 1.95 to 2.17
     - 1.95 to 2.17
   * - 4
     - launch at the partition pin, plus 2.175 inside
     - 0.912 + 2.175
     - 1.160 + 2.175
     - 1.327 + 2.175
   * - 4
     - capture ``ret_*``
     - 2.003
     - 1.999
     - 2.104
   * - 5
     - launch ``ret_*``
     - 2.274
     - 2.269
     - 2.383
   * - 5
     - capture ``u_rs/in_*``
     - 2.582
     - 2.582
     - 2.582

Launch figures carry the late derate and capture figures the early one, so a
return station reads later as the launch of step 5 than as the capture of
step 4 (channel 2, 2.383 against 2.104 ns). The leaves of one station lie
close together. On channel 2, ``ret_data[1]`` and ``ret_valid`` take their
early clock at 2.104 and 2.114 ns.

The return station of channel 1 sits closest to the decoder. Its longest
route to the decoder is 63 um, and all 20 repeaters on that route are hold
delay cells. The gated tree of the decoder reaches ``u_rs/in_data[5]`` well
after the station's own gate reaches ``ret_data[21]`` (2.899 against 1.999 ns
at the slow corner, 1.254 against 0.843 ns at the fast corner), so hold on
step 5 rests on the path delay and is met by 0.826 and 0.263 ns. Sign-off run
``clarion_fec`` of release run 8 found no slack miss on the same layout.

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
     - 5.495 / 1.586
     - 5.639 / 1.466
     - 5.026 / 2.041
   * - Frame ready
     - fast
     - 7.879 / 0.594
     - 7.876 / 0.592
     - 7.646 / 0.813
   * - Frame done
     - slow
     - 7.859 / 1.026
     - 7.779 / 1.100
     - 7.992 / 0.873
   * - Frame done
     - fast
     - 8.850 / 0.316
     - 8.827 / 0.333
     - 8.923 / 0.232
   * - Input distribution
     - slow
     - 7.718 / 0.511
     - 7.829 / 0.431
     - 7.618 / 0.845
   * - Input distribution
     - fast
     - 8.683 / 0.188
     - 8.753 / 0.151
     - 8.758 / 0.257
   * - Configuration
     - slow
     - 6.391 / 0.630
     - 6.408 / 0.618
     - 6.030 / 0.622
   * - Configuration
     - fast
     - 8.210 / 0.199
     - 8.253 / 0.157
     - 8.103 / 0.166
   * - Status to control
     - slow
     - 4.635 / 0.939
     - 2.166 / 1.176
     - 1.217 / 1.669
   * - Status to control
     - fast
     - 7.541 / 0.363
     - 6.751 / 0.519
     - 6.417 / 0.631
   * - Lock and alarm to the output stage
     - slow
     - 5.503 / 1.350
     - 4.580 / 2.221
     - 4.049 / 2.808
   * - Lock and alarm to the output stage
     - fast
     - 7.821 / 0.536
     - 7.475 / 0.894
     - 7.259 / 1.090

All buses in the table meet setup and hold on all channels at the three
corners. The least setup slack among them is 1.217 ns, from the status of
channel 2 (``stat_slip``) to the clock gate enable of the control unit at the
slow corner. At the typical corner their least setup slack is 4.554 ns (the
same path) and their least hold slack 0.239 ns (input distribution, channel 1).

The input distribution has its least hold margin on channel 1, 0.431 ns at the
slow corner and 0.151 ns at the fast corner (``u_input/in_i[5]`` to
``g_channel[1].u_channel/in_i[2]``). At the slow corner, the input stations
take their clock 2.04 to 2.51 ns after the ``core_clk`` pin through the gate of
the west strip (``u_input/u_station_gate``). The clock reaches the partition
clock pin 0.77 to 1.33 ns after the ``core_clk`` pin, and the input registers
of the partitions take it 2.71 to 3.11 ns after that pin on average
(``make flat-timing`` in the same run). The stream registers therefore take
their clock after the station registers, and hold depends on the path delay.
These routes are at most 0.63 mm long, and every repeater on them is a hold
delay cell (5, 8 and 7 on channels 0, 1 and 2).

The output collection is shared by the channels, because the decoder tags each
byte with its channel. Its byte bus runs from the queue of the decoder to the
output FIFO entries, and the port registers drive the pins against the output
budget.

.. list-table:: Output collection, worst setup / hold slack
   :header-rows: 1
   :widths: 46 27 27

   * - Path
     - Slow corner
     - Fast corner
   * - Byte bus to the output FIFO entries
     - 4.706 / 1.873
     - 7.488 / 0.769
   * - Port registers to the pins, against the output budget
     - 10.010 / 5.480
     - 11.140 / 6.039

Routes
------

The partition stack divides the core into three columns. The west strip runs
from the west edge of the core (x = 362.88 um) to the west edges of the
partitions (x = 463.20 um), which makes it 100 um wide. The stack reaches
x = 1972.32 um, with 30.24 um gaps between the partitions. The east strip takes
the remaining 361 um up to the east edge of the core (x = 2333.28 um). Each
bus stays in one strip. The input distribution runs in the west strip. The
other buses run north and south in the east strip, between the decoder at
mid-height, the return stations, the control unit, the output stage and the
east edges of the partitions.

.. list-table:: Bus routes, over all three channels
   :header-rows: 1
   :widths: 18 40 24 18

   * - Bus
     - Route
     - Layers, share of the wire
     - Stations
   * - RS address
     - east strip, one tree from ``u_rs`` north and south to the east edge of
       each partition
     - M4 80%, M3 12%, M2 6%, M5 2%
     - none
   * - Read data to station
     - east strip, from the partition's east edge to its return station
     - M4 54%, M3 23%, M2 21%, M5 1%, TM1 1%
     - return station ``g_channel[k].u_return``
   * - Station to decoder
     - east strip, from the return station to ``u_rs``
     - M4 77%, M2 13%, M3 9%, M5 1%, TM1 1%
     - return station
   * - Frame ready and done
     - east strip, between the partition's east edge and ``u_rs``
     - M4 55%, M3 25%, M2 18%, M5 1%
     - none
   * - Input distribution
     - west strip, from ``u_input`` to the partition's west edge
     - M2 53%, M4 39%, M3 8%
     - input station
   * - Configuration
     - east strip, from ``u_control`` to the partition's east edge
     - M3 41%, M4 36%, M2 17%, M5 6%
     - none
   * - Status and lock
     - east strip, from the partition's east edge to ``u_control`` and
       ``u_output``
     - M4 52%, M2 26%, M3 16%, M5 6%
     - none
   * - Output byte bus
     - east strip, from the decoder's queue in ``u_rs`` to the output FIFO in
       ``u_output``
     - M4 46%, M3 27%, M2 26%, M5 1%
     - output FIFO

The routes were measured in the routed database of the chip, along the routed
wire from the driving cell through the inserted repeaters to the first logic
cell, register or partition pin. The longest route is that of the worst bit,
and the wire is the total over the nets of the bus. The address nets
``rs_addr[6:0]`` form one tree that reaches all three partitions, and the
shared tree is counted in the row of each channel, which holds 6.3 to 9.4 mm
of wire. Repeaters are the buffers that the flow inserted on these nets, hold
delay cells included. Summed over the rows of the table below, 129 of the 248
repeaters are hold delay cells. They make up all 20 on the route from
channel 1's return station to the decoder, all of those on the input
distribution and on the configuration buses, and 33 of 69 on the output byte
bus. The read data to each station has 19 repeaters and no hold delay cell.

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
     - 951
     - 9,412
     - 10 (3)
     - M2 4%, M3 12%, M4 83%, M5 1%
   * - RS address
     - 1
     - 273
     - 8,835
     - 11 (4)
     - M2 5%, M3 13%, M4 81%, M5 1%
   * - RS address
     - 2
     - 616
     - 6,282
     - 11 (8)
     - M2 11%, M3 12%, M4 74%, M5 3%
   * - Read data to station
     - 0
     - 432
     - 11,772
     - 19 (0)
     - M2 10%, M3 15%, M4 72%, M5 2%, TM1 1%
   * - Read data to station
     - 1
     - 244
     - 3,794
     - 19 (0)
     - M2 34%, M3 53%, M4 11%, M5 2%
   * - Read data to station
     - 2
     - 471
     - 6,913
     - 19 (0)
     - M2 33%, M3 19%, M4 48%, M5 <1%
   * - Station to decoder
     - 0
     - 591
     - 14,353
     - 1 (1)
     - M2 12%, M3 8%, M4 77%, M5 1%, TM1 2%
   * - Station to decoder
     - 1
     - 63
     - 1,985
     - 20 (20)
     - M2 48%, M3 41%, M4 11%
   * - Station to decoder
     - 2
     - 661
     - 17,530
     - 1 (1)
     - M2 10%, M3 6%, M4 84%, M5 1%
   * - Input distribution
     - 0
     - 406
     - 3,243
     - 5 (5)
     - M2 52%, M3 11%, M4 37%
   * - Input distribution
     - 1
     - 210
     - 844
     - 8 (8)
     - M2 33%, M3 35%, M4 32%
   * - Input distribution
     - 2
     - 626
     - 7,521
     - 7 (7)
     - M2 56%, M3 3%, M4 40%
   * - Configuration
     - 0
     - 341
     - 3,972
     - 0
     - M2 15%, M3 42%, M4 37%, M5 7%
   * - Configuration
     - 1
     - 249
     - 5,334
     - 15 (15)
     - M2 21%, M3 39%, M4 37%, M5 4%
   * - Configuration
     - 2
     - 924
     - 5,232
     - 22 (22)
     - M2 15%, M3 43%, M4 34%, M5 8%
   * - Status and lock
     - 0
     - 373
     - 2,074
     - 2 (0)
     - M2 7%, M3 37%, M4 27%, M5 30%
   * - Status and lock
     - 1
     - 818
     - 4,393
     - 2 (0)
     - M2 29%, M3 23%, M4 48%, M5 <1%
   * - Status and lock
     - 2
     - 1,367
     - 9,259
     - 2 (0)
     - M2 28%, M3 8%, M4 60%, M5 4%
   * - Frame ready and done
     - 0
     - 631
     - 1,453
     - 1 (0)
     - M2 27%, M3 15%, M4 58%
   * - Frame ready and done
     - 1
     - 118
     - 394
     - 2 (1)
     - M2 17%, M3 69%, M4 6%, M5 9%
   * - Frame ready and done
     - 2
     - 789
     - 991
     - 2 (1)
     - M2 6%, M3 23%, M4 70%
   * - Output byte bus
     - shared
     - 582
     - 7,686
     - 69 (33)
     - M2 26%, M3 27%, M4 46%, M5 1%

Partitions and SRAMs
--------------------

In the Layers section of the Clarion-FEC specification, the input
distribution, the RS address and read-data buses and the output collection
cross the SRAM strips on Metal5 and TopMetal1, because the SRAMs block Metal1
to Metal4. In this floorplan no bus crosses an SRAM or a partition. Of the
133,272 um of bus wire in the last table of this section (with the address
tree counted in the row of each channel), 0 um lies over a partition and 0 um
over an SRAM. The west strip holds 11,608 um of it, which is all of the input
distribution, and the east strip holds the rest. No bus wire runs in the gaps
between the partitions or north and south of the stack.

The check places the nine SRAMs in the chip from the routed database of the
partition (table below) and from the location and orientation of each
partition (R0 for all three). It prints both boxes of each SRAM in its log.
It then cuts the centre line of every routed segment of the bus nets at the
partition outlines, the SRAM boxes and the edges of the stack.

.. list-table:: SRAMs of each partition, in the partition's coordinates, um
   :header-rows: 1
   :widths: 30 12 58

   * - Instance
     - Orientation
     - Box
   * - ``u_backtrack/u_macro``
     - R0
     - (40.40, 173.88) to (725.89, 559.25)
   * - ``u_codeword/u_macro``
     - R0
     - (766.16, 423.36) to (1468.99, 560.33)
   * - ``u_path_memory/u_macro``
     - MX
     - (1019.46, 41.58) to (1256.26, 160.36)

No crossing is needed, because each SRAM sits inside a partition and the chip
level has no SRAM strip of its own. The units at both ends of each bus lie in
the strip beside the partition pins that the bus uses (the input stations at
the west edge, the decoder, the return stations, the control unit and the
output stage at the east edge).

The chip router could not cross a partition either. The abstract of the
partition in release run 8 (``fec_channel.lef`` of its routed views, written
with ``write_abstract_lef -bloat_occupied_layers``) turns every layer that the
partition uses into one obstruction over the whole outline (1509.12 x
601.02 um). The obstruction covers Metal1 to Metal5, which hold the cells of
the partition, its signal routing on Metal2 to Metal5 and the Metal5 straps
over its SRAMs. It also covers TopMetal1, which holds the supply stripes and
supply pins of the partition. Over a partition only TopMetal2 is left, and it
carries power only. The obstructions of the SRAMs on Metal1 to Metal4
therefore act only on the router of the partition, inside the outline. The
signal pins of the partition are Metal3 shapes 0.72 um deep at the outline.
The routed segments of the chip stop at the outline, and no centre line enters
it.

With nothing to cross, the router kept the buses in the strips, where the long
runs go north and south. Metal2 and Metal4 are the vertical routing layers
below TopMetal1. TopMetal1 is also vertical, but it shares its tracks with the
supply straps of the chip. Metal4 carries 61% of the bus wire and Metal2 19%,
while Metal5 and TopMetal1 together carry 2.6%. The address tree runs 74% to
83% on Metal4 and 1% to 3% on Metal5, and none of it on TopMetal1. The input
distribution uses only Metal2 to Metal4. The largest shares on Metal5 are 30%
of the status and lock wire of channel 0 and 19% of the frame done net of
channel 1. TopMetal1 carries 384 um in all,
on the read data and the station-to-decoder nets of channel 0. The layer plan
of the specification is therefore not what was built, and it is not needed in
this floorplan.

``make buses`` writes the table below as ``crossings.rst`` in its output
folder, so that you can regenerate it on another layout and paste it here.
The columns West of the stack and East of the stack count the wire west of the
west edges of the partitions and east of their east edges. Beside partitions
counts the wire within the width of the stack but outside every partition,
which means in the gaps and north and south of the stack. The last two columns
give the wire over a partition outline and over an SRAM, with its layers in
parentheses.

.. list-table:: Bus wire by region, in um
   :header-rows: 1
   :widths: 20 8 11 11 11 13 13 13

   * - Bus
     - Channel
     - Wire
     - West of the stack
     - East of the stack
     - Beside partitions
     - Over partitions
     - Over SRAMs
   * - RS address
     - 0
     - 9,412
     - 0
     - 9,412
     - 0
     - 0
     - 0
   * - RS address
     - 1
     - 8,835
     - 0
     - 8,835
     - 0
     - 0
     - 0
   * - RS address
     - 2
     - 6,282
     - 0
     - 6,282
     - 0
     - 0
     - 0
   * - Read data to station
     - 0
     - 11,772
     - 0
     - 11,772
     - 0
     - 0
     - 0
   * - Read data to station
     - 1
     - 3,794
     - 0
     - 3,794
     - 0
     - 0
     - 0
   * - Read data to station
     - 2
     - 6,913
     - 0
     - 6,913
     - 0
     - 0
     - 0
   * - Station to decoder
     - 0
     - 14,353
     - 0
     - 14,353
     - 0
     - 0
     - 0
   * - Station to decoder
     - 1
     - 1,985
     - 0
     - 1,985
     - 0
     - 0
     - 0
   * - Station to decoder
     - 2
     - 17,530
     - 0
     - 17,530
     - 0
     - 0
     - 0
   * - Frame ready
     - 0
     - 781
     - 0
     - 781
     - 0
     - 0
     - 0
   * - Frame ready
     - 1
     - 220
     - 0
     - 220
     - 0
     - 0
     - 0
   * - Frame ready
     - 2
     - 852
     - 0
     - 852
     - 0
     - 0
     - 0
   * - Frame done
     - 0
     - 672
     - 0
     - 672
     - 0
     - 0
     - 0
   * - Frame done
     - 1
     - 174
     - 0
     - 174
     - 0
     - 0
     - 0
   * - Frame done
     - 2
     - 139
     - 0
     - 139
     - 0
     - 0
     - 0
   * - Input distribution
     - 0
     - 3,243
     - 3,243
     - 0
     - 0
     - 0
     - 0
   * - Input distribution
     - 1
     - 844
     - 844
     - 0
     - 0
     - 0
     - 0
   * - Input distribution
     - 2
     - 7,521
     - 7,521
     - 0
     - 0
     - 0
     - 0
   * - Configuration
     - 0
     - 3,972
     - 0
     - 3,972
     - 0
     - 0
     - 0
   * - Configuration
     - 1
     - 5,334
     - 0
     - 5,334
     - 0
     - 0
     - 0
   * - Configuration
     - 2
     - 5,232
     - 0
     - 5,232
     - 0
     - 0
     - 0
   * - Status
     - 0
     - 1,554
     - 0
     - 1,554
     - 0
     - 0
     - 0
   * - Status
     - 1
     - 2,736
     - 0
     - 2,736
     - 0
     - 0
     - 0
   * - Status
     - 2
     - 6,209
     - 0
     - 6,209
     - 0
     - 0
     - 0
   * - Lock and alarm
     - 0
     - 519
     - 0
     - 519
     - 0
     - 0
     - 0
   * - Lock and alarm
     - 1
     - 1,657
     - 0
     - 1,657
     - 0
     - 0
     - 0
   * - Lock and alarm
     - 2
     - 3,050
     - 0
     - 3,050
     - 0
     - 0
     - 0
   * - Output byte bus
     - shared
     - 7,686
     - 0
     - 7,686
     - 0
     - 0
     - 0

Views and limits
----------------

Steps 1 and 4 of the read, and every bus timed at a partition pin, rely on
the abstract view of the partition, which holds timing written from the routed
partition. The view folds the clock insertion inside the partition and the path
between the pin and its register into the pin timing. These figures are
therefore only as accurate as the view. Steps 2 and 3 and the insertion inside
the partition come from the netlist and parasitics of the partition. Step 5,
the byte bus and the output pins come from the chip alone. The route figures
count only the wires of the chip and leave out the wire inside a partition
between its pin and its register. The region figures measure centre lines. A
wire that runs exactly along an outline is therefore counted beside it, and
the patches at the pins are not counted.

The bus check times only the functional mode and leaves scan shift to
sign-off. In release run 8 it reported drivers without parasitics (233 on the
chip, 100 in the partition) but does not name them. The count that sign-off
made on the same parasitics found no loaded net without them (0 of 15,948 on
the chip, 0 of 14,039 in the partition).

Checking the buses
------------------

``make buses`` times every step of every channel at each corner, counts the
register edges of the read, and measures the routes and where they lie against
the partitions and SRAMs. It ends with ``buses: PASS`` or ``buses: FAIL``. It
passes only if every read step of every channel meets setup and hold at every
corner that it runs, and the read takes exactly five register edges on every
channel. The other buses are reported beside the read, with their misses
listed. You select the run with these variables, whose defaults are the live
flow and sign-off folders:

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

The region figures are reported but do not decide the verdict. The check
still fails when it cannot measure them. This happens when the database of the
partition is missing or holds no SRAM, when the chip does not hold one
partition per channel, or when a route table lacks the region columns.

In release run 8 the check passes at the slow, typical and fast corners. The
read takes five register edges on all channels, and all steps meet setup and
hold. That run left ``BUSES_BREAK`` at 0. With ``BUSES_BREAK=1`` the check
failed on the layouts of sign-off run ``clarion_fec`` at commit 31d60e2,
because channel 1's read took four register edges at each of the three
corners.

Quad-channel derivative
-----------------------

The quad-channel chip keeps the buses, stations and latencies of the Buses
section for each of its four channels. The partitions form a 2 x 2 array with
every partition pin on the edge that faces the strip between the rows, and
every chip-level unit lies in that strip (the Clarion-FEC specification,
section Quad chip floorplan). Each bus therefore runs along the strip from
the chip-level unit to the pins of its channel, and none crosses a partition.

.. list-table:: Bus ends per channel in the quad chip
   :header-rows: 1
   :widths: 12 14 37 37

   * - Channel
     - Orientation
     - ``in_*`` pins and input station
     - ``rs_*`` pins and return station
   * - 0
     - R0
     - west end of the north row
     - north row, next to the north channel
   * - 1
     - MY
     - east end of the north row
     - north row, next to the north channel
   * - 2
     - MX
     - west end of the south row
     - south row, next to the south channel
   * - 3
     - R180
     - east end of the south row
     - south row, next to the south channel

The RS read keeps its five register edges on every channel, with the steps of
RS read path: the decoder's address register, the partition's address input
register, the codeword buffer's latch, the read-data register at the
buffer's pins, the return station under the ``rs_*`` pins of its channel, and
the decoder's input register. The decoder sits at the centre of the strip,
and every copy's ``rs_*`` pins lie within about 0.42 mm of the north or south
channel. The farthest read port is therefore about 0.6 mm from the decoder,
against a longest address route of 951 um (channel 0) in release 1.0, and
steps 1 and 5 are shorter on every channel.

The input distribution takes the long wire instead. The capture, FIFO and tag
demultiplexer sit at the west end of the strip, and each input station under
the ``in_*`` pins of its channel. The farthest input stations are those of
channels 1 and 3, up to about 2.1 mm from the FIFO's word register, against
at most 0.63 mm in release 1.0. That step takes one core cycle with repeaters
and no added register, because the RTL is unchanged. The stations of channels
0 and 2 stay close to the FIFO, so their hold margin must be checked as in
release 1.0.

Slack, route lengths, layers and repeaters of the derivative are not given
here. They come from ``make buses`` run on the quad chip's routed layout and
its sign-off parasitics, which must count five register edges on all four
channels and meet setup and hold on every read step at every corner.

Release 2.1
-----------

Release 2.1 changes no bus and no station. ECO 2 adds one wire per channel,
from that channel's shadow bit ``cfg_ahead_off`` in the strip to the new
``cfg_ahead_off`` pin of its partition, which stands among the other
``cfg_*`` pins. It is a configuration wire like those, registered at both
ends, and each takes a spare delay cell for hold at the pin. ``make buses`` on
ECO 2's layouts of release run 15 (as on the trial build) counts five register edges on all four
channels and passes, as on release 2.0's.
