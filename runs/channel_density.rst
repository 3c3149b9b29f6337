Channel placement density
=========================

The plan sizes the partition's outline so that each logic region stays at
about 65% local density at most, with every macro halo inside the outline.
The map below measures that on the placed partition of the frozen RTL
(6b739e4). It was drawn at 13:45 by ``make density-map`` from the placed
database of the partition flow that ran from 12:54, written at 12:57:

.. code-block:: text

   build/flow/fec_channel/results/ihp-sg13g2/fec_channel/base/3_place.odb

The target writes the database to a DEF under ``build/density`` and draws it
with ``flow/lib/density_map.py``. The outline is cut into 20 um bins from its
lower left corner. Each bin is coloured by the standard-cell area over its
free area, which is the row area left after the macros and their 40 um halos.
A bin with less than a quarter of its area free is drawn but not ranked. The
placement stage of the same run reported:

.. code-block:: text

   worst slack max 0.111
   tns max 0.000
   Design area 582216 um^2 65% utilization.

The flow's 65% counts the macros over the whole core. The map counts the
standard cells over the free area only, so it measures the logic regions.

.. image:: density_fec_channel.png

Figures
-------

.. code-block:: text

   density: fec_channel, 13718 standard cells, 3 macros, 153 rows
   density: outline 1509.12 x 601.02 um, 76 x 31 bins of 20.0 um
   density: cells 193655 um2 over 315276 um2 of free area, utilization 61.4%
   density: macros 388561 um2, with their halos 580483 um2 of the 907011 um2 outline
   density: 828 bins at least a quarter free, 312 of them above 65%
   density: region west, cells 60071 um2 over 98323 um2, utilization 61.1%, 98 of 266 bins above 65%
   density: region east, cells 133584 um2 over 216953 um2, utilization 61.6%, 214 of 562 bins above 65%
   density: worst bins (x and y in um from the die origin)
   density:   1  x 1080.00 to 1100.00  y 200.00 to 220.00   88.6%
   density:   2  x 1040.00 to 1060.00  y 200.00 to 220.00   88.2%
   density:   3  x 1060.00 to 1080.00  y 200.00 to 220.00   87.2%
   density:   4  x  920.00 to  940.00  y 200.00 to 220.00   84.9%
   density:   5  x 1180.00 to 1200.00  y 200.00 to 220.00   84.7%

.. list-table:: Logic regions against the plan
   :header-rows: 1
   :widths: 34 22 12 12 10 10

   * - Region
     - Bounds (um)
     - Cells (um2)
     - Free (um2)
     - Density
     - Bins above 65%
   * - West, under the backtrack buffer
     - x 0 to 766, y 0 to 134
     - 60,071
     - 98,323
     - 61.1%
     - 98 of 266
   * - East, under the codeword buffer
     - x 766 to 1,509.12, y 0 to 384
     - 133,584
     - 216,953
     - 61.6%
     - 214 of 562
   * - Whole partition
     - outline
     - 193,655
     - 315,276
     - 61.4%
     - 312 of 828

The two region bounds follow the halos of the backtrack and codeword buffers
and are set in ``flow/density.mk``. The cell figures match OpenROAD's own sum
over the same database to the um2 (193,654.5 um2 of cells and 315,275.6 um2 of
rows), and the first and fourth bins were summed again in OpenROAD with the
same result.

Result
------

Both logic regions are below the plan's 65%. The band under the backtrack
buffer, which finding R5 of the design review put at 75% in the first plan,
holds 61.1%, so the outline meets the rule as a region average.

The density inside each region is uneven. The densest bins form one row
along the north edge of the path memory's halo (y 200 to 220 um, x 920 to
1,200 um) at 85 to 89%. The path memory is placed MX, so its pins face north
onto that row. Which cells fill the row was not traced. The other bins above
65% are scattered over both regions. The two south corners are nearly empty.
With single bins given as regions, the script gives 0% for the westmost bins
from y 0 to 60 um and for the two eastmost bins at y 0 to 20 um, and 18.4% for
the third. No blockage in the database covers them.

Not checked
-----------

- The map is of the placement only. The clock tree, hold repair and antenna
  diodes that follow add cells, and no map was drawn of those stages.
- Routing congestion was not compared with the map. The global router's
  figures for this run were not read.
- Pin density per bin was not measured, so the map cannot tell whether the
  row along the path memory is hard to route or only full.
- The bins are fixed at 20 um from the die origin, so a hot spot split across
  two bins reads lower than it is.
- The cell count differs from the plan's freeze table (13,613 cells and
  193,413 um2), which came from an earlier placement of the same RTL. The
  database read here belongs to a flow that was still running, and a later
  run of the target reads whatever placement that folder then holds.
