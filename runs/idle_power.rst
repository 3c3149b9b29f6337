Idle power
==========

The specification holds idle standard-cell power to 15% of full load. Idle is
the testbench run ``idle`` (no carrier on any channel, ring clock running, the
symbol clock running with ``sym_valid`` low) and full load is the run
``workload``, both with seed 1. ``make idle-power`` reads their activity into
OpenSTA on the routed netlists of both levels with the sign-off parasitics and
reports the power of each block and of each clock tree.

Before
------

On the final layouts of the sign-off run ``clarion_fec`` (commit 31d60e2),
idle standard-cell power was 7.964 mW against 50.563 mW on the workload run,
15.75%. The power report per instance showed the clock trees above the clock
gates as the largest part, in the partitions more than at chip level:

- The tree builder balanced the 34 registers ahead of each partition's channel
  gate (the activity monitor and the input registers) against the gated tree,
  and put 37 to 39 ``sg13g2_buf_16`` cells on them, 9 of them delay buffers.
  They toggle at 103 MHz whether the channel works or not.
- The return station of each channel at chip level (``u_return``, 0.508 mW
  in idle) had no clock gate.

Changes
-------

- The partition's clock script rebuilds the ungated branch after the tree is
  built, with a spine of 4 ``sg13g2_buf_8`` repeaters and 5 ``sg13g2_buf_8``
  leaves of at most eight registers, without balancing against the gated tree
  (5da5737, nets renamed in 89f6c59).
- The return station has a clock gate of its own, open while a read returns
  and for one cycle after (4a9814f).

The idle and workload runs were not changed.

After
-----

Idle power was not measured after these changes, because no chip layout with
them had reached sign-off when this record was written. The partition's power
on the workload run, which the partition's own sign-off measures, fell from
13.128 mW (``fec_channel.record``, 18c50f8) to 12.018 mW (release run 6,
e5bf66c). The partition's ungated branch now carries 19 small cells ahead of its leaves and spine, and
5 leaf buffers in place of the 37 to 39 ``sg13g2_buf_16`` cells.
``idle_power`` stays listed in ``tb/pending`` with the figure of 31d60e2.

