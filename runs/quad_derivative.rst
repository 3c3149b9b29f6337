Quad-channel derivative, first build
====================================

These runs made the derivative's levels for the first time, stage by stage,
from the commits named below, with 8 flow threads into the build folder of
the session (not a fresh clone). They decided the outlines, the scripts and
the targets of ``make signoff-quad``. They are not release 2.0's release run.

Partition ``fec_channel_quad``
------------------------------

Synthesis of release 1.1's patched sources gave 12,448 cells, 553,526 um2 with
the three SRAMs (commit e24d202). The outline script measured 185,744 um2 of
cells with each flip-flop as its scan twin and sized the outline 1,043.04 x
876.96 um (2,173 sites by 116 row pairs) at 0.640 logic density, with a
68.04 um band under the codeword buffer for the deinterleaver's 24,413 um2.

The first floorplan left the path memory's halo 0.26 um outside the outline,
because ``place_macro`` rounds the origin up to align the macro's pins with
the tracks (review finding Q7). The floorplan script now moves a macro west by
whole sites until its halo is inside, and the path memory stands at 766.02 um.

.. list-table:: Partition stages (slow corner, 9.708 ns)
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Other
   * - Placement (ideal clocks)
     - +0.166
     - -0.547
     - 13,611 cells, one chain of 1,395 flip-flops, 3 minutes
   * - Clock tree
     - +0.09
     - +0.05
     - 40 registers ahead of the gate on their own leaves
   * - Global route
     - +0.008
     - -
     - no overflow, Metal2 35.5%, Metal3 38.4%
   * - Detailed route
     - -
     - -
     - 0 violations
   * - Sign-off, routed (``fec_channel_quad.full``)
     - -0.828
     - -0.010
     - slew 3.14 ns, SRAM outputs 71.9 and 65.7 fF, scan ports unbuffered
   * - Sign-off, ECO round 1 (``.eco``)
     - +0.097
     - +0.084
     - one SRAM output at 64.12 fF against 64
   * - Sign-off, ECO round 2 (``.eco2``)
     - +0.097
     - +0.084
     - parasitics, slack and electrical pass

The routed layout missed setup on the channel gate's enable, from
``u_depuncture/fill[1]`` through a ``nand4_1`` driving 177 fF (2.79 ns) and a
``nand3_1`` driving 147 fF. The backtrack buffer's read data runs east to the
path window, and two of its outputs carried 71.9 and 65.7 fF. Release 1.x's
partition edits mend both kinds: round 1 resized or buffered five drivers,
buffered the two SRAM outputs and both scan ports, and rerouted 47 nets. Round
2 buffered one more SRAM output.

The rounds hold the clock tree: every cell that drives a clock net, and from
the repair on every register, is held, and the edits leave registers alone.
No cell on a clock net changed. The detailed router still routed clock nets
again: 19 of 306 in round 1 and 9 in round 2, all among the 21 nets that carry
the tree's non-default rule, and round 2 touched a single signal net. Marking
the held nets special stopped the router (DRT-0218, a guide not connected to
the design). A trial round with the rule taken off and no changed net routed
all 21 again. The figure stays open (``tb/pending``).

Chip ``clarion_fec_quad``
-------------------------

Synthesis at ``NUM_CHANNELS`` = 4 gave 13,337 chip-level cells against the
estimate of about 13,100. The outline script derived a square core of
2,244.96 x 2,245.32 um and a die of 2,971.08 um (8.827 mm2) from the placed
partition's contents and the chip's synthesized cells with 15% growth at 52%.
The first placement measured 51.3% over all levels (268,624 um2 of chip cells
and four partitions of 579,218 um2), and the outline was then fixed in the
chip's setup. The strip is 400.92 um high and the channel between the columns
98.40 um wide.

.. list-table:: Chip stages (slow corner)
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Other
   * - Placement
     - -0.192 (scan_en into the partitions, the flow's own budget)
     - +0.118
     - chains 0, 1,293 and 1,294 chip registers ahead of the partitions
   * - Clock tree
     - -0.03
     - +0.05
     - partition pins fed from a trunk buffer on each side, 86 far leaves
   * - Global route
     - +0.370
     - +0.050
     - no overflow, 583 partition diodes
   * - Sign-off, routed (``clarion_fec_quad.full1``)
     - +0.892
     - -1.768
     - hold into the output port registers and, in shift, from the symbol pins

The chip's first placement stopped in the chain split: a share of zero for
chain 0 read the register before the first (``Empty command name``). The
split now skips that step on an empty share. Release 1.x's chip global
placement and clock tree, run again from release run 11's databases with the
changed scripts, gave the same databases (sha1 7bd48ee52e02 and 9752a7c4d2fd).

The routed chip's sign-off misses are of the kinds that release 1.x's chip
ECO rounds mend: hold into ``out_frame`` from ``next_frame`` on the divided
clock (-1.414 ns), hold from the symbol pins in shift mode (-1.768 ns), 16 slew
misses in the RS decoder (2.996 ns against 2.507) and one clock pin at 167.5
ps against 150 (``u_input/in_valid[1]``, the station of channel 1).

Two ECO rounds followed, as release 1.x's chip takes them. Round 1 read
``clarion_fec_quad.full1`` and rerouted 594 nets; its sign-off
(``clarion_fec_quad.eco1``) read setup +0.882 ns and hold -0.497 ns, into the
``out_clk`` gate's enable, with two slew misses in the RS decoder. The
partition's views were then written again with the slews that this run
measured at the partition pins (up to 1.26 ns apart between the four copies at
the slow corner), and round 2 read it: three delay cells ahead of the
``out_clk`` gate's enable, two ahead of each of the ten symbol capture
registers, 27 nets rerouted, and detailed routing with 0 violations. Streaming
with the seal ring and the chip's fill took about 55 minutes, 37 of them the
Metal2 and Metal3 row fill on the larger die.

The sign-off run of the streamed chip was split, so that its rule decks could
start as soon as the stream was written. ``clarion_fec_quad.nogds`` ran every
check but those that read the GDS:

::

  SIGNOFF FAIL clarion_fec_quad (not signed off): 24 passed; failed: crossings, routing, clocks;
  not run: frozen, drc, lvs, rebuilt, levels, faults, record
  figures: bench_throughput_mbps=34.193 synth_cells=13313 die_area_um2=8.8273e+06 power_mw=55.156
  setup_slack_ns=0.88183 hold_slack_ns=0.13745

- ``crossings``: the configuration named ``soft_active[3]`` as the input soft
  reset, which is index ``NUM_CHANNELS``, so ``soft_active[4]`` at four
  channels. The configuration now names it, and the check passes alone.
- ``routing``: the ``top_layer`` row, 44 bond pads on TopMetal2, release 1.x's
  ``tool:`` row (``tb/pending``).
- ``clocks``: ``u_input/in_valid[1]``, channel 1's input station at the
  strip's east end, slews at 169.28 ps at the typical corner against 150. Its
  clock comes from the stations' gate at the strip's west end, and neither the
  tree's far-leaf buffers nor round 2's leaf buffers reached it. A leaf buffer
  beside each far station is the fix, which needs one more round
  (``tb/pending``).

Slack, electrical rules, gate-level simulation (22 of 22), mutants, coverage,
IR drop and the goals (die 8.827 mm2, 13,313 chip-level cells against 26,000,
34.193 Mbit/s) pass. The GDS checks run as ``clarion_fec_quad.gds``.

The chip's picture after round 2 is ``runs/layout_clarion_fec_quad.png``.


Own checks on the first build
-----------------------------

``make quad-checks QUAD_CHECK_CHIP_SIGNOFF=build/signoff/clarion_fec_quad.nogds``
ran on the ECO layouts of both levels, beside the chip's rule decks. It
printed, among others:

::

  xcheck: PASS, no control output X or Z in 8240 samples after reset
  scan: PASS                      (partition, 1,395 flip-flops)
  scan: PASS                      (chip, three chains, partitions included)
  floorplan: 55 passed, 0 failed
  flat_timing: PASS               (func slow setup +0.097, fast hold +0.084 ns flat)
  buses: the read takes 5 register edges on every channel and meets setup and hold at
         slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
    farthest read port: channel 2, 1042.4 um; farthest input station: channel 3, 2110.5 um
  PASS VDD both levels: 5.473 + 0.549 = 6.022 mV (0.5018%), at most 3% (36.0 mV)
  PASS routed utilization over all levels 54.25%
  ir_levels: PASS

The views were within 17 ps of flat timing at every partition pin in function
mode (``rs_ready``, hold, slow corner), under the 20 ps bound; in shift mode
``rst_n`` read up to 1.640 ns optimistic, as the integration guide bounds it.
The farthest read port is 1,042 um from the decoder, not the plan's estimate
of about 0.6 mm, and its worst step still has +2.903 ns of setup. Idle power passed
at 8.51% of full-load standard-cell power (8.32% with pads and SRAMs), with all
four partitions loaded by the workload (99 to 100% of the busiest), and the
top-layer stand-in passed on the streamed chip (0 shapes above the top signal
layer outside pads and supplies). Bonding against the GDS and the views'
read-back were still running when this record was written, and the chip's DRC
had not ended, so they have no result here.
