--- a/model/fano.py
+++ b/model/fano.py
@@ -2,2 +2,4 @@
 
+import bisect
+
 from model.convolutional import CONSTRAINT, PAST_MASK, PAST_TAPS, CURRENT_TAP
@@ -91,4 +93,4 @@
 
-def decode(branches, delay=2048, thr_log2=3, timeout=128,
-           core_khz=CORE_KHZ, branch_khz=BRANCH_KHZ, lowering="best",
+def decode(branches, delay=2048, thr_log2=3, timeout=128, arrivals=None, restart_history="hard",
+           back_bits="search", core_khz=CORE_KHZ, branch_khz=BRANCH_KHZ, lowering="best",
            metric_table=None, trace=None, rate="1/2", restart_shift=None, erase_ahead=ERASE_AHEAD):
@@ -96,3 +98,14 @@
 
-    Branches arrive in words of four at branch_khz against the core clock.
+    Branches arrive in words of four at branch_khz against the core clock,
+    or, when arrivals is given, each branch at the core cycle that arrivals
+    lists for it, in branch order (a slow or uneven carrier). A word lands
+    with its fourth branch. restart_history "hard" takes the restart state
+    from the hard decisions before the arrival depth; "path" keeps the
+    decided bits below a span shorter than the constraint length in that
+    state, and is kept only for comparison. back_bits "search" gives the
+    back look the bits of the search's own state: below the search origin
+    the restart's hard decisions, and from the origin up the bits that the
+    search took. "path" gives it the path memory's bits, which below the
+    span start of a short span are the decided ones, and is kept only for
+    comparison.
     The result holds the bits that left at the decode delay (with erasure
@@ -113,2 +126,6 @@
     restart_best = lowering == "best"
+    if restart_history not in ("hard", "path"):
+        raise ValueError("restart_history must be 'hard' or 'path'")
+    if back_bits not in ("search", "path"):
+        raise ValueError("back_bits must be 'search' or 'path'")
     shifts = dict(restart_shift or {})
@@ -127,6 +144,17 @@
     path_erased = [0] * len(branches)
+    history = path if restart_history == "path" else hard
+    # The bits of the search's state: the restart state below the origin, the search's moves above it
+    state_bits = [0] * len(branches)
+    back_source = path if back_bits == "path" else state_bits
     result = FanoResult()
+    if arrivals is not None:
+        arrivals = list(arrivals)
+        if len(arrivals) < total or any(b < a for a, b in zip(arrivals, arrivals[1:])):
+            raise ValueError("arrivals must give a rising cycle for every branch")
 
     def arrival_at(cycle):
-        arrived = cycle * branch_khz // core_khz
+        if arrivals is None:
+            arrived = cycle * branch_khz // core_khz
+        else:
+            arrived = bisect.bisect_right(arrivals, cycle)
         arrived -= arrived % WORD_BRANCHES
@@ -135,3 +163,5 @@
     def cycle_of(arrival):
-        return -(-arrival * core_khz // branch_khz)
+        if arrivals is None:
+            return -(-arrival * core_khz // branch_khz)
+        return arrivals[arrival - 1] if arrival else 0
 
@@ -143,3 +173,4 @@
         for d in range(arrival - (CONSTRAINT - 1), arrival):
-            past = (past >> 1) | (hard[d] << (CONSTRAINT - 2))
+            state_bits[d] = history[d]
+            past = (past >> 1) | (history[d] << (CONSTRAINT - 2))
         return past
@@ -227,3 +258,3 @@
             back_bit = path[depth - 1]
-            back_past = ((past << 1) & PAST_MASK) | path[depth - CONSTRAINT]
+            back_past = ((past << 1) & PAST_MASK) | back_source[depth - CONSTRAINT]
             back_parity0 = (back_past & PAST_TAPS).bit_count() & 1
@@ -266,2 +297,3 @@
             path_erased[depth] = 0
+            state_bits[depth] = candidate
             past = (past >> 1) | (candidate << (CONSTRAINT - 2))
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -721,2 +721,4 @@
     parser.add_argument("--out", default=os.path.join("tests", "cases"))
+    parser.add_argument("--restart-alarm", action="store_true",
+                        help="write only the slow-carrier restart streams of the chip testbench")
     parser.add_argument("--erase-ahead", action="store_true",
@@ -724,2 +726,7 @@
     arguments = parser.parse_args(argv)
+    if arguments.restart_alarm:
+        from model import restart_cases
+        print("making the slow-carrier restart cases")
+        restart_cases.restart_cases(arguments.out)
+        return 0
     os.makedirs(arguments.out, exist_ok=True)
--- a/model/README.rst
+++ b/model/README.rst
@@ -135,2 +135,35 @@
 
+The restart files ``restart_span_ch0.hex`` to ``restart_span_ch3.hex``
+(``make_cases --restart-alarm``) hold a chip testbench stream for each
+channel at rate 1/2, from 48 branches before frame 0 through four frames and
+3,100 filler branches, with ``cfg_delay`` 3000, ``cfg_timeout`` 2, clean
+symbols at the outer levels and one burst of 6 to 20 branches of random
+symbols in frame 3. Their nine data lines are laid out as in the chip search
+files. From 80 branches before the burst to 80 after it the demodulator
+sends one transfer every 400 core cycles, so each timeout comes a few tens
+of cycles after a word lands and long before the next one, and the arrival
+depth at every overflow follows from the stream. The spans are shorter than
+36 branches, so the restart state is made of hard decisions in and around
+the burst. ``fano.decode`` takes that schedule as ``arrivals``, the core
+cycle at which each branch arrives. The generator keeps a burst only when
+the figures hold with the slow part moved by up to 600 cycles and the full
+rate off by 500 ppm, and when the restart state with the decided bits below
+each span in it (``restart_history="path"``, kept only for this comparison)
+changes the overflow count at each of these schedules. After the nine data
+lines and the transfers, three lines give the first transfer of the slow
+part, the first transfer after it and the 400 cycles between its transfers.
+
+The files ``restart_back_ch0.hex`` to ``restart_back_ch3.hex``, from the
+same command, hold the same stream and layout with another burst for each
+channel. After a restart every node, also one reached by a move back, has
+the restart's hard decisions as its bits below the search origin, so a move
+forward and a move back return to the same metric. In these streams the
+overflow count changes when the back look takes those bits from the path
+memory instead, which below the start of a short span holds the decided bits
+(``back_bits="path"``, kept only for this comparison). The generator keeps
+such a burst only when it passes the checks above and the old back look
+changes the overflow count at every schedule, and it stops when a listed
+burst no longer does. The comment lines of each file give both overflow
+counts.
+
 ``rs_cases.hex`` holds records of 256 lines of 9 bits. Case ``n`` starts at
--- /dev/null
+++ b/model/restart_cases.py
@@ -0,0 +1,187 @@
+# Slow-carrier restart cases
+
+import math
+import os
+from fractions import Fraction
+
+from model import fano, fec_model, payload, rs
+from model.make_cases import COMMAND, ahead_noisy, ahead_stream, write
+
+# Each channel sends clean symbols at the outer levels 0 and 7 with one burst of random symbols in frame 3,
+# given as (first depth, length, seed). From SLOW_MARGIN branches before the burst to SLOW_MARGIN branches
+# after it the demodulator sends one transfer every SLOW_CYCLES core cycles, and elsewhere the full rate.
+# Each timeout then comes a few tens of cycles after a word lands and long before the next one, so the
+# arrival depth at every overflow, and with it every span, is fixed by the stream. The spans are shorter
+# than the constraint length, so the restart state is made of hard decisions in and around the burst.
+RESTART_PREROLL = 48
+RESTART_FRAMES = 4
+RESTART_FILLER = 3100
+RESTART_DELAY = 3000
+RESTART_THR_LOG2 = 3
+RESTART_TIMEOUT = 2
+RESTART_BURSTS = ((13824, 13, 492), (15607, 20, 60), (15320, 7, 655), (13537, 17, 454))
+
+# Bursts of the back-look cases, in the same stream. After a restart every node, also one reached by a move
+# back, holds the restart's hard decisions below the search origin. The path memory holds the decided bits
+# there below the start of a short span, and a back look that reads them gives another overflow count. The
+# table was found by a search over seeds, depths in frame 3 and lengths of 6 to 20, which kept for each
+# channel the first burst that passed every check of restart_case.
+BACK_BURSTS = ((14283, 15, 916), (15222, 13, 719), (13571, 8, 477), (15966, 7, 302))
+SLOW_CYCLES = 400
+SLOW_MARGIN = 80
+
+# The span queue of the path window holds four spans, and every span here stays in it for the decode delay.
+QUEUE_SPANS = 4
+
+# Schedules that the figures must survive: the slow part moved by some core cycles, and the full rate off by
+# some ppm, as the testbench's clock tolerance and bus arbitration move them.
+SCHEDULE_MOVES = ((-300, 0), (300, 0), (600, 0), (0, 500), (-350, 500))
+LANDING_LIMIT = 400
+RESTART_TRAILER = ("first transfer of the slow part", "first transfer after the slow part",
+                   "core cycles between transfers in the slow part")
+
+
+def slow_arrivals(count, first, last, shift=0, ppm=0):
+    """Core cycle at which each branch arrives, with transfers first to last - 1 SLOW_CYCLES apart."""
+    step = Fraction(fano.CORE_KHZ * 1000000, fano.BRANCH_KHZ * (1000000 + ppm))
+    cycles = []
+    time = Fraction(0)
+    for k in range(count):
+        if first <= k < last:
+            time += SLOW_CYCLES + (shift if k == first else 0)
+        else:
+            time += step
+        cycles.append(math.ceil(time))
+    return cycles
+
+
+# Each set of cases: its file name, its bursts, and the old behaviour, as options of fano.decode, whose overflow
+# count must differ from the model's
+CASE_SETS = (
+    ("restart_span", RESTART_BURSTS, dict(restart_history="path"),
+     "with the decided bits below each span in the restart state"),
+    ("restart_back", BACK_BURSTS, dict(back_bits="path"), "with the path memory's bits in the back look"),
+)
+
+
+def restart_figures(channel, transfers, arrivals, **options):
+    reception = fec_model.receive(transfers, "1/2", delay=RESTART_DELAY, thr_log2=RESTART_THR_LOG2,
+                                  timeout=RESTART_TIMEOUT, arrivals=arrivals, **options)
+    sequences = []
+    corrected = 0
+    uncorrectable = 0
+    wrong = 0
+    for codeword in reception.codewords:
+        offset = codeword.frame_start - RESTART_PREROLL
+        if offset % payload.FRAME_BITS:
+            raise RuntimeError("channel %d: frame found at depth %d, off the frame grid" % (channel, codeword.frame_start))
+        sequence = 4 * (offset // payload.FRAME_BITS) + codeword.lane
+        sequences.append(sequence)
+        if codeword.uncorrectable:
+            uncorrectable += 1
+        elif codeword.info != payload.codeword_info(channel, sequence):
+            wrong += 1
+        else:
+            corrected += codeword.result.corrected_count(rs.K)
+    return dict(overflows=reception.fano.overflows, corrected=corrected, uncorrectable=uncorrectable,
+                wrong=wrong, sequences=sequences)
+
+
+def restart_key(figures):
+    return ([(o.depth, o.arrival) for o in figures["overflows"]], figures["corrected"], figures["uncorrectable"],
+            figures["wrong"], figures["sequences"])
+
+
+def check_steady_schedule():
+    """The schedule of the full rate alone must give the decoder's own steady arrival."""
+    transfers = ahead_noisy(ahead_stream(0, RESTART_PREROLL, RESTART_FRAMES, RESTART_FILLER), [RESTART_BURSTS[0]])
+    steady = restart_figures(0, transfers, None)
+    scheduled = restart_figures(0, transfers, slow_arrivals(len(transfers), 0, 0))
+    if restart_key(steady) != restart_key(scheduled):
+        raise RuntimeError("the arrival schedule of the full rate differs from the steady rate")
+
+
+def restart_case(directory, channel, case_set):
+    prefix, bursts, old_options, old_text = case_set
+    name = "%s_ch%d" % (prefix, channel)
+    depth, length, seed = bursts[channel]
+    coded = ahead_stream(channel, RESTART_PREROLL, RESTART_FRAMES, RESTART_FILLER)
+    transfers = ahead_noisy(coded, [(depth, length, seed)])
+    first = depth - SLOW_MARGIN
+    last = depth + length + SLOW_MARGIN
+    frame3 = RESTART_PREROLL + 3 * payload.FRAME_BITS
+    if not frame3 + 150 <= depth < depth + length <= frame3 + payload.FRAME_BITS - 150:
+        raise RuntimeError("%s: the burst must lie inside frame 3" % name)
+    arrivals = slow_arrivals(len(transfers), first, last)
+    figures = restart_figures(channel, transfers, arrivals)
+    overflows = figures["overflows"]
+
+    # Check the limits that the stream reaches
+    if not 1 <= len(overflows) <= QUEUE_SPANS:
+        raise RuntimeError("%s: %d overflows, where the span queue holds %d" % (name, len(overflows), QUEUE_SPANS))
+    if any(o.depth < first or o.arrival + 40 > last or o.reason != "timeout" for o in overflows):
+        raise RuntimeError("%s: an overflow lies outside the slow part or is not a timeout" % name)
+    if not any(o.arrival - o.depth < fano.START_DEPTH for o in overflows):
+        raise RuntimeError("%s: no span shorter than %d branches" % (name, fano.START_DEPTH))
+    late = [o.cycle - arrivals[o.arrival - 1] for o in overflows]
+    if max(late) > LANDING_LIMIT:
+        raise RuntimeError("%s: an overflow comes %d cycles after its word landed" % (name, max(late)))
+    if figures["uncorrectable"] or figures["wrong"]:
+        raise RuntimeError("%s: the model passes an uncorrectable or wrong codeword" % name)
+    sequences = figures["sequences"]
+    if sequences != list(range(sequences[0], sequences[0] + len(sequences))) or sequences[-1] != 4 * RESTART_FRAMES - 1:
+        raise RuntimeError("%s: codewords %s are not one run up to frame 3" % (name, sequences))
+
+    # Check that the figures hold with the slow part moved
+    key = restart_key(figures)
+    for shift, ppm in SCHEDULE_MOVES:
+        moved = restart_figures(channel, transfers, slow_arrivals(len(transfers), first, last, shift, ppm))
+        if restart_key(moved) != key:
+            raise RuntimeError("%s: the figures change with the slow part moved by %d cycles at %d ppm"
+                               % (name, shift, ppm))
+
+    # Check that the case tells the old behaviour apart, also with the slow part moved
+    walked = restart_figures(channel, transfers, arrivals, **old_options)
+    if len(walked["overflows"]) == len(overflows):
+        raise RuntimeError("%s: %s the overflow count stays %d" % (name, old_text, len(overflows)))
+    for shift, ppm in SCHEDULE_MOVES:
+        moved_arrivals = slow_arrivals(len(transfers), first, last, shift, ppm)
+        moved = restart_figures(channel, transfers, moved_arrivals, **old_options)
+        if len(moved["overflows"]) == len(overflows):
+            raise RuntimeError("%s: %s the overflow count stays %d with the slow part moved by %d cycles at %d ppm"
+                               % (name, old_text, len(overflows), shift, ppm))
+
+    meta = [
+        "channel %d, rate 1/2, clean levels 0 and 7, a burst of %d branches of random symbols from depth %d (seed %d)"
+        % (channel, length, depth, seed),
+        "the stream starts %d branches before frame 0 and runs %d frames and %d filler branches"
+        % (RESTART_PREROLL, RESTART_FRAMES, RESTART_FILLER),
+        "transfers %d to %d come %d core cycles apart, the others at %d kHz against %d kHz core"
+        % (first, last - 1, SLOW_CYCLES, fano.BRANCH_KHZ, fano.CORE_KHZ),
+        "cfg_delay %d, cfg_thr_log2 %d, cfg_timeout %d" % (RESTART_DELAY, RESTART_THR_LOG2, RESTART_TIMEOUT),
+        "overflows %d: %s" % (len(overflows), ", ".join("%d..%d" % (o.depth, o.arrival - 1) for o in overflows)),
+        "codewords %d to %d, %d information bytes corrected, %d uncorrectable"
+        % (sequences[0], sequences[-1], figures["corrected"], figures["uncorrectable"]),
+        "%s: %d overflows, %d uncorrectable codewords, %d with wrong bytes"
+        % (old_text, len(walked["overflows"]), walked["uncorrectable"], walked["wrong"]),
+        "data lines 0..8: transfers, overflows, corrected bytes, uncorrectable codewords, first and last sequence "
+        "number, cfg_timeout, cfg_delay, cfg_thr_log2; then one transfer per line, {punct, i[2:0], q[2:0]} as 7 "
+        "bits; then " + "; ".join(RESTART_TRAILER),
+    ]
+    lines = ["// %s.hex: generated by model/make_cases.py (%s --restart-alarm), do not edit" % (name, COMMAND)]
+    lines += ["// " + line for line in meta]
+    lines += ["%04x" % value for value in (len(transfers), len(overflows), figures["corrected"],
+                                           figures["uncorrectable"], sequences[0], sequences[-1],
+                                           RESTART_TIMEOUT, RESTART_DELAY, RESTART_THR_LOG2)]
+    lines += ["%02x" % ((punct << 6) | (i << 3) | q) for punct, i, q in transfers]
+    lines += ["%04x" % value for value in (first, last, SLOW_CYCLES)]
+    write(directory, name + ".hex", lines)
+    print("%s: model %d overflows, %d %s" % (name, len(overflows), len(walked["overflows"]), old_text))
+
+
+def restart_cases(directory):
+    os.makedirs(directory, exist_ok=True)
+    check_steady_schedule()
+    for case_set in CASE_SETS:
+        for channel in range(len(case_set[1])):
+            restart_case(directory, channel, case_set)
