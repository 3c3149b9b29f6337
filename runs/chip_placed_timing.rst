Chip placed timing
==================

The chip missed 9.708 ns at placement by 0.746 ns in functional mode (run 0,
bad244c). The worst path ran from ``u_rs/state[1]`` to ``u_rs/locator[76]``
through only eight logic gates and nineteen buf_1 fanout buffers. Every logic
net on it was a load select of the locator, B polynomial and syndrome
registers, decoded from ``state`` and ``pass_step`` in the same cycle and
chained by synthesis into the priority multiplexer start, rotate, Chien step
and hold. Each level fanned out to 240 flops. The data paths into the same
flops had 5 ns of slack.

.. code-block:: text

   Functional mode (scan_en held low): worst setup slack, total setup slack, worst hold slack
   worst slack max -0.746
   tns max -12.883
   worst slack min 0.125

Run A decided the RTL. The state transition moved into a combinational next
state, and three flops (``starting``, ``rotating``, ``chien_step``) hold the
selects one cycle ahead. The assertion ``select_ahead`` checks in every cycle
that they equal the old decodes, and the cycle count stayed at 1,408 per
codeword. Run B added the setup repair pass to the chip's placement, as in the
partition, which took the shift-mode scan_en paths from -3.0 to -0.6 ns. In
run C the locator and B registers combine the three exclusive selects by
AND-OR instead of the priority chain (b6c940d):

.. code-block:: text

   [INFO RSZ-0094] Found 25 endpoints with setup violations.
   Functional mode (scan_en held low): worst setup slack, total setup slack, worst hold slack
   worst slack max 1.572
   tns max 0.000

.. csv-table:: Before and after (est., on the partition's abstract)
   :header: "Figure", "Run 0", "Run A", "Run B", "Run C"

   "Functional WNS (ns)", "-0.746", "+1.454", "+1.184", "+1.572"
   "Functional TNS (ns)", "-12.883", "0.000", "0.000", "0.000"
   "WNS with scan_en free (ns)", "-2.946", "-3.000", "-0.628", "-0.472"
   "Worst hold, ideal clocks (ns)", "+0.125", "+0.120", "+0.124", "+0.119"
   "Worst functional endpoint", "u_rs/locator[76]", "u_rs/syndrome[31]", "u_rs/locator[94]", "u_control/uncorrectable_count[10]"

The RS unit testbench (``tests/unit/run_rs.sh``) and the chip bench
(``clarion_fec.bench2``, 11 of 11 runs, 25.645 Mbit/s) passed after runs A
and C. All figures are estimates, because the partitions are timed through
views written from a placed partition.

Three items are left open. The scan_en pad reaches the three partitions'
scan_en pins across the die, at -0.47 to -0.63 ns in shift mode. The
test_mode pad drives 27 loads with no buffer (slew 2.46 ns against 1.20). The
constraint's 10 pF board load exceeds the Liberty limit of every output pad of
the kit (2.10 pF), which needs a decision on the constraint or a written
exception. The chip's routing had not finished when this record was written.
