ECO 3: restart state and disabled carrier loss
==============================================

ECO 3 mends two faults of the channel partition in releases 1.1 and 2.1,
which become releases 1.2 and 2.2.

Faults and fixes
----------------

After an overflow whose span e - s was shorter than 53 branches, the decoder
took no jump and walked on from its own depth s to the arrival depth e with
hard decisions. For e - s below 37 that left decided bits from below s in the
history, where the specification takes the restart state from the 36 hard
decisions before e. Short spans are the normal case at low carrier rates and
short timeouts. The decoder now rewinds such a span: it moves back one branch
a cycle to e - 37, without reading metrics, and walks from there. The bit
window keeps the decided bits below s and takes no fill during the rewind and
the walk, since a fill drops the window's top word and the walk does not write
the kept bits again. A search move forward takes the oldest bit of the back
look from the path memory and stores the back metric computed with it,
because the reference model's back look reads that bit from the path memory.
The rewind reuses the jumping flag and the walk's target, so the ECO adds no
register.

A carrier loss pulsed ``carrier_lost`` whatever the enable, and the status
register took the pulse only while pending frames held the channel's gate
open. The loss pulse now needs the registered enable.

The bench runs ``restart_span`` and ``disabled_loss`` come with the patches.
On the unpatched sources (ECO 3's bench and model patches without its RTL
patch, configurations ``clarion_fec_eco3`` and ``clarion_fec_quad_eco3``):

.. code-block:: text

   [  5741.80 us] ERROR channel 0: 21 overflows counted, the model makes 3
   [  5741.80 us] ERROR channel 1: 11 overflows counted, the model makes 3
   [  5741.80 us] ERROR channel 2: 52 overflows counted, the model makes 4
   [  5459.25 us] ERROR channel 2 codeword 12 flagged uncorrectable (none expected)
   [  5742.10 us] ERROR CH_FLAGS[2] bit 1 shows an alarm event in the interval 5566.05 to 5636.65 us, which holds the carrier losses of the disabled channels

.. list-table:: restart_span, overflows counted against the model
   :header-rows: 1

   * - Configuration
     - Release 1.1 or 2.1 RTL
     - ECO 3
     - Model
   * - three channels
     - 21, 11, 52
     - 3, 3, 4
     - 3, 3, 4
   * - four channels
     - 19, 11, 46, 16
     - 3, 3, 4, 3
     - 3, 3, 4, 3

``disabled_loss`` set ``CH_FLAGS[2]`` bit 1 (and ``CH_FLAGS[3]`` bit 1 at four
channels) and pulsed ``alarm`` on the unpatched RTL, and passes on ECO 3. Both
runs go after the bench's ``noise`` and ``carrier`` runs in one simulation
each (``+then=``), since the sign-off command takes at most twelve bench runs.

Cone rebuild
------------

``flow/lib/eco_cones.py`` compares the synthesized netlists of the patched
and unpatched sources, keeps the register inputs whose function Yosys finds
changed (64 for ECO 3) and rebuilds their fan-in cones in the routed database.
ECO 1 reused routed nets by name. That does not hold here: the routed
partitions come from release 1.0's and 2.0's synthesis runs, whose net names
and structure in the changed modules differ from those of the ECO runs (a
count of the patched run's logic nets found by structure in release 1.0's
routed partition gave 571 of 3,538 in the decoder and 1,131 of 5,404 in the
path window, against 3,075 of 3,155 and 4,897 of 5,201 for release 1.0's own
run). ``--match-function`` therefore simulates both netlists on 256 random
patterns of their registers, macros and ports, takes a routed net of the same
values as a candidate, proves every candidate with Yosys and draws the plan
again without the unproven ones. ``--alias`` names the register that each run
keeps for two groups of equal registers (``best_metric[7]`` and ``[8]``,
``low_mask[3]`` and ``spacing_log2[2]``), which the two runs resolve the other
way round.

Release runs 16 and 17
----------------------

Both runs started on 2026-12-26 at 08:57 UTC from fresh clones of 2a1fe2e,
each with its build folder linked to an empty folder under /var/cache, to
rebuild release 1.1's layouts (run 16: ``make release-layouts``, ``make
eco-layouts``, ``make chip-erase-ahead``) and release 2.1's (run 17: ``make
quad-release-layouts``, ``make release21-layouts``). The clones were
fast-forwarded to the ECO 3 commits while those steps ran, which change none
of their files, and ECO 3's steps of ``make signoff-1.2`` and ``make
signoff-2.2`` then ran in the same builds. Release 1.1's layouts were done at
11:44. Neither run reached a verdict of an ECO 3 level.

The first ECO on release 1.1's partition (commit a036b75) placed 1,035
cells and its sign-off run read setup -6.040 ns at the slow corner. The path
ran from the window's ``last_down`` through the depth's adder, a new 64:1
read of the reloaded bit at ``here_depth - 35``, a chain of five XNOR gates
of the parity and the metric into ``back_metric``:

.. code-block:: text

   Startpoint: u_window/last_down$_DFF_PN0_
   Endpoint: u_fano/back_metric[7]$_DFFE_PN0P_
     9  140.6782  1.8080  1.5195   8.3947 ^ u_window/_06436_/Y (sg13g2_xnor2_1)
     5   37.7465  0.5298  0.5982  13.3064 ^ eco_restart_u_fano_5975/Y (sg13g2_xnor2_1)
                                  17.1378   data arrival time
                                  -6.0403   slack (VIOLATED)

Its timing round then stopped on ``[ERROR ODB-0373] Attempt to connect iterm
to dont_touch net u_fano/taps\[18\]``, since repair_timing's other moves
connect to the frozen nets that the round holds. Commit f208ce9 reads the
reloaded bit at three offsets of the registered ``last_depth`` and selects by
the last move, computes both metric pairs of the taken branch from registers
and selects by the two late bits, and the rounds now only resize the added
cells. The bench and unit runs pass again on both lines.

.. list-table:: ECO 3 on release 1.1's partition (run 16)
   :header-rows: 1

   * - Step
     - Figures
   * - Functional ECO (``6_0_functional.rpt``)
     - 1,232 cells added and 6 antenna diodes, 287 removed, none resized; 1,854 nets routed again, and 550 others moved by the router (31 clock nets); 2,295 s
   * - Sign-off run of parasitics, slack and electrical rules (round 1)
     - setup -1.594 ns (slow), +0.282 ns (typical), +2.347 ns (fast); hold +0.0575 ns
   * - Timing round 1 (resizing only)
     - 41 cells added by the design repair, 18 resized; flow setup -1.594 to +0.044 ns against round 1's parasitics; the run was stopped at 14:28 in this round's detailed routing (7 violations left in its later iterations), to give a CI run the machine

.. list-table:: ECO 3 on ECO 2's partition (run 17)
   :header-rows: 1

   * - Step
     - Figures
   * - Functional ECO
     - 1,201 cells added, 269 removed, 1,801 nets to route; the run was stopped at 14:09 in this routing, to give a CI run the machine

Not checked
-----------

- No verdict run of any ECO 3 level, so no DRC, LVS, antenna, equivalence
  or gate-level simulation of an ECO 3 layout, no frozen table or goals
  judged, and none of the project's own checks on ECO 3's layouts.
- The four ECO 3 configurations' benches pass through the sign-off command
  (``--only lock,design,bench``). Their coverage and mutant runs belong to
  CI. Of those, the two partition configurations were run on commit fb6c310's
  RTL and passed, and the chip configurations' benches passed on f208ce9's.
- The rewind costs up to 36 cycles before the walk. No bench run measures
  the throughput at a rate where that could matter.
- No layout picture of an ECO 3 layout is committed.
