Bench run time
==============

The sign-off command runs every entry of the bench's run list once per
configuration, then again for every mutant and for every gate-level start, and
its bench check adds up the wall time of the runs ("the runs took N s in
all"). Its help asks for 40 s at most, together. The bench of release 1.0,
as it stood on main at 4d1ad2b, took 55 s there on the partition's
configuration, so the runs were shortened after release 1.1's run without
dropping a check.

Changes
-------

- Every wait for a span of time or a stream position (``core_cycles``,
  ``core_edge_at``, ``sym_edge_at``) sleeps through the span with one delay
  and polls only the last edges, because resuming the run's process at every
  core edge cost about a tenth of the simulation time (26647f9). The logs are
  unchanged line for line.
- A ring flush shifts its second configuration in while the first readback
  comes out, which takes 35 us off every run that ends with a flush. The
  ``uncorrectable`` and ``carrier`` runs wait for frames on all their channels
  at once. The ``delay`` run ends after the latency check of its last relock.
  The ``decoder_reset`` run makes two resets in each output burst, the second
  into the next channel's frame, and the ``resets`` run makes its decoder
  reset in the burst after channel 0's frame and its ring reset in the burst
  after that (79af7e3).
- ``start_channel`` waits on one event that the scheduler raises, instead of
  on ``start_req[channel]``. Verilator made a trigger of that wait for each of
  the eleven places where the task is inlined and evaluated all of them in
  every scheduling pass (6cd5e48).

Commit ef18240 adds the check of the output pins' reset levels from the first
core edge of a chip reset, which costs no simulated time.

Results
-------

Simulated time is exact. CPU time is the best of three sequential passes of
each run alone, on a machine that was also running a release build (load
average 6 to 13), so single figures move by up to 20% between passes.

.. list-table:: Per run, the bench at 4d1ad2b against the shortened one
   :header-rows: 1

   * - Run
     - Simulated, before (us)
     - Simulated, after (us)
     - CPU, before (s)
     - CPU, after (s)
   * - workload
     - 2,635
     - 2,600
     - 3.94
     - 3.70
   * - idle
     - 691
     - 656
     - 0.67
     - 0.79
   * - rate_half
     - 2,020
     - 1,836
     - 2.96
     - 2.39
   * - noise
     - 2,792
     - 2,757
     - 4.03
     - 3.68
   * - uncorrectable
     - 3,419
     - 2,545
     - 4.41
     - 2.94
   * - resets
     - 5,776
     - 4,902
     - 8.57
     - 6.74
   * - ring
     - 2,409
     - 2,374
     - 4.34
     - 3.60
   * - slip
     - 4,764
     - 4,694
     - 6.98
     - 6.16
   * - carrier
     - 3,784
     - 3,559
     - 7.62
     - 5.12
   * - delay
     - 4,622
     - 4,168
     - 5.94
     - 5.71
   * - decoder_reset
     - 3,893
     - 3,019
     - 7.41
     - 4.70
   * - search (chip only)
     - 2,216
     - 2,180
     - 5.03
     - 4.35
   * - All twelve
     - 39,020
     - 35,290
     - 61.9
     - 49.9

The sign-off command's own figure, from ``signoff run
signoff/fec_channel.toml --only lock,design,bench -j 4`` (eleven runs):

.. csv-table::
   :header: "When (UTC)", "Load average", "Before", "After"

   "04:24", "about 7", "55 s", "43 s (48 s without -j)"
   "06:27", "about 16", "60 s", "58 s"

The bench passes on both levels and on both ECO configurations, and the
mutants check catches what it caught before (run record Mutant survivors).
The 40 s is not met on this machine while a release build shares it: the
best figure is 43 s, and the sequential CPU time of the partition's eleven
runs is 45.5 s. Most of a run's time is Verilator's scheduling of the gated
clocks and the three clock domains, which the bench cannot change, and about
a third is the frame lock that every run must acquire (two frame periods and
the decode delay, about 0.95 ms), so a further cut needs runs merged or
dropped, which would drop checks.
