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
the kept bits again. The rewind reuses the jumping flag and the walk's
target.

A move back shifts the bit 38 branches below its depth into the history, and
it read that bit from the bit window, which below the start of a short span
holds the decided bits. The decoder now keeps the restart state as the walk
leaves it (36 registers, loaded at the walk's last step) and a move back
within 37 branches of the origin takes its bit from there, while a further
register says that the state is live (until the guard covers the depth 36
branches above the origin). The reference model's back look reads the
search's own state bits in the same way (``back_bits="search"``), where it
read the path memory. ECO 3's first form instead reloaded the back look's
oldest bit from the bit window on every forward move, which matched the old
model and left the decided bits in the search; that form is in 57e9b66.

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

The figures above are those of the first model, whose back look read the
path memory. With the back look of the restart state, the model makes 4
overflows on every channel of the ``restart_span`` streams, and ECO 3's first
RTL (57e9b66) counts 3 on channels 0, 1 and 3. The bench run ``restart_back``
replays a second set of slow-carrier streams whose bursts the generator keeps
only where a back look with the path memory's bits changes the overflow
count, at the stream's schedule and at every moved one. Through sign-off
(``--only lock,design,bench``) on 2026-12-27:

.. code-block:: text

   fail run/test=rate_half,then=restart_back: BENCH FAIL rate_half then restart_back: channel 0: 3 overflows counted, the model makes 4
   SIGNOFF FAIL fec_channel_eco3 (not signed off): 2 passed; failed: bench

.. list-table:: restart_back, overflows counted against the model
   :header-rows: 1

   * - Configuration
     - ECO 3 of 57e9b66
     - ECO 3 of 53c6e46
     - Model
   * - three channels
     - 3, 5, 5
     - 4, 4, 4
     - 4, 4, 4
   * - four channels
     - 3, 5, 5, 5
     - 4, 4, 4, 4
     - 4, 4, 4, 4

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
quad-release-layouts``, ``make release21-layouts``). Release 1.1's layouts
were done at 11:44 and release 2.1's at 15:00. The clones were then
fast-forwarded to each ECO 3 commit below, which changes none of those
layouts' inputs, and ECO 3's steps ran again in the same builds, from the
patched sources on. The flow steps of ECO 3 ran with 6 threads in each run
(``FLOW_CORES=6``), and its sign-off runs with 6 jobs.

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
and selects by the two late bits, and the rounds only resize the added
cells.

Timing of the rebuilt cones
---------------------------

Each step below was found by reading the worst paths of a sign-off run of
parasitics, slack and electrical rules (``make eco3-channel-round-signoff``,
``make eco3q-channel-round-signoff``) or of the round's own timing, and each
RTL change was proved equal to the one before by Yosys (``equiv_make``,
``equiv_simple``, ``equiv_induct``) on the decoder alone.

.. list-table:: ECO 3's sign-off slack at the slow corner before any round, by RTL
   :header-rows: 1

   * - RTL of ECO 3
     - Release 1.2 (run 16)
     - Release 2.2 (run 17)
     - Worst path
   * - f208ce9
     - 1,232 cells added, setup -1.594 ns
     - 1,201 cells added, setup -5.150 ns
     - ``u_window/last_depth[0]`` through the reloaded bit and an XNOR into
       the metric adders, to ``u_fano/back_metric``
   * - ebc4c1c
     - 1,368 cells added, setup -0.819 ns
     - 1,359 cells added, setup -2.361 ns
     - 1.2: ``u_fano/history[35]`` through the parity tree and the metric
       adders to ``back_metric``; 2.2: ``last_depth[0]`` through the
       reloaded bit to ``u_fano/history[1]``
   * - ad6c9d9
     - 1,392 cells added, 314 removed, setup -1.999 ns, hold +0.0488 ns
     - 1,308 cells added, 275 removed, setup -2.838 ns, hold +0.0970 ns
     - the new cones' cells at their first sizes (all size 1)

- f208ce9 selected the two metric pairs by a multiplexer. Yosys shares the
  two pairs' adders behind it and puts the select, the reloaded bit, at the
  adders' parity input. A synthesis of the decoder alone (Yosys ``synth``,
  ABC with the slow corner's Liberty, no wires) gave 12 gates and 1.96 ns
  from ``bit_reload`` to ``back_metric``; written as AND-OR (ebc4c1c), 6
  gates and 0.85 ns. The same synthesis of two other forms of the window's
  read (one multiplexer after a per-bit select of the three offsets, or
  three rotated reads selected last) gave no shorter path (3.19 and 3.17 ns
  against 2.91 ns from the window's registers, no buffering), so the read
  stayed as it was.
- Timing round 1 on ebc4c1c's release 1.2 partition, sizing with the
  platform's footprint rule and the flow's setup margin of 0.05 ns, resized
  15 cells and reached +0.098 ns in the flow's timing on sign-off's
  parasitics. Trial repairs on the same round input, without routing, gave
  -0.011 ns with the sizes free of the footprint and a margin of 0.25 ns,
  on a frozen path from ``u_window/last_depth[0]`` to
  ``u_fano/sym_back2[1]``, with slack +0.675 ns on release 1.1's layout. The
  functional round had placed the tap buffer of ``last_depth[0]``'s 64 new
  loads at the mean of its driver and loads, so the register's output
  carried 76 fF against 15 fF before, and 0.31 ns more delay, and the
  inverter behind it 35 fF against 17 fF. The rounds now move each tap
  buffer next to the frozen driver that it taps (``flow/lib/eco_repair.tcl``,
  commit 8039a4d), size without the footprint rule, aim at 0.25 ns, and
  repair setup only.
- On ebc4c1c's release 2.2 partition the same sizing stopped at -0.50 ns
  (flow), on a path from ``u_window/last_down`` through the window's hard
  decision (``hard_here``, a frozen path of 9.5 ns) into the select of the
  reloaded metric. That select used ``forward_bit``, which carries
  ``hard_here`` on a walk step, though the metric serves search moves only.
  Commit ad6c9d9 selects by the search's taken bit (``forward_ok ? cand_bit
  : best_bit``), which is equal where the metric is used.
- A timing round that only resizes frees the held nets for the repair
  (ebc4c1c): undoing a size connects a cell's pins again, which a held net
  refused (ODB-0373 in run 17's first round on f208ce9, after 200 sizing
  iterations at -1.19 ns). A hold buffer on a held register's output stopped
  a round with hold repair (RSZ-3009 on run 16's round at hold +0.049 ns,
  above the hold goal), so the rounds repair setup only (f36ae43).

ECO 3 of ad6c9d9
~~~~~~~~~~~~~~~~

.. list-table:: ECO 3 of ad6c9d9 (flow steps with 6 threads, sign-off runs with 6 jobs)
   :header-rows: 1

   * - Step
     - Release 1.2 (run 16)
     - Release 2.2 (run 17)
   * - Functional ECO (``6_0_functional.rpt``)
     - 1,392 cells added and 5 antenna diodes, 314 removed; 2,014 nets routed
       again and 578 others moved by the router (36 clock nets); 2,178 s
     - 1,308 cells added and 5 antenna diodes, 275 removed; 1,897 nets
       routed again and 622 others moved by the router (46 clock nets); 2,478 s
   * - Sign-off run before the round
     - setup -1.999 ns, hold +0.0488 ns
     - setup -2.838 ns, hold +0.0970 ns
   * - Timing round 1 (``6_2_round1.rpt``)
     - 63 tap buffers moved, 45 cells added by the design repair, 21 resized
       (four of them frozen drivers, resized in place); flow setup +0.199 ns
       after the repair on the earlier parasitics; 239 nets routed again and
       286 others moved (10 clock nets); 4,684 s
     - 58 tap buffers moved, 45 cells added, 89 resized; flow setup +0.067 ns
       after the repair (this round ran with the repair of ad6c9d9's make,
       which allowed hold repair and found none); its third detailed route,
       after an antenna repair, stayed at 32 violations from its 7th to its
       11th iteration (about 21:50 to 22:16 UTC) and was stopped
   * - Sign-off run after round 1
     - setup +0.0635 ns, hold +0.0517 ns; parasitics failed (36 of 15,422
       loaded nets with no or partial parasitics: ``arrival\[3\]``,
       ``depth\[11\]`` and the other nets at a tap buffer named after a bus
       bit), electrical failed (8 register outputs at 9 loads against
       8, both modes)
     - not run

Eighteen tap buffers have a bracketed name (``eco_restart_tap_depth[11]``),
and so have their output nets, which the netlist writer turns into bus bits
(``wire [11:0] eco_restart_net_tap_depth``); with their 18 input nets those
are the 36 nets that the check named. OpenSTA's
``report_parasitic_annotation`` on sign-off's own netlist and SPEF found every
pin annotated. The same layout with those 18 cells and 18 nets renamed
without brackets (a scripted rename on the round's database, kept outside
the flow) passed
parasitics and all 42 slack items, with the same setup +0.0635 ns. Commit
19de4a8 therefore names the new cells and nets without brackets, and hands
one scan input of a frozen net that is already at eight loads to the tap
buffer (``--plain-names --scan-handoff``). Whether sign-off's reading of
bracketed instance names is a fault of the command was not settled; the
names are avoided instead.

The worst path of release 1.2's partition after round 1 runs from
``u_fano/history[20]`` through six XNOR gates of the back look's parity and
the metric adders into ``back_metric[4]`` (8.85 ns of logic), all from
registers. Release 1.1's worst was +0.2055 ns and the goal is +0.1855 ns.

Both runs were started again at 22:17 UTC from 19de4a8's flow. ``eco_cones.py``
stopped on a gate's output net with eight frozen loads, counting the old
cones' loads, and no scan input to hand over; 7776080 leaves such a net as
it is, and both runs started again at 22:43 (functional ECO, sign-off run,
timing round 1, sign-off run).

.. list-table:: ECO 3 of ad6c9d9 with 7776080's flow, release 1.2 (run 16)
   :header-rows: 1

   * - Step
     - Figures
   * - Functional ECO
     - 1,392 cells added and 11 antenna diodes, 314 removed, 74 register
       inputs rewired (64 changed cones and 10 scan inputs handed to taps);
       2,014 nets routed again and 613 others moved by the router (32 clock
       nets); routing 2,187 s; no new name with a bracket
   * - Sign-off run before the round (23:30 UTC)
     - parasitics pass (3 of 3); setup -1.780 ns (``u_window/last_depth[0]``
       to ``u_fano/back_metric[0]``, 27 of 2,955 endpoints), hold +0.0529 ns;
       electrical fails on the new cones' fanout (35 pins, worst the tap of
       ``last_depth[0]`` at 61 loads, which the round's design repair
       buffers) and on ``u_depuncture/rate`` at 305.7 fF against 300 fF
   * - Timing round 1
     - started at 23:30 and ended by the session's stop, unfinished

Release 2.2's functional ECO with the same flow routed in 2,413 s and was
ended by the stop before its sign-off run.

Layouts with the kept restart state
-----------------------------------

The back look's mend (53c6e46) needs 37 registers that neither release has:
the 36 bits of the restart state and the flag that says they are live. The
cone rebuild now adds registers that only the patched netlist has
(``eco_cones.py --new-registers``), and the functional round gives them five
leaf buffers of their own (``flow/lib/eco_clock.tcl``), each on a parent net
at the depth of most leaf parents of the same gate's tree, with room for one
more load. Both runs were taken up again on 2026-12-27 in release runs 16's
and 17's builds, with 6 threads a flow step and 6 jobs a sign-off run;
release 2.2's functional round and rounds were run again later that day with
8 threads and 8 jobs, from 1e700f9 on (the column below).

.. list-table:: ECO 3 of 53c6e46, sign-off readings at the slow (setup) and fast (hold) corners
   :header-rows: 1

   * - Step
     - Release 1.2 (run 16)
     - Release 2.2 (run 17)
   * - Functional ECO
     - 993 cells added (37 registers, 5 clock leaves) and 11 diodes, 265
       removed; 1,458 nets routed again, 427 others moved (28 clock nets)
     - 935 cells added (new cells placed globally, see below) and 6 diodes,
       237 removed; 1,378 nets routed again, 382 others moved (23 clock nets)
   * - Sign-off before the rounds
     - setup -1.091 ns (``u_depuncture/arrival[2]`` into ``restart_live``),
       hold +0.0582 ns, 27 pins over the fanout limit
     - setup -1.096 ns (``u_window/last_down`` through a new a21oi_1 that
       drives 126 fF into ``u_fano/history[0]``), recovery -0.074 ns, hold
       +0.0874 ns, 28 pins over the fanout limit
   * - After timing round 1
     - +0.1817 / +0.0586 ns; seven frozen drivers at 9 or 10 loads
     - +0.0117 / +0.0876 ns, parasitics, slack and electrical pass (round that
       buffers with the frozen nets free; 28 cells added, 15 resized, the
       frozen ``fanout2133`` of the reset tree among them)
   * - After timing round 2
     - +0.2089 / +0.0578 ns, parasitics, slack and electrical pass
     - +0.0236 / +0.0883 ns (new nets over 300 um buffered in the design
       repair, 27 buffers in 19 nets, then sizing)
   * - After timing round 3
     - (no third round)
     - +0.0961 / +0.0879 ns (sizing against round 2's sign-off parasitics,
       aiming at 0.2 ns; the frozen ``fanout1932`` sized up)
   * - After timing round 4
     - (no fourth round)
     - +0.0994 / +0.0877 ns (the new registers' reset tap fed from the reset
       tree's ``fanout2133``, then sizing as round 3; see below)
   * - Verdict
     - ``SIGNOFF PASS fec_channel_eco3: 30 passed`` (05:20 UTC, e079bcc)
     - ``SIGNOFF PASS fec_channel_quad_eco3: 30 passed`` (11:58 UTC, 289435e,
       after round 3; 16:59 UTC, 5b93838, after round 4)
   * - Chip verdict (stream of release 1.1's chip with the new partition)
     - ``SIGNOFF OPEN clarion_fec_eco3 (not signed off): 30 passed; open:
       routing`` (06:55 UTC, 98a9c02), setup +0.0549 ns, hold +0.0954 ns
     - after round 3: ``SIGNOFF FAIL clarion_fec_quad_eco3 (not signed off):
       28 passed; failed: frozen, goals; open: routing`` (14:01 UTC,
       289435e), setup +1.0385 ns, hold +0.0748 ns against the goal
       +0.1179 ns; after round 4: ``SIGNOFF OPEN clarion_fec_quad_eco3 (not
       signed off): 28 passed; open: frozen, routing, goals`` (18:02 UTC,
       2b4bbac), setup +1.0385 ns, hold +0.1379 ns, open on ``tool:`` rows
       alone

Release 1.2's partition meets every goal: 1,022 cells added (at most
1,490), 265 removed (398), 2,235 nets rerouted (2,585), setup +0.2089 ns
(+0.1855) and hold +0.0578 ns (+0.0409); DRC 0, LVS, antenna, equivalence
with the patched RTL's synthesis, the RTL check and 24 gate-level runs pass.
The goals were set from the functional round before the verdict run, by
ECO 1's rule (the round's figures plus half). Its picture is
``layout_fec_channel_eco3.png``. The chip's first verdict run (06:04 UTC)
failed on the goal ``bench_wrong_codewords`` alone, which its bench cannot
measure, since only the partition's bench has the burst run; the goal is the
partition's now, as for release 1.1's chip.

Release 2.2's partition meets every goal (verdict after round 4): 993 cells
added (at most 1,403), 236 removed (356), 2,215 nets rerouted (2,423), setup
+0.0994 ns (+0.0580) and hold +0.0877 ns (+0.0669), both above release
2.1's +0.0780 and +0.0869 ns; DRC 0, LVS, antenna, equivalence with the patched RTL's
synthesis, the RTL check, 24 gate-level runs and the bench (0 wrong
codewords, and the model's 6 with the erasure ahead off) pass, with mutants
at 96.7% and 95% (survivors 2 and 110, as listed in
``mutant_survivors.rst``) and 12.107 mW on the workload run. Its picture is
``layout_fec_channel_quad_eco3.png``. The build's ECO 2 chip, which release
run 17 had stopped in, was made again first (``make eco2-chip``, its slews
run and ``make quad-partition-slews``, 10:09 to 11:26 UTC), since the
ECO 3 chip is ECO 2's chip streamed again.

Release 2.2's chip is ECO 2's chip streamed again with the new partition
(``make eco3q-chip``). Its first verdict run (289435e, 12:29 to 14:01 UTC;
DRC took 5,358 s beside a second verdict run that was stopped) passed 28
checks and failed two: the frozen check, which stops on "frozen.start is the
final layout itself" since the chip's database, DEF, netlist and constraints
are ECO 2's byte for byte (ECO 3 changes only the partition, whose abstract
is ECO 2's), with the five goals that count changed cells and nets left
without a figure; and the goal ``hold_slack_ns``, +0.0748 ns against
+0.1179 ns (ECO 2's chip +0.1379 ns less 20 ps), fast corner, func mode, from
``u_clock_reset/g_channel[0].u_channel_sync/stage_second`` into the
partition pin ``rst_n``. The partition's fast view after round 3 asked
0.400 ns of hold at ``rst_n`` (slow view 0.683 ns), where ECO 2's asked
0.100 ns (slow -0.271 ns): the functional round taps the port net ``rst_n``
at the pin for the reset of the 37 new registers, which hang 0.81 ns deep on
the gated clock tree at the fast corner, while every other register's reset
passes ``input867``, ``fanout2133`` and further buffers of the reset tree.
Timed with OpenSTA on round 3's layout and sign-off's parasitics, with
``rst_n`` at 0 ns and no derates, the removal check into
``eco_restart_u_fano_restart_bits_17_`` read -0.435 ns at the fast corner,
the old registers' worst (``u_window/sym_low[9]``) -0.229 ns. Reconnected
in the same session, the tap read from ``fanout2133``'s output put the new
registers at -0.203 ns, and a delay cell in front of the tap would have added
a cell that the reset tree already provides.

Round 4 (``make eco3q-channel-rounds``, 16:26 to 16:33 UTC, 494e222) makes
that change (``FEC_ECO_TAP_SOURCE`` in ``flow/lib/eco_repair.tcl``), moves
the tap next to ``fanout2133``, routes the 104 changed nets and sizes as
round 3 does (one added buffer resized). Its routed layout read -0.200 ns
into the new registers and -0.228 ns at the old ones (the same OpenSTA
reading at the fast corner).
With the derates and slews of the views, the new registers still set
``rst_n``'s hold: the views ask 0.192 ns at the fast corner and 0.050 ns at
the slow one (``eco3_reset/`` holds the script of these readings). The
partition's verdict (16:37 to 16:59 UTC, 5b93838):
"SIGNOFF PASS fec_channel_quad_eco3: 30 passed", setup +0.0994 ns, hold
+0.0877 ns, 993 cells added, 236 removed, 9 resized, 2,215 nets rerouted,
12.107 mW. The chip was streamed again with it (16:40 to 17:18 UTC), and
its verdict (17:18 to 18:02 UTC, 2b4bbac) reads "SIGNOFF OPEN
clarion_fec_quad_eco3 (not signed off): 28 passed; open: frozen, routing,
goals": setup +1.0385 ns, hold +0.1379 ns (shift mode, fast corner, at
``spare_09_dff1``, ECO 2's chip's figure), both goals met, DRC 0, LVS, 24
gate-level runs and mutants pass, 56.378 mW. The open checks are ``tool:``
rows alone: ``routing:top_layer``, the frozen check and the five change
counts, for which ``make top-layer`` and ``make eco3q-chip-same`` (a
comparison of the four files with ECO 2's; it fails on ECO 1's chip
database) stand in.

Each step below was found on a sign-off reading or a crash:

- The first functional round (02:52 UTC) hung five of its eight leaves on a
  parent of the macros' branch of the gate, behind nine delay buffers. That
  clocked the codeword buffer 37 ps later, and hold from
  ``u_frame_sync/byte_index[7]`` to its ``A_ADDR[5]`` fell from +0.0637 to
  +0.0321 ns, under the goal. On release 2.1's partition the reference
  register's own parent has depth 7 and two loads, and all five leaves went
  there, up to 269 um away. The leaves now take the most common depth.
- Release 2.2's functional round crashed three times in ``repair_antennas``
  (signal 11 in ``RepairAntennas::setDiodeLoc``). ECO 2's partition has the
  diodes ``ANTENNA_1`` to ``ANTENNA_21`` without ``ANTENNA_6``, and the repair
  numbers new diodes from the count of those names, so it reused
  ``ANTENNA_21``. On the routed database the repair crashed as it was and
  inserted 12 diodes with ``ANTENNA_6`` held by a placeholder, which the
  round now adds and removes around each repair. The first crash also had
  the port net ``rst_n`` among its violations, since its tap sat among the
  new registers; a tap on a frozen net now sits at the net's driver.
- After release 1.2's first round, sign-off's fanout check found seven frozen
  drivers at nine or ten loads: taps on nets whose old-cone loads the ECO
  kept, and three diodes of the round's antenna repair on a net of seven
  loads, which sign-off counts as loads. A round now taps such a driver and
  moves its loads with the most setup slack behind the tap (dcf6812).
- Release 2.2's round stopped in ``repair_design`` on a new net whose loads
  included the functional round's diode, which the round held (RSZ-3006);
  those diodes are now free (e2494e3).
- Release 2.2's path through ``write_keep`` (the 12-bit compare of the span
  start with the depth, then the window's fill request) runs through 24 new
  gates of size 1 with slews up to 1.3 ns. Sizing alone reached -1.01 ns in
  the flow, and buffering with the held nets freed (``ECO3_REPAIR=-setup
  FEC_ECO_FREE_NETS=1``) -0.96 ns. The cells of that path lie scattered: the
  functional round legalized new cells up to 139.5 um from their targets in
  the crowded rows around the decoder, and consecutive gates of the chain
  stand up to 140 um apart (``eco_restart_u_fano_4067`` at (592.8, 328.9) um,
  ``eco_restart_u_fano_4068`` at (734.9, 294.8) um, after round 1). Placing
  the cone where free sites are, rather than at the mean of its pins, is the
  next step; sizing and buffering do not reach the goal on these wires.
  That first functional round read -5.357 ns before its rounds, its first
  round (buffering) -1.678 ns and recovery -0.030 ns, and its second
  buffering round stopped in repair_timing (``RSZ-0074`` on a new net).
- The functional round now spreads the new cells by global placement, with
  every frozen cell and the taps fixed, at a density of 0.7
  (``ECO3Q_GLOBAL_DENSITY``; release 1.2's recipe keeps the mean of the
  pins). Judged first at placement on ECO 2's partition, with placement
  parasitics, by the scripts in ``eco3_place/``, which placed the same plan
  both ways: the chain from ``u_fano/depth`` went from -0.43 to +1.82 ns,
  the changed nets' length from 106,250 to 79,044 um, the worst setup from
  -0.644 to -0.368 ns, and legalization moved no cell more than 55.3 um;
  densities 0.8 and 0.85 gave the same within 0.04 ns, and 0.9 and 0.95
  stopped the placer (``GPL-0305``). The routed round read -1.096 ns at
  sign-off.
- The remaining path crosses the partition: from the frozen
  ``u_window/_08124_`` at (837, 571) um through the new gates to
  ``u_fano/history[0]`` near (107, 223) um, with one a21oi_1 driving 530 um.
  Round 1 buffered and sized and reached +0.0117 ns. A second buffering round
  stopped twice on ``RSZ-0074`` ("found route to 1 pins, expected 4") on the
  frozen net ``u_window/net1916``, whose wires the functional round's router
  had moved; holding that net (``setDoNotTouch``) and running the repair again
  stopped on the same net, and the parasitics source set to placement did
  not avoid it either. Round 2 therefore buffers the new nets over 300 um in
  the design repair, where frozen nets are still held
  (``FEC_ECO_MAX_WIRE_LENGTH``), and then only sizes.
- The flow estimates the nets that a round changes from their placement, and
  reads sign-off's parasitics for the rest: round 2 estimated +0.135 ns and
  sign-off read +0.0236 ns. Round 3 sizes against round 2's sign-off
  parasitics with a target of 0.2 ns; its resizing of frozen drivers in
  place took ``fanout1932`` (buf_1 driving 200 fF from ``u_clock/flush``) to
  buf_2, and sign-off read +0.0961 ns.
- The first verdict run (11:14 UTC, 1e6b0f6) failed on two inputs: the
  build's ECO 3 sources had been made before 4ee2228, so the bench run
  ``restart_back`` had no cases (the sources were made again, with the same
  RTL), and the frozen exception ``ANTENNA_6``, a diode of a net that the
  ECO removed, matched no change, since sign-off's placement check counts
  no removed diode; the exception lists leave removed diodes out now.

Not checked
-----------

- Release 2.2's chip is not signed off: its verdict is OPEN on three
  ``tool:`` rows (``routing:top_layer``, and the frozen check with the five
  change counts, which sign-off cannot judge on a database that is ECO 2's
  byte for byte).
- ``make signoff-2.2`` has not run as one command; release 2.2's layouts
  come from steps run with the flow of 1e700f9, 1e6b0f6, 289435e and 494e222
  (``release-2.2-run``).
- Release 2.2's project checks (``make eco3q-checks`` as one command on the
  chip's verdict folder of 18:02 UTC, 2b4bbac, 18:02 to 18:39 UTC): xcheck
  (8,240 samples), both scan checks (the chip's three chains of 2,791, 2,689
  and 2,690 flip-flops, both patterns intact), the quad floorplan (61
  passed), flat timing (24 passed; setup +0.099 ns and hold +0.088 ns, both
  inside a partition), buses, top layer, bonding GDS, views (22) and idle
  power (8.40% of the workload's standard-cell power, limit 15%) pass;
  ``ir-levels`` passes on IR drop (VDD 0.511%, VSS 0.427% over both levels)
  and fails on the routed utilization over all levels, 55.62% against 52%
  within 2.5 points (placed 52.03%), like release 2.1's 54.92%. The checks
  of round 3's layouts (289435e, in three parts) had the same results, with
  flat hold at +0.080 ns on a removal check into one of ECO 3's new
  registers behind ``rst_n``.
- Release 1.2's project checks ran in three parts (``make eco3-checks``'s
  targets, the last ones on the chip's first verdict folder): xcheck, both
  scan checks, bonding, top layer, bonding GDS, flat timing, buses, views
  and idle power (12.63%) pass, and ``ir-levels`` fails on the routed
  utilization over all levels (54.66% against 52% within 2.5 points), a miss
  like release 2.1's, listed as ``eco3-routed-utilization``.
- The 37 new registers are plain flip-flops off the scan chain, which the
  project's scan check does not count (``tb/pending``, ``eco3-scan-registers``).
- ``make signoff-1.2`` has not run as one command; release 1.2's layout comes
  from steps run with three successive flow commits (``release-1.2-run``).
- The four ECO 3 configurations' benches, coverage and mutant runs passed
  through the sign-off command on 53c6e46's RTL with 4ee2228's bench, with
  the survivors listed in ``mutant_survivors.rst`` (one new, draw 31 of
  ``clarion_fec_eco3``); the unit runs of both lines pass (28, 169 and 202
  items).
- The rewind costs up to 36 cycles before the walk. No bench run measures
  the throughput at a rate where that could matter.
