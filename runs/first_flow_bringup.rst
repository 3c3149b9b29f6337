First flow bring-up
===================

The first five flow runs took both levels from the RTL through synthesis,
outline, macro placement, scan and global placement. The partition was sized
from its synthesized contents, and the chip was sized from three partitions
and its own cells. They were made before the first commit (64f3a8b), which
holds the scripts as they stood after run 5.

Synthesis against the plan
--------------------------

The partition came out at 9,510 logic cells in run 1 and 11,029 in run 4,
against the plan's 7,000. The path window alone had 5,149 cells, and about
1,000 of them are flops that the window needs so that a move in either
direction never waits on a read. The chip level stayed within 12% of its
10,000. The limits file allows 14,000 cells for the partition.

.. code-block:: text

   Outline: cells 160743 um2 (scan twins), with growth 184855 um2, free area needed 284392 um2
   Outline: macros and halos 580440 um2, outline 1509.12 x 574.56 um
   Outline: logic density at this growth 0.645

Outline and placement
---------------------

In the first try of run 1 the core equalled the die, so the VSS stripes on
TopMetal1 reached y = -0.63 um (GRT-0041) and the Metal1 rails became pins.
The rows now start one row and two sites inside the outline, and after that
no shape lies outside and the supply pins are on TopMetal1 only. At the chip,
place_bondpad found no pad with the platform's name pattern (PAD-0117), and a
first scan order put the symbol domain next to out_phase, which gave an
unconstrained path (STA-1010). The chains now run ring, core, symbol, core,
out_phase with a lockup latch at each change.

The worst placed path of run 1 ran from ``u_fano/depth[0]`` into
``u_window/path_bits[34]`` through about 50 levels and crossed the two units
twice in one cycle. It was handed to the RTL and is the subject of
``channel_placed_timing.rst``. Run 5 built both levels from the design files
with ``make channel-place`` and ``make chip-place``:

.. code-block:: text

   Outline: core 1969.44 x 1969.38 um at 52.0% over all levels
   Outline: die 2695.20 um square, core from 362.88 um
   Scan: chain 0 has 766 chip registers ahead of g_channel\[0\].u_channel, 1 lockup latches

.. csv-table:: Partition before and after
   :header: "Figure", "Run 1", "Run 5"

   "Synthesized cells", "10,287", "11,932 (run 4)"
   "Outline (um)", "1509.12 x 574.56", "1509.12 x 601.02"
   "Scan chain", "1,288 flops", "1,424 flops"
   "Worst setup slack (ns)", "-7.888", "-1.578"
   "Setup TNS (ns)", "-1583.862", "-27.985"
   "Worst hold slack, ideal clocks (ns)", "-0.505", "-0.558"

The floorplan script passed 39 checks on both levels in runs 4 and 5, and it
failed, as it must, on a copy with the backtrack buffer turned to R90. The
placer's routability estimate at the chip (36.6% overflowed tiles) was not
checked by a global route. The hold figures wait for the clock tree.
