Release 2.1
===========

Release 2.1 adds spare cells to release 2.0's layouts and then ECO 2, the
``AHEAD_OFF`` control, on metal and via layers alone (the specification,
section Spare cells and metal-only ECO 2). Release run 15 built it with
``make signoff-2.1 RECORD=1`` from a fresh clone into an empty build folder
on 2026-12-25. It stopped once, on a fault of the make files, and was resumed
in the same build after the fix (below). Before it, the same steps had been
built as trial builds on a copy of release run 14's build folder; their
record follows the run's, since the run repeats every one of their figures.

Release run 15
--------------

Fresh clone of 714c902 in a folder of its own, build folder linked to an
empty folder under /var/cache, 15 cores and 48 GB, no other run beside it
apart from two short antenna deck runs (under 4 minutes, four threads) at
15:50 and 15:55. Flow threads are pinned by the make files (8 for release
2.0's layouts, 6 for each branch of the spare base and ECO 2; sign-off 12
and 6 jobs).

.. list-table:: Stages of release run 15 (UTC, from the build folder's file times and the run's log)
   :header-rows: 1

   * - Stage
     - Ended
   * - Release 2.0's partition to GDS and its run of parasitics, slack and electrical rules
     - 16:11
   * - Release 2.0's chip to GDS, its first run, ECO rounds 1 and 2 and their runs, the views for round 2's slews
     - 17:23
   * - Spare plans, spare partition inserted and streamed
     - 17:26
   * - Spare chip inserted (beside the spare partition's verdict)
     - 17:29
   * - Spare partition verdict: "SIGNOFF PASS fec_channel_quad_spare: 30 passed"
     - 17:40
   * - ECO 2's partition stream failed (below); the spare chip's stream, seal ring and fill beside it ended, then make stopped with exit 2
     - 18:01
   * - Fix 04afe34; resumed in the same clone and build: ECO 2's partition, its check, stream and views
     - 18:44
   * - ECO 2 partition verdict with record: "SIGNOFF PASS fec_channel_quad_eco: 30 passed"
     - 18:57
   * - Spare chip verdict: "SIGNOFF OPEN clarion_fec_quad_spare (not signed off): 30 passed; open: routing" (DRC 1,705 s)
     - 19:09
   * - ECO 2's chip, its run of parasitics, slack, clocks and electrical rules, the partition's views for its slews
     - 19:15
   * - ECO 2 chip verdict with record: "SIGNOFF OPEN clarion_fec_quad_eco (not signed off): 30 passed; open: routing" (DRC 1,768 s)
     - 19:44
   * - ``make -k eco2-checks`` (exit 2 on routed utilization alone) and ``make eco2-reports`` (exit 0)
     - 20:03

The stop: the branches of ``release21-layouts`` run as ``make -j2``, and ORFS's
make, called with two goals, took the parent's job slots and ran
``do-6_report`` and ``do-gds`` side by side. The stream then read a DEF that
the report step had not yet written:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: .../fec_channel/eco2//6_final.def (errno=2) in Layout.read
   make[3]: *** [flow/ahead_off.mk:99: eco2-channel] Error 2
   make[2]: *** [flow/release_2_1.mk:56: release21-eco2-channel] Error 2

The trial builds had run each step alone, so they never met it. 04afe34 gives
every ORFS run ``-j1``; with one job, ORFS's goals run in the order given, so
release 1.x's and 2.0's builds, which run ORFS one goal list at a time, are
not changed by it. The run was then resumed at 04afe34 in the same clone and
build folder with the steps of ``release21-layouts`` from the failed branch
on, in the target's order: ``make eco2-channel`` and ``eco2-channel-views``;
the ECO 2 partition's verdict beside ``make ahead-off-chip-synth`` and
``eco2-chip`` and the chip's slews run; the partition's views for those slews;
the spare chip's verdict (``make spare-signoff-chip``) beside all of these;
then the ECO 2 chip's verdict, ``make -k eco2-checks`` and ``make
eco2-reports``, each with ``RECORD=1`` and the target's thread counts. The
ECO 2 partition was built again from the spare partition, so no step's input
came from the stopped part but the finished layouts and sign-off runs that
the target would have read.

What it gives:

- Release 2.0's final DEFs of both levels, and the spare and ECO 2 DEFs of
  both levels, are equal line for line (header aside) to release run 14's and
  the trial builds'. Every figure of the four verdict runs equals the trial
  builds' (slack per mode and corner, cells added, removed, resized and moved,
  nets rerouted, power), and so do the spare-cell reports, the pictures and
  the project checks' summaries. ``runs/signoff.csv`` took the ECO 2 levels'
  20 and 21 figures again with the same values.
- ``fec_channel_quad_eco``: "SIGNOFF PASS fec_channel_quad_eco: 30 passed;
  not applicable: rebuilt, levels, faults, record". ``record`` is not
  applicable here since ``--record`` writes the figures rather than compares
  them; the trial's last run, without ``--record``, compared them and counted
  31.
- ``clarion_fec_quad_eco``: "SIGNOFF OPEN clarion_fec_quad_eco (not signed
  off): 30 passed; open: routing", with ``routing:top_layer`` the only open
  item ("44 nets above TopMetal1: alarm on TopMetal2 at 1126.000 2866.000 um,
  core_clk ...", all bond pads, the ``tool:`` row of release 2.0's cause),
  ``levels``, ``goals`` (13 of 13), ``frozen`` (5 of 5) and ``equiv`` passing.
  ``clarion_fec_quad_spare`` is open on the same row alone.
- ``make eco2-checks``: xcheck, scan (partition chain 1,395 flip-flops with 39
  unused spares apart and one ECO flip-flop listed; chip chains 2,791, 2,689
  and 2,690 with 90 unused spares apart and eight listed), floorplan (61
  passed), flat timing (+0.100 ns setup, +0.087 ns hold), buses, IR drop (VDD
  0.4991%, VSS 0.4177% summed over both levels), idle power, top-layer,
  bonding and views (22 passed) pass; ``ir-levels`` fails on routed
  utilization, 54.92% against 52% within 2.5 points (placed 52.03%).

An uninterrupted ``make signoff-2.1`` at 04afe34 or later has not run; it
needs about 3 h 40 min on this machine (this run's 2 h 13 min and 1 h 23
min, less what its parallel branches share).

Trial builds: spare base
------------------------

The spare script plans a 170 um grid over each level's standard-cell area,
moves a point off a macro or halo to the nearest row within 85 um, and places
each cluster into filler runs that no Metal1 signal shape crosses. The ties
carry at most eight pins each. The partition kept 20 of its 30 grid points
(14 moved) and the chip 49 of 169, over the strip and the north and south
channels. Filler was put back beside the spares, and the ties' 100 and 245
nets were routed by an incremental detailed route.

.. list-table:: Spare levels (trial builds, 10:13 to 11:53 UTC, scripts of 2d0a175)
   :header-rows: 1

   * - Figure
     - ``fec_channel_quad_spare``
     - ``clarion_fec_quad_spare``
   * - Verdict
     - "SIGNOFF PASS fec_channel_quad_spare: 30 passed"
     - "SIGNOFF OPEN clarion_fec_quad_spare (not signed off): 30 passed; open: routing"
   * - Setup, slow corner (release 2.0)
     - +0.0786 ns (+0.097)
     - +1.0385 ns (+1.040)
   * - Hold, fast corner (release 2.0)
     - +0.0869 ns (+0.084)
     - +0.1475 ns (+0.149)
   * - Cells added, removed, resized, moved
     - 380, 0, 0, 0
     - 931, 0, 0, 0
   * - Nets rerouted (goal)
     - 240 (at most 321)
     - 394 (at most 828)
   * - Power on the workload run
     - 11.754 mW
     - 54.963 mW

The partition lost 18.6 ps of setup on a path from ``u_clock/flush`` to
``u_fano/best_metric[6]``, none of whose nets was routed again. Its long nets
took coupling from the ties' new wires (net1931 from 196.3 to 199.5 fF). The
chip's only open item is the ``tool:`` row ``routing:top_layer``, of release
2.0's cause, and ``make spare-top-layer`` passes in its place.

The frozen check does not count filler, and an exception that matches no
change fails it, so the 682 and 1,338 fillers removed are not listed there.
Its clock-tree item counts each spare flip-flop, so ``spare_*_dff*`` is
listed with that reason. The goals were set from a run of the frozen check
alone, before each full run.

Trial builds: ECO 2
-------------------

The partition's change follows release 2.0's netlist cone of the first depth,
and the chip's adds per channel a holding flip-flop, a readback multiplexer,
a multiplexer on the chain bit's load and a shadow flip-flop. Each ECO
flip-flop's clock gate and reset net are checked by query against the
registers that it joins, and each check was seen to stop the flow on a
wrong connection (``ECO2_BREAK=clock``, ``=reset``). The chip's database is
rebuilt from its DEF with the partition's new pin, and the round trip was
compared count by count with the spare chip before the edit.

.. list-table:: ECO 2 levels (trial builds, 10:58 to 14:02 UTC, scripts of 95aad75 and 07ceb16)
   :header-rows: 1

   * - Figure
     - ``fec_channel_quad_eco``
     - ``clarion_fec_quad_eco``
   * - Verdict
     - "SIGNOFF PASS fec_channel_quad_eco: 31 passed"
     - "SIGNOFF OPEN clarion_fec_quad_eco (not signed off): 30 passed; open: routing"
   * - Spares used
     - 5: a buffer, a flip-flop, two multiplexers, an XOR2
     - 20: 8 flip-flops, 8 multiplexers, 4 delay cells
   * - Largest share of a kind used within 200 um
     - 2 of 12 multiplexers
     - 8 of 26 flip-flops, 8 of 25 multiplexers, 4 of 12 delay cells
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (goal)
     - 17 (at most 24)
     - 103 (at most 170)
   * - Setup (spare base)
     - +0.0780 ns (+0.0786)
     - +1.0385 ns (+1.0385)
   * - Hold (spare base)
     - +0.0869 ns (+0.0869)
     - +0.1379 ns (+0.1475)
   * - Bench, wrong codewords with the bit at 0 and at 1
     - 0 and 6 (the model's)
     - 0 and 6 (the model's)
   * - Equivalence with the patched RTL's synthesis
     - passes, 1,397 registers
     - passes

The partition's first ECO 2 layout failed ``electrical``, since the new pin
met logic with no buffer between, and a spare buffer now stands at the pin.
The router moved one net whose pins did not change (``u_deinterleave/_0471_``)
and redid the pin access of nine clock nets, which the script put back wire
for wire, so the only clock net routed again is the leaf that the ECO
flip-flop joins. The chip's router moved 35 nets beside the new wires, 22 of
them clock nets with the tree's non-default rule. They stay routed as the
router left them and are listed with their causes in the chip's ECO record
(``tb/pending``, ``eco2-clock-nets``). The chip's new worst hold path,
+0.1379 ns against +0.1475 ns on the spare chip, ends at a new holding bit.

The chip's first verdict runs failed ``record`` alone, since no row of the new
levels was in ``runs/signoff.csv``, and were run again with ``--record``. Its
second verdict run read the partition views written with release 2.0's pin
slews, which have no slew for ``cfg_ahead_off``. Its parasitics then gave the
ECO 2 chip's own pin slews (0.3084 ns rising at the slow corner for the new
pin), the views were written again, and the third run is the verdict:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1890 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF OPEN clarion_fec_quad_eco (not signed off): 30 passed; open: routing

Spare-cell reports
------------------

``make eco2-reports`` finds the spares used and the cells reconnected by
comparing each ECO 2 layout with its spare base, and gives the share of each
kind used within 200 um of them.

.. code-block:: text

   fec_channel_quad_eco: Spares used by the change: 5; changed cells: 6; new pins: 1
   kind    near  used   share
   dff       12     1    8.3%
   mux       12     2   16.7%
   xor        6     1   16.7%
   buf        6     1   16.7%
   clarion_fec_quad_eco: Spares used by the change: 20; changed cells: 4; new pins: 0
   dff       26     8   30.8%
   mux       25     8   32.0%
   dly       12     4   33.3%

A used list that takes 7 of the partition's 12 multiplexers in reach fails
the report ("more than half of the mux spares within reach used"). The
pictures ``runs/layout_*_quad_spare.png`` and ``runs/layout_*_quad_eco.png``
mark the clusters red and ECO 2's spares green.

Project checks
--------------

``make spare-checks`` and ``make eco2-checks`` ran on the trial layouts. On
ECO 2's layouts: xcheck passes; the scan check shifts the partition's chain
of 1,395 flip-flops with 39 unused spares counted apart and ECO 2's one
flip-flop off the chain as its record lists it, and the chip's three chains
with 90 unused spares and ECO 2's eight flip-flops listed; the floorplan
check passes 61 items, among them the new pin on a track at x = 485.76 um and
mirrored at 557.28 um; flat timing over both levels passes (setup +0.100 ns,
hold +0.087 ns, both modes and three corners, views within 20 ps); buses, IR
drop (VDD 0.499%, VSS 0.418% summed), idle power (8.59%), top-layer, the
views and bonding pass. ``ir-levels`` fails on routed utilization over all
levels, 54.92% against 52% within 2.5 points, with 52.03% placed. The spares
add 0.74 points to release 2.0's 54.18%. The same holds on the spare base.
The new checks were each seen to fail: ``SCAN_BREAK=3`` and ``4`` (a
flip-flop off every chain and not listed), ``QUAD_FLOORPLAN_BREAK=2`` (the
new pin 0.16 um off its track), and the report's half-use rule above.

The checks that release 2.0 and release 1.x read changed with these steps,
so they were run again on release run 14's layouts (``make quad-checks``)
and on release 1.x's (floorplan, scan, IR and idle power). They give the same
figures as before, apart from new lines of information.

Not checked
-----------

- ``make signoff-2.1`` has not run uninterrupted: release run 15 stopped at
  ECO 2's partition stream and was resumed in its own build after the fix.
- The new pin has no antenna diode. The kit's stricter antenna deck (the
  sign-off help's copy of the kit's antenna deck) on the ECO 2 chip's GDS
  reports 20 items, the same 20 as on release 2.0's GDS and none on ECO 2's
  nets. They were first read here as two places in the south pad ring; the
  report gives them in the partition's frame (its cell ``fec_channel``), so
  they stand in each of the four copies. Traced on 2026-12-25 from 15:50 UTC:
  they are the gates behind the codeword buffer SRAM's ``A_MEN`` and ``B_MEN``
  inputs (``u_codeword/u_macro``, x = 636.2 and 666.8 um, 13.7 um inside the
  macro above those pins), on the nets ``u_codeword/net2566`` (Metal2 48.4 um,
  Metal3 1.4 um in the partition) and ``u_codeword/write_access`` (Metal2
  46.3 um, Metal3 13.9 um), flagged under Ant.b (no diode) from Metal3 up.
  The deck on the ECO 2 partition's GDS alone gives the same 20 items
  (2 min 53 s); on the kit's SRAM GDS alone it gives none. The cumulative
  ratio that the deck computed was not read out of its report, so how far
  above the limit of 200 they stand is not known. Sign-off's antenna check
  passes on both levels, with the SRAM's own antenna figures from its LEF.
- The 45 chip-level cells in the core's edge rows are beyond the spare grid.
