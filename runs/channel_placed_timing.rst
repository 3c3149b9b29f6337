Channel placed timing
=====================

The partition missed 9.708 ns at placement by 1.578 ns (flow run 5). Every
read of the window was addressed from the decoder's own depth register through
adders (depth+1, depth+2, depth-3, depth-38), and the results came back into
the Fano loop in the same cycle. The depth register drove about 1,000
multiplexer inputs through eight levels of buf_1, at 0.4 to 0.9 ns a level.

.. code-block:: text

   worst slack max -1.578
   tns max -27.985
   worst slack min -0.558

Runs A to C moved depth copies into the window. Each one moved the problem
rather than removing it. In run A a combinational jump reset gated most
registers of both units (-5.140 ns). Run B took the jump flag from a register,
which costs one resync cycle, and then the late move step ran through a shared
12-bit adder (-1.507 ns). Run C turned the copies into a shift of neighbours,
but they still hung on the late step (-2.048 ns).

Run E decided the RTL. The window registers only the last depth and the last
move, and it derives the read depth from those two registers. The two tap
reads became one read, the decided bit is written a cycle late, and the output
target is taken from the window so that the subtractor is built once. The
remaining misses were all in the Fano node registers behind the move decision,
at -0.610 ns. A setup repair pass after the placement stage's buffering
(``flow/lib/place_repair.tcl``) closes them, because the stock stage builds
only buf_1 fanout trees. Run G is the committed result (34af2fa):

.. code-block:: text

   [INFO RSZ-0094] Found 53 endpoints with setup violations.
   [INFO RSZ-0051] Resized 11 instances: 11 up, 0 up match, 0 down, 0 VT
   worst slack max 0.247
   tns max 0.000
   Design area 581974 um^2 65% utilization.

.. csv-table:: Before and after
   :header: "Figure", "Flow run 5", "Run E (RTL only)", "Run G (RTL and repair)"

   "Worst setup slack (ns)", "-1.578", "-0.610", "+0.247"
   "Setup TNS (ns)", "-27.985", "-8.591", "0.000"
   "Worst hold slack, ideal clocks (ns)", "-0.558", "-0.540", "-0.540"
   "Placed cells", "13,535", "-", "13,613"
   "Worst endpoint", "u_fano/next_ready", "u_fano/frontier_gap[5]", "u_window/span_next_word[0]"

After run G the unit tests passed (``tests/unit/run_fano.sh`` 22 of 22, with
the new ``depth_copy`` assertion live), and so did ``make bench-channel``.
Hold at the SRAM data inputs (-0.22 ns with ideal clocks) was left to the
repair after the clock tree. Runs D and F were made in a scratch folder, and
their figures are not repeated by a committed build. A clock gate per symbol
window slot would save 256 enable multiplexers, but it was not tried, because
it would add gated clocks inside the window.
