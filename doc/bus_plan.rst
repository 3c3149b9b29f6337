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

The figures in this document come from ``make buses`` on the layouts of
sign-off run ``clarion_fec`` (commit 31d60e2). The chip is the layout of the
third ECO round, with the parasitics of that run. The partition is the routed
ECO database of ``fec_channel``, with the parasitics of sign-off run
``fec_channel.record`` (commit 18c50f8). Both levels were rebuilt from the
frozen RTL of 6b739e4. Slack is given in ns under the functional constraints of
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
     - 7.112 / 0.708
     - 7.432 / 0.637
     - 7.652 / 0.809
   * - 2
     - 4.607 / 0.375
     - 4.607 / 0.375
     - 4.607 / 0.375
   * - 3
     - 2.625 / 0.512
     - 2.625 / 0.512
     - 2.625 / 0.512
   * - 4
     - 3.431 / 1.662
     - 2.193 / 1.962
     - 1.798 / 3.654
   * - 5
     - 6.659 / 0.604
     - 6.525 / 0.745
     - 6.103 / 1.178

.. list-table:: RS read slack at the fast corner (1.32 V, -40 C), setup / hold
   :header-rows: 1

   * - Step
     - Channel 0
     - Channel 1
     - Channel 2
   * - 1
     - 8.522 / 0.207
     - 8.719 / 0.160
     - 8.816 / 0.174
   * - 2
     - 7.645 / 0.079
     - 7.645 / 0.079
     - 7.645 / 0.079
   * - 3
     - 6.924 / 0.175
     - 6.924 / 0.175
     - 6.924 / 0.175
   * - 4
     - 7.080 / 0.368
     - 6.756 / 0.569
     - 6.501 / 1.329
   * - 5
     - 8.180 / 0.154
     - 8.164 / 0.434
     - 8.072 / 0.592

All steps of all channels meet setup and hold at the three corners. At the
typical corner the least setup slack is 4.828 ns (step 4 of channel 2) and the
least hold slack 0.179 ns (step 2). Over all corners the least hold slack is
0.079 ns, at step 2 in the fast corner.

Step 4 has the least setup slack, 1.798 ns on channel 2 at the slow corner. Its
worst path there runs from the partition's ``rs_rd_valid`` pin through the
station's load enable and through three hold delay cells, which add 2.83 ns at
the slow corner. Step 3 follows with 2.625 ns, because the codeword buffer's
data leaves 5.59 ns after its clock pin at the slow corner, derate included.
The long wires of steps 1 and 5 keep more than 6.1 ns of setup slack on every
channel.

The clock insertion of each step includes the gates. The registers of the
decoder sit behind the gate of the RS decoder, and the return stations are on
the ungated register tree. Inside the partition, the channel gate and tree add
the same insertion to the address input register and to the read-data
register, and the partition view folds it into its pin timing.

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
     - 2.536
     - 2.536
     - 2.536
   * - 1
     - capture at the partition pin, plus 2.053 inside
     - 0.745 + 2.053
     - 1.010 + 2.053
     - 1.143 + 2.053
   * - 2, 3
     - launch and capture inside the partition
     - 2.05 to 2.27
     - 2.05 to 2.27
     - 2.05 to 2.27
   * - 4
     - launch at the partition pin, plus 2.272 inside
     - 0.881 + 2.272
     - 1.174 + 2.272
     - 1.320 + 2.272
   * - 4
     - capture ``ret_*``
     - 1.828
     - 2.686
     - 2.467
   * - 5
     - launch ``ret_*``
     - 2.948
     - 3.026
     - 2.784
   * - 5
     - capture ``u_rs/in_*``
     - 2.240
     - 2.240
     - 2.240

Launch figures carry the late derate and capture figures the early one, so the
same register reads differently in steps 4 and 5 (channel 2's
``ret_data[2]``, 2.467 and 2.784 ns). The registers of one return station also
hang on different leaves of the register tree. On channel 0, ``ret_data[1]``
takes its clock at 1.828 ns and ``ret_data[0]`` at 2.948 ns.

The return station of channel 1 sits closest to the decoder. Its longest
route to the decoder is 79 um, with no repeater, so hold on step 5 depends on
the clocks. The clock of the station reaches ``ret_valid`` after the gated tree
of the decoder reaches ``u_rs/in_valid[1]`` (2.620 against 2.537 ns at the slow
corner, 1.333 against 1.134 ns at the fast corner), and hold is met by 0.745
and 0.434 ns. The slack check of sign-off passes on the same layout.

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
     - 4.585 / 2.011
     - 4.656 / 2.025
     - 4.093 / 2.310
   * - Frame ready
     - fast
     - 7.622 / 0.746
     - 7.570 / 0.821
     - 7.371 / 0.909
   * - Frame done
     - slow
     - 8.306 / 0.621
     - 8.116 / 0.783
     - 7.802 / 1.002
   * - Frame done
     - fast
     - 9.002 / 0.178
     - 8.958 / 0.205
     - 8.825 / 0.306
   * - Input distribution
     - slow
     - 7.003 / 0.667
     - 7.400 / 0.849
     - 7.218 / 0.529
   * - Input distribution
     - fast
     - 8.320 / 0.321
     - 8.519 / 0.360
     - 8.532 / 0.184
   * - Configuration
     - slow
     - 6.757 / 0.511
     - 3.561 / 0.754
     - 5.541 / 0.581
   * - Configuration
     - fast
     - 8.339 / 0.178
     - 7.063 / 0.205
     - 7.874 / 0.157
   * - Status to control
     - slow
     - 4.587 / 0.883
     - 3.882 / 1.240
     - 2.806 / 1.266
   * - Status to control
     - fast
     - 7.588 / 0.326
     - 7.358 / 0.524
     - 6.988 / 0.535
   * - Lock and alarm to the output stage
     - slow
     - 4.702 / 1.974
     - 4.048 / 2.588
     - 3.175 / 3.238
   * - Lock and alarm to the output stage
     - fast
     - 7.530 / 0.763
     - 7.251 / 1.036
     - 6.967 / 1.264

All buses in the table meet setup and hold on all channels at the three
corners. The least setup slack among them is 2.806 ns, from the status of
channel 2 to the clock gate enable of the control unit at the slow corner. At
the typical corner their least setup slack is 5.522 ns (the same path) and
their least hold slack 0.300 ns (configuration, channel 0).

The input distribution has its least hold margin on channel 2, 0.529 ns at the
slow corner and 0.184 ns at the fast corner (``u_input/in_i[7]`` to
``g_channel[2].u_channel/in_i[1]``). At the slow corner, the input stations are
clocked 2.52 ns after the ``core_clk`` pin through the gate of the west strip
(``u_input/u_station_gate``). The clock reaches the partition clock pin 0.88
to 1.32 ns after the ``core_clk`` pin, plus about 2.05 ns inside the
partition. The stream registers therefore take their clock after the station
registers, and hold depends on the path delay. These routes are at most
0.72 mm long, and channel 1 has one delay cell on its worst hold path.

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
     - 4.846 / 1.418
     - 7.542 / 0.454
   * - Port registers to the pins, against the output budget
     - 9.796 / 5.876
     - 11.000 / 6.174

Routes
------

The partition stack divides the core into three columns. The west strip runs
from the west edge of the core (x = 362.88 um) to the west edges of the
partitions (x = 463.20 um), which makes it 100 um wide. The stack reaches
x = 1972.32 um, with 30.24 um gaps between the partitions. The east strip takes
the remaining 361 um up to the east edge of the core (x = 2333.76 um). Each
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
     - M4 66%, M3 15%, TM1 9%, M5 8%, M2 3%
     - none
   * - Read data to station
     - east strip, from the partition's east edge to its return station
     - M4 50%, M2 22%, M3 22%, M5 6%
     - return station ``g_channel[k].u_return``
   * - Station to decoder
     - east strip, from the return station to ``u_rs``
     - M4 70%, M3 13%, M2 7%, TM1 6%, M5 5%
     - return station
   * - Frame ready and done
     - east strip, between the partition's east edge and ``u_rs``
     - M4 43%, TM1 21%, M3 15%, M5 13%, M2 7%
     - none
   * - Input distribution
     - west strip, from ``u_input`` to the partition's west edge
     - M2 64%, M4 28%, M3 8%
     - input station
   * - Configuration
     - east strip, from ``u_control`` to the partition's east edge
     - M3 33%, M4 31%, M2 21%, M5 14%, TM1 1%
     - none
   * - Status and lock
     - east strip, from the partition's east edge to ``u_control`` and
       ``u_output``
     - M4 63%, M2 17%, M3 17%, M5 3%
     - none
   * - Output byte bus
     - east strip, from the decoder's queue in ``u_rs`` to the output FIFO in
       ``u_output``
     - M3 41%, M4 27%, M2 23%, M5 9%
     - output FIFO

The routes were measured in the routed database of the chip, along the routed
wire from the driving cell through the inserted repeaters to the first logic
cell, register or partition pin. The longest route is that of the worst bit,
and the wire is the total over the nets of the bus. The address nets
``rs_addr[6:0]`` form one tree that reaches all three partitions, and that
shared tree makes up most of the 10.9 to 11.9 mm of wire in the row of each
channel. Repeaters are the buffers that the flow inserted on these nets, hold
delay cells included. Most repeaters are hold delay cells. They make up 83 of
102 on the read data of channel 1, 75 of 90 on that of channel 2, and all of
the repeaters on the configuration buses.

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
     - 1,124
     - 10,903
     - 10 (5)
     - M2 3%, M3 16%, M4 65%, M5 7%, TM1 9%
   * - RS address
     - 1
     - 278
     - 11,867
     - 13 (6)
     - M2 3%, M3 15%, M4 65%, M5 9%, TM1 8%
   * - RS address
     - 2
     - 400
     - 11,818
     - 12 (6)
     - M2 3%, M3 13%, M4 67%, M5 9%, TM1 8%
   * - Read data to station
     - 0
     - 720
     - 25,364
     - 44 (25)
     - M2 24%, M3 13%, M4 62%, M5 1%
   * - Read data to station
     - 1
     - 719
     - 10,602
     - 102 (83)
     - M2 18%, M3 35%, M4 26%, M5 21%
   * - Read data to station
     - 2
     - 414
     - 11,047
     - 90 (75)
     - M2 21%, M3 28%, M4 46%, M5 4%
   * - Station to decoder
     - 0
     - 293
     - 7,459
     - 2 (2)
     - M2 9%, M3 17%, M4 63%, M5 8%, TM1 2%
   * - Station to decoder
     - 1
     - 79
     - 3,452
     - 0
     - M2 29%, M3 33%, M4 27%, M5 11%
   * - Station to decoder
     - 2
     - 762
     - 20,999
     - 0
     - M2 2%, M3 8%, M4 79%, M5 3%, TM1 8%
   * - Input distribution
     - 0
     - 420
     - 3,189
     - 0
     - M2 31%, M3 8%, M4 61%
   * - Input distribution
     - 1
     - 37
     - 795
     - 7 (7)
     - M2 53%, M3 36%, M4 11%
   * - Input distribution
     - 2
     - 719
     - 5,973
     - 2 (2)
     - M2 82%, M3 4%, M4 13%
   * - Configuration
     - 0
     - 138
     - 4,119
     - 13 (13)
     - M2 22%, M3 48%, M4 21%, M5 9%
   * - Configuration
     - 1
     - 235
     - 8,294
     - 39 (39)
     - M2 17%, M3 25%, M4 33%, M5 22%, TM1 2%
   * - Configuration
     - 2
     - 986
     - 6,258
     - 39 (39)
     - M2 26%, M3 33%, M4 35%, M5 5%
   * - Status and lock
     - 0
     - 341
     - 2,682
     - 7 (5)
     - M2 14%, M3 35%, M4 46%, M5 4%
   * - Status and lock
     - 1
     - 570
     - 3,997
     - 2 (0)
     - M2 45%, M3 20%, M4 30%, M5 5%
   * - Status and lock
     - 2
     - 1,236
     - 8,212
     - 2 (0)
     - M2 4%, M3 10%, M4 85%, M5 1%
   * - Frame ready and done
     - 0
     - 714
     - 1,464
     - 1 (0)
     - M2 4%, M3 11%, M4 78%, M5 7%
   * - Frame ready and done
     - 1
     - 179
     - 496
     - 2 (1)
     - M2 8%, M3 32%, M4 32%, M5 29%
   * - Frame ready and done
     - 2
     - 102
     - 1,216
     - 3 (2)
     - M2 11%, M3 13%, M4 7%, M5 13%, TM1 56%
   * - Output byte bus
     - shared
     - 258
     - 6,155
     - 58 (24)
     - M2 23%, M3 41%, M4 27%, M5 9%

Partitions and SRAMs
--------------------

In the Layers section of the Clarion-FEC specification, the input
distribution, the RS address and read-data buses and the output collection
cross the SRAM strips on Metal5 and TopMetal1, because the SRAMs block Metal1
to Metal4. In this floorplan no bus crosses an SRAM or a partition. Of the
166,360 um of bus wire in the last table of this section (with the address
tree counted in the row of each channel), 0 um lies over a partition and 0 um
over an SRAM. The west strip holds 9,957 um of it, which is all of the input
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
partition (``fec_channel.lef`` of its routed views, written with
``write_abstract_lef -bloat_occupied_layers``) turns every layer that the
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
supply straps of the chip. Metal4 carries 54% of the bus wire and Metal2 17%,
while Metal5 and TopMetal1 together carry 10%. The address tree runs 65% to
67% on Metal4 and 17% on Metal5 and TopMetal1. The input distribution of
channels 1 and 2 runs 89% and 87% on Metal2 and Metal3. Only the single-bit
frame ready and done nets go further, with 29% on Metal5 on channel 1 and 69%
on Metal5 and TopMetal1 on channel 2. On channel 2, 0.68 mm of the 0.96 mm of
the ``rs_ready`` net is on TopMetal1. The layer plan of the specification is
therefore not what was built, and it is not needed in this floorplan.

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
     - 10,903
     - 0
     - 10,903
     - 0
     - 0
     - 0
   * - RS address
     - 1
     - 11,867
     - 0
     - 11,867
     - 0
     - 0
     - 0
   * - RS address
     - 2
     - 11,818
     - 0
     - 11,818
     - 0
     - 0
     - 0
   * - Read data to station
     - 0
     - 25,364
     - 0
     - 25,364
     - 0
     - 0
     - 0
   * - Read data to station
     - 1
     - 10,602
     - 0
     - 10,602
     - 0
     - 0
     - 0
   * - Read data to station
     - 2
     - 11,047
     - 0
     - 11,047
     - 0
     - 0
     - 0
   * - Station to decoder
     - 0
     - 7,459
     - 0
     - 7,459
     - 0
     - 0
     - 0
   * - Station to decoder
     - 1
     - 3,452
     - 0
     - 3,452
     - 0
     - 0
     - 0
   * - Station to decoder
     - 2
     - 20,999
     - 0
     - 20,999
     - 0
     - 0
     - 0
   * - Frame ready
     - 0
     - 769
     - 0
     - 769
     - 0
     - 0
     - 0
   * - Frame ready
     - 1
     - 237
     - 0
     - 237
     - 0
     - 0
     - 0
   * - Frame ready
     - 2
     - 956
     - 0
     - 956
     - 0
     - 0
     - 0
   * - Frame done
     - 0
     - 695
     - 0
     - 695
     - 0
     - 0
     - 0
   * - Frame done
     - 1
     - 259
     - 0
     - 259
     - 0
     - 0
     - 0
   * - Frame done
     - 2
     - 260
     - 0
     - 260
     - 0
     - 0
     - 0
   * - Input distribution
     - 0
     - 3,189
     - 3,189
     - 0
     - 0
     - 0
     - 0
   * - Input distribution
     - 1
     - 795
     - 795
     - 0
     - 0
     - 0
     - 0
   * - Input distribution
     - 2
     - 5,973
     - 5,973
     - 0
     - 0
     - 0
     - 0
   * - Configuration
     - 0
     - 4,119
     - 0
     - 4,119
     - 0
     - 0
     - 0
   * - Configuration
     - 1
     - 8,294
     - 0
     - 8,294
     - 0
     - 0
     - 0
   * - Configuration
     - 2
     - 6,258
     - 0
     - 6,258
     - 0
     - 0
     - 0
   * - Status
     - 0
     - 2,013
     - 0
     - 2,013
     - 0
     - 0
     - 0
   * - Status
     - 1
     - 2,740
     - 0
     - 2,740
     - 0
     - 0
     - 0
   * - Status
     - 2
     - 5,789
     - 0
     - 5,789
     - 0
     - 0
     - 0
   * - Lock and alarm
     - 0
     - 669
     - 0
     - 669
     - 0
     - 0
     - 0
   * - Lock and alarm
     - 1
     - 1,257
     - 0
     - 1,257
     - 0
     - 0
     - 0
   * - Lock and alarm
     - 2
     - 2,423
     - 0
     - 2,423
     - 0
     - 0
     - 0
   * - Output byte bus
     - shared
     - 6,155
     - 0
     - 6,155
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
sign-off. It reports drivers without parasitics (187 on the chip, 84 in the
partition) but does not name them. The count that sign-off makes on the same
parasitics finds no loaded net without them.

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

On the layouts of sign-off run ``clarion_fec`` the check passes at the slow,
typical and fast corners. The read takes five register edges on all channels,
and all steps meet setup and hold. With ``BUSES_BREAK=1`` on the same
layouts the check fails, because channel 1's read takes four register edges at
each of the three corners.
