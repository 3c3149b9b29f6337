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

Survivors on the shortened bench
--------------------------------

The bench was shortened after release 1.1's run, and the mutants check was
run again on both levels with ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 3`` on commit 70d006f, which holds the
shortened bench and the ECO's patches, its bench patch regenerated for the
shortened runs. Both levels pass, with these survivors:

::

   fec_channel:  29 of 30 caught, 18 of 20 (3 proved equivalent, 1 set aside)
     survivor 2 (all): fec_path_window.sv:516 'fill_granted || spill_granted' stuck at 1, in u_window.pm_enable
     survivor 106 (control): fec_fano.sv:254 u_fano.jumping stuck at 0 as the condition of 'if (jump_done)', in u_fano.cand_metric
     survivor 110 (control): fec_fano.sv:301 u_fano.step_back stuck at 0 as the condition of 'else if (step_back)', in u_fano.threshold_low
   clarion_fec:  28 of 30 caught (2 proved equivalent), 17 of 20
     survivor 16 (all): fec_channel_clock.sv:90 flush_tail is never reset
     survivor 27 (all): fec_path_window.sv:150 'bottom_gap != 10'd0' stuck at 1, in u_window.bottom_wanted
     survivor 103 (control): fec_path_window.sv:329 fill_pending set in the flush branch
     survivor 106 (control): fec_depuncture.sv:86 slip is never reset
     survivor 109 (control): fec_output.sv:125 ob_ready is never reset

The ECO's configurations, run the same way on the patched copy after ``make
eco-sources``, give the same survivors, except that the command's own proof
settles the partition's 106 there:

::

   fec_channel_eco:  29 of 30 caught, 19 of 20 (4 proved equivalent, 1 set aside); survivors 2 and 110
   clarion_fec_eco:  28 of 30 caught (2 proved equivalent), 17 of 20; survivors 16, 27, 103, 106 and 109

.. list-table:: Mutants caught on the shortened bench
   :header-rows: 1

   * - Configuration
     - All
     - Control
     - Survivors
   * - ``fec_channel``
     - 29 of 30
     - 18 of 20
     - 2, 106, 110
   * - ``clarion_fec``
     - 28 of 30
     - 17 of 20
     - 16, 27, 103, 106, 109
   * - ``fec_channel_eco``
     - 29 of 30
     - 19 of 20
     - 2, 110
   * - ``clarion_fec_eco``
     - 28 of 30
     - 17 of 20
     - 16, 27, 103, 106, 109

The chip's survivors are the five that a clean run of main printed before
this work, so the shortened runs lost no catch there. The ECO's patch changes
only the path window, so the lost-reset proofs below, which are made on
release 1.0's units, hold for the ECO's RTL as well.

Lost resets
~~~~~~~~~~~

The sign-off command simulates a mutant from a start of all ones and proves
equivalence from a start of zeros, and a mutant whose register is never reset
shows only where that register holds something other than its reset value: at
power-up, and when a reset arrives in mid-operation. ``make mutant-proofs``
builds a miter of the unit against its mutant with the clocks and latches in
one global step. Both copies see one reset before the first clock edge and a
free reset pin after it, so a reset can arrive in any cycle. The mutant's
register shows a free input of the miter until its first clock edge, so it
starts from any value, while every other register starts at zero in both
copies. Each proof must end in a verdict. ``PROOF_BREAK=1`` replaces each
mutant with one that does change an output (the register stuck at its reset
value, or ``ob_ready`` stuck at 1) and every proof then fails.

.. list-table:: Lost-reset proofs (``make mutant-proofs``)
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - Verdict
     - With ``PROOF_BREAK=1``
   * - 16, ``flush_tail`` never reset
     - proved, 53 registers left after merging, 0.2 s
     - fails (miter assertion)
   * - 106 (chip), ``slip`` never reset
     - proved, 447 registers left after merging, 6.7 s
     - fails
   * - 109, ``ob_ready`` never reset
     - proved, 706 registers left, 870 s and 1,300 s of pdr in two runs; the
       proof rests on the ``ob_valid`` proof of the decoder (proved, 0.3 s)
     - fails

The ``ob_ready`` proof is the slow one. Its pdr run took 870 s on a machine
that also ran a release build, and 1,300 s with three mutant simulations
beside it, after a first try under that load had stopped undecided at the
earlier limit of 1,200 s. ``PROOF_LIMIT`` is therefore 2,400 s, and ``make
mutant-proofs`` takes about 27 minutes of one core (1,627 s with the path
memory proofs, of which ``ob_ready`` took 1,346 s). Interpolation
(400 s) and ``dprove`` (160 s) gave no verdict, and signal correspondence
merges none of the FIFO's registers between the copies at any induction depth
up to 16. No bench run can catch these three, because the proofs cover every
input sequence, mid-operation resets included.

The partition's survivor 106 (``jumping`` in the logic of ``cand_metric``) is
covered by the proofs of the same commit: ``cand_metric_split`` shows that the
mutant's own block changes nothing by itself, ``jumping_idle`` that the
decoder never searches with a jump pending, and ``jumping`` that the mutant
changes no output under that condition.

Path memory enable
~~~~~~~~~~~~~~~~~~

Survivor 2 of ``fec_channel`` and of ``fec_channel_eco`` turns the path memory
enable into ``1'b1 || span_granted || output_granted`` (line 516 of the path
window), so the macro reads the word at the held address in every cycle
without a granted access. ``make mutant-proofs`` now proves that the mutant
changes no pin of the path window other than the path memory's own, with the
macro modelled inside the miter. The miter has one proof for each level of
``test_mode``, since the interface specification makes it a static pin, and
the same proofs run on the ECO's window, patched from its RTL patch, which
changes only the span queue.

The miter compares, at every step, ``bt_read``, ``bt_read_address``,
``sym_ahead``, ``sym_behind3``, ``ahead_ready``, ``hard_here``, ``bit_back``,
``target_next``, ``jump_done``, ``bit_valid``, ``bit_value`` and
``bit_erased``, and also the path memory address and the writes of both
copies. In the partition the path memory's pins and read data join only the
window and the macro, so equal window pins give the rest of the partition
equal inputs. The proof rests on these assumptions, which the miter file and
the proof script state where they make them:

- The macro port is modelled as the wrapper drives it. A read is an enabled
  edge with the write pin low and outside test mode, and the read register
  holds its word until the next read. A write leaves the read register alone,
  because the wrapper ties the read pin to the inverted write pin.
- The model keeps no array. Each read returns a free word that both copies
  share, so it stands for any contents, power-up state included. This holds
  only while both memories hold the same words, which is why the miter also
  asserts that both copies drive the same address and the same writes.
- ``test_mode`` keeps one level for the whole run (low in ``pm_enable``, high
  in ``pm_enable_test``).
- The window's other inputs are free and shared by both copies, among them
  the backtrack buffer's read word, which is valid because the miter compares
  the read pins of that buffer.
- Every register starts at zero, and a reset is applied before the first
  edge, as in the lost-reset proofs. The miter toggles its own clock, so that
  each cycle takes two steps, and the reset pin is free at every step, so a
  reset can also act between edges. After signal correspondence, ``dprove``
  proves the rest by induction over up to 12 steps.

.. list-table:: Path memory enable proofs (``make mutant-proofs``)
   :header-rows: 1
   :widths: 25 40 35

   * - Proof
     - Verdict
     - With ``PROOF_BREAK=1``
   * - ``pm_enable``
     - proved, 1,069 registers left after merging, 44.3 s
     - fails in frame 7 (the same expression stuck at 0)
   * - ``pm_enable_test``
     - proved, 653 registers left, 14.1 s
     - fails in frame 15 (landed output word inverted)
   * - ``pm_enable_eco``
     - proved, 1,047 registers left, 44.5 s
     - fails in frame 7
   * - ``pm_enable_eco_test``
     - proved, 643 registers left, 10.1 s
     - fails in frame 15

The times cover the merging and ``dprove`` steps in one run of ``make
mutant-proofs``, which passed all eleven proofs in 1,627 s. ``make
mutant-proofs PROOF_BREAK=1`` failed all eleven in 594 s. With ``test_mode``
high the macro is never accessed, so no break of the enable can show there,
and those two breaks invert the word that the output reader lands instead.

A run of the miter with ``test_mode`` as a free input at every step fails.
The mutant reads a word while nothing is granted, ``test_mode`` rises, the
wrapper holds the next granted read off, and the window lands the mutant's
idle word where the design lands its last granted one. The mutant is
therefore equivalent only while ``test_mode`` is static, as the interface
specification requires, and the first study's note that no granted read uses
the extra data holds only under that rule.

Pin-level study of the last three survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This study looked for a difference at the pins or a proof, and found neither.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - What was tried
   * - 27, ``bottom_gap != 0`` stuck at 1 (chip)
     - The window then keeps three backtrack words below the decoder instead
       of two. The extra bottom read uses a port B cycle that no refill wants,
       so it can only delay the span filler by a cycle, and through it a jump
       that waits for the filler. The interface specification gives the
       filler's time only as about 1,100 cycles for a 3,328-branch span and
       fixes no output cycle under a heavy search load, so no bench check of
       it can be written from the specification. A unit proof would need the
       path window with its memories, or a memory model that gives both
       copies the same word for the same address, and was not attempted in
       this round.
   * - 103, ``fill_pending`` set in a flush (chip)
     - After a flush the mutant reads the path memory word at the stale
       ``fill_address``. Four cycles later it lands in the decided-bit slot
       ``fill_address[1:0]``, which the design has just cleared. Slot 0 holds
       depths 0 to 15, which the walk writes before any read. Slots 1 to 3
       hold words FD to FF, below depth 0, and these are not all overwritten
       unread. A backward move from depth 37 takes bit 63 (word FF) into the
       lowest history bit at the origin, where no decision uses it, and the
       next forward move shifts it out. The window also spills words FD to FF
       to the path memory as the decoder enters words 1 to 3, so with the
       mutant one of them holds the landed word instead of zeros, and a fill
       of word FF reads it back. The output reader comes to those words 4,048
       branches after the flush, and the design relies on the decoder having
       spilled its own bits there by then. A proof must therefore carry an invariant between the
       output depth, the decoder depth and what the path memory holds, over
       the whole circular depth range. A miter of the decoder and the window
       with a 256-word array for each copy (commit e13e11d, run as
       ``python3 tests/formal/mutant_proofs.py --limit 300 fill_pending``)
       gave no verdict within 300 s, with 20,103 registers left after
       merging, and its break (``jump_pending`` set in a flush) failed in
       frame 13. It cannot close as built: with ``arrival`` free, the output
       target can pass the decoder without an overflow, and the output reader
       then reads words that the decoder never wrote. The depuncturer, which
       moves ``arrival`` on by one symbol at a time, would have to be part of
       the miter, and the miter was taken out again. Still a survivor.
   * - 110, ``step_back`` as the condition of ``threshold_low`` (partition)
     - The mutant keeps the old low threshold bits on a lowered backward
       move. That shows only if a threshold spacing change is applied between
       such a move and the next forward move, a window of about one cycle.
       The specification lets the spacing change at any node move, so the
       mutant is not equivalent, but a test must place a ring commit on a
       core cycle chosen from the decoder's own moves, which the model does
       not predict to the cycle. Still a survivor.

Unit checks for the last three survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivors 27, 103 and 110 change nothing that the sign-off benches see at the
partition's or the chip's pins in the runs studied. Each of them breaks a rule
that the specification states for a unit inside the partition, and the Fano
unit testbench (``tests/unit/run_fano.sh``, run by ``make unit``) now checks
those rules in every run:

- Threshold realignment. T moves down to floor(T / DELTA) x DELTA when the
  spacing changes (the plan, section Fano search). The decoder keeps D = M - T
  and the low five bits of M and T (the interface specification, section
  Fano decoder), so the testbench takes the low bits of T from M and D and
  compares D and T after every realignment.
- Symbol window reads. Every backtrack word that the window requests outside
  the span filler lies from two below to two above the decoder's word (the
  interface specification, section Path window).
- Fill reads. Every path memory read other than the output reader's fills the
  word below the bit window, which ends at the decoder's word and is filled
  only while fewer than three words lie below it. Such a read therefore lies
  one to three words below the decoder's word, or at it when the decoder has
  just moved back.

Two cases were added. ``encode_half_spacing_after_lowering`` starts at a
spacing exponent of 1 and widens it by one step right after each of four
lowered backward moves, at least 1,000 cycles apart, so that the decoder
realigns in the cycle after the move. ``encode_half_noisy_flush`` disables the
channel after 2,500 transfers of a stream with 3% noise, so that fills have
happened before the flush, and then sends the stream again.

Each mutant was applied by hand to a copy of the RTL, and the whole script was
run on each copy. The copy for 110 drops the assignment of ``threshold_low``
in the lowered backward move, which then holds as the mutant's branch does.
The copy for 27 writes ``1'b1`` for ``bottom_gap != 10'd0`` in
``bottom_wanted``, and the copy for 103 sets ``fill_pending`` in the flush
branch.

.. list-table:: ``run_fano.sh`` on the RTL and on each mutant
   :header-rows: 1
   :widths: 16 30 54

   * - RTL
     - Result
     - Lines that tell it apart
   * - as released
     - 25 passed, 0 failed
     - every check reports 0 misses, and the new case makes 4 realignments
       after lowered backward moves, all 4 with a T before the move that
       gives another result
   * - 110
     - 24 passed, 1 failed (``encode_half_spacing_after_lowering``)
     - "realignment at cycle 840 gives D = 1 and T = 8 mod 32, the
       specification 3 and 4", 4 of 4 realignments wrong, and the output
       stream then has 9 wrong unerased bits and 1 overflow (37,255 moves
       against the design's 7,505 and no overflow)
   * - 27
     - 0 passed, 25 failed
     - "backtrack word 1021 read at cycle 83 with the decoder in word 0" in
       ``fano_clean``, and up to 1,223 such reads in one run
   * - 103
     - 24 passed, 1 failed (``encode_half_noisy_flush``)
     - "path memory word 142 read at cycle 26857 with the decoder in word 0
       and the output in word 0". The output stream is the same as the
       design's.

``run_fano.sh`` took 26.8 s from an empty build folder, against 23.8 s before
the change, both on a machine loaded with other builds. The two new cases take
about 0.2 s each.

These checks reach inside the partition (``u_fano`` and ``u_window``), since
nothing at its pins shows the decoder's moves or the window's memory requests,
and the spacing change of the new case is timed from the decoder's own
decision half a cycle before the move. The sign-off bench may not reach inside
its design, so the sign-off command's draw still reports 27, 103 and 110 as
survivors, and both levels meet their bars with them. For 27 and 103 no change
at the partition's or the chip's pins has been shown or ruled out, and no
proof beyond the study above was tried.

A first form of the spacing case narrowed the spacing again four cycles after
each widening (from 8 to 16 and back). On a stream with 2% noise the design
then took 23,677 moves instead of 7,321, and other seeds came out with wrong
unerased bits. D was seen above 1,000 with a spacing of 8. A finer spacing can
leave D at or above the new spacing, and the decoder then stops tightening
until it next lowers the threshold. The specification lets the spacing change
at any node move and does not state this cost, so the case only widens.

The three rows of ``tb/pending`` for these survivors were removed, because the
unit testbench now fails with each of them. The jumping, lost-reset and path
memory enable survivors are proved and need no row.

Survivors on the derivative's configurations
--------------------------------------------

The sign-off command's mutant check on the two quad configurations, with the
derivative's bench, caught 27 of 30 drawn mutants and 17 of 20 in control logic
for ``clarion_fec_quad``, and 29 of 30 and 19 of 20 for ``fec_channel_quad``,
so both pass their bars. The survivors are listed here with what the bench
run showed. No test or proof was added for them yet.

.. list-table:: Survivors of the quad configurations
   :header-rows: 1

   * - Configuration, draw
     - Mutant
     - Why no bench run shows it
   * - ``clarion_fec_quad`` 18
     - ``flush_tail`` loses its reset
     - the gate stays open during reset recovery, so the register is written
       before it is read
   * - ``clarion_fec_quad`` 21
     - a change to the backtrack buffer's write that acts only in test mode
     - the bench never raises ``test_mode``
   * - ``clarion_fec_quad`` 30
     - an extra bottom read in the path window, as release draw 27
     - no pin changes; the Fano unit testbench's window-read check catches
       release draw 27
   * - ``clarion_fec_quad`` 91
     - the span filler also writes the lanes just below the span start
     - it shows only in the raw bytes of an uncorrectable codeword, which the
       bench does not compare
   * - ``clarion_fec_quad`` 105
     - a path memory read set during a flush, as release draw 103
     - the stale bits leave before lock returns
   * - ``clarion_fec_quad`` 109
     - the output FIFO's ``ob_ready`` loses its reset
     - no byte can arrive before it is computed again
   * - ``fec_channel_quad`` 2 and 110
     - release 1.x's partition draws 2 and 110
     - draw 2 is proved for a static ``test_mode``; draw 110 is caught by the
       Fano unit testbench only

ECO 3 with the kept restart state
---------------------------------

The four configurations of ECO 3 were run on 2026-12-27 on the RTL of
53c6e46 with the bench of 4ee2228 (``make mutants-restart-alarm
MUTANT_CORES=3``, one after another, beside layout runs). Every one passes,
and every survivor but one is a draw already listed above for the release
it comes from (``clarion_fec_quad_eco3`` draw 107 is the fill request set
during a flush, as release draw 103).

::

   fec_channel_eco3:       29 of 30 caught, 19 of 20 (4 proved equivalent, 1 set aside); survivors 2 and 110
   clarion_fec_eco3:       27 of 30 caught (2 proved equivalent), 18 of 20; survivors 16, 27, 31, 104, 107
   fec_channel_quad_eco3:  29 of 30 caught, 19 of 20 (4 proved equivalent, 1 set aside); survivors 2 and 110
   clarion_fec_quad_eco3:  27 of 30 caught (2 proved equivalent), 18 of 20; survivors 18, 21, 30, 91, 107

The new survivor is ``clarion_fec_eco3`` draw 31:

::

   survivor 31 (all): fec_fano.sv:381: bit 1 of 'origin_above + 12'd35' inverted, in the logic of
   g_channel[0].u_channel.u_fano.restart_live (Yosys's $add, pin Y, bit 1 of 12)

The mutant moves the depth at which ``restart_live`` falls by two branches,
up or down with the origin. Up changes nothing, since no move reaches those
depths once the guard covers them. Down clears the kept restart state while
a move back from 35 or 36 branches above the origin can still take a bit
from it, and that bit differs from the path memory's only below the span
start, so only after a span of one or two branches. The decoder must then be
within the guard of the output depth at that moment, which needs an arrival
some 800 branches ahead of it with the search still at the origin, so a
timeout field of several hundred. No bench or unit run reaches that, and a
test would have to place the move back on the cycle at which the guard
reaches the origin. Still a survivor.
