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
