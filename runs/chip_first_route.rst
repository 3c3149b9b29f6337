Chip first route and sign-off
=============================

The chip was taken from its placement of chip run C (synthesized at 03:11
from the RTL of b6c940d) through the clock tree, global and detailed routing,
fill and GDS, and then through the full sign-off configuration. It was not
placed again, because the routed partition's LEF is identical to the placed
one. The partitions are read as the routed views of their ECO database. The
layout holds the RTL from before the reset change of 2f5d857, so it is not the
chip of the current RTL.

Clock tree
----------

The first tree (chip full run 1) put the three partitions' clock pins at the
leaves of the chip's tree, behind buffers that drove about 1 mm of wire. The
pins arrived at 1.88 to 3.56 ns, so a partition's registers, with their own
insertion delay of about 1.9 ns, ran up to 2.7 ns behind the chip's. The
repair after the tree inserted 1,334 hold buffers, most of them on the
partitions' input pins, and left -2.226 ns of hold.

In run 2 the partitions' clock pins were taken off the tree and fed from the
root through sg13g2_buf_16 buffers east of the partitions. The pins then
arrived at 0.99 to 1.57 ns. In run 3 the output divider's two registers were
also clocked from the root, and the ``test_mode`` net was split into four
buffered groups. The repair then kept 16 hold buffers.

.. list-table:: Clock tree runs
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Run
     - Tree
     - Hold buffers
     - Setup, functional (ns)
     - Hold (ns)
   * - 1
     - stock tree, partition pins at the leaves
     - 1,334
     - -2.768
     - -0.425
   * - 2
     - partition pins from the root
     - -
     - -
     - -3.8 before repair
   * - 3 (kept)
     - as run 2, divider from the root
     - 16
     - -0.713
     - -0.746

A trial with balanced levels and macro clustering gave -1.102 ns of
functional setup and was not used. The chip's own register tree remains
unbalanced, with 1.1 to 2.9 ns of latency at the fast corner across the 2 mm
core.

Routing, GDS and fill
---------------------

Global routing on Metal2 to TopMetal1 had no overflow, with 5.4% of the
resources used, after 422 diodes were placed beside the partitions' pins. The
functional setup slack at global-route parasitics was -0.654 ns, which was
judged close enough to route. Detailed routing started from 8,507 violations
and ended clean at the eighth iteration, in 16 minutes. The antenna repair
added 3 diodes and the reroute ended clean. Fill added 53,535 cells without
decaps.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8507.
   [INFO DRT-0199]   Number of violations = 0.

The GDS contains the pad ring, the kit's seal ring, front-end fill tiles
(Activ and GatPoly, 10,536 tiles on the 1.05 mm2 outside every cell outline)
and the kit's metal fill. The die is 2,698.92 um square.

.. image:: layout_clarion_fec.png
   :alt: Layout of the routed chip

Sign-off
--------

``clarion_fec.full`` passed 19 checks, among them LVS (23 of 23), antennas,
the grid, IR drop, coverage, the bench (16 of 16, 25.645 Mbit/s) and power
(44.95 mW on the workload run).

.. code-block:: text

   SIGNOFF FAIL clarion_fec (not signed off): 19 passed; failed: gatesim, equiv, rtl, crossings, routing, drc, slack, electrical, sdc, levels, record; open: mutants

.. list-table:: Misses of the first chip sign-off run
   :header-rows: 1
   :widths: 18 30 52

   * - Check
     - Figure
     - Cause
   * - slack, setup
     - -1.180 ns functional, slow corner
     - ``u_output/divider_second`` to ``next_data[1]``. With the divider on the
       root, the flow's two-corner hold repair put 14 delay cells on the
       output tick path.
   * - slack, output setup
     - -0.313 ns functional, -1.352 ns in shift mode
     - a partition's ``scan_out`` through the pad into 10 pF, and the
       forwarded clock through the test multiplexer and the ``out_clk`` gate
       in shift mode, against the 40% output budget
   * - slack, hold
     - -0.225 ns slow, -0.168 ns typical, -0.169 ns fast
     - ``u_input/in_i[3]`` to ``g_channel[1].u_channel/in_i[0]``. The
       partitions' registers run their insertion delay after the clock pin,
       and the register tree's skew was repaired at placement parasitics only.
   * - electrical
     - 348.6 fF and 306 fF against 300 fF
     - ``u_rs/rs_addr[3]`` and ``rs_addr[1]`` each drive the three
       partitions' pins 1.2 mm apart with their diodes
   * - drc
     - Activ 34.03% against 35%, GatPoly 12.19% against 15%, Metal2 and
       Metal3 23.2 to 24.9% against 25% in three windows
     - the front-end fill covers only the area outside every cell outline,
       and the metal filler finds no room between the wires east of the
       partitions
   * - routing
     - 44 port nets on TopMetal2
     - the kit's pads and bond pads join on TopMetal2, which the limits keep
       for supplies
   * - sdc
     - scan and shift-mode port delays against the pin edge
     - the constraints count them from the mean arrival at a reference pin,
       not yet traced
   * - crossings
     - 344 unlisted
     - the chip's crossing entries are not written yet
   * - equiv, rtl
     - the partitions' ``scan_in`` pins, and 10 reset synchronizers
     - scan stitching puts chip registers ahead of each partition, and the
       layout predates the reset change
   * - gatesim
     - 21 of 22
     - seed 1 of the routed netlist keeps ``out_clk`` running in run
       ``idle``, cause not traced
   * - levels, record
     - -
     - the partition's report then predated the RTL changes, and no chip
       row is recorded yet

Each miss is listed with its figure in the testbench's list of open items.
The mutant run of the chip is open there too (24 of 30 against 26).

Next pass
---------

The next pass must start again from synthesis of the current RTL, so that the
reset change is in the layout. It must also clock the output divider from a
tap of middle latency instead of the root and remove the surplus hold cells on
the divider paths, drive ``rs_addr`` with one register or buffer per
partition, fill Activ and GatPoly over the partitions' halos and the gaps in
the core, and write the chip's crossing entries.
