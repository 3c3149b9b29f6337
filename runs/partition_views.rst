Partition views at the outputs
==============================

Release 1.1's partition views read clock-to-output at the partition's outputs
0.08 to 0.10 ns long at the slow corner, so hold from a partition output was up
to 0.093 ns optimistic against flat timing. The cause is not the wire's
shielding. In the session that writes the view, write_timing_model's table at
1 fF gives 2.477 ns for ``stat_lock`` (fall), where the same session times
2.397 ns with 1 fF on the pin and its parasitics read again. The tables run
long by about the output buffer's delay into the constraints' 20 fF load, and
by how much depends on whether the session had timed before (2.370 ns on a
session that had not, 2.462 ns after one ``report_checks``). The timer also
keeps each net's reduced parasitics after ``set_load``: ``rs_rd_valid`` timed
2.447 ns at both 1 fF and 23.4 fF until the parasitics were read again (2.360
and 2.462 ns).

``flow/lib/output_arcs.tcl`` now sets every clocked output table from the
session's own early arrival and slew at each load of the table, with the
parasitics read again for each load, after ``write_view``. Early and late agree
within 0.3 ps, and the script stops where they differ by more than 10 ps. A
first version moved only the delays, and hold at ``stat_carrier`` then read
0.101 ns optimistic, because write_timing_model gives the pin the 27.6 fF of
wire inside the partition as capacitance, which the chip adds to the load of a
table that now holds it. With that capacitance taken out, every function-mode
pin is within 12 ps. ``flow/lib/routed_views_exact.tcl`` and
``flow/views/liberty_flat_exact.tcl`` write views this way; release 1.x's view
scripts are unchanged.

``make flat-timing FLAT_VIEWS_BOUND=0.020`` fails a function-mode pin that
reads more than 20 ps optimistic through the views. The figures below are
flat slack less the views' slack over all partition pins in function mode, on
release run 11's final layouts, with the pin slews of ``make partition-slews``.

.. list-table:: Flat less views slack at the partition outputs, ns
   :header-rows: 1

   * - Corner
     - Setup, old views
     - Setup, new views
     - Hold, old views
     - Hold, new views
   * - Slow
     - +0.083 to +0.104
     - +0.001 to +0.013
     - -0.093 to -0.073
     - -0.012 to -0.001
   * - Typical
     - +0.052 to +0.068
     - +0.003 to +0.009
     - -0.062 to -0.047
     - -0.009 to -0.002
   * - Fast
     - +0.037 to +0.045
     - +0.003 to +0.007
     - -0.040 to -0.033
     - -0.009 to -0.002

The inputs are unchanged (within 12 ps on the optimistic side). With the bound
set, the check failed on release 1.1's views (21 passed, 3 failed, the output
hold classes at the three corners) and passed on the new ones (24 of 24).
Views written without the slews file read up to 0.277 ns optimistic for input
setup at the slow corner, and the check then fails 5 classes.

In shift mode every pin but ``rst_n`` is within the same figures. The setup of
``rst_n`` is the recovery check of the partition's reset tree, which counts the
partition's clock latency, and the chip's reset bound in shift mode leaves that
latency out. Through the views that bound reads optimistic by up to 0.95 times
the view's ``max_clock_tree_path`` (1.91, 1.20 and 0.83 ns at the slow, typical
and fast corners for release 1.1). It read 1.689, 1.105 and 0.764 ns
optimistic. Only ``make flat-timing`` checks that bound.

Not run: the chip's sign-off with the new views on release 1.1. The output
arcs are measured with a lumped load, so the 12 ps left is the chip wire's
resistance. ``min_clock_tree_path`` and ``max_clock_tree_path`` are
write_timing_model's own values and were not checked.
