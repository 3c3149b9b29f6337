Erasing ahead of the span, release 1.0 against 1.1
===================================================

The study in the run record on the erasure span after resynchronization found
that flagging 32 bits before each overflow's span erased cut the codewords that
RS passes with wrong bytes at the burst levels. Release 1.1 makes that change
(the specification, section Erasure ahead of the span). This run repeats the
study with the rule as specified, limits included, in the reference model of
the ECO, on the same streams at all eight noise levels.

Method
------

The ECO's model patch adds the rule to the Fano model (``erase_ahead``, 32 by
default, and 0 for release 1.0) and the study script
``model/study_erase_ahead.py``. Each stream is decoded twice, once with each
release, and the script stops if the two decide different bits, because the
flags must not steer the search. Frame sync, deinterleaving and RS decoding
then run on each release's bits and flags. Levels, seeds (1000 to 1059), 30
frames a stream, delays and timeouts are those of the earlier study, which
gives 6,240 codewords a level. You run it on the patched copy::

   make eco-sources
   cd build/eco/src && python3 -m model.study_erase_ahead --jobs 6

The run used the patches of commit 56a2419 and took 2 min 30 s on 6 processes
(13 min 22 s of CPU).

Better and worse count the codewords that went from wrong, uncorrectable or
lost in 1.0 to right in 1.1, and the other way. A codeword counts as lost when
frame sync drops or misplaces its frame, and worse includes the right
codewords of every frame that 1.1 loses and 1.0 kept. p is the two-sided sign
test of better against worse.

Results
-------

.. csv-table:: Codewords of 6,240 a level, 1.0 against 1.1
   :header: "Level", "Release", "Uncorrectable", "Lost", "Wrong (bytes)", "Erasures", "Better", "Worse", "p"

   "r12-4dB", "1.0", "28", "0", "0 (0)", "1,342", "", "", ""
   "", "1.1", "28", "0", "0 (0)", "1,401", "0", "0", "1"
   "r12-5dB", "1.0", "0", "0", "0 (0)", "33", "", "", ""
   "", "1.1", "0", "0", "0 (0)", "37", "0", "0", "1"
   "r34-4dB", "1.0", "1,848", "96", "56 (853)", "64,367", "", "", ""
   "", "1.1", "1,933", "108", "25 (378)", "68,229", "43", "109", "8.5e-8"
   "r34-4.5dB", "1.0", "313", "12", "18 (271)", "10,608", "", "", ""
   "", "1.1", "340", "12", "6 (90)", "11,387", "14", "29", "0.032"
   "r34-5dB", "1.0", "26", "0", "2 (30)", "945", "", "", ""
   "", "1.1", "28", "0", "0 (0)", "1,023", "0", "0", "1"
   "r12-7dB-burst40", "1.0", "1,612", "0", "140 (2,114)", "56,070", "", "", ""
   "", "1.1", "1,637", "0", "17 (255)", "59,790", "135", "37", "2.6e-14"
   "r12-8dB-burst100", "1.0", "1,425", "0", "180 (2,749)", "46,407", "", "", ""
   "", "1.1", "1,404", "0", "37 (558)", "49,788", "222", "58", "8.8e-24"
   "r34-clean-burst16", "1.0", "0", "0", "0 (0)", "13,239", "", "", ""
   "", "1.1", "0", "0", "0 (0)", "16,339", "0", "0", "1"

The burst levels match the earlier study's rows for 32 bits before the span
exactly (17 and 37 wrong codewords, 135 and 222 better, 37 and 58 worse), so
the origin limit, which that study did not apply, changed nothing there. The
four levels that the earlier study left out (r12-5dB, r34-4dB, r34-4.5dB and
r34-clean-burst16) are new.

The rule for the ECO was that wrong-byte codewords fall at both burst levels to
at most 17 and 37 and rise at no level, and that at no level more than 2% of
the codewords go from right in 1.0 to wrong, uncorrectable or lost. The script
checks it and printed ``ECO STANDS``:

- Wrong codewords fell at both burst levels (140 to 17, 180 to 37) and at
  r34-4dB (56 to 25), r34-4.5dB (18 to 6) and r34-5dB (2 to 0), and stayed at
  0 elsewhere.
- The largest share made worse was 1.75% at r34-4dB (109 of 6,240), then
  0.93% at r12-8dB-burst100.

Notes
-----

The cost is at rate 3/4 near 4 dB, where uncorrectable codewords rose by 85
and 27, and three more frames were lost at r34-4dB (96 to 108 codewords),
because erased bits count as mismatches in frame sync and a lead can cover a
unique word. Those frames are counted in worse. Nothing below 4 dB was run,
and the timing of overflows follows the model, whose arrival phase can differ
from the RTL's by a word.
