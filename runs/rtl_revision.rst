RTL revision after freeze
=========================

Three changes were made to the frozen RTL. Each one changes the netlist of the
partition or of the chip, so both levels must be rebuilt from this RTL before
the figures of the earlier records apply to it again.

Search origin past 4,096 branches
---------------------------------

The unit case ``model_half_origin_wrap`` of ``tests/unit/run_fano.sh`` (rate
1/2, a burst of 6 branches at 4,133, seed 3) gave 6,245 moves and 1 held
against the reference model's 6,294, and was kept as a listed miss. The
decoder set ``at_origin`` on a back move from a 12-bit compare of the depth
with the origin. The depth is circular over 4,096 branches, so a search that
had run more than 4,096 branches past its origin without an overflow refused
the back move into origin + 4,096, which the specification allows.

``fec_fano`` now holds ``origin_live``. It is set with the origin at the last
walk step, cleared by a reset or a flush, and cleared once the origin lies
within the guard of the next cycle's output target, that is once (origin -
``target_next``) mod 4,096 is at most 256. This is the guard test of the
decoder itself applied to the origin. The output target only rises, so from
then on a move into the origin ends in an overflow, and every later depth
equal to it is 4,096 branches on. A back move is refused only when
``origin_live`` is set and the depth matches. The listed miss is now an
ordinary case of the script.

.. code-block:: text

   run_fano: running model_half_origin_wrap
     fano_tb: .../model_half_origin_wrap: 6293 moves and 1 held (model 6294), 0 overflows, 0 slips
     fano_tb: PASS
   23 passed, 0 failed

Channel reset during the second pass
------------------------------------

A channel reset drops ``rs_ready`` at once, and the channel then returns 0
with every lane erased. In the first pass these bytes count as erasures. In
the second pass the verdict was already taken, so the bytes that followed the
reset left as 0 with the error values applied and ``out_uncorr`` low.

``fec_rs_decoder`` now latches ``channel_lost`` for the codeword from the
first cycle of its read, key equation, Chien search or second pass in which
``ch_ready`` of the served channel is low, and clears it when the next
codeword starts. Each queued byte carries the flag that held when it was
taken, and ``ob_uncorr`` is the verdict or that flag. A reset in the first
pass therefore flags every byte of the codeword, and a reset in the second
pass flags every byte from the first one taken after it. The codeword event
gives ``ev_uncorr`` high and ``ev_corrected`` 0, so ``CH_UNCORR`` counts the
codeword and ``CH_CORR`` does not.

The ``resets`` run of the chip testbench resets channel 0 while its codeword
leaves and checks that every unflagged byte is the corrected byte and that no
byte leaves unflagged after a flagged one:

.. code-block:: text

   [  3145.84 us] channel 0 codeword 25 cut by the channel reset after 24 bytes leaves whole, flagged from the reset on

``tests/unit/run_rs.sh`` resets channel 1 in the second pass of a codeword in
its phase 3. Its checker required one ``out_uncorr`` value for every byte of a
codeword and failed on the new RTL with 109 "tag or flag changed inside a
codeword" and one "event flag differs from the byte flag". The checker now
follows the interface specification: the flag may rise inside a codeword only
at a reset of its channel and never falls, every unflagged byte of the cut
codeword must be the corrected byte, and the event flag is that of the last
byte. With it the script passes on the new RTL (``run_rs: PASS``).

Symbol erased flag
------------------

A review finding held that the depuncturer never sets the symbol erased flag,
so that the erased-symbol logic of the Fano decoder served nothing. The
reference model writes each punctured parity as ``Branch(i, 0, 0, 1)``, with
its parity erased flag set (``depuncture`` in the model's convolutional code),
and ``branch_metrics`` in the model's Fano decoder scores an erased symbol 0.
The RTL depuncturer already wrote the same lane byte, {0, 1, symbol, 000}, for
p[d1] and p[d2], and its parity metric is 0 when that flag is set, so the
moves agreed with the model bit for bit. The finding holds only for the
systematic erased flag (lane bit 7). No systematic symbol is punctured at
either rate, so neither the model nor the RTL ever sets it.

The systematic flag and its logic were taken out. The three systematic
metrics of ``fec_fano`` use ``soft_metric``, which has no erased input, the
parity metrics use ``parity_metric``, and the hard decision is bit 5 of the
lane. Bit 7 is still written 0. The plan now says that the punctured parities
are written as erased parities and that a systematic symbol is never
punctured, and the interface specification gives the lane byte as {0, parity
erased, systematic, parity}. The overflow's erased span is a different flag.
It marks decided bits towards frame sync and is unchanged.

Return station clock
--------------------

``make idle-power`` on the layouts of sign-off run ``clarion_fec`` (commit
31d60e2) gave 0.508 mW in idle to the three return stations, 111 registers
clocked at 103 MHz with nothing to carry. Each station now has its own clock
gate, open while a read returns from its channel (``rs_rd_valid``) and for the
cycle after (``ret_valid``). A station register only changes on those edges
(the valid copies ``rs_rd_valid``, and the data loads only with it), so the
gate changes nothing that the decoder sees. The gate is transparent in test
mode, as every other gate is.

Results
-------

.. list-table:: Runs on the revised RTL
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``bash tests/unit/run_fano.sh``
     - 23 passed, 0 failed, ``model_half_origin_wrap`` among them
   * - ``bash tests/unit/run_backend.sh``
     - ``backend_tb`` and ``channel_clock_tb`` pass
   * - ``bash tests/unit/run_chip.sh``
     - ``ring_control_tb`` and ``output_tb`` pass
   * - ``bash tests/unit/run_rs.sh``
     - ``run_rs: PASS`` with the checker brought to the new rule
   * - the same checker on the RTL of the frozen revision
     - fails: ``codeword 41 byte 4 leaves unflagged as 9a across a channel
       reset, corrected byte 12``
   * - ``signoff run signoff/clarion_fec.toml --only lock,design,bench``
     - lock 2 of 2, design 14 of 14, bench 17 of 17
   * - ``signoff run signoff/fec_channel.toml --only lock,design,bench``
     - lock 2 of 2, design 14 of 14, bench 14 of 14
   * - ``make xcheck``
     - pass, no control output X or Z in 8,240 samples after reset

The physical flow, mutants, gate-level simulation and equivalence were not
run on this RTL.
