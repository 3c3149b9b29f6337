Burst run of the ECO bench on both releases
===========================================

The ECO's bench patch adds the run ``erase_ahead`` (``+test=erase_ahead``) to
the partition's ECO configuration. Channel 0 replays a burst stream that the
patched model generates (rate 1/2, Eb/N0 8 dB, seed 145, a 100-branch burst at
depth 15,709, decode delay 1,024, timeout 128). Its one overflow erases the
last 14 bytes of every codeword of frame 3, all parity, so codewords 14 and 15
have no correction left, and the wrong decided bits just ahead of the span
reach RS unflagged. The other channels run the limit cases of the rule
(specification, section Erasure ahead of the span). Every codeword's verdict
and the ring's counts must match the ECO's model, and the run prints
``FIGURE wrong_codewords``, which the ECO's configuration bounds by the model's
count on the same stream, 0.

The models' counts of codewords with wrong bytes and ``out_uncorr`` low on the
stream, from ``python3 -m model.make_cases --erase-ahead`` in the patched copy:

.. csv-table::
   :header: "Channel", "Release 1.0 model", "ECO model", "Bench on 1.0's RTL", "Bench on the ECO's RTL"

   "0 (burst stream)", "2", "0", "2", "0"
   "All three", "2", "0", "2", "0"

The same patched bench was run once on release 1.0's RTL and once on the
ECO's, from a copy with the patches applied. On release 1.0's RTL it fails:

::

   [1937.35 us] channel 0 codeword 14 leaves unflagged with wrong bytes, byte 111 is c3, sent 6c
   [1950.98 us] channel 0 codeword 15 leaves unflagged with wrong bytes, byte 111 is d5, sent 20
   FIGURE wrong_codewords 2
   BENCH FAIL erase_ahead: 2 codewords left unflagged with wrong bytes, more than the model's 0

On the ECO's RTL it passes, with the model's counts on every channel:

::

   FIGURE wrong_codewords 0
   channel 0: 1 overflows, 0 bytes corrected, 4 uncorrectable, 0 wrong; model 1, 0, 4, 0
   channel 1: 5 overflows, 1 bytes corrected, 1 uncorrectable, 0 wrong; model 5, 1, 1, 0
   channel 2: 11 overflows, 12 bytes corrected, 2 uncorrectable, 0 wrong; model 11, 12, 2, 0
   BENCH PASS

The run takes 1.8 s of CPU. It also fails with the lead set to 28, 31, 33 or
36 branches in a scratch copy of the RTL. On release 1.0's RTL channels 0 and
2 match release 1.0's model exactly, and channel 1 differs by one
uncorrectable codeword (2 against 3), because its release 1.0 figures depend
on the arrival phase; the ECO's figures on channels 1 and 2 were checked to
hold with the restart moved by up to 8 branches either way. The run's timing
windows (a paused stream must resume within the 159 us carrier timeout, and a
ring reset loses the snapshot of the update before it) make it fail visibly if
the bench's timing changes.

Repeat on the shortened bench
-----------------------------

The bench patch was regenerated after the bench's runs were shortened, with
the same added lines, and both runs were repeated on it. On release 1.0's RTL
(the patched bench built with ``rtl/``, run ``+test=erase_ahead``) the run
fails as before, with the same two codewords and the same bytes:

::

   [1937.35 us] channel 0 codeword 14 leaves unflagged with wrong bytes, byte 111 is c3, sent 6c
   [1950.98 us] channel 0 codeword 15 leaves unflagged with wrong bytes, byte 111 is d5, sent 20
   FIGURE wrong_codewords 2
   BENCH FAIL erase_ahead: 2 codewords left unflagged with wrong bytes, more than the model's 0

Channels 0 and 2 again match release 1.0's model there (0, 0, 2 and 6, 4, 0
for corrected bytes, uncorrectable codewords and wrong codewords), and channel
1 gives 2 uncorrectable codewords against the model's 3, as before. On the
ECO's RTL, ``signoff run signoff/fec_channel_eco.toml --only
lock,design,bench`` after ``make eco-sources`` passes all 12 runs, and the
erase_ahead run prints the model's figures on every channel, as listed above.
The figures for channel 2 in that listing were 9 corrected bytes and 4
uncorrectable codewords in the first version of this record. The case file
that ``make eco-sources`` writes, byte for byte the same before and after the
shortening, gives 12 and 2 for release 1.1 (its header line reads "release
1.1: codewords 8 to 15, 12 information bytes corrected, 2 uncorrectable"), so
the listing now shows those. The run takes 3.1 s of CPU on the machine that the
repeat used, which was also running a release build.
