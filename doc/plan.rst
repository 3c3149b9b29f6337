Clarion-FEC specification
=========================

Clarion-FEC is the receive-side forward error correction of three Intelsat IDR
carriers of up to 8.448 Mbit/s each, built in IHP SG13G2 with a 103 MHz core
clock. Each carrier is decoded by a separate channel, which depunctures the
soft decisions from the demodulator, decodes the inner convolutional code with
a Fano sequential decoder, finds the outer frame and deinterleaves it into a
codeword buffer. One RS(126,112) errors-and-erasures decoder serves every
channel in turn and drives the output bus. A register ring on its own clock
carries the configuration in and the counters out.

The channel is hardened once as the partition ``fec_channel`` and placed three
times in the chip ``clarion_fec``. The chip parameter ``NUM_CHANNELS`` can be
set from 2 to 4 and is built at 3, which gives nine SRAMs. Everything that you
see at the pins and registers, and the outcome wherever two requests meet, is
given in the Clarion-FEC interface specification. This document gives the
design, its parameters and its budgets.

Data flow
---------

A transfer on the input bus carries two 3-bit soft symbols, a channel tag, a
valid strobe and a puncture flag on the forwarded symbol clock. The input
capture writes it into an 8-entry asynchronous FIFO, and the core side hands it
to the channel named by its tag.

In the channel, the depuncturer rebuilds branches of two symbols and writes
them, four branches to a word, into the backtrack buffer. The Fano decoder
searches the code tree from registered windows of that buffer and keeps its
decided bits in a local window that spills to and fills from the path memory.
The bits leave the path memory at a fixed decode delay behind arrival, with a
flag on every bit that an overflow erased. Frame sync finds the unique word,
packs bytes and hands every locked frame to the deinterleaver, which writes it
into one half of the codeword buffer and records the erased bytes as spans.

The RS decoder takes a complete frame from each channel in turn, reads it twice
through a read path of exactly five cycles, corrects it and streams the 112
information bytes of each codeword to the output stage. The output stage sends
them on an 8-bit bus with the forwarded clock ``out_clk`` at a quarter of the
core clock.

Rates and budgets
-----------------

An IDR carrier of 8.448 Mbit/s carries 96 kbit/s of IDR overhead beside its
traffic, and the outer code protects the composite 8.544 Mbit/s. Every rate
below starts from that composite rate, with the core clock at 103 MHz (9.708
ns).

.. list-table:: Rates per channel and for the chip
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - Value
     - Derivation
   * - Information rate
     - 8.544 Mbit/s
     - 8.448 Mbit/s of traffic and 96 kbit/s of overhead, delivered as the 112
       information bytes of each codeword
   * - Branch rate
     - 9.612 Mbit/s
     - 8.544 x 126 / 112, one branch per RS-coded bit
   * - Input transfers
     - 9.612 M/s at rate 1/2, 6.408 M/s at rate 3/4
     - one transfer per branch, or two per three branches
   * - Input bus load
     - 28.84 M/s for three channels, 38.45 M/s for four
     - all channels at rate 1/2, against 50 M/s at most on ``sym_clk`` (58% and
       77%)
   * - Node moves per branch
     - 10.716
     - 103 MHz / 9.612 MHz, one move per core cycle
   * - Codeword period
     - 10,802 core cycles (104.9 us)
     - 1,008 branches x 10.716
   * - Interleaver frame period
     - 43,206 core cycles (419.5 us)
     - 4,032 branches, four codewords
   * - RS occupancy per frame
     - 10,400 cycles per channel
     - four codewords of at most 2,600 cycles
   * - Output load
     - 3.204 Mbyte/s for three channels
     - 3 x 8.544 Mbit/s, against 25.75 Mbyte/s (one byte per ``out_clk``),
       12.4%

The aggregate traffic of three carriers is 25.344 Mbit/s, and three channels
deliver 25.632 Mbit/s of information on ``out_data``. The testbench drives the
channels a little above the composite rate, as a modem's clock tolerance
allows, and measures the information rate over whole codewords.

RS decoder margin
~~~~~~~~~~~~~~~~~

A channel's frame becomes pending in one half of its codeword buffer when its
last byte is written. The next frame fills the other half for one frame period,
and the frame after that needs the first half back. Every pending frame must
therefore be finished within one frame period, 43,206 cycles, of becoming
pending. In the worst case every channel completes a frame in the same cycle,
and the last one served waits for all the others.

.. list-table:: RS decoder occupancy per frame period
   :header-rows: 1

   * - Channels
     - Cycles needed
     - Occupancy
     - Spare cycles
   * - 2
     - 20,800
     - 48.1%
     - 22,406
   * - 3
     - 31,200
     - 72.2%
     - 12,006
   * - 4
     - 41,600
     - 96.3%
     - 1,606

The limit of 2,600 cycles per codeword includes the time spent waiting on the
output. Sending 112 bytes at one byte per ``out_clk`` period takes 448 core
cycles, so the output alone uses 17% of the limit. The unit testbench of the
decoder measures 1,408 cycles between codeword events, so four channels would
use 22,528 of the 43,206 cycles of a frame period.

Decoder budgets
~~~~~~~~~~~~~~~

The default decode delay of 2,048 branches is 213 us of channel time. The
decoder may fall behind arrival by the decode delay less the guard of 256
branches, 1,792 branches or 19,200 cycles of stored work, before the guard
forces an overflow. The default timeout of 2,048 moves lets 191 branches arrive
while the search makes no progress. An overflow at the timeout therefore erases
a span of roughly the decoder's backlog plus 191 branches. The RS code corrects
up to 14 erasures per codeword, which with depth-4 interleaving is 56 stream
bytes or about 440 branches, so a single timeout overflow from a small backlog
is corrected. In the reference model a noise burst of 40 branches at rate 1/2
gave one timeout overflow with a span of 325 branches, which was corrected, and
a burst of 100 branches gave a span of 509 branches (16 erasures per codeword),
which was not. A guard overflow at the default delay erases about 1,792
branches, and the frames that it touches leave flagged uncorrectable.

Code parameters
---------------

The text of the Intelsat earth station standards, among them Performance
Characteristics for Intermediate Data Rate Digital Carriers (IESS-308), was not
available while this specification was written. Every code parameter below is
therefore chosen by the project so that the design meets its requirements.
Compatibility with a given modem must be confirmed against that modem's
documentation before you rely on it. Public modem documentation lists
RS(194,178) for 8.448 Mbit/s IDR carriers. The requirements fix RS(126,112),
and this design follows them.

.. list-table:: Code parameters and their origin
   :header-rows: 1
   :widths: 28 36 36

   * - Parameter
     - Value
     - Origin
   * - Inner code
     - systematic, rate 1/2, K = 36, G = 714461625313 (octal)
     - project's choice (rate and K from the requirements)
   * - Puncturing
     - rate 3/4 by a period of 3 branches in 2 transfers
     - project's choice
   * - Soft decision
     - 3-bit offset binary, 7 = most confident 1
     - project's choice
   * - Fano metric
     - one table per code rate
     - derived below from the Fano metric (Fano, A Heuristic Discussion of
       Probabilistic Decoding, and Lin and Costello, Error Control Coding,
       second edition, section 13.1)
   * - Fano search
     - one node move per cycle, threshold spacing 2^n
     - the Fano algorithm of Lin and Costello, Error Control Coding, second
       edition, section 13.2, arranged for one move per cycle
   * - Timeout, guard, resync
     - 2,048 moves, 256 branches, hard-decision restart
     - project's choice
   * - RS field
     - GF(256), p(x) = x^8 + x^4 + x^3 + x^2 + 1, alpha = 0x02
     - same field as the outer code of Framing structure, channel coding and
       modulation for 11/12 GHz satellite services (ETSI EN 300 421), clause
       4.4.2
   * - RS generator
     - g(x) = (x - alpha^0) ... (x - alpha^13)
     - same root convention as that clause, with 14 roots in place of 16
   * - Interleaver
     - depth 4, byte k of a frame is byte k div 4 of codeword k mod 4
     - project's choice (depth from the requirements)
   * - Unique word
     - 0x1ACF, 16 bits, MSB first
     - project's choice
   * - Lock and flywheel
     - lock on 3 hits, lose on 4 misses
     - project's choice

Inner code
~~~~~~~~~~

The code is systematic with rate 1/2 and constraint length 36. The information
bit at depth d is u[d], the systematic symbol is x[d] = u[d], and the parity is

.. code-block:: text

   p[d] = XOR over i = 0..35 of g[i] & u[d-i]

with G = 36'o714461625313, in which bit 35 (the MSB) is g[0], the tap on u[d],
and bit 0 is g[35]. In vector form the parity is the XOR of G & {u[d], u[d-1],
..., u[d-35]} with u[d] at bit 35. The reference model's encoder starts from
zero before depth 0, but the decoder never assumes a known encoder state (see
Start and resynchronization).

Puncturing
~~~~~~~~~~

At rate 1/2 each branch is one transfer with ``sym_i`` = x[d] and ``sym_q`` =
p[d], and ``sym_punct`` is driven 0. At rate 3/4 a period of three branches d0,
d1 and d2 is sent in two transfers. Transfer A has ``sym_punct`` = 1 and
carries x[d0] and p[d0]. Transfer B has ``sym_punct`` = 0 and carries x[d1] on
I and x[d2] on Q. The parities p[d1] and p[d2] are punctured, and the
depuncturer writes them as erased parities. A systematic symbol is never
punctured.

The depuncturer aligns on ``sym_punct``. A transfer with the flag set is always
an A. A transfer without it is a B only if the previous transfer of that
channel was an A, and otherwise it is dropped and counted as a slip. An A
followed by another A drops the first A's period (its branch d0 never enters
the buffer) and counts a slip. A slip therefore removes branches, the bit
stream shifts, and frame sync sees the shift.

Soft decisions and the Fano metric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A soft symbol v is 3-bit offset binary, with 0 the most confident 0 and 7 the
most confident 1, and its hard decision is bit 2. Against a hypothesis bit the
agreement level is c = v when the bit is 1 and c = 7 - v when it is 0. The
symbol metric is METRIC[c] from the table of the channel's code rate, and an
erased (punctured) parity contributes 0. The branch metric is the sum of the
systematic and parity metrics. It is a 9-bit signed number (-176 to +2).

Each table is the Fano metric log2(P(c | agree) / P(c)) - R for BPSK on an
additive white Gaussian noise channel, with R the code rate, scaled by 1 / (1 -
R) so that an agreeing symbol scores +1, and rounded. The quantizer is uniform
with thresholds at 0, +-A/2, +-A and +-3A/2 for a symbol amplitude A, so its
outer levels are open and the noiseless levels are 1 and 6. The rate 1/2 table
is taken at Eb/N0 = 3 dB (Es/N0 = 0 dB) and scaled by 2. The rate 3/4 table is
taken at Eb/N0 = 5 dB (Es/N0 = 3.75 dB) and scaled by 4. Eb is the energy per
information bit of the inner code, so the RS overhead is not counted.

.. list-table:: Fano metric per agreement level
   :header-rows: 1

   * - c
     - Rate 1/2 (bits)
     - ``METRIC_HALF``
     - Rate 3/4 (bits)
     - ``METRIC_THREE_QUARTERS``
   * - 0
     - -9.68
     - -19
     - -22.10
     - -88
   * - 1
     - -6.43
     - -13
     - -15.49
     - -62
   * - 2
     - -3.73
     - -7
     - -9.15
     - -37
   * - 3
     - -1.35
     - -3
     - -3.03
     - -12
   * - 4
     - 0.03
     - 0
     - 0.09
     - 0
   * - 5
     - 0.42
     - 1
     - 0.25
     - 1
   * - 6
     - 0.49
     - 1
     - 0.25
     - 1
   * - 7
     - 0.50
     - 1
     - 0.25
     - 1

A single table taken from rate 1/2 penalizes a wrong symbol too little at rate
3/4, where only one branch in three carries a parity. In the reference model
such a table let the decoder accept wrong paths without falling behind. It left
about 5% of the bits wrong at 5 dB with no overflow, and the decoder did not
recover from a slip. The table is therefore chosen per rate by ``cfg_rate``.
The cutoff rate of this quantized channel is 0.53 at Eb/N0 = 3 dB for rate 1/2,
and rate 3/4 reaches its cutoff near 3.8 dB.

Fano search
~~~~~~~~~~~

The path metric M and the threshold T are 16-bit two's complement numbers,
compared by the sign of their 16-bit difference. The threshold spacing is DELTA
= 2^n, and you set n through the ring (``cfg_thr_log2``, 0 to 5, default 3, so
DELTA = 8). T is kept a multiple of DELTA and is realigned down to floor(T /
DELTA) x DELTA when DELTA changes, which costs one cycle without a move.
Spacing and timeout can change at any time and take effect at the next node
move.

Every active cycle makes exactly one forward or one backward move. At depth d
with metric M:

- The forward candidate is the best branch, or the next best after a return
  from the best child, with Mf = M + bm. The best branch is the one whose
  hypothesis gives the larger branch metric, and a tie goes to the bit 0.
- The backward candidate, when d is not the search origin, has Mb = M minus the
  branch metric into d.
- If Mf >= T the decoder moves forward to the candidate. Otherwise, if
  Mb >= T, it moves back.
- Otherwise it lowers the threshold in the same cycle and looks forward to the
  best branch again, with Mf now that of the best branch. With Tf = min(T -
  DELTA, floor(Mf / DELTA) x DELTA) and Tb = floor(Mb / DELTA) x DELTA, it
  moves forward to the best branch with T = Tf if Tf >= Tb or no back move is
  possible, and back with T = Tb otherwise.
- After a forward move from a node first visited (M < T + DELTA), the threshold
  is tightened to floor(Mf / DELTA) x DELTA.
- After a move back from the best child the next forward candidate at the
  parent is the other child. After a move back from the worse child the
  forward candidate is treated as failed, so the decoder looks back again.

The decoder waits, and the cycle is not active, while its next forward move
needs a branch that has not arrived. The RTL holds that move until the word
lands, so it waits one branch short of the arrival depth with the move pending,
where the reference model has made the move and waits at the arrival depth. The
sequence of moves is the same, and at the end of a stream the RTL has made one
move fewer. The lowering in one cycle gives exactly the moves and the path of
the step-by-step Fano algorithm, which lowers by one DELTA at a time. The
reference model checks this on the streams that it generates. The model
implements the same rules, so the number of moves per branch can be compared
with the RTL.

.. list-table:: Search effort in the reference model, 127,000 branches a row
   :header-rows: 1

   * - Rate
     - Eb/N0
     - Moves per branch
     - Overflows
     - Codewords corrected
   * - 1/2
     - 4 dB
     - 1.61
     - 6
     - 84 of 84
   * - 1/2
     - 6 dB
     - 1.11
     - 3
     - 84 of 84
   * - 3/4
     - 4 dB
     - 4.83
     - 31
     - 32 of 84, 28 flagged
   * - 3/4
     - 5 dB
     - 1.89
     - 0
     - 84 of 84

Every row stays far below the 10.7 moves per branch that the clock allows. At
rate 1/2 every overflow in these runs was a timeout, and the guard never fired.

Overflow, guard and timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arrival depth is the number of branches written to the backtrack buffer,
and the output depth is the arrival depth less the decode delay. An overflow is
declared when the decoder depth less the output depth reaches 256 branches (the
guard) or less, or when the timeout expires. The timeout counter counts the
moves that do not advance the frontier, the deepest depth reached since the
last resynchronization, and restarts from 0 at every move that advances the
frontier. The overflow comes on the cycle after the count reaches
``cfg_timeout`` x 16 (default 128, so 2,048 moves, and 0 means 65,536), and
that cycle is not a move.

Start and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On an overflow the span from the decoder depth to the arrival depth, both taken
at the overflow, is erased. The path memory over that span is filled with the
hard decisions of the systematic symbols, and below the span start it keeps the
decided bits.
The decoder restarts at the arrival depth with its state taken from the 36 hard
decisions before it, with M = 0 and T = 0, and that depth is the new search
origin, so no back move goes behind it. This holds for a span of any length,
and for a span shorter than 36 branches the state reaches below the span start,
where only the state and not the path memory takes hard decisions. The span is kept in flops and its bits
are flagged erased towards frame sync. When the decoder is far behind, it jumps
to the arrival depth less 37, rounded down to a multiple of 16, and a span
filler writes the hard decisions over the rest of the span in the background.
Once the origin's symbol has landed, the first search cycle comes 38 to 75
cycles after the overflow.

The restart state rests on 36 hard decisions. If one of them is wrong, the
restart state is wrong and some decoded bits after the restart can be wrong
without being flagged. In the reference model a wrong restart left about 6
wrong bits on average, 94% of them within 36 bits of the restart at rate 1/2,
and erasing a further 16 to 150 bits after each restart never lowered the
uncorrectable codeword rate at the bench's noise levels (the study in the run
record on the erasure span after resynchronization). The span therefore ends
at the restart.

A channel starts in the same way after a reset or a flush (carrier loss or
disable). Branches 0 to 35 are hard-decided and erased, and the search starts
at depth 36 from the state that they give, so the modem's encoder is never
assumed to be at zero.

Erasure ahead of the span
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 on, the 32 decided bits below the span of each overflow are
also flagged erased towards frame sync. The search has usually been lost for a
while before an overflow is declared, so these are the bits most likely to be
wrong, and RS(126,112) corrects twice as many erased bytes as unflagged wrong
ones. The bits keep their decided values. The path memory is not written, the
span filler still starts at the decoder depth, and the restart is unchanged,
so the search makes exactly the same moves as in release 1.0. Frame sync,
however, counts an erased bit as a mismatch, so a lead that covers a unique
word delays lock or counts a miss where release 1.0 matched.

For an overflow at decoder depth s the flagged range is [f, s), with f = s - 32
unless one of the limits below raises it. The erased span of the overflow is
then [f, e) with e the arrival depth, and it takes one entry of the span queue
as before.

- The lead never goes below the search origin, which is the end of the
  previous span (the arrival depth of the previous overflow, or 36 after a
  start). If s lies less than 32 branches above the origin, f is the origin,
  and the new span adjoins the previous one. An overflow at a decoder depth
  below 68 after a start therefore flags from depth 36, since branches 0 to 35
  are erased already.
- The path window takes the origin as the end of the newest span in its queue.
  When the queue is empty, every span has left, so the origin lies below the
  output depth and more than the guard below s, and f = s - 32.
- No overflow is declared between an overflow and the first search cycle after
  it, so s never lies below the origin.
- The lead never reaches a bit that has already left towards frame sync. At an
  overflow the decoder depth lies at least 255 branches above the output depth
  (the guard, less one move and one output bit), and the span enters the queue
  one cycle later, so f lies at least 222 branches above it. This holds for
  every decode delay that the ring accepts, down to the smallest (1,024),
  because the guard does not depend on the delay.
- The flags travel with the bits. A lead that begins in an earlier frame than
  its span flags bits at the end of that frame, which has not been handed to
  the RS decoder yet because those bits have not left. The deinterleaver
  records them in the half that the earlier frame is written to, which adds a
  span there, or extends its fourth span to the end of the frame when four are
  open already. The rest of the span goes into the next half, as for a span
  that crosses a frame boundary in release 1.0.
- Within one frame and within the span queue, extending a span downwards can
  join it to the span before it but never splits one, so the lead adds no
  entry to the queue. The rule of the fifth span (it extends the newest entry)
  applies to the lengthened span unchanged.
- A reset or a flush empties the queue to [0, 36). A reset or a flush in the
  cycle of the overflow or in the cycle after it, when the span would enter the
  queue, drops the span, as in release 1.0. The first overflow after it comes
  at least 37 cycles later, after the walk to depth 36, and takes the origin
  from that entry.

The rule was decided in the reference model on the streams of the study in the
run record on the erasure span after resynchronization, and that study was
repeated at all eight noise levels for release 1.0 against 1.1 (the run record
on erasing ahead of the span). The change is made as an ECO on the released
layouts, and it adds no register.

Buffers and decode delay
~~~~~~~~~~~~~~~~~~~~~~~~

The backtrack buffer and the path memory are circular over 4,096 branches. A
backtrack word holds four branches, with address depth[11:2] and lane
depth[1:0]. A lane byte is {0, parity erased, systematic[2:0], parity[2:0]}.
A path memory word holds 16 decided bits, with address depth[11:4] and bit
depth[3:0]. The depuncturer writes whole words, so the
decoder sees the arrival depth advance in steps of four.

You set the decode delay ``cfg_delay`` in branches. It defaults to 2,048 and is
legal from 1,024 to 3,584. A value outside is clamped into that range when the
channel leaves reset. The upper limit keeps 512 branches (128 words) between
the write position and the oldest branch that is still in use. Code rate and
decode delay take effect only when the channel leaves reset, because a step in
the decode delay would repeat or drop output bits.

Frame structure and frame sync
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An interleaver frame is four codewords, 504 bytes and 4,032 branches. Stream
byte k of a frame is byte k div 4 of codeword k mod 4, sent MSB first. The
unique word 0x1ACF is the first two stream bytes, that is information byte 0 of
codewords 0 (0x1A) and 1 (0xCF). It is RS-protected and leaves on ``out_data``
like every other information byte, so it takes 16 of the 3,584 information bits
of a frame (38 kbit/s of the overhead). Its aperiodic autocorrelation sidelobes
are at most 3 in 16.

Frame sync looks for an exact 16-bit match of the decoded bits, and an erased
bit counts as a mismatch. The first match starts a candidate, and lock is
declared on the third consecutive match at 4,032-bit spacing (``LOCK_HITS`` =
3). A miss at the expected place before lock returns the search to the start.
While locked, a miss counts and a hit clears the count, and four consecutive
misses (``FLYWHEEL_MISSES`` = 4) drop lock. Frames are handed on only while
locked, starting with the frame whose unique word completed lock. When lock is
lost, the frame just started is dropped. Lock takes two frame periods after the
first match (839 us), and a loss is detected after four frames (1.68 ms).

Reed-Solomon code
~~~~~~~~~~~~~~~~~

The outer code is RS(126,112) over GF(256) with p(x) = x^8 + x^4 + x^3 + x^2 +
1 (0x11D) and alpha = 0x02. The generator is the product of (x - alpha^i) for i
= 0 to 13. A codeword c[0..125] is sent in that order, with c[0] the
coefficient of x^125. Bytes c[0..111] are information and c[112..125] parity.
The decoder corrects when 2 x errors + erasures <= 14, and more than 14
erasures make a codeword uncorrectable. An uncorrectable codeword leaves its
112 information bytes as received, with ``out_uncorr`` set on every byte.

A frame keeps at most four spans of erased stream bytes [first, last], 9 bits
each, in flops for each buffer half, and a fifth span extends the last one to
cover it. A stream byte is erased if any of its eight bits is erased, and
position j of codeword c is erased when stream byte 4j + c lies in a span.

Units
-----

.. list-table:: Units
   :header-rows: 1
   :widths: 20 9 14 57

   * - Module
     - Level
     - Clock
     - Job
   * - ``fec_io_ring``
     - chip
     - none
     - IHP I/O cells, supply pads, pad fillers and corners
   * - ``fec_input``
     - chip
     - symbol, core
     - capture of the tagged bus, 8-entry asynchronous FIFO, tag demultiplexer,
       one register station per channel
   * - ``fec_depuncture``
     - channel
     - core
     - rate 1/2 or 3/4 pattern, alignment on ``sym_punct``, slip count, branch
       words into the backtrack buffer
   * - ``fec_fano``
     - channel
     - core
     - the Fano search at one node move per cycle, overflow, erasure and
       resynchronization
   * - ``fec_path_window``
     - channel
     - core
     - window of decided bits, spill to and fill from the path memory, bit
       output at the decode delay
   * - ``fec_frame_sync``
     - channel
     - core
     - unique-word search, lock and flywheel, byte packing
   * - ``fec_deinterleave``
     - channel
     - core
     - codeword buffer writes, erasure spans, frame handshake, read port
   * - ``fec_channel_clock``
     - channel
     - core
     - clock gate at the partition's clock root, activity monitor, carrier
       loss and disable shutdown
   * - ``fec_rs_decoder``
     - chip
     - core
     - scheduler, read sequencer, syndromes, erasure locator, key equation,
       Chien search, Forney and correction
   * - ``fec_rs_return``
     - chip
     - core
     - return station outside each partition's east edge
   * - ``fec_output``
     - chip
     - core, out_phase
     - output FIFO, ``out_clk`` divider and gate, output, lock and alarm port
       registers
   * - ``fec_ring``
     - chip
     - ring
     - shift chain, holding registers, status capture
   * - ``fec_control``
     - chip
     - core
     - shadow configuration, error counters, snapshot, soft resets
   * - ``fec_clock_reset``
     - chip
     - all
     - reset synchronizers, test clock multiplexers

SRAMs, clock gates, clock multiplexers and synchronizers sit only behind the
wrappers ``fec_sram_bt``, ``fec_sram_path``, ``fec_sram_cw``,
``fec_clock_gate``, ``fec_clock_mux``, ``fec_sync``, ``fec_pulse_sync`` and
``fec_reset_sync``.

The Fano loop closes in one cycle. The metric update, the threshold test and
the move decision, with the next depth, state and metric, are computed in the
same cycle. Both branch hypotheses and the backward look are computed in
parallel from registered window contents, and a small final select picks the
move, so no SRAM output feeds the loop directly. The decoder works from four
symbol taps (depth - 2 to depth + 1). The symbol window behind them holds eight
backtrack words (32 branches) and keeps the words from two below to two above
the decoder's word resident, so a move in either direction never waits, a
reversal during a refill included. The bit window holds four path memory words
(64 decided bits) and spills to and fills from the path memory. The interface
specification gives the window rules and the arbitration of each memory port.

Memories
--------

.. list-table:: SRAMs per channel
   :header-rows: 1
   :widths: 16 30 16 22 16

   * - Use
     - Macro
     - Size (um)
     - Ports
     - Clock to data, slow corner
   * - Backtrack buffer
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37
     - A writes (depuncturer), B reads (decoder)
     - 7.41 ns
   * - Path memory
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.80 x 118.78
     - one port for spill, fill, resync writes and the output reader
     - 4.99 ns
   * - Codeword buffer
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - A writes (deinterleaver), B reads (RS decoder)
     - 5.25 ns

The codeword buffer holds two frames. Word j of a half holds byte j of its four
codewords, written one byte lane at a time through the bit mask. Every read
lands in a register at the macro's pins with no logic between. The macros have
no collision handling, so the interface specification states what each unit
does where a read and a write can meet on one address. ``A_DLY`` and ``B_DLY``
are tied high, the BIST pins are held inactive, and the memory enable is held
low in test mode.

The slowest memory path is the backtrack read. With 7.41 ns to data, 5% OCV
(0.37 ns), 0.3 ns of uncertainty and about 0.1 ns of setup, the register at the
pins keeps about 1.5 ns of the 9.708 ns period for the wire. The codeword
buffer keeps about 3.8 ns, and the path memory about 4.1 ns.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - SDC clock
     - Source
     - Period in ``func``
     - In ``shift``
   * - ``core``
     - pad ``core_clk``
     - 9.708 ns
     - 40 ns
   * - ``symbol``
     - pad ``sym_clk``, asynchronous
     - 20 ns
     - replaced by ``core`` through a test clock multiplexer
   * - ``ring``
     - pad ``ring_clk``, asynchronous
     - 100 ns
     - replaced by ``core``
   * - ``out_div``
     - clock buffer after the first divider register, core/4
     - 38.832 ns
     - replaced by ``core``
   * - ``out_phase``
     - second divider register, one core period after ``out_div``
     - 38.832 ns
     - replaced by ``core``
   * - ``output``
     - port ``out_clk``, generated from ``out_div``
     - 38.832 ns
     - not defined

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are held at 1 by case analysis and every register is clocked by
``core`` at 25 MHz. Setup uncertainty is 0.3 ns and hold uncertainty 50 ps on
every clock, with 5% OCV derates, at the slow corner (1.08 V, 125 C) for setup
and at the fast corner for hold.

Output timing
~~~~~~~~~~~~~

The output, lock and alarm registers are clocked by ``out_phase``, so their
data leaves one core period after the ``out_clk`` edge and the board captures
it on the next rising edge. Against the output budget of 17 ns maximum and -3
ns minimum, that leaves 3 x 9.708 - 17 = 12.1 ns for setup and 9.708 - 3 = 6.7
ns for hold, less the difference in tree and pad delay between data and clock.
``out_clk`` and the data use the same pad cell (``sg13g2_IOPadOut16mA``, about
4.3 ns into 10 pF) into the same load, so the pad delays largely cancel.
``lock[3:0]`` and ``alarm`` leave on the north edge and are timed against
``out_clk`` on the east edge, so the ``out_phase`` tree to the north pads is
kept within the setup margin.

The paths from ``core`` registers to the ``out_phase`` registers and to the
``out_clk`` gate are ordinary timed paths, because both clocks are generated
from ``core`` and every output control register changes one core period before
the edge that reads it. They need no exception.

Input timing
~~~~~~~~~~~~

Input data is valid from 1 ns to 9 ns after the rising edge of ``sym_clk`` at
the pins and is captured on the next rising edge, which leaves 11 ns for setup.
Hold binds, because the data may change 1 ns after the edge. The capture
registers therefore sit beside the west pads on a symbol tree of a few buffers,
with ``sym_clk`` in the middle of the west bus pads.

Ring timing
~~~~~~~~~~~

The ring pins have 45 ns of input and output delay against the 100 ns ring
clock. ``ring_din`` and ``ring_load`` are sampled on the rising edge, which
leaves 55 ns for setup, and ``ring_dout`` leaves from a register on the rising
edge with 55 ns for the host.

Resets
------

``rst_n`` is the chip reset. It is asserted asynchronously and released in each
domain by the reset synchronizer of that domain, so each domain leaves reset on
its own clock. A ring update can also assert soft resets of the input path, of
each channel, and of the RS decoder with the output stage. Each soft reset is
held for at least four cycles of its domain and released through its
synchronizer. Holding ``ring_load`` high for 16 ring clocks resets the ring
domain alone.

The chip reset drives the asynchronous pin of every synchronizer, and a soft
reset clears the synchronizer's stages at a clock edge, so a soft reset in
progress never hides the edge of a chip reset. The input's symbol side keeps
its soft request on the asynchronous pin, because the request comes from the
core domain. Every clock gate in front of flops with a reset is held open
while its domain is in reset, so every flop is cleared on a clock edge, also
when ``rst_n`` was low from power-up. The output port registers are the
exception: their clock comes from the output divider, which is held with the
core domain, so during a reset only their asynchronous clear holds them.
Gate-level simulation from random start
values found both faults of the first scheme, in which the soft request gated
the asynchronous pin and the gates stayed shut during reset.

Only ``rst_n`` clears the toggles and synchronizer stages of a crossing and the
ring's holding registers. A soft reset or the ring reset never does, so no
reset of one domain creates or loses an event at a crossing, and the core keeps
its shadow configuration through a ring reset. No port accepts a transfer while
the logic behind it is in reset. The interface specification gives for each
reset what is cleared, what is kept, what the other domains see and when the
first transfer after release is accepted.

Crossings
---------

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - symbol
     - core
     - FIFO write pointer (Gray), FIFO words
     - synchronizer, words qualified by the pointer
   * - core
     - symbol
     - FIFO read pointer (Gray), read side ready
     - synchronizer
   * - ring
     - core
     - update event, holding registers
     - toggle pulse synchronizer, data qualified by the event
   * - core
     - ring
     - acknowledge with snapshot ready, lock and alarm events per channel
     - toggle pulse synchronizer, snapshot qualified by the acknowledge
   * - core
     - symbol
     - input soft reset request
     - asserted asynchronously, released by the symbol reset synchronizer
   * - ``rst_n``
     - every domain
     - reset
     - reset synchronizer

Every single-bit event uses the toggle pulse synchronizer of the reference
document on pulse synchronization. Its section 5.1, on the bandwidth limit,
requires that two events of one synchronizer be more than twice the destination
period plus the source period apart.

.. list-table:: Minimum event spacing
   :header-rows: 1

   * - Direction
     - Rule
     - Minimum
     - Spacing the design keeps
   * - ring to core
     - 2 x 9.708 + 100 ns
     - 120 ns
     - at least four ring clocks (400 ns) between accepted updates, because an
       update waits for the acknowledge of the last one
   * - core to ring
     - 2 x 100 + 9.708 ns
     - 210 ns
     - 64 core cycles (621 ns) per event and per synchronizer

The 64-cycle rule gives three times the minimum, more than the 50% margin that
the same section advises. An event that comes sooner is held and sent when the
spacing allows, and further events of that kind merge into the one held. At
most one event per 64 cycles per kind and per channel reaches the ring.

The input FIFO needs no flow control towards the demodulator. Its core side can
take one word per core cycle, more than twice the fastest ``sym_clk``, and its
eight entries cover the round trip of the Gray pointers (about six symbol
periods).

Floorplan
---------

Die and core
~~~~~~~~~~~~

The die is square, with the pad ring, bond pads, seal ring and fill. Core
utilization is 52%. A project script counts it as the standard cells of every
level plus the nine SRAMs over the chip's core, so the core area is the placed
area of all levels divided by 0.52.

.. list-table:: Core and die
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First estimate
     - Placement of the current RTL
   * - Cells per channel
     - 174,000 um2
     - 191,149 um2
   * - SRAM per channel
     - 388,564 um2
     - 388,561 um2
   * - Chip-level cells (with growth)
     - 249,000 um2
     - about 271,000 um2
   * - All levels
     - 1.94 mm2
     - 2.01 mm2
   * - Core at 52%
     - 1.93 mm square
     - 1,967.04 x 1,969.38 um (51.9%), rounded to sites across and rows up
   * - Die side
     - 2.6 mm
     - 2,695.14 um, core 362.88 um from the die edge

The I/O cells are 180 um deep, and the bond pads, the seal ring and the core
ring take the rest of the 362.88 um between the core and the die edge. Each
edge has about 2,335 um between the corner cells for its 16 pads of 80 um,
and the flow places them at a pitch of 125 um, with the bond pads from 405 um
to 2,280 um along the edge. The outline was fixed at RTL freeze from the measured
area (see RTL freeze below).

Pads
~~~~

The package is a 64-pin QFN with 16 leads on each side, so every edge has 16
pads, 44 for signals and 20 for supplies in all.

.. list-table:: Pads by edge
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Signal pads
     - Supply pads
   * - West
     - ``sym_clk``, ``sym_i[2:0]``, ``sym_q[2:0]``, ``sym_tag[1:0]``,
       ``sym_valid``, ``sym_punct`` (11)
     - core VDD, VSS, VDD and one I/O pair (5)
   * - East
     - ``out_clk``, ``out_data[7:0]``, ``out_tag[1:0]``, ``out_strobe``,
       ``out_frame``, ``out_uncorr`` (14)
     - one I/O pair (2)
   * - North
     - ``core_clk``, ``rst_n``, ``ring_clk``, ``ring_din``, ``ring_load``,
       ``ring_dout``, ``lock[3:0]``, ``alarm`` (11)
     - core VDD, VSS, VSS and one I/O pair (5)
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]`` (8)
     - three core pairs and one I/O pair (8)

The order along each edge follows the data. ``sym_clk`` sits in the middle of
the west bus pads, ``out_clk`` in the middle of the east bus pads, and
``core_clk`` at the north-east, above the clock root. West and east pads are
numbered from south to north, north and south pads from west to east.

.. list-table:: Pad order
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Pads 0 to 15
   * - West
     - iovss, sym_i0, sym_i1, sym_i2, vdd, sym_q0, sym_q1, sym_clk, vss,
       sym_q2, sym_valid, vdd, sym_punct, sym_tag0, sym_tag1, iovdd
   * - East
     - out_data0 to out_data5, iovss, out_clk, iovdd, out_data6, out_data7,
       out_tag0, out_tag1, out_strobe, out_frame, out_uncorr
   * - North
     - iovss, lock0 to lock3, alarm, vdd, rst_n, vss, ring_clk, ring_din,
       ring_load, ring_dout, vss, core_clk, iovdd
   * - South
     - vss, scan_in0, vdd, scan_in1, vss, scan_in2, vdd, test_mode, scan_en,
       vss, scan_out0, vdd, scan_out1, iovss, scan_out2, iovdd

Inputs use ``sg13g2_IOPadIn`` and every output ``sg13g2_IOPadOut16mA``. Into 10
pF the 16 mA cell gives about 4.3 ns of delay and 3.7 ns of transition at the
slow corner, ample for the 19.4 ns half period of ``out_clk``, with half the
switching current of the 30 mA cell. The bonding table gives the lead of every
pad.

Partitions and strips
~~~~~~~~~~~~~~~~~~~~~

The three partitions ``u_channel[0..2]`` are stacked north to south on the west
side of the core, about 30 um apart. A west strip holds the symbol capture at
the west pads, the FIFO, the tag demultiplexer and one station per channel at
each partition's west edge. An east strip holds the RS decoder at mid-height,
one return station at each partition's east edge, the output stage at the east
pads, and the ring and control under the north-east ring pads, with the
``core`` root.

The partition's outline is sized from its contents, so that its logic
regions stay routable (about 65% local density at most) with every halo inside
the outline. Each macro keeps a 40 um halo on every side, so the two macros of
the top row need 40 + 685.49 + 40 + 702.83 + 40 = 1,508.3 um of width with
their halos sharing the gap between them. The macros and their halos block
580,440 um2. The height is

.. code-block:: text

   H = (cell area x 1.15 / 0.65 + blocked area) / W

where 1.15 allows for the clock tree and repair. Before synthesis, 174,000 um2
of cells gave 1.51 x 0.59 mm. The synthesis of the current RTL gives 181,155
um2 of cells with their scan flops, so 320,505 um2 of logic region at 0.65, and
an outline of 1,509.12 x 597.24 um. The synthesis of the RTL of 34af2fa gives
184,670 um2 and an outline of 1,509.12 x 604.80 um. The routed partition holds
14,165 placed cells, 66.6% of its core (sign-off run ``fec_channel.final``).

The partitions are stacked at a pitch of 627.48 um, a whole number of rows, so
the gaps are 30.24 um and the stack is 1,852.20 um high. With the outline of
604.80 um the stack is 1,874.40 um high, in a core of 1,970.40 x 1,973.16 um
and a die of 2,698.92 um (chip floorplan of the RTL of 2f5d857). The west strip
is 100.32 um wide, so the west strip and a partition take 1,609.44 um, and the
east strip takes the remaining 357.60 um of the core's width. If three measured
partitions do not fit the core's height, the partition is reshaped rather than
the core.

.. list-table:: Regions at the first placement
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - ``u_channel[0..2]``
     - 1,509.12 x 597.24 um each (604.80 um high from 34af2fa)
     - one channel and its three SRAMs
   * - West strip
     - 100.32 um x core height
     - symbol capture, FIFO, tag demultiplexer, input stations
   * - East strip
     - 357.60 um x core height
     - RS decoder, return stations, output stage, ring, control, clock root

Inside the partition
~~~~~~~~~~~~~~~~~~~~

Every signal pin of the three macros lies on its south edge. The data bits of
both ports are interleaved along the whole edge, and the address and control
pins are grouped at its middle. The supply pins are Metal4 verticals, and the
macros obstruct only Metal1 to Metal4, so Metal5 straps can cross them. The
macros are placed at R0 or MX only, with their pin edges facing the logic:

- The backtrack buffer is at the north-west corner and the codeword buffer at
  the north-east corner, both at R0 and 40 um inside the outline.
- The depuncturer sits under the backtrack buffer's write-port controls and
  the decoder under its read-port controls. The decoder reaches east under the
  codeword buffer where the band under the backtrack buffer (about 130 um
  high) is too dense.
- The path memory sits at the south edge under the codeword buffer, at MX so
  that its pins face north to the decoder and frame sync.
- The deinterleaver and the read port sit under the codeword buffer's pins,
  next to the east edge.

Partition pins
~~~~~~~~~~~~~~

Every partition pin is registered inside. ``clk`` and ``rst_n`` are at the
middle of the east edge, the ``in_*`` input stream on the west edge, and the
``cfg_*``, ``stat_*`` and ``rs_*`` pins on the east edge. The scan pins are
declared in the RTL and are placed at the south end of the east edge. Pins on
the west and east edges use Metal3.

Layers
~~~~~~

Signals use Metal1 to Metal5 in the partition and Metal1 to TopMetal1 in the
chip, and TopMetal2 carries only power. The requirements have the input
distribution, the RS address and read-data buses and the output collection
cross the SRAM strips on Metal5 and TopMetal1. In this floorplan every SRAM
lies inside a partition, and the partition's abstract blocks Metal1 to
TopMetal1 over its whole outline, so no bus crosses a partition or an SRAM. The
input distribution stays in the west strip and the other buses in the east
strip, where they run north to south mostly on Metal4 (the bus plan gives the
lengths per layer).

Power grid
~~~~~~~~~~

The partition's grid has Metal1 rails (0.44 um) along the rows, Metal5 straps
of 2 um at a pitch of 20 um over every SRAM to reach its Metal4 supply pins,
and TopMetal1 stripes of 4 um at a pitch of 75.6 um, which are its supply pins.
The Metal5 pitch puts two VDD straps over the macro's VDD pins, which end 47 um
above its south edge. The chip has a core ring of 5 um on TopMetal1 and
TopMetal2 fed from the supply pads, TopMetal1 stripes of 4 um at 75.6 um in the
strips, and TopMetal2 straps of 5 um at 60.48 um across the whole core, which
join the partitions' TopMetal1 pins by vias.

The static IR-drop limit of 3% per rail is shared as 2% (24 mV at 1.2 V) for
the chip and 1% (12 mV) for the partition, because their drops add. A first
check with the estimated full-load power (about 40 mA for the core) shows the
margin:

.. list-table:: Static IR-drop estimate
   :header-rows: 1
   :widths: 34 46 20

   * - Segment
     - Case
     - Drop
   * - Metal1 rail between stripes
     - 0.31 ohm/um, 75.6 um, 0.1 uA/um at the Fano decoder's density
     - 0.02 mV
   * - Partition TopMetal1 stripe
     - 60.5 um between chip straps, 0.12 mA collected
     - 0.01 mV
   * - Chip TopMetal2 strap
     - 1.94 mm fed from both ends, 1.25 mA along it
     - 0.9 mV

The grid is therefore set by current density at the macro pins and the via
stacks rather than by drop. A project script holds every segment to the DC
limits of the technology LEF.

Timing across the levels
------------------------

Margins
~~~~~~~

Each level closes in the flow with 0.05 ns of setup and 0.05 ns of hold slack
to spare at both corners (``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN`` in
its flow settings). Sign-off then confirms both on a separate extraction at
the slow, typical and fast corners. The chip's ECO rounds repair hold with
0.15 ns, because the partition's timing views overstate hold at its inputs by
up to 0.13 ns against flat timing. The release record gives, for each level,
how far the flow's last slack and sign-off's differ.

RS read path
~~~~~~~~~~~~

The read from the decoder's address register to data at its input takes exactly
five cycles for every channel, with one register at each step. The limit leaves
no spare cycle, so the two long wires must each close in one cycle at the
farthest channel.

.. list-table:: RS read steps
   :header-rows: 1
   :widths: 8 42 50

   * - Edge
     - Register
     - Path into it
   * - 0
     - decoder's address register (``rs_addr``, ``rs_rd_en``)
     - none
   * - 1
     - partition's address input register at its east edge
     - long wire from mid-height to the farthest partition, about 1 mm
   * - 2
     - codeword buffer's own address latch
     - about 0.4 to 0.6 mm inside the partition to the macro's address pins
   * - 3
     - read-data register at the macro's pins, driving ``rs_rd_data``
     - 5.25 ns clock to data
   * - 4
     - return station just outside the partition's east edge
     - short wire across the edge
   * - 5
     - decoder's input register behind the channel select
     - long wire back to mid-height, about 1 mm, and the select

The bus plan times every step of every channel from the routed design, with the
insertion delay that the channel gates add. The return station keeps the skew
between a gated channel tree and the decoder's tree off the long return wire.

Clock tree and idle power
-------------------------

The ``core`` root sits in the north-east of the east strip. Its trunk runs down
the east strip to each partition's clock pin, the RS decoder's gate and the
output divider, and a branch along the north edge of the core feeds the west
strip. The top's tree is balanced against the partitions' clock latency from
their timing views, with a fanout of at most 8 on clock nets.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Open while (every gate is also open while its domain is in reset)
   * - Channel root, inside ``fec_channel``
     - the channel is enabled with its carrier present, or work is pending (any
       bit in the pipeline, a partial or pending frame, a reset in progress)
   * - RS decoder and output FIFO write side
     - a frame is pending, the decoder is working, or bytes are queued
   * - Return station, one per channel
     - a read is returning from that channel, and for one cycle after it
   * - West-strip stations
     - a FIFO word or a station valid is present
   * - Output FIFO entries, one gate each
     - that entry is written
   * - Core side of ``fec_control``
     - a counter event, a lock change, an alarm, a soft reset or an event
       still waiting for its spacing
   * - Shadow configuration and snapshot
     - a ring update
   * - Ring chain, holding registers and status capture
     - a shift, a commit, an acknowledge or a ring reset

Pending work holds a channel's gate open whatever its enable, so a disabled
channel still delivers the frames that it owes the decoder and then closes.

``out_clk`` runs while bytes are queued or were sent within the last 16 of its
periods, and for 32 periods after any change of ``lock`` or ``alarm``, so the
board sees every change on clock edges. Otherwise it is held low, and it stops
and starts only in its low phase. ``out_div`` and ``out_phase`` keep running
for the lock and alarm registers.

Inside the partition the tree builder balances the few registers ahead of the
channel gate (the activity monitor and the input registers, 34 in all) against
the gated tree, which put 37 buffers on them that toggle in idle. The
partition's clock script replaces that branch after the tree is built with
leaves of at most eight registers, fed by a spine of repeaters from the clock
pin. Most of those registers sit on port paths, which must be clocked within
0.5 ns of the mean arrival of the port registers. Small cells ahead of the
earlier leaves even out the spine's repeater delays, and a short chain ahead of
the spine centres the branch 0.1 ns before the gated registers' mean arrival at
the slow corner. These cells toggle in idle but draw a few microwatts, against
about 0.9 mW for the balancing buffers.

At chip level the tree builder hung some registers of the west strip on leaf
nets whose buffers stood up to 1.9 mm away. The chip's clock script gives every
group of registers more than 250 um from its clock driver a buffer of its own
at the group's centre, so that their clock pins keep within the slew limit.

In idle (no carrier on any channel, ring clock running) only the trunk up to
the gates, the activity monitors, the FIFO's read side, the ring domain, the
divider and the lock and alarm registers toggle. The symbol clock keeps running
in the idle run, as a demodulator forwards it, with ``sym_valid`` low. The
target compares idle against full-load standard-cell power. At an estimated 25
to 30 mW of full-load cell power, 15% allows about 4 mW. About 100 registers
stay clocked at 103 MHz in idle, about 0.3 mW, and with the trunk the idle
estimate is about 1.5 mW. Pad and macro power are reported beside both figures,
and the plan keeps idle under 15% with them included. ``out_clk`` into 10 pF
would take about 3.2 mW alone, which is why it is held low in idle.

The release run 8 layouts (commit 71df06c) measure as follows with ``make
idle-power``, at the typical corner, from Verilator runs of the bench's
``idle`` and ``workload`` runs on the final netlists of both levels with the
sign-off parasitics. Idle standard-cell power is 12.94% of the full-load
figure, and 12.59% with SRAMs and pads on both sides.

.. list-table:: Measured power, release run 8
   :header-rows: 1

   * - Power (mW)
     - Idle
     - Full load
   * - Standard cells
     - 6.181
     - 47.760
   * - SRAMs
     - 0.003
     - 0.234
   * - Pads
     - 0.022
     - 1.285
   * - All
     - 6.206
     - 49.277

The chip's core register tree (2.139 mW) and the three partitions' branches
up to their channel gates (0.659 mW) are the largest idle loads.

Scan
----

There are three chains. Chain k runs from ``scan_in[k]`` through a third of the
chip-level registers and then through ``u_channel[k]`` to ``scan_out[k]``, so
the chains are balanced within 10%. In the chip synthesis of the RTL of 2f5d857
the chains hold 769 chip-level registers each ahead of a partition chain of
1,433 flops, 2,202 in all. Within the chip-level part the registers
are ordered by clock (ring, core, symbol, core, out_phase), with a lockup latch
at each change of clock and before the partition. Each chain also starts with a
scan register and a lockup latch on a clock branch of their own, which the
clock script feeds from the root of the core tree through small cells until the
register arrives 0.1 ns before the mean arrival of the core registers. The
input is budgeted against the clock at its pad, so a register on the tree needs
hold delay against that budget. The wire from the south pad to the register
beside the clock pad provides most of it, and the latch passes the value on
half a period later, so that the first register of the chain may lie anywhere
on the tree. Clock gates are transparent while
``scan_en`` or ``test_mode`` is high, and no chain ends on the first stage of a
synchronizer. A scan shift simulation flushes a pattern through
every chain. A full shift of 2,202 bits takes 88 us at 25 MHz.

With ``NUM_CHANNELS`` = 2 the third chain holds chip-level registers only, and
they are shared so that it matches the other two. With 4 the fourth channel
follows the first on chain 0, which then carries two partitions, and the
chip-level registers cannot balance that. The 10% balance is therefore a target
of the builds with two and three channels.

Size
----

.. list-table:: Size estimate
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cells
   * - Per channel: depuncturer 400, Fano decoder 3,200, windows and output
       reader 1,000, frame sync 600, deinterleaver, spans and read port 1,200,
       clock gate, monitor and configuration 600
     - 7,000
   * - Chip level: input 700, RS decoder 6,000, output 400, ring and control
       2,000, resets, test multiplexers and pads 900
     - 10,000
   * - Total at three channels
     - 31,000

The first synthesis of the flow corrects these estimates. Its counts include
the buffers and ties that ABC adds, which are given beside the logic cells.

.. list-table:: First synthesis against the estimate
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Estimate
     - Synthesized cells
     - Logic cells
   * - ``fec_channel``
     - 7,000
     - 11,932
     - 11,029 (+58%)
   * - ``clarion_fec`` chip level
     - 10,000
     - 12,221
     - 11,182 (+12%)
   * - Total at three channels
     - 31,000
     - 48,017
     - 44,269 (+43%)

The latest measured sizes correct the estimate again. The partition's
synthesis of the RTL of 34af2fa gives 12,129 cells, 11,168 of them logic
cells (+60% against 7,000), with 1,433 flops in one scan chain
(``fec_channel.final``). The routed partition holds 14,165 placed cells. The
chip level gives 12,301 synthesized cells (+23% against 10,000 with buffers)
in the first routed pass (``clarion_fec.full``, RTL of b6c940d), so the total
at three channels is 48,688 cells against the planned 31,000.

At the first synthesis the channel had 1,414 flip-flops and the chip level
2,299. Most of the excess is in ``fec_path_window``, which takes 4,009 cells
against 1,000 planned in a synthesis of the unit alone. It holds 771 flops, of
which 256 form the symbol window that lets a move in either direction go on
without waiting, 94 the span queue, 71 the span filler, 64 the bit window and
48 the read-data registers at the macro pins, and most of its multiplexers are
flop enables. The design is not padded or cut to match an estimate. The
estimate now stands at the synthesized counts, and the floorplan above is sized
from them.

RTL freeze
----------

The RTL is frozen at commit 6b739e4. Its last change holds the scan outputs
low outside test mode, after the chip's second routed pass showed the
partition's chain end missing the functional budget at the ``scan_out`` pads.
A later change of the RTL needs a reason from a report, a review or a failing
test, and is recorded with that reason in ``runs/``.

The outline is fixed from the chip's third-pass placement of the frozen RTL
(``3_place.odb`` of commit 6b739e4), counted by the floorplan check
(``make check-floorplan``):

.. list-table:: Measured area and outline at RTL freeze
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Chip-level cells, placed
     - 13,232 cells, 242,658 um2
   * - Partition cells, placed, each
     - 13,613 cells, 193,413 um2
   * - SRAMs, each partition
     - 388,561 um2
   * - All levels
     - 1,988,580 um2
   * - Core at exactly 52%
     - 3.824 mm2, 1,955.6 um square
   * - Core as fixed
     - 1,970.40 x 1,973.16 um, 51.1% placed
   * - Die as fixed
     - 2,698.92 um square, core 362.88 um from each edge

The fixed core is 15 um wider than 52% alone gives, because the chip's cells
grow by the clock tree, hold and repair buffers and antenna diodes after
placement. The final layouts measure 54.3% over all levels once routed
(``make ir-levels`` on the sign-off run ``clarion_fec.record``).

Points settled by the requirements
----------------------------------

Where the first plan and the requirements disagreed, the requirements stand:

- Lock and alarm are specified against the forwarded clock, but the first plan
  stopped ``out_clk`` whenever the output was empty, so a change of lock or
  alarm could reach the pins with no clock edge. ``out_clk`` now runs for 32
  periods after every change, and the alarm is stretched to match.
- The requirements place most supply pads on the south edge. With 16 leads a
  side and eight south signals, the south holds eight supply pads, the largest
  share of any edge but not a majority of the 20. That is read as the intent.
- The requirements give about 31,000 cells as an estimate until trial
  synthesis. The latest syntheses give 48,688 cells with the buffers that ABC
  adds, so the estimate is corrected and the function is kept.

Other points of the first plan are changed by this specification without a
requirement at stake:

- A disable runs the carrier-loss shutdown, and the channel gate stays open
  for pending work.
- A load commits only when ``ring_load`` falls after 1 to 15 high samples, so
  a ring reset never begins as a load.
- The ring reset keeps the flag that an update awaits acknowledge, together
  with the crossing toggles, so a new update cannot pass before the core has
  acknowledged the last one.
- The rate 3/4 metric has its own table, and a threshold lowering looks
  forward to the best branch, as the step-by-step Fano algorithm does.
- The partition is wider than the first plan's estimate (1,509 um against
  1,470 um), because the halos of the top-row macros must lie inside the
  outline. Its height (604.80 um against 620 um) follows from the
  synthesized cell area by the rule above.
- The 10% balance of the scan chains holds for two and three channels, not
  for four.

Quad-channel derivative
-----------------------

The quad-channel derivative is the chip built with ``NUM_CHANNELS`` = 4, the
largest count that the product accepts. It has the function of release 1.1 on
four carriers, twelve SRAMs and an aggregate of 4 x 8.448 = 33.792 Mbit/s of
traffic. The package, the pad order, the clocks, the modes, the pin budgets,
the registers and the targets are those of release 1.x. The sections above
describe release 1.x, whose levels, configurations and make targets stay as
released and keep building.

.. list-table:: Levels of the derivative
   :header-rows: 1
   :widths: 20 26 26 28

   * - Level
     - Configuration
     - Limits
     - Contents
   * - ``fec_channel_quad``
     - ``signoff/fec_channel_quad.toml``
     - ``fec_channel.limits.toml``, unchanged
     - the channel of release 1.1 on a new outline, hardened once and placed
       four times
   * - ``clarion_fec_quad``
     - ``signoff/clarion_fec_quad.toml``
     - ``clarion_fec_quad.limits.toml``
     - the chip at four channels, with four copies of ``fec_channel_quad``

The partition's limits hold no outline or die goal, so the quad partition
takes them unchanged, and the floorplan check holds its outline. The chip's
limits differ from release 1.x's in three figures: at most 26,000 cells at
chip level, ``bench_throughput_mbps`` of at least 33.792, and a
``die_area_um2`` from 8,550,000 to 9,000,000.

Sources
~~~~~~~

The derivative is built from release 1.1's sources, which ``make
eco-sources`` writes by applying the ECO's patches to a copy of release 1.0's
RTL. ``make quad-sources`` copies them again and sets ``NUM_CHANNELS`` = 4 as
the default in the copy's chip top, because the sign-off command reads the RTL
without parameter overrides. The target fails unless exactly that one line of
``clarion_fec.sv`` differs and no other file does. No RTL file changes, and
``rtl/`` stays release 1.0's.

Why the partition is reshaped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four released partitions of 1,509 x 605 um, stacked as in release 1.x, need
2.51 mm of core height. A core that tall would hold about 2.60 mm2 of content
(Die and core at four channels below) and be only 41% full against the 52%
that the requirements set. Two partitions must therefore sit side by side
across the core, and the partition is re-floorplanned to about half the
released width. Its height follows from its measured contents by the same
local density rule as release 1.0.

Size at four channels
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Size at four channels
   :header-rows: 1
   :widths: 30 40 30

   * - Level
     - Source
     - Cells
   * - ``fec_channel_quad``
     - synthesized (``make quad-channel-synth``)
     - 12,448, with 553,526 um2 including the three SRAMs
   * - Chip level
     - estimate, release 1.x's chip level with one more input station,
       return station, set of control registers and counters
     - about 13,100
   * - All levels
     - four partitions and the chip level
     - about 63,000

The first synthesis of the chip at four channels corrects the chip-level
estimate, as it did for release 1.0.

Quad partition outline
~~~~~~~~~~~~~~~~~~~~~~

The outline is derived by the partition's outline script from the
synthesized netlist, with the height rule of Partitions and strips above. Each
flip-flop is counted as the scan flip-flop that replaces it.

.. list-table:: First floorplan of the quad partition (``make quad-channel-floorplan``, commit e24d202)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Cells, each flip-flop as its scan twin
     - 185,744 um2
   * - Cells with 15% growth for the tree and repair
     - 213,605 um2
   * - Free area needed at 65%
     - 328,624 um2
   * - Macros and their 40 um halos
     - 581,163 um2
   * - Outline
     - 1,043.04 x 876.96 um, 2,173 sites of 0.48 um by 116 row pairs of
       7.56 um
   * - Logic density
     - 0.640

The width is set by the north row: a 40 um halo, the backtrack buffer
(685.49 um), a 40 um halo shared with the path memory, the path memory
(236.80 um) and a 40 um halo. The width is a whole number of vertical-track
pitches (0.48 um tracks at offset 0 on Metal1 to Metal5) and the height a
whole number of row pairs, so that every mirrored copy lands on the tracks
and rows when its origin does.

.. list-table:: Macros of the quad partition
   :header-rows: 1
   :widths: 20 10 35 35

   * - Macro
     - Orientation
     - Place (um)
     - Pins face
   * - Backtrack buffer
     - R0
     - north-west corner, (40.40, 449.82) to (725.89, 835.19)
     - south, to the depuncturer and the decoder
   * - Path memory
     - R0
     - north-east corner, (766.02, 714.42) to (1002.82, 833.20)
     - south, to the decoder and frame sync
   * - Codeword buffer
     - R0
     - east end, (300.08, 109.62) to (1002.91, 246.59)
     - south, into the band that holds the deinterleaver and read port,
       beside the ``rs_*`` pins

The codeword buffer stands over a band 68.04 um high along the south edge,
which holds the deinterleaver and the read port. The band is sized from the
deinterleaver's 24,413 um2 of cells at the same density. Between the two
buffers 123.23 um of logic band remains for the depuncturer, the decoder and
frame sync. Every halo lies 40 um inside the outline, and the macros are R0
inside the partition.

Every partition pin is on the south edge, on Metal2, so that in every
orientation of the chip the pin edge faces the strip.

.. list-table:: Partition pins on the south edge, west to east in R0
   :header-rows: 1
   :widths: 40 20 40

   * - Pins
     - Count
     - From the west corner (um)
   * - ``in_*``
     - 8
     - 20 to 156
   * - ``scan_*``, ``test_mode``
     - 4
     - 166 to 250
   * - ``cfg_*``
     - 29
     - 260 to 501.5
   * - ``clk``, ``rst_n``
     - 2
     - 517.5 to 525.5, the middle
   * - ``stat_*``
     - 6
     - 541.5 to 601.5
   * - ``rs_*``
     - 47
     - 621.5 to 1,023

The power grid, scan, clock tree and ECO scripts of the partition are those of
release 1.x (``flow/fec_channel``), used unchanged on the new outline.

Quad chip floorplan
~~~~~~~~~~~~~~~~~~~

The four partitions form a 2 x 2 array. A strip between the two rows runs
from the west edge of the core to the east edge and holds every chip-level
unit. A north channel between channels 0 and 1 runs from the north edge of the
core down to the strip, and a south channel between channels 2 and 3 runs from
the south edge up to it.

.. list-table:: Partition orientations
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_channel[0]``
     - north-west
     - R0
   * - ``u_channel[1]``
     - north-east
     - MY
   * - ``u_channel[2]``
     - south-west
     - MX
   * - ``u_channel[3]``
     - south-east
     - R180

With these orientations the pin edges of all four partitions face the
strip. The codeword buffer and the ``rs_*`` pins lie at the partition's east
end, so the mirrored copies bring every read port to the die's vertical centre
line. The ``in_*`` pins lie at the west end, so channels 0 and 2 take their
input near the west edge of the core, and channels 1 and 3 near the east edge.
Inside the partition the SRAMs are R0. In the chip they therefore stand R0, MY,
MX and R180, which their LEFs allow (SYMMETRY X Y R90). The floorplan check
follows that rule per level.

.. list-table:: Regions of the quad chip
   :header-rows: 1
   :widths: 26 74

   * - Region
     - Contents
   * - Strip, west end
     - symbol capture behind the west pads, FIFO, tag demultiplexer
   * - Strip, under each partition's ``in_*`` pins
     - that channel's input station
   * - Strip, centre
     - RS decoder, the four return stations under the ``rs_*`` pins, the
       ``core`` root
   * - Strip, east end
     - output stage behind the east pads
   * - Strip, below the north channel
     - ring and control
   * - North channel
     - ``core_clk``, ``rst_n``, the ring pins, ``lock[3:0]`` and ``alarm``
       from the north pads to the strip
   * - South channel
     - ``test_mode``, ``scan_en``, ``scan_in[2:0]`` and ``scan_out[2:0]``
       from the south pads to the strip

The north and south pads keep release 1.x's order, so most of them do not
stand over a channel. Their wires reach the channels along the core's north
and south edges, outside the partitions, whose abstracts block the signal
layers, Metal1 to TopMetal1, over their outlines. TopMetal2 stays open over
the partitions for the chip's supply straps, which join the partitions'
TopMetal1 supply pins there.

Die and core at four channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is counted as in release 1.0, as the standard cells of every level
plus the twelve SRAMs over the chip's core. The core is square, and the die
adds release 1.0's measured pad margin of 362.88 um on each side (a die of
2,698.92 um round a core of 1,970.40 x 1,973.16 um):

.. code-block:: text

   core area = content over all levels / 0.52
   die side  = core side + 2 x 362.88 um

The outline is derived from the first placement of the quad chip and is fixed
from it. Until that placement the figures below are estimates.

.. list-table:: Die estimate at four channels
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Estimate
   * - Each partition
     - about 0.59 mm2: about 0.20 mm2 of placed cells and 0.389 mm2 of SRAM
   * - Chip-level cells, placed
     - about 0.26 mm2: release 1.0's 0.243 mm2 and one more channel's
       stations, control and counters
   * - All levels
     - about 2.60 mm2
   * - Core at 52%
     - about 2.24 mm square
   * - Die
     - about 2.96 mm square (8.8 mm2)

The die goal of 8.55 to 9.00 mm2 is a die of 2.924 to 3.000 mm, which holds
50.3% to 53.8% at the estimated content. The core, the die and the
utilization of the first placement are still to be measured. The floorplan
check prints the margin, the core and the utilization over all levels.

The architecture planned a strip about 0.25 mm high. At 52% the core is about
2.24 mm high, and two partitions take 1.754 mm of it, so the strip is about
0.4 mm high once a small gap is left between the partitions and the core's
north and south edges. The spare height is
kept in the strip rather than given to the partitions, because the partition
is sized by its own density rule and the core by the 52% over all levels.
The strip of about 0.9 mm2 is then about as large as release 1.0's two strips
together. Two partitions take 2,086.08 um of the core's width in the same way,
and the rest goes to the north and south channels and the gaps at the core's
edges.

Pads at four channels
~~~~~~~~~~~~~~~~~~~~~

The pads stay 16 to an edge in release 1.x's order (section Pads), with the same
pad cells and the same leads. On the die of 2,971.08 um the flow places the
bond pads at a pitch of 141 um, from 421 um to 2,536 um along each edge, and
the Bonding document lists their positions from the placed quad chip.

Clock trunk and gates
~~~~~~~~~~~~~~~~~~~~~

The ``core`` root sits at the centre of the strip. The trunk comes from the
``core_clk`` pad down the north channel to the root, and runs from there along
the strip to each partition's clock pin, to the RS decoder's gate and to the
output divider. Each partition's clock pin is near the middle of its edge that
faces the strip, so the four pins are at nearly equal distance from the root.
Each channel keeps its gate at its partition's clock root, as in release 1.x,
and the gates of the chip level are those of Clock tree and idle power above.
The idle power target is measured on the quad chip in the same way, with one
more gated tree.

Power grid in every orientation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's grid is release 1.x's, with TopMetal1 stripes that run
north to south and are its supply pins. The chip's TopMetal2 straps run east
to west across the whole core. A mirrored copy still has north-to-south
stripes, only at mirrored positions, so every strap crosses every stripe of
every copy and the vias join them in all four orientations. The static IR-drop
limit stays shared as 2% for the chip and 1% for the partition, and the six
core supply pairs feed one more channel.

Scan chains at four channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are three chains, as the RTL wires them at four channels. Channel 3
follows channel 0 on chain 0, which then carries two partitions (about 2,790
flip-flops at release 1.1's 1,395 per partition). The chip-level registers go
to chains 1 and 2, each ahead of one partition, so that all three chains come
as near their mean (about 2,680) as the partitions allow. The scan check of
the quad chip compares the number of flip-flops on the chains with the
netlist's total, so a flip-flop left off every chain fails.

RS read at four channels
~~~~~~~~~~~~~~~~~~~~~~~~

The read keeps exactly five cycles per channel with the stations of RS read
path above: the decoder's address register, the partition's address input
register at its ``rs_*`` pins, the codeword buffer's latch, the read-data
register at the buffer's pins, the return station in the strip under the
``rs_*`` pins, and the decoder's input register. The ``rs_*`` pins of every
copy lie within about 0.42 mm of the partition's edge at the north or south
channel, so the farthest read port is about 0.6 mm from the decoder, against
about 1 mm in release 1.0.

Input distribution at four channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input capture, FIFO and tag demultiplexer sit at the west end of the
strip, and each input station under its partition's ``in_*`` pins. The
``in_*`` pins of channels 1 and 3 are at the east end of the core, up to about
2.1 mm from the FIFO, against at most 0.63 mm in release 1.0. The step from
the FIFO's word register to the input stations of those two channels must
close in one core cycle, because no RTL changes and no register stage is
added. The bus check of the quad chip's layout times it.

RS decoder margin at four channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At four channels the decoder must finish 16 codewords per frame period of
43,206 cycles in the worst case, when every channel completes a frame in the
same cycle (RS decoder margin above). The RS unit testbench
(``tests/unit/run_rs.sh``) measures at most 1,407 cycles from a codeword's
first read to its event and 1,408 cycles between events.

.. list-table:: RS decoder occupancy at four channels
   :header-rows: 1

   * - Basis
     - Cycles per codeword
     - Cycles per frame period
     - Occupancy
     - Spare cycles
   * - Limit
     - 2,600
     - 41,600
     - 96.3%
     - 1,606
   * - Measured
     - 1,408
     - 22,528
     - 52.1%
     - 20,678

The output takes 4 x 8.544 Mbit/s, 4.272 Mbyte/s against 25.75 Mbyte/s
(16.6%), and its 448 cycles per codeword are inside the measured figure.

Spare cells and metal-only ECO 2
--------------------------------

Release 2.1 gives the host a control for each channel that turns the erasure
ahead of the span off, and it shows that the quad base can take such a change
on metal masks alone. It is built in two steps. Spare cells are first placed
into release 2.0's final routed layouts of both quad levels, which makes a new
base with new base masks. ECO 2 then changes only the metal and via layers of
that spare base, so later changes to the spare base can also go in on metal
masks.

.. list-table:: Levels of release 2.1
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - Limits
     - Contents
   * - ``fec_channel_quad_spare``
     - the partition's
     - release 2.0's routed partition with spare cells in free sites
   * - ``clarion_fec_quad_spare``
     - the quad chip's
     - release 2.0's routed chip with spare cells, on the spare partition
   * - ``fec_channel_quad_eco``
     - the partition's
     - ECO 2 on the spare partition, metal and via layers only
   * - ``clarion_fec_quad_eco``
     - the quad chip's
     - ECO 2 on the spare chip, metal and via layers only

Release 2.0 and release 1.x keep building as released.

Function of ECO 2
~~~~~~~~~~~~~~~~~

Bit 3 of ``CH_CFG_B[c]``, reserved until release 2.0, becomes ``AHEAD_OFF``.
While it is 1, channel c erases only the span itself, as release 1.0 did, and
while it is 0 the channel keeps release 1.1's erasure ahead of the span. Its
reset value is 0, so ``CH_CFG_B`` still resets to 0x0803. The interface
specification gives the host's view.

The bit follows the path of the other configuration bits.

.. list-table:: Registers of ECO 2, one per channel
   :header-rows: 1
   :widths: 22 18 30 30

   * - Register
     - Level
     - Clock
     - Reset
   * - ``u_ring.hold_ahead_off[c]``
     - chip, ring domain
     - the holding registers' gate (``u_ring.u_hold_gate``)
     - ``rst_n`` only, as the other holding registers, so that a ring reset
       keeps it
   * - ``u_control.cfg_ahead_off[c]``
     - chip, core domain
     - the shadow configuration's gate (``u_control.u_update_gate``)
     - the shadow configuration's reset
   * - ``config_ahead_off``
     - partition
     - the channel's gate, as ``config_thr_log2``
     - the partition's ``rst_n``, as ``config_thr_log2``

The holding bit is loaded from chain bit (5 + c) x 16 + 3 at an accepted
commit, and the readback takes the commit's value or the held one, like every
other configuration bit. The update handshake copies it into the shadow
configuration, whose bit drives the new partition pin ``cfg_ahead_off``. The
partition registers the pin with its other configuration. In the path window
a new span's first depth is then its start depth while the bit is 1, and
release 1.1's lead start while it is 0. A span that was queued before the new
value reached the channel keeps its start. The RTL, model and testbench
changes are patches in ``eco/ahead_off``, applied after the erase-ahead patch
and the quad derivative's setting to a copy (``make ahead-off-sources``), and
``rtl/`` stays as released.

Spare cells
~~~~~~~~~~~

Spares stand in clusters of the same mix at both levels.

.. list-table:: Contents of one spare cluster
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - scan flip-flop with reset, the design's own flip-flop
   * - ``sg13g2_mux2_1``
     - 2
     - select
   * - ``sg13g2_nand2_1``
     - 2
     - logic
   * - ``sg13g2_nor2_1``
     - 2
     - logic
   * - ``sg13g2_inv_1``
     - 2
     - logic
   * - ``sg13g2_xor2_1``
     - 1
     - logic
   * - ``sg13g2_a21oi_1``
     - 1
     - logic
   * - ``sg13g2_buf_2``
     - 1
     - drive and hold repair
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold repair
   * - ``sg13g2_tielo``
     - 4
     - ties of the inputs, at most eight pins each, the library's fanout limit
   * - ``sg13g2_tiehi``
     - 1
     - ties of the two flip-flops' reset pins

A cluster holds 14 spare cells and 5 tie cells, about 76 um of row width.
Every input is tied, low except the flip-flops' reset pins, which are held
high (inactive). The flip-flops' clock pins are tied low, so the clock tree's
load and skew stay as released, and their scan enable and scan input are tied
low. Every output is left open. Each cell is named
``spare_<cluster>_<kind><n>`` (for example ``spare_07_dff1`` or
``spare_07_lo2``), so that the structure, equivalence and frozen checks can
list the spares by name.

Clusters stand on a grid of 170 um over the whole standard-cell area of each
level. In the partition the grid covers the core outside the SRAMs and their
halos. In the chip it covers the strip over its full height and the north and
south channels, and never the partitions or the SRAMs. A grid point that falls
on a macro or a halo moves to the nearest standard-cell area within 85 um, or
is dropped. A cluster's cells go into free sites, in gaps of filler nearest to
its point, and a gap is taken only where no routed shape on Metal1 crosses it,
so the spare's own Metal1 meets no existing wire. With this grid no standard
cell should be more than about 120 um from its nearest cluster.

.. list-table:: Planned spares (estimates, which the spare-cell report replaces)
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Partition
     - Chip level
   * - Clusters
     - about 16
     - about 35 to 45
   * - Spare and tie cells
     - about 300
     - about 700
   * - Share of the level's cells
     - about 2%
     - about 4%
   * - Clusters within 200 um of ring and control
     - none
     - about 10

Placing a spare removes the filler that stood in its sites. The gaps left
beside it are filled again with filler cells. No other cell moves, and the
clock tree, pins and outline stay as released. The spares' tie nets are
routed by an incremental detailed route. The frozen check leaves filler out of
its counts and fails an exception that matches no change, so the removed
filler is not listed under its exceptions. ``make spare-plans`` writes the
list beside each spare layout instead, and the spare-cell report gives every
count. The spare flip-flops are listed under the frozen check's exceptions,
because its clock-tree item counts every added flip-flop, with their clock
pins tied low.

.. list-table:: Spares placed (spare-cell report of release run 15, equal to the trial builds' on release run 14's layouts)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Chip level
   * - Grid points kept (moved) of the grid
     - 20 (14) of 30
     - 49 of 169
   * - Spare cells, and with their ties
     - 280, 380
     - 686, 931
   * - Share of the level's cells, without and with ties
     - 1.90%, 2.58%
     - 3.71%, 5.04%
   * - Filler removed, filler put back
     - 682, 232
     - 1,338, 669
   * - Farthest standard cell from its nearest cluster
     - 120.0 um
     - 908.9 um (45 cells in the core's edge rows)
   * - Clusters within 200 um of ring and control
     - none
     - 37, with 74 flip-flops

The chip's grid covers the strip and the two channels. The core's edge rows
between the partitions and the pad ring hold 45 chip-level cells (pad
buffers, antenna diodes and a few wire buffers), which are up to 908.9 um
from a cluster. The ring spreads along the strip from x = 846 to 2,075 um, so
far more clusters lie near it than the ten estimated above.

A change that uses a spare flip-flop moves its clock pin from the tie to a
leaf net of the same clock gate as the registers that it joins, and its reset
pin to the same reset net as those registers. The nearest leaf of the core
clock can belong to another gate (the RS decoder's gate, for instance, which
is closed while no frame is pending), and the ring's holding registers are
cleared by ``rst_n`` alone, not by a ring reset. The ECO script checks both
connections by query and stops if either is wrong.

ECO 2
~~~~~

ECO 2 uses only spares. A new gate or flip-flop is a spare, and a tie
connection is moved where a spare's input needs a signal. Only the nets that
the ECO touches lose their wires and are routed again.

.. list-table:: Cells of ECO 2 (planned)
   :header-rows: 1
   :widths: 18 42 40

   * - Level
     - Function
     - Spares
   * - chip
     - holding bit, readback select and chain load of bit 3, per channel
     - 1 flip-flop and 2 multiplexers
   * - chip
     - shadow bit, per channel
     - 1 flip-flop
   * - chip
     - hold into each partition's ``cfg_ahead_off`` pin, per channel
     - 1 delay cell
   * - partition
     - input buffer and configuration register of ``cfg_ahead_off``
     - 1 buffer and 1 flip-flop
   * - partition
     - new span's first depth, 12 bits
     - 2 multiplexers and 1 XOR2 (below)

The partition's change follows the netlist's cone of the first depth rather
than the RTL's 12-bit select, which would take more multiplexers than the
half-use rule below allows near the path window. In release 2.0's netlist the
lead start reaches the four queue entries as two NAND terms per bit, one for
the start side, which takes the start depth less 32, and one for the floor
side. ECO 2 makes the floor condition 0 while the bit is 1, with a
multiplexer on one of its two factors, so that every bit takes the start side.
The start side's bits 6 to 11 come from a decrement of bits 5 to 11, which
then reads bit 5 as 1 through a second multiplexer, so those bits equal the
start depth's. Bit 5's own term reads bit 5 XOR ``AHEAD_OFF`` (an XOR2), and
bits 0 to 4 are the start depth's on the start side already. The new pin
reaches its flip-flop through a spare buffer, since every partition input
must be buffered. The equivalence check against the patched RTL's synthesis
proves the result.

The partition's new pin ``cfg_ahead_off`` is a Metal2 shape on a vertical
routing track of the south edge, between the ``cfg_*`` pins, at x = 485.76 um
in R0, on the track after ``cfg_timeout[0]`` (557.28 um from the same corner
in a mirrored copy). The partition's
width is a whole number of track pitches, so the pin is on a track in all
four orientations. Its abstract and timing views change with it, and the chip
routes the shadow bit of channel c to the pin of ``u_channel[c]`` for all four
copies. The chip's ports, pins and pin order stay as released.

ECO 2 leaves its flip-flops off the scan chains. The scan check counts the
unused spare flip-flops apart and prints their number, and accepts a
flip-flop off every chain only when it is an unused spare or an ECO
flip-flop that the ECO's record lists, with the faults that this leaves
untested. Hold on the new paths is repaired only with spare buffers and delay
cells.

ECO 2 must use at most half of the spares of any kind within 200 um of the
logic that it changes, so that the base can take one more change of its size.
On the 170 um grid four to six clusters lie within 200 um of a point away from
the SRAMs, so the partition's change may use at most two to three cells of a
kind that a cluster holds twice, and one of a kind that it holds once, which
the patch above keeps to. The path window's logic is spread wider than one
point, so more clusters lie within 200 um of the changed cells. The ECO script counts each kind's use against the
spares within 200 um of the changed cells and stops when a kind exceeds half.

At the chip level each partition instance keeps its master's name
(``fec_channel``), place and orientation in both steps, so the frozen check
compares it as the same cell. Its contents are judged at the partition's own
level, and the chip's ``levels`` check ties each chip level to a passing run of
its own partition level on the same GDS.

Masks
~~~~~

.. list-table:: Layers that each step changes
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Layers
   * - Spare base
     - every layer of the cells that replace filler (Activ, GatPoly, the
       implants, Cont and Metal1), and the metal and via layers of the ties'
       wires and of the nets that the router moved. Release 2.1 therefore
       needs new base masks, and a release 2.0 wafer held before metal cannot
       be finished as release 2.1.
   * - ECO 2
     - Metal1 to Metal5, TopMetal1 and their vias only. The frozen check keeps
       the base layers of the spare base, the same cells in the same places,
       fill included, and the outline at both levels, and the ports, pins and
       pin order at the chip.

Checks of release 2.1
~~~~~~~~~~~~~~~~~~~~~

Goals are written into each level's configuration before its run. For the
spare levels, the cells added equal the spares and their ties with the filler
put back, the cells removed are no more than the filler replaced, and the
nets rerouted stay within a stated bound. For the ECO levels, no cell is
added, removed, resized or moved, and the nets rerouted stay within a stated
bound. The bench's wrong-codeword goal is stated per setting. In the burst run
the channels with ``AHEAD_OFF`` at 0 pass no codeword with wrong bytes, as
release 1.1's model does, and the channel with the bit at 1 passes exactly as
many as the model with release 1.0's span rule, which the bench checks per
channel. Setup and hold at each level
stay within 20 ps of release 2.0's.
