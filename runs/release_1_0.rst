Release 1.0 runs
================

Release 1.0 is to be built by one ``make signoff RECORD=1`` from a fresh clone
into an empty build folder, with 8 flow threads and 12 sign-off jobs. Five
release runs were stopped on misses that the scripts then fixed, and chip
trials on the placed partition decided the scan chain inputs. The sixth run,
on commit e5bf66c, signed off the partition, and its chip part stopped in
global routing on congestion. Times are UTC, on 2026-12-22 until midnight and on
2026-12-23 after it.

Scan chain inputs
-----------------

Before the RTL revision, ``scan_in[0]`` reached the ring chain's first
register through the two hold delay cells of the third ECO round, which left
+0.049 ns of setup at the slow corner. The input is budgeted against the core
clock at its pad (0.02 to 0.4 of the period after the edge), while the chip's
registers are clocked 1 to 3.5 ns after the pad through the tree, so a
register that takes the input needs that much hold delay.

Three structures were tried, each on a chip trial that ran synthesis,
placement and the clock tree against the placed partition's views, with 4
threads. Release run 2 had the first of them.

.. list-table:: Chain input trials, clock tree stage
   :header-rows: 1
   :widths: 10 34 28 28

   * - Commit
     - Input structure
     - Tool lines
     - Decision
   * - 5da5737
     - latch open while the core clock is low at the pad, on the core clock
       net, balanced into the tree by the tree builder
     - hold -2.75 ns at ``scan_lockup_2_input/D``, ``RSZ-0064`` Unable to
       repair all hold checks within margin
     - Rejected. The latch closes at the tree's late rising edge.
   * - 5879aa6
     - latch open while the core clock is high at the pad, on the clock net
       of the nearest core register
     - ``worst slack max 0.00``, ``worst slack min -1.51``, 1,646 endpoints
       with hold violations before repair, ``RSZ-0062`` and ``RSZ-0064``
     - Rejected. The nearest registers were 832 to 1,276 um away behind the
       ``u_input`` and ``u_control`` clock gates, whose trees the latches
       stretched to the south pads. ``u_control``'s gated registers then ran
       2.4 ns after the pad (fast corner) against 0.86 ns on the register
       tree, and the latch borrowed 1.86 ns (setup slack 0.000).
   * - 721940c
     - scan register and lockup latch at each chain's input, moved onto the
       root of the core tree after the tree is built
     - ``worst slack max 0.05``, ``worst slack min 0.05``, 23 hold buffers
     - Kept for release run 4, whose chip sign-off ahead of the ECO then
       failed ``clocks`` (below).
   * - e5bf66c
     - the same cells on a clock branch of their own, undriven until the
       tree is built, then fed from the root through small cells until the
       input registers arrive 0.1 ns before the core registers' mean
     - ``Scan inputs: 3 delay cells, input registers at 2.372 ns against a
       core mean of 2.500 ns (slow)``, ``worst slack max 0.13``, ``worst
       slack min 0.05``
     - Kept for the release run.

The 721940c trial's input paths at the clock tree stage, with the input
registers on the root:

.. code-block:: text

   scan_in[0] -> scan_retime_0_input/SCD   hold  +0.771 (fast)   setup +3.552 (slow)
   scan_in[1] -> scan_retime_1_input/SCD   hold  +0.560 (fast)   setup +3.828 (slow)
   scan_in[2] -> scan_retime_2_input/SCD   hold  +0.379 (fast)   setup +4.064 (slow)
   scan_lockup_*_input/D                                          setup +4.42 to +4.43 (slow)

The input register is clocked 0.73 ns after the pad at the fast corner, and
the pad's own delay and the wire from the south edge give the rest of the
hold. Each chain is one register longer than before.

Stopped release runs
--------------------

.. list-table:: Release runs
   :header-rows: 1
   :widths: 8 12 14 66

   * - Run
     - Commit
     - Started
     - Outcome
   * - 1
     - 5da5737
     - before 21:45
     - Stopped after the partition's first sign-off run. Its parasitics check
       failed on 9 nets of the partition's new ungated clock branch, whose
       nets had the names of their buffers. 89f6c59 renamed the nets
       (``ungated_spine_clk_*``, ``ungated_leaf_clk_*``). The tool's lines
       of this run were lost with the machine.
   * - 2
     - 89f6c59
     - 21:51
     - Ended when the machine was shut down. It carried the chain input
       latch that the 5da5737 trial rejected.
   * - 3
     - 5879aa6
     - 22:24
     - Stopped at 23:05 in the partition's first ECO round, once the chip
       trial of the same commit had failed. The partition's sign-off run
       ahead of the ECO gave setup -0.465 ns (slow) and hold -0.005 ns
       (fast), which the ECO rounds are there to close.
   * - 3a
     - 721940c
     - 23:06
     - Stopped after two minutes, to add ``RECORD=1`` (e5941a3). The
       revision moved the recorded power and area beyond the 2% that the
       sign-off command's ``record`` check allows, so the release run
       records its own figures.

   * - 4
     - e5941a3
     - 23:08
     - Partition ``SIGNOFF FAIL fec_channel (not signed off): 27 passed;
       failed: clocks`` at 00:13. The rebuilt ungated branch put 34 port
       registers 1.69 ns before the port registers' mean arrival at the slow
       corner (``port_skew/func/slow_1p08V_125C/core 1.6941 ns (at most
       0.5), stat_carrier$_DFF_PN0_/CLK at 0.4333, mean 2.127``). The run went
       on at low priority to show the chip, whose sign-off run ahead of the
       ECO failed ``clocks`` too: the chain input registers on the root
       (``port_skew/func/slow_1p08V_125C/core 1.801 ns (at most 0.5),
       scan_retime_0_input/CLK at 0.8951, mean 2.696``) and 23 west-strip
       clock pins (``slew/func/typ_1p20V_25C 571.81 ps (at most 150),
       u_input/word[6]$_DFFE_PN0P_/CLK``), whose leaf buffer stood 1.8 mm
       away.
   * - 5
     - 2700154
     - 00:18
     - A chain of cells ahead of the ungated branch matched its mean arrival
       to the gated registers' at the clock tree stage (0.024 ns left), but
       the partition's sign-off failed ``clocks`` again at 01:26:
       ``port_skew/func/slow_1p08V_125C/core 0.66533 ns (at most 0.5),
       stream_punct$_DFF_PN0_/CLK at 2.743, mean 2.077``. The spine's
       repeaters spread the branch's leaves, and the far ones came late.
       Stopped when the chip began, since its sign-off would fail as in
       run 4.

Release run 6
-------------

Commit e5bf66c, started at 01:49. The partition's part ended at 02:53.

.. code-block:: text

   SIGNOFF FAIL fec_channel (not signed off): 1 passed; failed: slack, electrical   (before the ECO, only parasitics, slack and electrical)
   SIGNOFF PASS fec_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The ``record`` check is not applicable in a run with ``--record``, which wrote
the partition's rows of ``signoff.csv``. The clock script's lines at the
clock tree stage:

.. code-block:: text

   Clock: 16 cells even out 5 leaves
   Clock: gated mean 2.368 ns, ungated registers 1.269 to 1.285 ns at the slow corner
   Clock: 3 cells ahead of the ungated branch, its registers at 2.127 to 2.206 ns against a gated mean of 2.293 ns

Both levels close in the flow with a setup margin of 0.05 ns and a hold margin
of 0.05 ns (``SETUP_SLACK_MARGIN``, ``HOLD_SLACK_MARGIN``), and the chip's ECO
rounds repair hold with 0.15 ns. The partition's slack in the flow and at
sign-off, worst over the corners:

.. list-table:: Partition slack, flow against sign-off (ns)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Stage
     - Setup
     - Hold
     - Source
   * - clock tree
     - +0.12
     - +0.05
     - flow estimate
   * - global route
     - +0.053
     - -
     - flow estimate
   * - routed, before the ECO
     - +0.202
     - -0.007 (fast)
     - sign-off ``fec_channel.full``
   * - ECO round 1
     - +0.20 / +0.202
     - +0.06 / +0.062
     - flow on sign-off parasitics / sign-off ``fec_channel.eco``
   * - ECO round 2
     - +0.20 / +0.202
     - +0.06 / +0.061
     - flow on sign-off parasitics / sign-off ``fec_channel``

Setup read 0.15 ns better at sign-off than at global route, and the ECO
rounds, which time on the sign-off run's parasitics, agree with sign-off to
2 ps. The one hold miss after routing (-0.007 ns at the fast corner) was
closed by the first ECO round.

.. list-table:: Partition before and after the clock tree changes
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fec_channel.record`` (18c50f8)
     - release run 6 (e5bf66c)
   * - Power on the workload run
     - 13.128 mW
     - 12.018 mW
   * - Cell area
     - 212,065 um2
     - 205,321 um2
   * - Wire length
     - 649,671 um
     - 622,184 um
   * - Setup, hold
     - +0.173, +0.065 ns
     - +0.202, +0.061 ns
   * - Port register arrival from the mean
     - not recorded
     - 0.142 ns

The chip's part reached the clock tree stage with these lines:

.. code-block:: text

   Scan inputs: 4 delay cells, input registers at 2.957 ns against a core mean of 3.106 ns (slow)
   Trunk leaves: 100 registers behind 24 buffers
   Far leaves: 49 registers behind 20 buffers
   worst slack max 0.06
   worst slack min 0.05

Global routing then stopped the run at 03:30, after 44 minutes:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO GRT-0015] Inserted 23 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   MAKE EXIT 2

The first routing had no overflow (Metal2 13.65% used). Timing repair at
global routing met setup (+0.102 ns) and spent its hold buffers on paths from
``scan_en``, whose worst (-0.932 ns at
``g_channel[1].u_return/ret_data[2]$_DFFE_PN0P_/SCE``) it could not close. The
flow leaves ``scan_en`` free so that shift paths get hold repair, but sign-off
holds it constant in both modes, so these paths are never timed there. The
antenna repair rounds that followed added diodes, and the congestion report
lists overflows of 1 and 2 horizontal tracks (capacity 20) in the east strip
between x = 2,037 and 2,131 um and y = 1,325 and 1,425 um, among the RS
decoder, ``u_control`` and channel 1's return station with its new clock
gate. The likely next steps are to keep the flow's hold repair off the
``scan_en`` pins that sign-off holds constant, and to give that region
more room, judged at global routing before a new release run.

Not run in release run 6
------------------------

Because the chip stopped in global routing, release run 6 ran no chip
sign-off, no ECO round, no idle power measurement, none of the flat timing,
scan, bus, IR, bonding and top-layer checks and no views. Nothing here says
whether they pass on the current scripts, and the ``routing:top_layer`` row
was not tried again.

Chip global routing trial
-------------------------

On 2026-12-23, a trial took release run 6's placed chip and routed partition
(same commit, 8 threads) through the clock tree and global routing again.

The 1,786 hold endpoints at global routing in release run 6 came from the
flow's budget for ``scan_en``: 2% of the period after the ``core_clk`` edge
at the pin, while every register is clocked about 3 ns after it. The flow now
gives ``scan_en`` a minimum input delay of 30% of the period, which the
integration guide asks of the tester. Sign-off holds ``scan_en`` constant in
both modes, so it reads neither budget. With it, the tree stage's hold repair
met +0.050 ns with 740 cells (859 endpoints, against 1,683), and global
routing ended without overflow or antenna violation in 6 minutes (44 before).

Global routing's own repair still found 616 hold endpoints, most of them on
the status snapshot registers of ``u_control`` that take the partitions'
status outputs, and put in 1,078 delay cells. Legalising them moved cells up
to 646 um and added 15% of wire, and setup fell to -1.099 ns
(``u_control/corrected_count[18]``, behind ``u_ring/u_update_sync``), with no
setup repair after it in the stock flow. A second trial added a setup repair
after the hold repair (``grt_setup.tcl``): 9 buffers and 2 resized cells met
+0.149 ns, and after the antenna repair that follows it the worst setup at
global routing read -0.431 ns, on the same counters.

.. code-block:: text

   Setup after the hold repair:
   worst slack max -1.099
   worst slack min 0.052
   Setup and hold after the second setup repair:
   worst slack max -0.431
   worst slack min 0.052

Setup read 0.15 ns better at sign-off than at global routing on the
partition, and the chip's ECO rounds repair setup against the sign-off
parasitics, so the release run went on with both changes (commit c58e543).

Release run 7
-------------

Commit c58e543, ``make signoff RECORD=1`` from a fresh clone into an empty
build folder, 8 flow threads and 12 sign-off jobs, started at 05:33.

The partition's part ended at 06:46 with "SIGNOFF PASS fec_channel: 28
passed", with the same figures as release run 6 to the last digit (setup
+0.202 ns, hold +0.061 ns, 12.018 mW, 12,224 synthesized cells), so the rows
that ``--record`` wrote into ``signoff.csv`` did not change.

The chip's clock tree and global routing repeated the trial's lines exactly:
859 hold endpoints and 740 cells at the tree, 616 and 1,078 at global
routing, setup -1.099 ns after the hold repair and -0.431 ns after the second
setup repair. The sign-off run before the ECO (``clarion_fec.full``, 07:40)
read:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst
     - Where
   * - setup, function, slow
     - -1.361 ns, 51 endpoints
     - ``u_ring/u_update_sync`` to ``u_control/corrected_count[18]``
   * - hold, function, slow
     - -1.773 ns, 21 endpoints
     - ``u_output/next_alarm`` to ``u_output/alarm`` (``out_phase``)
   * - hold, shift, slow
     - -1.784 ns, 59 endpoints
     - ``sym_q[1]`` to ``u_input/capture_q[1]``
   * - slew, slow
     - 36 pins, 2.515 ns against 2.507
     - ``g_channel[1].u_return``
   * - capacitance, fanout
     - 310.4 fF at ``u_control/hold3882``, fanout 31 at ``load_slew2886``
     -
   * - clocks
     - pass (its port skew figure 0.957 ns)
     -

Setup at this run was 0.93 ns worse than the flow's last figure at global
routing (-0.431 ns).

The ECO rounds of release run 7, each judged by a sign-off run of slack,
clocks and electrical rules on its layout:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup
     - Hold, function
     - Hold, shift
     - Electrical
   * - before the ECO (07:40)
     - -1.361 ns
     - -1.773 ns
     - -1.784 ns
     - fail (slew, capacitance, fanout)
   * - round 1, function and shift (08:50)
     - -1.623 ns at ``u_rs/ob_tag[0]`` to ``u_rs/in_data[3]``, 34 endpoints
     - -1.090 ns at the ``out_clk`` gate's enable
     - -0.180 ns, 3 endpoints
     - pass
   * - round 2 (09:30)
     - -0.123 ns, 9 endpoints (``u_control/corrected_count[18]``)
     - +0.140 ns (fast)
     - +0.061 ns (fast)
     - pass

In round 1 the path into ``u_rs/in_data[3]`` carried five hold delay cells
from the tree stage and global routing (3.3 ns at the slow corner), which
the hold misses from the early-clocked partitions' read data at the fast
corner had called for, and an ``a221oi_1`` that drove 77 fF at a slew of
1.54 ns. The round's own timing read +0.08 ns on this layout before its
detailed routing, and sign-off then read -1.62 ns.

Chip trial at a placement density of 0.5
----------------------------------------

A trial on commit c58e543 with ``PLACE_DENSITY=0.5`` on the command line
placed release run 6's synthesized chip against its routed partition (4 and
8 threads) and ran the chip's flow and ECO rounds, with the intermediate
layouts not streamed. The chip's own cells fill 57% of the 355 um wide strip
east of the partitions (394,731 um2 of cells), and at 0.65 they had packed
round the RS decoder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Density 0.65 (release run 7)
     - Density 0.5 (trial)
   * - Hold cells at global routing
     - 1,078 for 616 endpoints
     - 323 for 620 endpoints
   * - Wire added by their legalisation
     - 15%
     - 1%
   * - Setup at global routing, after the second repair
     - -0.431 ns
     - +0.139 ns
   * - Sign-off before the ECO: setup, function hold, shift hold
     - -1.361, -1.773, -1.784 ns
     - +0.139, -1.366, -2.002 ns
   * - Sign-off after the first ECO round
     - -1.623, -1.090, -0.180 ns
     - +0.093, +0.150, +0.150 ns; slack, electrical and clocks pass

The second ECO round then stopped with signal 11 inside the setup repair's
buffer removal (``rsz::UnbufferMove``). With ``SKIP_BUFFER_REMOVAL=1`` it
and the third round ran, changed nothing that sign-off reads, and sign-off
after each gave the same +0.093 ns and +0.150 ns. The flow now places the
chip at 0.5 and skips buffer removal in the later ECO rounds, and only the
last round streams the layout, since the seal ring and fill of a chip layout
take about 20 minutes and the sign-off runs before the last read the database
alone. These changes came after release run 7 had started, so that run does
not have them.

Release run 7 verdict
---------------------

The chip's last ECO round gave setup -0.274 ns (``u_rs/ev_uncorr`` to
``u_control/corrected_count[18]``, 15 endpoints). The run ended at 10:38 with
"SIGNOFF FAIL clarion_fec (not signed off): 26 passed; failed: gatesim,
slack, goals; open: routing" and make exit 2. Gatesim: synthesized netlist,
bench run ``idle``, seed 2, "out_clk still running 2000 core cycles after
the last ring update with no traffic". Goals: ``die_area_um2`` 7.2434e+06
against at least 7.28e+06. Routing: the ``top_layer`` row on the 44 bond
pads (``tool:`` row). Own checks: idle power 12.88% (pass), IR drop VDD
0.522% and VSS 0.506% over both levels (pass), flat timing -0.274 ns (fail),
scan-check-chip failed on the tracer's eight-cell depth limit (fixed at
1ce6c1c, where the identical trial layout passes).


Causes of release run 7's gatesim and goals misses
--------------------------------------------------

Gatesim, ``idle`` seed 2 on the synthesized chip netlist. The bench run was
built again from release run 7's sign-off folder (same Verilator command,
``+verilator+rand+reset+2 +verilator+seed+2``) with a monitor on the output
unit's registers, which prints every 5 us from 150 us on:

.. code-block:: text

   RISE out_clk at                    0 rst_n=1 reset_seen=0
   [     0.20 us] chip reset released
   MON            160000000 clock_run=0 idle=00000 change=000000 alarm_count=000000 next_alarm=0 next_lock=000 wp=00000 rp=00000 alarm_pending=0
   [   161.22 us] ERROR out_clk still running 2000 core cycles after the last ring update with no traffic

The random power-up values of the divider and of the ``out_clk`` gate's
latch give one rising edge of ``out_clk`` at time 0, before the first reset.
The bench's tracker counted it as a running clock, and its stop detector
only counts a stop after an edge seen out of reset, so the flag stayed set
although ``clock_run`` and all its counters were 0 from the reset on and the
pin stayed low. The fault was in the bench: after each reset release the
tracker now starts from the pin's level (``out_clk_stopped`` is set when
``out_clk`` is 0). On the same netlist, seeds 1 to 5 of ``idle`` then pass.
The idle check still fails if ``out_clk`` runs or stays high after the
release, since any later edge clears the flag.

Goals, ``die_area_um2``. The chip's outline script sized the core again from
the synthesized area at every run, so the revised RTL's smaller chip logic
gave a core one row smaller and a die of 2,691.36 um. The outline of the
plan's RTL freeze (die 2,698.92 um, core 1,970.40 x 1,973.16 um) is now a
fixed input of the floorplan (``FEC_OUTLINE``), and the script stops if the
contents would fill more than 52% of that core. On release run 7's
synthesis the floorplan stage reads:

.. code-block:: text

   Outline: chip cells 272774 um2 with growth, 3 channels of 577645 um2, all levels 2005709 um2
   Outline: fixed core 1970.40 x 1973.16 um at 51.6% over all levels
   Outline: die 2698.92 um square, core from 362.88 um

With the limit lowered to 50% on the command line (``FEC_UTILIZATION=0.50``),
the same stage stops as it should:

.. code-block:: text

   Error: floorplan.tcl, 5 the contents fill 51.6% of the fixed core, over 50%: revisit the outline

Both fixes are in commit 71df06c, from which release run 8 started at 14:57
on 2026-12-23.

Release run 8
-------------

``make signoff RECORD=1`` from a fresh clone of commit 71df06c into an empty
build folder (8 flow threads, 12 sign-off jobs), started at 14:57 on
2026-12-23. The partition's part ended at 15:47 with "SIGNOFF PASS
fec_channel: 28 passed", with the figures of release runs 6 and 7 (setup
+0.202 ns, hold +0.061 ns, 12.018 mW, 205,321 um2).

The chip's floorplan read "Outline: fixed core 1970.40 x 1973.16 um at 51.6%
over all levels". The clock tree stage put 426 hold buffers in, global
routing had no overflow and its repair added 129 hold buffers, and the flow's
slack after global routing was +0.112 ns setup and -0.246 ns hold (flow
view, with ``scan_en`` free).

.. list-table:: Chip sign-off runs of release run 8
   :header-rows: 1

   * - Layout
     - Setup
     - Hold
     - Electrical
   * - before the ECO
     - -0.104 ns (``u_output/read_pointer[1]`` to ``next_data[5]``)
     - -1.838 ns (function), -1.612 ns (shift)
     - fail, 4 pins at 3.285 ns on the symbol reset synchronizer
   * - round 1 (function and shift)
     - +0.053 ns
     - -0.897 ns at the ``out_clk`` gate's enable
     - fail, 13 pins at 3.277 ns, 509.3 fF at ``u_clock_reset/u_symbol_sync/wire3019``
   * - round 2
     - +0.053 ns
     - +0.092 ns
     - fail, the same net
   * - round 3, verdict
     - +0.053 ns
     - +0.095 ns
     - fail, the same net

The verdict, at 17:30:

.. code-block:: text

   SIGNOFF FAIL clarion_fec (not signed off): 25 passed; failed: gatesim, slack, electrical, goals; open: routing; not applicable: frozen, rebuilt, faults, record
   fail pending/*: nothing fails under the pending row clarion_fec:slack: remove the row
   fail pending/*: nothing fails under the pending row clarion_fec:gatesim: remove the row
   fail pending/*: nothing fails under the pending row clarion_fec:goals: remove the row

So slack, gatesim (24 of 24 runs on both netlists) and the outline goal (die
2,698.92 um square, 7.2842e+06 um2) passed, and failed only on their pending
rows, which commit 7bcbc96 removed. The one real miss is electrical. The
first ECO round's ``repair_design`` had buffered the symbol reset request,
which the reset logic in the east strip sends to the symbol domain's reset
synchronizer in the west strip, with a ``sg13g2_buf_1`` placed beside the
driver at x = 1,987.7 um. Its routed wire of 1.5 mm and nine antenna diodes
at the synchronizer load it with 509 fF. Only the first round ran
``repair_design``, and it times the nets it has just buffered by estimate, so
no round saw the real load. From commit 15aefea the later rounds run
``repair_design`` too, on the previous sign-off run's parasitics.

The fix was tried on a copy of release run 8's routed database: one more
round with the new edits found "1 slew violations", "2 capacitance
violations", inserted 2 buffers and rerouted 3 nets, and a sign-off run of
parasitics, slack, electrical and clocks on it passed all four (setup
+0.058 ns, hold +0.095 ns). That layout was not streamed or signed off in
full. Release run 9 started from commit 7bcbc96 at 17:46.

Chip figures of release run 8 (sign-off run ``clarion_fec`` of that run):
12,245 synthesized cells (2,312 registers), 16,449 placed, 310,482 um2 of
standard cells, 930,966 um of wire, 0 DRC violations, 43.263 mW on the
workload run, IR drop 0.427% at the chip level, port skew figure 0.962 ns,
25.645 Mbit/s on the bench.

Release run 9
-------------

``make signoff RECORD=1`` from a fresh clone of commit 7bcbc96 into an empty
build folder (8 flow threads, 12 sign-off jobs), started at 17:46 on
2026-12-23. The partition's part ended at 18:57 with "SIGNOFF PASS
fec_channel: 28 passed". The chip's flow and first ECO round repeated release
run 8 to the last digit (sign-off before the ECO: setup -0.104 ns, hold
-1.838 ns; after round 1: setup +0.053 ns, hold -0.897 ns, the same
electrical miss). The second round, the first to run ``repair_design`` on the
sign-off parasitics, gave at 20:16:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 40 s
   PASS  electrical   19 of 19 items passed, 40 s
   PASS  clocks       19 of 19 items passed, 63 s
   figures: period_ns=9.708 setup_slack_ns=0.054968 hold_slack_ns=0.091737

The third round streamed the layout with its seal ring and fill, and the
verdict run ended at 20:57:

.. code-block:: text

   SIGNOFF OPEN clarion_fec (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record
   OPEN  routing      5 of 6 items passed, 289 s
           fail top_layer: 44 nets above TopMetal1: alarm on TopMetal2 at 1030.000 2593.000 um, ...

Setup +0.055 ns, hold +0.095 ns, 12,245 synthesized cells, 16,451 placed,
310,498 um2 of standard cells, 931,003 um of wire, 43.262 mW, die 7.284 mm2,
0 DRC violations, gatesim 24 of 24, mutants 90% and 80% (the bench of
7bcbc96). The only open row is the ``tool:`` row ``routing:top_layer``.

The project's own checks then passed, and make ended with exit 0 at 21:23:
xcheck, scan-check and scan-check-chip (2,166, 2,168 and 2,166
flip-flops), flat-timing (+0.055 ns setup, +0.061 ns hold at the fast
corner), buses, ir-levels (VDD 0.419%, VSS 0.392% over both levels, 53.81%
routed utilization over all levels), idle-power (6.180 against 47.760 mW,
12.94%), check-floorplan (27 passed), bonding against the final DEF and GDS,
top-layer and views (22 passed).
