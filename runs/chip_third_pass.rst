Chip third pass from the frozen RTL
===================================

The chip was rebuilt by ``make signoff`` from a clean build folder, synthesized
from the frozen RTL (6b739e4) and placed once, with the partition's routed
views of ``runs/channel_rebuild.rst``. This record covers the clock tree's
hold repair, the pre-ECO sign-off run and the two ECO rounds. Times are those
of the runs on 2026-12-22.

Hold repair after the tree
--------------------------

The first tree of this pass (the flow run from 13:23, commit 0c8cc88) took 1,309 hold delay cells
in the repair after the tree:

.. code-block:: text

   [INFO RSZ-0046] Found 2193 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -3.606 | -1164.299 | u_output/u_out_clk_gate/u_cell/GATE
   worst slack min -3.37

After routing, those cells sat on functional paths. Timed alone at the slow
corner on the routed database, ``u_output/next_data[1]`` missed setup by
1.35 ns behind eleven delay cells, and the statistics counters kept 0.09 ns
behind six. Reading the tree back with the cells removed showed two causes:

- The platform's clock wire model belongs to a lower metal. It made the 2 mm
  trunks up to 0.5 ns late at the fast corner
  (``clkbuf_leaf_0_core_clk_core`` 0.75 ns, routed 0.25 ns), so registers on
  those branches read hold misses of 0.6 to 1.6 ns that the routed tree did
  not have. Timed on Metal4, the same buffers read 0.29 ns.
- The divided clocks ``out_div`` and ``out_phase`` stayed ideal in the flow
  after the tree, with 3.61 ns of latency at the fast corner, and with both
  corners in one session they also take the slow corner's latency up to the
  divider. Hold into the output registers and the output clock gate read up
  to 3.6 ns short, and the cells that mended it went into the output FIFO's
  read logic, which the core paths share.

``flow/clarion_fec/clock.tcl`` now times clock wires on Metal4, propagates
every clock and leaves hold into the divided clocks to sign-off and the ECO
(commit 59ea09c). The same placement then took 313 hold cells and met setup
(+0.06 ns) and hold (+0.05 ns) in the flow's view. Global routing found no
overflow, and detailed routing ended with 0 violations and 868,484 um of wire.

Sign-off before the ECO
-----------------------

``clarion_fec.full`` (14:36, layout ``base``, parasitics, slack, clocks and
electrical only):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.6693 ns (at least 0), u_rs/queue_count[0]$_DFF_PN0_/Q to u_output/ob_ready$_DFF_PN0_/D; 5 of 4791 endpoints miss
   fail hold/func/slow_1p08V_125C: -1.4721 ns (at least 0), u_output/next_uncorr$_DFFE_PN0P_/Q to u_output/out_uncorr$_DFF_PN0_/D; 19 of 4673 endpoints miss
   fail hold/shift/slow_1p08V_125C: -2.7381 ns (at least 0), scan_in[0] to u_ring/chain[119]$_DFFE_PN0P_/SCD; 165 of 4773 endpoints miss
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst g_channel[2].u_return/hold3851/X 25 (at most 8)

The setup miss runs through 13 delay cells that the repair at global routing
added to the decoder's queue count, so the repair after the tree was not the
only source. The shift miss showed that the ECO's shift round had read its
constraints with ideal clocks, so it saw none of the 2.7 ns of tree at the
scan inputs.

ECO rounds
----------

Round 1 (``make chip-eco``, 14:50 to 15:27, commit a9d06d2) propagates every
clock, reads the functional constraints as written, turns delay cells on
failing setup paths into plain buffers where the fast corner's hold leaves
room, and repairs the functional mode and then hold in shift mode. Its
sign-off run (``clarion_fec.round1``, 15:27 to 15:50) ended:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.11557 ns (at least 0), u_clock_reset/u_core_sync/stage_second$_DFF_PN0_/Q to u_control/u_gate/u_cell/GATE; 1 of 4791 endpoints miss
   fail hold/func/slow_1p08V_125C: -1.092 ns (at least 0), u_output/clock_run$_DFFE_PN0P_/Q to u_output/u_out_clk_gate/u_cell/GATE; 1 of 4673 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.52289 ns (at least 0), sym_q[2] to u_input/capture_q[2]$_DFF_PN0_/D; 10 of 4773 endpoints miss
   SIGNOFF FAIL clarion_fec (not signed off): 26 passed; failed: slack, electrical; open: routing, clocks, record

LVS, DRC, gate-level simulation (24 of 24), equivalence, the RTL check,
mutants and coverage passed. The electrical failure was only a stale open row.
The hold miss into the output clock gate is the one that round 1 left to
sign-off: its divided clock reads 1.5 ns late at the fast corner in the ECO's
session too, so no repair there can judge it.

Round 2 (``make chip-eco-again``, 15:44 to 16:04, commit a9d06d2) mends what
that run reported with fixed edits: three delay cells before the output clock
gate's enable, two before each of the ten symbol capture registers, and
stronger drivers on the worst setup paths (four cells resized). Its sign-off
run (``clarion_fec.round2``) ended:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.26543 ns (at least 0), scan_in[0] to u_ring/chain[119]$_DFFE_PN0P_/SCD; 1 of 4773 endpoints miss
   fail slew/func/typ_1p20V_25C: 220.91 ps (at most 150), g_channel[1].u_return/ret_data[14]$_DFFE_PN0P_/CLK; 1 of 2312 pins over
   SIGNOFF OPEN clarion_fec (not signed off): 27 passed; open: routing, slack, clocks, record

The register with the slow clock pin hangs on a trunk net whose buffer drives
five leaf buffers over long wires (0.70 ns of slew at the farthest one). The
leaf buffers that the flow was meant to give such registers had never been
inserted: ``flow/lib/trunk_leaves.tcl`` passed the clock pins to ``get_pins``
as a list of names, and names with escaped brackets found nothing
(``RSZ-3015 insertBufferBeforeLoads: no loads specified`` for each group), so
only 4 of about 105 buffers existed.

Round 3 (16:14 to 16:34, commits b29cf66 and 31d60e2) finds each pin by its
own name, gives a leaf buffer to the one register whose clock pin was over
0.2 ns, and puts two delay cells before the ring chain's scan input. Its first
sign-off run passed every timing check and failed the grid check on the new
buffer's two supply pins, because ``global_connect`` passes over a
``dont_touch`` cell. The procedure now joins the supplies before it marks the
cells, and ``flow/clarion_fec/connect_supplies.tcl`` joined them on the routed
database, whose layout it does not change. That run was stopped, and the run ``clarion_fec.record`` (16:42 to 17:04,
commit 31d60e2) was made on the mended database with ``--record``:

.. code-block:: text

   setup/func/slow_1p08V_125C 0.049371 ns (at least 0), scan_in[0] to u_ring/chain[119]$_DFFE_PN0P_/SCD
   hold/func/fast_1p32V_m40C 0.12361 ns (at least 0), g_channel[1].u_return/ret_data[22]$_DFFE_PN0P_/Q to g_channel[1].u_return/ret_data[2]...
   FAIL  record       fail pending/run: nothing fails under the pending row clarion_fec:record:run: remove the row
   SIGNOFF FAIL clarion_fec (not signed off): 29 passed; failed: record; open: routing

Every timing, electrical, clock, LVS, DRC, gate-level (24 of 24), RTL,
equivalence, coverage and mutants check passed. The record check failed only
on its own open row, which the run's ``--record`` made stale and which was then
removed. Routing stays open on the kit's bond pads, which join the I/O pads on
TopMetal2 where the locked limits allow only supplies. The worst functional
setup path is now the scan input into the ring chain, through the two delay
cells that round 3 put there for shift-mode hold. With the stale row removed,
the run ``clarion_fec`` (17:05 to 17:33) on the same database ended:

.. code-block:: text

   SIGNOFF OPEN clarion_fec (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, faults

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Run
     - Setup (ns)
     - Hold func (ns)
     - Hold shift (ns)
     - Power (mW)
     - Verdict
   * - ``clarion_fec.full``, before the ECO
     - -0.669
     - -1.472
     - -2.738
     - not run
     - slack and electrical fail
   * - ``clarion_fec.round1``
     - -0.116
     - -1.092
     - -0.523
     - 46.104
     - FAIL, 26 passed
   * - ``clarion_fec.round2``
     - +0.104
     - passes
     - -0.265
     - 46.12
     - OPEN, 27 passed
   * - ``clarion_fec.record``, round 3
     - +0.049
     - +0.124
     - +0.124
     - 46.136
     - FAIL on its stale record row only, 29 passed, routing open

Setup is at the slow corner, hold the worst over the three corners. The
layout that the final run judges took three ECO rounds. ``make signoff`` now
runs the same three, but with the leaf buffer fix in place from the clock tree
on, so a clean rebuild can differ from this layout.
