Release 2.1 trial builds
========================

Release 2.1 adds spare cells to release 2.0's layouts and then ECO 2, the
``AHEAD_OFF`` control, on metal and via layers alone (the specification,
section Spare cells and metal-only ECO 2). On 2026-12-25 both steps were built
and signed off at both quad levels on a copy of release run 14's build folder,
whose final layouts of ``fec_channel_quad`` and ``clarion_fec_quad`` are
release 2.0's. These are trial builds, not a release run: ``make
signoff-2.1`` has not yet been run from a fresh clone, so release 2.1 has no
release run. The commits named below are those at which each step's scripts
stood when it ran, and the scripts did not change after.

Spare base
----------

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

ECO 2
-----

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

- ``make signoff-2.1`` from a fresh clone has not run, so these are trial
  builds and release 2.1 has no release run.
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
