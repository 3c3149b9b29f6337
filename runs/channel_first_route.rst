Channel first route and sign-off
================================

The partition was taken from the placement of timing run G (34af2fa) through
the clock tree, global and detailed routing, fill and GDS, and then through
the full sign-off configuration. It was not synthesized again for these runs.

Tree and routing
----------------

The tree uses sg13g2_buf_16 only, with a leaf fanout of at most 8. Register
clock pins arrive at 2.17 to 2.38 ns at the slow corner. The repair after the
tree inserted 163 hold buffers for 131 endpoints, mostly SRAM data and address
inputs. Global routing had no overflow, with 21.5% of Metal2 to Metal5 used.

.. code-block:: text

   [INFO CTS-0011]  Clock net "gated_clk_regs" for registers has 1399 sinks.
   [INFO RSZ-0032] Inserted 163 hold buffers.
   Total           406804         87399           21.48%             0 /  0 /  0

Detailed routing started from 5,525 violations, mostly Metal2 shorts and
spacing at crowded pin access, and ended clean at the seventh iteration. The
antenna repair after routing added 6 diodes, and the reroute ended clean
again. Fill added 15,324 cells without decaps.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5525.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 6 diodes.

First full sign-off run
-----------------------

``fec_channel.full`` passed 21 checks, including DRC, LVS, antennas, the
grid, IR drop (0.057%), power (12.81 mW on the workload run at the typical
corner) and coverage. Eight checks failed:

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed, 343 s
   SIGNOFF FAIL fec_channel (not signed off): 21 passed; failed: mutants, gatesim, equiv, rtl, structure, slack, electrical, record; not applicable: frozen, rebuilt, levels, goals, faults

- structure, equiv and rtl: a tie cell of the RTL stayed on a dangling net
  still named ``scan_out`` after stitching moved the port to the chain end, so
  the written netlist drove ``scan_out`` twice.
- electrical: the backtrack buffer's ``B_DOUT[30]`` and ``B_DOUT[19]`` drove
  82.47 and 65.69 fF against 64 fF, and ``scan_in`` met a flop without a
  buffer, because it was stitched after the port buffers.
- slack: setup -0.0008 ns into ``u_fano/sym_back2[0]``, and hold -0.0398 ns
  at the fast corner into the codeword buffer's ``B_ADDR[2]``.
- gatesim: every run on both netlists stopped at the first clock edge
  (5 ns) on the chip RS decoder's ``read_consume`` assertion. Its disable
  term comes from the decoder's synchronized reset, which still holds its
  random initial value at that edge, so the partition's netlist takes no
  part. The RTL bench passes.
- mutants: 76.7% caught (at least 85), control 65% (at least 70).
- record: no recorded sign-off row for the partition exists yet.

ECO rounds
----------

Both rounds run on the sign-off parasitics. They remove the tie and its net,
buffer ``scan_in`` and repair setup and hold. Round 1 left the two capacitance
violations, because ``repair_design`` does not buffer an SRAM output pin.
Round 2 places a buf_4 40 um from each of those pins and is kept. Its first
try crashed in ``insert_buffer`` (signal 11) without ``-buffer_name``.

.. code-block:: text

   ECO: buffered u_backtrack/u_macro/B_DOUT[30]
   ECO: 10 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.

The second sign-off run, on the round 2 database, passed 27 checks, among
them slack, electrical, structure, equivalence, the RTL check and mutants:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 39 s
   SIGNOFF FAIL fec_channel (not signed off): 27 passed; failed: gatesim, record; not applicable: frozen, rebuilt, levels, goals, faults

.. csv-table:: Before and after
   :header: "Figure", "First sign-off run", "ECO session", "Second sign-off run"

   "Setup slack (ns)", "-0.0008", "+0.096", "+0.078"
   "Hold slack (ns)", "-0.0398", "+0.054", "+0.045"
   "SRAM output loads over 64 fF", "2", "not measured", "0"
   "Failed checks", "8", "-", "2 (gatesim, record)"
   "Power, workload run (mW)", "12.81", "-", "12.78"
   "DRC violations", "0", "0", "0"

Gate-level simulation still stops at the first clock edge, now on the
decoder's ``select_ahead`` assertion, for the reason given above. The record
check waits for a run with ``--record``. A third sign-off run on the same
database had started and was still in progress when this record was written.
