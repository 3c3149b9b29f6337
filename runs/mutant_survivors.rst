Mutant survivors
================

The mutants check of the sign-off command passed on both levels in CI on
commit 71df06c, with 12 survivors between them (5 in ``fec_channel``'s draw,
7 in ``clarion_fec``'s). Each was studied, and the testbench was strengthened
where a test from the specification could tell the mutant apart. Nothing in
the RTL or in the draw was changed. The runs below are
``signoff run ... --only lock,design,bench,coverage,mutants -j 3`` on the
strengthened bench, and ``--only lock,design,bench,gatesim`` on the netlists
of release run 8, where every gate-level run of both levels passed (24 of 24
and 22 of 22).

.. list-table:: Mutants caught, before and after
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - ``fec_channel``
     - 29 of 30
     - 29 of 30
     - 16 of 20
     - 18 of 20 (3 proved equivalent, 1 set aside, replaced)
   * - ``clarion_fec``
     - 27 of 30
     - 28 of 30 (2 proved equivalent, replaced)
     - 16 of 20
     - 17 of 20

.. list-table:: Survivors
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - ``fec_fano.sv:422`` ``jump_needed`` inverted (partition)
     - Caught by run ``noise``: "channel 0: 11 bytes corrected for 2 bursts of
       16 branches" (at most 6, the design gives 5). Channel 0 now times out
       after 128 moves and gets sparse systematic symbols just across the
       decision level, so overflow spans are 20 to 34 branches long and a
       backward jump writes wrong hard decisions.
   * - ``fec_deinterleave.sv:182`` ``cw_read`` stuck at 1 (partition)
     - Caught by run ``resets``: a codeword cut by a channel reset on a clean
       stream must leave its flagged bytes as 0 from the ninth flagged byte
       on, since a reset channel returns 0 (the design leaves 2 non-zero
       flagged bytes).
   * - ``fec_fano.sv:338`` ``origin_live`` stuck at 1 (chip, channel 0)
     - Caught by run ``search``: "channel 0: 8 overflows counted, the model
       makes 9". The run now sends the stream whose search crosses origin +
       4,096 to channel 0.
   * - ``fec_path_window.sv:343`` ``spill_pending`` inverted (chip, channel 1)
     - Caught by run ``uncorrectable``: "channel 1: 8 corrected bytes counted
       without channel errors". Channel 1 gets heavy noise there from its own
       generator with a fixed seed.
   * - ``fec_path_window.sv:516`` ``pm_enable`` stuck at 1 (partition)
     - Equivalent at the pins: extra path memory reads with the write pin low,
       whose data no granted read uses.
   * - ``fec_fano.sv:254`` ``jumping`` as a condition, stuck at 0 (partition)
     - Equivalent: while ``jumping`` is 1 every other branch of ``cand_metric``
       is false, so it holds as in the design.
   * - ``fec_channel_clock.sv:90`` ``flush_tail`` not reset (chip)
     - Equivalent: the recovery count holds the gate open for three edges after
       reset, longer than the two that clear ``flush_tail``.
   * - ``fec_depuncture.sv:86`` ``slip`` not reset (chip)
     - Equivalent: the first gated edge in reset clears it, and its uses are
       reset or unread until then.
   * - ``fec_output.sv:125`` ``ob_ready`` not reset (chip)
     - Equivalent: it counts only with ``ob_valid``, which stays low for more
       than 126 cycles after reset, and it is recomputed every edge.
   * - ``fec_path_window.sv:329`` ``fill_pending`` set in a flush (chip)
     - Equivalent: the extra read lands in a slot that the walk after the
       restart rewrites. Argued from the RTL, not proved.
   * - ``fec_path_window.sv:150`` ``bottom_gap != 0`` stuck at 1 (chip)
     - Timing only: the window keeps three words below the decoder instead of
       two, so the decoder never waits and the outputs match. Pin traces of
       ``search``, ``noise`` and ``workload`` were identical to the design's.
       Not proved, still a survivor.
   * - ``fec_fano.sv:301`` ``step_back`` as the condition of
       ``threshold_low``, stuck at 0 (partition)
     - Not caught and not shown equivalent. It acts only through a threshold
       spacing change timed between a lowered backward move and the next
       tightening, which the ring cannot time to a core cycle and which the
       model, with one spacing per stream, cannot check. Still a survivor.

The equivalences above come from pin traces (every output byte with its time,
lock, alarm and ``ring_dout``) that matched the design's to the picosecond in
the runs that exercise each mutant, and from reading the RTL. They are not
formal proofs.

Weaknesses of the bench that this work showed: the runs take 61 to 74 s of
CPU together, over the 40 s that the sign-off command's bench budget names,
so gate-level simulation and mutants are slow. The heavy-noise checks of the
``uncorrectable`` and ``workload`` runs depend on their noise seed: with one
of three seeds tried, the design itself overflowed under heavy noise.
Gate-level runs reseed ``$urandom``, which moves channel 0's noise and bursts.
All gate-level runs passed on release run 8's netlists.
