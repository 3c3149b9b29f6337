Erasure span after resynchronization
====================================

After an overflow the Fano decoder erases the span from its depth to the
arrival depth, fills it with hard decisions and restarts from the state of the
36 hard decisions before the new origin (Clarion-FEC specification,
section "Start and resynchronization"). When one of those decisions is wrong, the first bits
decided after the restart can be wrong and are not erased. The question was
whether erasing the first N bits after every restart lowers the rate of
uncorrectable codewords, because RS(126,112) corrects e errors and f erasures
only while 2e + f <= 14, and every extra erased byte costs one of the 14.

Method
------

The study decodes each stream once with the reference model (depuncturer,
Fano decoder with overflow and restart, frame sync, deinterleaver and RS
decoder). It then flags the first N decoded bits after every restart as
erased, before frame sync, and decodes the frames again for each N. The
search is unchanged by the flag, so every row of a level sees the same
decoded bits, and the rows can be compared codeword by codeword. For
comparison, rows with M bits erased before each overflow's span (and none
after the restart) were run on the same streams.

You run it from the repository root::

   python3 -m model.study_resync --before 32,64,128 --jobs 4

The model was that of commit 2531783 with ``model/study_resync.py`` added.
The run took 13 min 50 s of CPU on 4 processes. Each level has 60 seeds of a
30-frame stream on channel 0, with a decode delay of 2,048, a threshold
spacing of 8 and a timeout of 128 unless the table says otherwise. Frames 4
and later that leave the decoder before the stream ends are counted, which
gives 6,240 codewords per level. Frame sync locks on the unique word of frame
3.

The noise levels are those of the model's self-test and of the generated test
cases, plus the burst run of the chip testbench. The chip testbench's light
and heavy symbol noise was left out, because it is made to run without an
overflow.

.. csv-table:: Noise levels
   :header: "Level", "Rate", "Eb/N0 (dB)", "Bursts", "Timeout", "Delay", "Taken from"

   "r12-4dB", "1/2", "4", "none", "128", "2,048", "self-test"
   "r12-5dB", "1/2", "5", "none", "128", "2,048", "self-test"
   "r34-4dB", "3/4", "4", "none", "128", "2,048", "self-test"
   "r34-4.5dB", "3/4", "4.5", "none", "128", "2,048", "between the self-test levels"
   "r34-5dB", "3/4", "5", "none", "128", "2,048", "self-test, ``fano_noisy.hex``"
   "r12-7dB-burst40", "1/2", "7", "40 branches", "128", "2,048", "self-test"
   "r12-8dB-burst100", "1/2", "8", "100 branches", "128", "2,048", "``fano_burst.hex``"
   "r34-clean-burst16", "3/4", "noiseless", "16 branches", "48", "1,024", "chip testbench noise burst run"

A burst is pure noise with no signal. It falls at a random place in every
other frame, from frame 4 on.

Results
-------

The table counts, out of 6,240 codewords per level, the codewords that RS
flagged uncorrectable, those that it passed as correctable with wrong bytes
(the bytes of the 126 that differ from the sent codeword in parentheses), and
the erased positions over all codewords.
No frame was lost at any N except at r34-4dB (96 to 104 codewords) and
r34-4.5dB (12 to 16). Better and worse count the codewords that went from
wrong or uncorrectable to right, and the other way, against N = 0 on the same
streams, and p is the two-sided sign test of the two. As a guide to the
spread of a single count, its standard deviation is about its square root
(28 ± 5).

.. csv-table:: Uncorrectable codewords against N bits erased after each restart
   :header: "Level", "N", "Uncorrectable", "Wrong (bytes)", "Erasures", "Better", "Worse", "p"

   "r12-4dB", "0", "28", "0 (0)", "1,342", "", "", ""
   "", "16", "28", "0 (0)", "1,377", "0", "0", "1"
   "", "36", "28", "0 (0)", "1,399", "0", "0", "1"
   "", "72", "31", "0 (0)", "1,432", "0", "3", "0.25"
   "", "100", "28", "3 (45)", "1,455", "0", "3", "0.25"
   "", "150", "35", "0 (0)", "1,502", "0", "7", "0.016"
   "r12-5dB", "0", "0", "0 (0)", "33", "", "", ""
   "", "16", "0", "0 (0)", "35", "0", "0", "1"
   "", "36", "0", "0 (0)", "37", "0", "0", "1"
   "", "72", "0", "0 (0)", "42", "0", "0", "1"
   "", "100", "0", "0 (0)", "45", "0", "0", "1"
   "", "150", "3", "0 (0)", "52", "0", "3", "0.25"
   "r34-4dB", "0", "1,848", "56 (853)", "64,367", "", "", ""
   "", "16", "1,914", "60 (906)", "66,366", "5", "75", "4e-17"
   "", "36", "1,994", "55 (832)", "68,791", "8", "153", "7e-36"
   "", "72", "2,126", "56 (847)", "72,749", "2", "280", "1e-80"
   "", "100", "2,233", "66 (1,004)", "75,736", "1", "396", "2e-117"
   "", "150", "2,436", "76 (1,155)", "81,192", "0", "608", "2e-183"
   "r34-4.5dB", "0", "313", "18 (271)", "10,608", "", "", ""
   "", "16", "333", "18 (272)", "11,012", "0", "20", "2e-6"
   "", "36", "350", "22 (331)", "11,468", "0", "41", "9e-13"
   "", "72", "414", "10 (151)", "12,218", "0", "93", "2e-28"
   "", "100", "437", "20 (300)", "12,789", "0", "126", "2e-38"
   "", "150", "526", "24 (360)", "13,858", "0", "219", "2e-66"
   "r34-5dB", "0", "26", "2 (30)", "945", "", "", ""
   "", "16", "30", "0 (0)", "985", "0", "2", "0.5"
   "", "36", "30", "0 (0)", "1,033", "0", "2", "0.5"
   "", "72", "31", "1 (15)", "1,114", "0", "4", "0.12"
   "", "100", "34", "1 (15)", "1,178", "0", "7", "0.016"
   "", "150", "47", "4 (60)", "1,294", "0", "23", "2e-7"
   "r12-7dB-burst40", "0", "1,612", "140 (2,114)", "56,070", "", "", ""
   "", "16", "1,736", "126 (1,908)", "58,072", "1", "111", "4e-32"
   "", "36", "1,868", "140 (2,116)", "60,144", "1", "257", "1e-75"
   "", "72", "2,036", "219 (3,308)", "63,710", "1", "504", "1e-149"
   "", "100", "2,288", "172 (2,604)", "66,382", "1", "709", "3e-211"
   "", "150", "2,648", "178 (2,689)", "71,480", "1", "1,075", "3e-321"
   "r12-8dB-burst100", "0", "1,425", "180 (2,749)", "46,407", "", "", ""
   "", "16", "1,521", "208 (3,162)", "48,163", "0", "124", "9e-38"
   "", "36", "1,678", "215 (3,263)", "50,169", "0", "288", "4e-87"
   "", "72", "1,962", "211 (3,207)", "53,702", "0", "568", "2e-171"
   "", "100", "2,184", "225 (3,441)", "56,418", "0", "804", "2e-242"
   "", "150", "2,566", "239 (3,627)", "61,502", "0", "1,200", "<1e-300"
   "r34-clean-burst16", "0", "0", "0 (0)", "13,239", "", "", ""
   "", "16", "0", "0 (0)", "14,789", "0", "0", "1"
   "", "36", "0", "0 (0)", "16,745", "0", "0", "1"
   "", "72", "1", "0 (0)", "20,214", "0", "1", "1"
   "", "100", "1", "1 (15)", "22,945", "0", "2", "0.5"
   "", "150", "9", "1 (15)", "27,964", "0", "10", "0.002"

The same run placed every unerased bit error by its distance after the last
restart, and counted the restarts whose 36 hard decisions held a wrong one.

.. csv-table:: Unerased bit errors after a restart with a wrong state
   :header: "Level", "Overflows", "Wrong state", "Bits 0..35", "36..71", "72..99", "100..199", "200 and more"

   "r12-4dB", "182", "152", "868", "51", "0", "0", "24"
   "r12-5dB", "98", "85", "521", "35", "0", "0", "3"
   "r34-4dB", "1,468", "888", "2,013", "188", "27", "30", "1,615"
   "r34-4.5dB", "284", "137", "330", "27", "0", "1", "337"
   "r34-5dB", "43", "12", "60", "2", "0", "0", "23"
   "r12-7dB-burst40", "1,109", "417", "1,502", "66", "0", "0", "1,256"
   "r12-8dB-burst100", "911", "180", "581", "22", "0", "0", "921"
   "r34-clean-burst16", "775", "0", "0", "0", "0", "0", "0"

A wrong restart state is the normal case in noise, in 152 of 182 restarts at
4 dB and rate 1/2. It leaves about 6 wrong bits on average (919 over 152
restarts at r12-4dB). At rate 1/2 no error lay 72 to 199 bits after such a
restart, and 94% of those within 72 bits lay within 36. Only at rate 3/4 and
4 dB did a few reach 100 to 200 bits. The errors from 200 bits on are
ordinary decoding errors and bits decided inside a burst ahead of the
overflow, which lie outside the span. The 100 to 200 wrong bits that the
specification allows for are therefore seen only at rate 3/4 near 4 dB, and
then as a few bits, not a run.

Erasing M bits before each overflow's span instead was run on the same
streams for comparison.

.. csv-table:: Uncorrectable codewords against M bits erased before each span
   :header: "Level", "M", "Uncorrectable", "Wrong (bytes)", "Better", "Worse"

   "r12-4dB", "32 / 64 / 128", "28 / 28 / 31", "0 / 0 / 0", "0 / 0 / 0", "0 / 0 / 3"
   "r34-5dB", "32 / 64 / 128", "28 / 29 / 40", "0 / 0 / 0", "0 / 0 / 0", "0 / 1 / 12"
   "r12-7dB-burst40", "32 / 64 / 128", "1,637 / 1,800 / 2,339", "17 (255) / 0 / 0", "135 / 43 / 1", "37 / 91 / 588"
   "r12-8dB-burst100", "32 / 64 / 128", "1,404 / 1,621 / 2,156", "37 (558) / 3 (45) / 0", "222 / 90 / 10", "58 / 109 / 561"

Conclusion
----------

Keep the erased span as it is. No N from 16 to 150 made more codewords
correctable than it lost at any level. At the levels where a restart state
is often wrong and RS still works (r12-4dB and r34-5dB), the uncorrectable
count went from 28 to 28, 28, 31, 28 and 35, and from 26 to 30, 30, 31, 34
and 47, and not one codeword became correctable. At the burst levels every N
made things worse, by 111 to 1,200 codewords of 6,240. The wrong bits after a
restart are few and close to the origin, so they cost RS less than the
erasures that would cover them, and no change to the RTL is needed.

Two points are left open. Erasing 32 bits before each span cut the codewords
passed with wrong bytes at the burst levels from 140 to 17 and from 180 to
37, with 135 and 222 codewords made right against 37 and 58 made wrong. That
is a separate change and was not studied further. At both burst levels about
a quarter of the codewords stay uncorrectable with the present span, because
a timeout of 128 after a burst erases several hundred branches (240 to 880
in a ten-frame trial stream at r12-7dB-burst40 with a burst in every frame,
seed 1000). Nothing below 4 dB was run.
