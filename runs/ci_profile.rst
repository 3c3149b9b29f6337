CI profile
==========

``make ci`` first runs a serial head (``model``, ``eco-sources``,
``quad-sources``) and then five groups side by side: the six mutant runs
(``signoff run ... --only lock,design,bench,coverage,mutants``, two cores each),
the unit testbenches with the ECO's path window testbench and the four-state
check, the mutant proofs, and release 1.x's and the derivative's flows to
placement, chip synthesis, early checks and floorplan check. The profile below
is of the CI of 75a497c at 09:28 UTC on 2026-12-25, 1,875 s (15 cores, 48 GB,
a fresh clone with an empty HOME). It was started first in the session, on an
idle machine, but other work started beside it within two minutes: a copy of
the sources with its case generation on one core and a Verilator build of a
testbench. From about 09:32 that work was held stopped until CI ended, so CI
had the machine to itself from then on. It was read from the file
times of that run's build folder, the ``report.json`` of each sign-off run and
the tools' own logs, without running CI again. The console log was buffered
to the end, so its times were not used. No check was run for this record.

Profile
-------

Within one mutant run, the bench and coverage checks run beside the mutants
check's preparation (Yosys, the mutated model and its bench), so the mutants
check's seconds are the run's wall time. After the preparation the run works
on two mutants at a time, each a proof followed by the bench's runs until one
fails. CPU-seconds are estimated as two cores over the run's wall time, scaled
until 09:42 by the CPU share that the simulations got then. Verilator's
reports of the 527 simulations in the six folders give 0.82 of a core before
09:42, 0.99 from 09:42 to 09:50 and 1.00 after. In the steps whose logs
report it, the flows took 614 CPU-seconds for release 1.x's chain, 534 of
them in the partition's global placement (136 s), and 151 for the
derivative's.

.. list-table:: CI of 75a497c at 09:28 UTC on 2026-12-25, 1,875 s (times UTC)
   :header-rows: 1
   :widths: 40 9 9 8 34

   * - Step
     - Start
     - End
     - Seconds
     - Beside it
   * - ``.ci/run`` tool checks and ``model`` (self-test 2.4 s)
     - 09:28:00
     - 09:28:04
     - 4
     - nothing
   * - ``eco-sources`` (copy, four patches, erase-ahead cases)
     - 09:28:04
     - 09:28:10
     - 6
     - nothing
   * - ``quad-sources``, copy, setting and patches
     - 09:28:10
     - 09:28:10
     - under 1
     - nothing
   * - ``quad-sources``, ``make_cases --quad`` (``erase_ahead_ch3`` 1 s,
       ``chip_search_ch3`` 137 s)
     - 09:28:10
     - 09:30:28
     - 138
     - other work's source copy and case generation on one core and a
       testbench build from about 09:29, so about 12 of 15 cores idle
   * - ``fec_channel`` mutant run (bench 157 s, coverage 165 s, mutants
       1,009 s, about 1,770 CPU-s)
     - 09:30:29
     - 09:47:18
     - 1,009
     - every other job until 09:42, then the other mutant runs, the proofs
       and the last units
   * - ``fec_channel_eco`` mutant run (178, 182, 1,049 s, about 1,850 CPU-s)
     - 09:30:29
     - 09:47:58
     - 1,049
     - as ``fec_channel``
   * - ``fec_channel_quad`` mutant run (180, 208, 1,143 s, about 2,040 CPU-s)
     - 09:30:29
     - 09:49:31
     - 1,143
     - as ``fec_channel``, with three chip runs at the end
   * - ``clarion_fec_eco`` mutant run (217, 204, 1,421 s, about 2,590 CPU-s)
     - 09:30:29
     - 09:54:10
     - 1,421
     - as ``fec_channel``, with two chip runs from 09:49:31
   * - ``clarion_fec`` mutant run (169, 190, 1,449 s, about 2,650 CPU-s)
     - 09:30:29
     - 09:54:38
     - 1,449
     - as ``clarion_fec_eco``
   * - ``clarion_fec_quad`` mutant run (215, 199, 1,727 s, about 3,210 CPU-s)
     - 09:30:29
     - 09:59:16
     - 1,727
     - every other job until 09:42, alone on 2 of 15 cores from 09:54:38
   * - ``unit``, Fano and back-end testbenches
     - 09:30:28
     - 09:31:03
     - 35
     - the mutant runs, proofs and flows
   * - ``unit``, RS testbench (Verilator 669 s, of it conversion 234 s and
       the C++ build of 574 MB on four jobs 408 s)
     - 09:31:03
     - 09:42:14
     - 671
     - the mutant runs, proofs and flows
   * - ``unit``, chip unit testbench
     - 09:42:14
     - 09:42:37
     - 23
     - the mutant runs and proofs
   * - ``unit-eco-run`` and ``xcheck``
     - 09:42:37
     - 09:43:10
     - 33
     - the mutant runs and proofs
   * - ``mutant-proofs`` (``ob_ready`` 833 s)
     - 09:30:28
     - 09:46:54
     - 986
     - the mutant runs, units and flows
   * - ``channel-place`` with its placed timing (global placement 151 s)
     - 09:30:29
     - 09:38:21
     - 472
     - the mutant runs, units, proofs and the derivative's flow
   * - ``channel-views`` and ``chip-synth``
     - 09:38:21
     - 09:41:37
     - 196
     - the mutant runs, units, proofs and the derivative's flow
   * - ``early`` on both levels, then ``check-floorplan``
     - 09:41:38
     - 09:41:53
     - 15, and a few for the check
     - the mutant runs, units and proofs
   * - ``quad-channel-place`` with its placed timing
     - 09:30:29
     - 09:37:29
     - 420
     - the mutant runs, units, proofs and release 1.x's flow
   * - Quad partition views and ``quad-chip-synth``
     - 09:37:29
     - 09:40:34
     - 185
     - the mutant runs, units, proofs and release 1.x's flow
   * - ``early-quad``, then ``check-floorplan`` of the quad partition
     - 09:40:35
     - 09:41:08
     - 33, and a few for the check
     - the mutant runs, units, proofs and release 1.x's flow

The critical path is the serial head (149 s, of it 137 s for channel 3's
search case on one core) followed by the ``clarion_fec_quad`` mutant run
(1,727 s). The next job to end, ``clarion_fec``, ends 278 s earlier. The
flows end by 09:42, the units at 09:43 and the proofs at 09:47, so none of
them is near the critical path. Until 09:42 about 18 cores' worth of jobs
shared 15 cores. From 09:47 the partition runs end and cores fall idle, and
in the last 278 s only 2 of the 15 are busy. In all, the run used about
18,000 CPU-seconds (est.), 14,100 of them in the mutant runs, against the
28,100 core-seconds that the machine offered in 1,875 s.

Two more configurations
-----------------------

ECO 2's configurations ``fec_channel_quad_eco`` and ``clarion_fec_quad_eco``
are taken to have the work of their ``_quad`` counterparts (about 2,040 and
3,210 CPU-s). ``make ahead-off-sources`` copies the derivative's sources and
generates channel 3's cases again with the patched model, so it is taken to
add about 139 s to the serial head, which becomes about 288 s. With the
present scheme the eight runs take two cores each, 16 in all beside the other
jobs, and the two chip runs of the derivative's size end last at about
2,230 s (est., 37 minutes).

The change
----------

The chip configurations' runs have about 1.5 times the work of the
partitions' (2,590 to 3,210 against 1,770 to 2,040 CPU-s) and end last on
equal cores. ``ci-mutants`` now runs two groups side by side, the chip
configurations at ``MUTANT_CORES=3`` and the partitions at ``MUTANT_CORES=2``,
so the six runs take the machine's 15 cores, and ``ci`` runs its second step
with six jobs. The sign-off command, its options other than ``-j`` and every
check stay as they were. When ECO 2's runs come into CI, the chip's belongs
in the first group and the partition's in the second.

The estimates below come from a model of this run in which each job keeps
its measured work and the cores are shared evenly whenever the jobs ask for
more than 15. The model gives this run's end within 30 s, and 30 s are added
to each figure for that. It assumes that the mutants check divides its work
over the cores that ``-j`` gives it, as it ran two mutants at a time here,
while its preparation gains nothing. None of these figures has been measured.

- Six configurations with the change: about 1,530 s (est., 25.5 minutes),
  against 1,875 s measured. ``clarion_fec_quad`` still ends last, about
  125 s after ``fec_channel_quad``.
- Eight configurations with the change: about 1,960 s (est., 33 minutes),
  against about 2,230 s with the present scheme.

With eight configurations CI is limited by CPU work, not by the order of its
jobs. About 23,100 CPU-seconds (est.), 19,300 of them in the mutant runs,
cannot finish on 15 cores in under about 1,830 s behind a serial head of
288 s. The 20 minutes aimed at would then need about 25 cores or less work
per landing. Moving the two generations of channel 3's cases out of the
serial head, so that only the derivative's and ECO 2's mutant runs wait for
them, would save most of a further 140 s on the critical path. That needs
``quad-sources`` and ``ahead-off-sources`` split into copy and cases, and it
is not part of this change.

If the mutants check does not use the third core, the change leaves CI's time
as it was. With the change, the first 12 minutes share 15 cores among about
21 cores' worth of jobs instead of 18. The mutants check's proofs run under a
limit of CPU seconds (``prlimit --cpu`` in their command files), so the
heavier load should not turn a proof into a survivor. Memory was not measured
(the RS testbench's Verilator run alone took 4.3 GB).

Later runs
----------

- 6084851, 2026-12-25 20:07 UTC: ``.ci/run`` on a fresh clone with an empty
  HOME folder passed in 1,496 s (24.9 minutes). Nothing else ran on the
  machine during it: release run 15 had ended at 20:03 and the next work
  started after CI. Its parts were not timed one by one. Since 04afe34 every
  ORFS run in CI takes one job; whether that changed the flows' share of the
  time was not measured.

