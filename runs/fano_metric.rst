Fano metric and lowering rule
=============================

The reference model was run on channel 0 with three seeds of ten frames per
row (about 42,400 branches each), a decode delay of 2,048, a threshold
spacing of 8 and a timeout of 128, at an arrival of 9.612 Mbranch/s against
103 MHz. Eb/N0 is given per branch, without the RS overhead. The rows compare
the lowering rule and the metric table of the first draft with the ones the
model now uses.

The draft's lowering rule moved forward with the threshold of the candidate
branch. When the candidate was the next-best child or none, the decoder moved
back with a lower threshold each time the parent's metric was higher, so one
flipped symbol walked it back toward the origin in more than 150 backward
moves. The model now looks at the best branch in a lowering cycle, with
T_f = min(T - DELTA, floor(M_f/DELTA) * DELTA) and T_b = floor(M_b/DELTA) *
DELTA, and moves forward when T_f >= T_b or no back move exists. This equals
the textbook Fano decoder move for move.

At rate 3/4 only one parity bit arrives for every three branches, so the rate
1/2 table {-19, -13, -7, -3, 0, 1, 1, 1} left 3 to 8% of the bits wrong with
no overflow. Every codeword was then uncorrectable, and after a slip frame
sync never locked again. Rate 3/4 now has its own table {-88, -62, -37, -12,
0, 1, 1, 1}, computed from the quantizer at R = 3/4 and scaled. The rate 1/2
table is kept, because at rate 1/2 it does better.

.. code-block:: text

   move-per-cycle decoder against a step-by-step textbook Fano
     ok   rate 3/4 at 5 dB gives the same moves and path (4666 and 4666 moves)
       rate 3/4: 1.98 moves per branch, 0 overflows, 0 unerased bit errors, codewords good 12, flagged 0, wrong 0
   model self-test took 2.6 s
   PASS

.. csv-table:: Before and after (codewords good, flagged and wrong of 84)
   :header: "Rate", "Eb/N0 (dB)", "Before", "Moves per branch", "Codewords", "After", "Moves per branch", "Codewords"

   "1/2", "4", "draft lowering", "10.05", "no lock", "textbook lowering", "1.61", "84, 0, 0"
   "1/2", "5", "draft lowering", "8.92", "no lock", "textbook lowering", "1.31", "84, 0, 0"
   "3/4", "4", "rate 1/2 table", "2.12", "no lock", "rate 3/4 table", "4.83", "32, 28, 0"
   "3/4", "5", "rate 1/2 table", "1.82", "0, 56, 0", "rate 3/4 table", "1.89", "84, 0, 0"
   "3/4", "6", "rate 1/2 table", "1.56", "0, 36, 0", "rate 3/4 table", "1.28", "84, 0, 0"

The unerased bit error rate at rate 3/4 and 5 dB fell from 5.1e-2 to 4.7e-5.
At rate 1/2 the draft rule gave 258 to 288 overflows over 127,000 branches,
and the textbook rule gave 6. The RTL uses the textbook rule and both tables,
and the Fano unit testbench checks its moves and bits against the model.

Two weaknesses were found and left as they are. A restart from 36 hard
decisions with one of them wrong gives about 100 wrong bits that are not
erased, which RS has absorbed in every run so far. A burst of 100 branches
erases a span of 509 branches, 16 bytes per codeword, which RS cannot
correct. Nothing below 4 dB was run.
