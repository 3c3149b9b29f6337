Release 2.0 runs
================

Release 2.0 is the quad-channel derivative (the specification, section
Quad-channel derivative), built and signed off by ``make signoff-quad
RECORD=1`` into an empty build folder from a fresh clone, with 8 flow threads
and 12 sign-off jobs. Three release runs were started on 2026-12-25. Run 12
found two faults that no earlier build had reached, run 13 was stopped once
they were known, and run 14 is the release.

Release run 12
--------------

Run 12 started at 03:11 UTC from commit c9088b5, whose second chip ECO round
gives slow register clock pins a leaf buffer (the first build had left
channel 1's input station at 169.28 ps of clock slew against 150).

.. list-table:: Stages of release run 12 (UTC)
   :header-rows: 1

   * - Stage
     - Ended
   * - Sources, partition to GDS, two ECO rounds
     - 03:38
   * - Sign-off ``fec_channel_quad`` with record: "SIGNOFF PASS fec_channel_quad: 28 passed"
     - 03:48
   * - Chip synthesis to GDS on the partition's routed views, first sign-off run
     - 04:26
   * - Chip ECO round 1 and its sign-off run
     - 04:40
   * - Chip ECO round 2, stream, seal ring and fill
     - 05:07
   * - Sign-off ``clarion_fec_quad`` with record: "SIGNOFF FAIL clarion_fec_quad (not signed off): 27 passed; failed: drc, clocks; open: routing"
     - 05:40

The partition's figures equal the first build's (setup +0.097 ns, hold
+0.084 ns, 11.752 mW, 34.193 Mbit/s). The chip failed on two checks:

- ``clocks``: "155.89 ps (at most 150), u_input/in_valid[1]$_DFF_PN0_/CLK".
  The station's register hangs on a far-leaf net whose buffer the tree's
  far-leaf step placed at the centre of far registers spread along the
  strip, at x = 888.5 um against the register's 1,884.9 um. Round 2 put one
  new buffer for all four slow pins of that net at their centre again, 990 um
  from the station.
- ``drc``: "M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any
  800.0 x 800.0 um2 chip area: 25.00", in the windows from (1200, 1200) and
  (1600, 1200) um, which read 23.43% and 24.88%. They hold the strip's rows
  at the core's centre, which the kit's fill leaves nearly bare, as it left
  Metal4 on release 1.1's die.

The own checks on run 12's layouts then passed xcheck, scan (partition and
chip chains), the floorplan check (55 passed), buses, IR drop, utilization,
idle power and top-layer, and failed ``make flat-timing``: "views against
flat in func at slow_1p08V_125C, into partitions, setup: 1 pins more than
0.020 ns optimistic, worst -0.020 at g_channel[1].u_channel/in_valid". The
views had been written for the slews of the chip's first sign-off run, where
the slowest slew at ``in_valid`` was 1.0030 ns at the slow corner. The ECO
rounds changed the pin's drivers, and at the verdict it was 1.0535 ns.

Fixes
-----

.. list-table:: Changes after release run 12
   :header-rows: 1

   * - Fault
     - Change
     - Checked on
   * - Station clock slew
     - Round 2 clusters a net's slow clock pins within 150 um and gives each
       cluster its own buffer, halfway from a far driver (commit 70eddcb)
     - Round 2 run again on run 12's round-1 database and its sign-off run:
       clocks 19 of 19 passed, worst 68.09 ps; slack and electrical pass,
       setup +1.040 ns, hold +0.149 ns
   * - Metal5 density
     - Chip's own Metal5 fill of 1 um squares over the rows, ahead of the
       kit's fill, as on Metal4 (commit d4beb18)
     - Run 12's chip GDS filled again: the two windows read 28.19% and
       30.30% before the kit's fill and 36.91% and 38.06% after it, and the
       kit's density deck on the result reported no violation
   * - Views at ``in_valid``
     - The partition views are written once more from a sign-off run of the
       last round's layout, and the chip's verdict run reads them (commit
       d4beb18)
     - The slews of run 12's final layout, as the new step reads them

Run 13 started at 05:15 from commit 70eddcb with the clock fix alone and was
stopped at 05:56, in the chip's placement, once the Metal5 and view faults
were known, since its fill and views would have failed in the same way.

Clock nets in the partition's ECO rounds
----------------------------------------

The partition's rounds hold every cell on a clock net, and their clock report
counts the clock nets whose wiring differs after routing: 19 of 306 in round
1 and 9 in round 2, in runs 12 and 14 alike. Each is among the 21 nets that
carry the tree's non-default rule. Comparing the wires of run 12's databases
before and after each round in DEF, shape by shape, 7 of the 19 (``clk``,
``gated_clk``, ``ungated_delay_clk_7`` and four leaf nets of the gated tree)
and 6 of the 9 have new shapes, all short pieces near pins. The other 12 and 3
have the same shapes, written again with their vias marked ``TAPER``. The
item stays open in ``tb/pending`` (``quad-eco-clock-nets``).

Release run 14
--------------

Run 14 started at 05:58 UTC from commit d4beb18, into an empty build folder,
and shared the machine with the continuous integration run of 6f040be until
06:47.

.. list-table:: Stages of release run 14 (UTC)
   :header-rows: 1

   * - Stage
     - Ended
   * - Sign-off ``fec_channel_quad`` with record: "SIGNOFF PASS fec_channel_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record"
     - 06:39
   * - Chip to GDS and its first sign-off run (clocks 154.13 ps at the station, as in run 12)
     - 07:15
   * - Chip ECO rounds 1 and 2, stream, seal ring and fill with Metal5
     - 07:52
   * - Sign-off run of round 2 (parasitics, slack, clocks, electrical pass) and the views written again for its slews
     - 08:00
   * - Sign-off ``clarion_fec_quad`` with record: "SIGNOFF OPEN clarion_fec_quad (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record"
     - 08:20
   * - Own checks (``make quad-checks``)
     - 08:39

Make ended with exit 0 after 2 hours 41 minutes. The partition's figures and
databases follow run 12's, and its ECO rounds routed 19 and 9 clock nets
again, as in run 12. Round 2 on the chip put the four slow station clock
pins behind four buffers and gave run 12's round-2 result again (setup
+1.040 ns, hold +0.149 ns). In the verdict run DRC passed with no marker
outside the pads' own (1,614 s), LVS passed 23 of 23, and ``routing`` is
open on the ``tool:`` row alone: "44 nets above TopMetal1: alarm on TopMetal2
at 1126.000 2866.000 um, core_clk on TopMetal2 at 2395.000 2866.000 um ...",
all bond pads.

.. list-table:: Own checks of release run 14
   :header-rows: 1

   * - Check
     - Result
   * - xcheck
     - PASS, no control output X or Z in 8,240 samples after reset
   * - scan-check, scan-check-chip
     - PASS, partition chain 1,395 and chip chains 2,791, 2,689 and 2,690 flip-flops
   * - quad-floorplan
     - 55 passed
   * - flat-timing
     - 24 passed: setup +0.097 ns, hold +0.084 ns flat; views within 16 ps of
       flat timing at every partition pin in function mode (worst
       ``stat_lock`` hold, slow corner), ``rst_n`` 1.639 ns optimistic in
       shift mode
   * - buses
     - PASS, 5 register edges on all four channels; farthest read port
       channel 2 at 1,043.4 um, farthest input station channel 3 at
       2,111.1 um
   * - ir-levels
     - PASS, VDD 0.5006% and VSS 0.4178% summed, 51.29% placed and 54.18%
       routed over all levels
   * - idle-power
     - PASS, 8.59% of full-load standard-cell power
   * - top-layer
     - PASS
   * - views
     - 22 passed
   * - bonding-gds
     - PASS, 64 bond pad centres as the table gives them

After the run, ``bonding-gds`` on run 14's layouts with ``BONDING_BREAK=2``
failed as it must: "u_pad_w15_iovdd: bond pad centre 105.00 2536.00 in the
final DEF, the table says 0.00 2536.00".

Not done
--------

- The chip is not signed off: its verdict is OPEN on the ``tool:`` row
  ``routing:top_layer`` alone.
- The partition's ECO rounds route clock nets again (``tb/pending``,
  ``quad-eco-clock-nets``).
- CI was timed only beside run 14 (2,179 s), not on an idle machine.
