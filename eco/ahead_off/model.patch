diff --git a/model/README.rst b/model/README.rst
index 43ef2e3..7221ce1 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -102,6 +102,9 @@ File                       Contents
 ``chip_search_ch1.hex``    the same for channel 1, from another seed and
                            with ``cfg_thr_log2`` 4
 ``chip_search_ch2.hex``    the same for channel 2, from another seed
+``ahead_off.hex``          release 2.1's chip testbench stream for the
+                           ``AHEAD_OFF`` bit, with each channel's setting
+                           and figures (``make_cases --quad``)
 =========================  ==================================================
 
 A transfer file has one line per transfer with 7 bits
@@ -133,6 +136,17 @@ moved by a word, and the generator stops when any restart, moved by a
 word, changes these figures. With that they do not depend on the arrival
 schedule.
 
+``fano.decode`` takes a channel's ``AHEAD_OFF`` bit as ``ahead_off``, either
+0 or 1 or a list of (arrival depth, bit) changes. An overflow while the bit
+is 1 flags only its span, as release 1.0 did, and a span keeps the start that
+it got at its overflow. ``ahead_off.hex`` replays channel 0's burst stream
+on all four channels, started one after another, and gives for each channel
+its setting at the start, the value that one update in mid-traffic writes,
+the window of transfer counts in which that update must commit, and the
+figures that follow. The window keeps the overflows before it and the spans
+queued in it, and the generator checks the figures with the update at both
+ends of its window and with every restart moved by a word either way.
+
 ``rs_cases.hex`` holds records of 256 lines of 9 bits. Case ``n`` starts at
 data line ``256 n`` and is preceded by a comment that describes it.
 
diff --git a/model/fano.py b/model/fano.py
index 34ca4e5..0edd225 100644
--- a/model/fano.py
+++ b/model/fano.py
@@ -91,7 +91,8 @@ def branch_metrics(branches, table=METRIC):
 
 def decode(branches, delay=2048, thr_log2=3, timeout=128,
            core_khz=CORE_KHZ, branch_khz=BRANCH_KHZ, lowering="best",
-           metric_table=None, trace=None, rate="1/2", restart_shift=None, erase_ahead=ERASE_AHEAD):
+           metric_table=None, trace=None, rate="1/2", restart_shift=None, erase_ahead=ERASE_AHEAD,
+           ahead_off=0):
     """Run the decoder over a channel's branch stream.
 
     Branches arrive in words of four at branch_khz against the core clock.
@@ -106,7 +107,11 @@ def decode(branches, delay=2048, thr_log2=3, timeout=128,
     multiple of four, by which its restart moves up, as another arrival
     phase would move it. erase_ahead is the number of decided bits ahead of
     each overflow's span that are flagged erased, never reaching behind the
-    search origin; 0 gives release 1.0's span.
+    search origin; 0 gives release 1.0's span. ahead_off is the channel's
+    AHEAD_OFF bit, 0 or 1, or a list of (arrival depth, bit) pairs, each of
+    which sets the bit from the cycle in which arrival reaches that depth. An
+    overflow while the bit is 1 flags its span alone, and a span keeps the
+    lead that it got at its overflow.
     """
     if lowering not in ("best", "candidate"):
         raise ValueError("lowering must be 'best' or 'candidate'")
@@ -135,6 +140,15 @@ def decode(branches, delay=2048, thr_log2=3, timeout=128,
     def cycle_of(arrival):
         return -(-arrival * core_khz // branch_khz)
 
+    ahead_changes = sorted(ahead_off) if isinstance(ahead_off, (list, tuple)) else [(0, ahead_off)]
+
+    def lead_at(now):
+        bit = 0
+        for first, value in ahead_changes:
+            if now >= first:
+                bit = value
+        return 0 if bit else erase_ahead
+
     def resync(first, arrival):
         for d in range(first, arrival):
             path[d] = hard[d]
@@ -186,7 +200,7 @@ def decode(branches, delay=2048, thr_log2=3, timeout=128,
 
             # Flag the decided bits ahead of the span, keeping their values
             # Bits already released keep their flags, and the lead stops at the search origin.
-            for d in range(max(depth - erase_ahead, origin, output), depth):
+            for d in range(max(depth - lead_at(arrival), origin, output), depth):
                 path_erased[d] = 1
             past = resync(depth, restart)
             depth = restart
diff --git a/model/make_cases.py b/model/make_cases.py
index 3e1557b..3875472 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -430,10 +430,11 @@ def ahead_stream(channel, preroll, frames=AHEAD_FRAMES, filler=AHEAD_FILLER):
     return convolutional.encode(bits)[payload.FRAME_BITS - preroll:]
 
 
-def ahead_outcome(segment, channel, lead, shift=None):
+def ahead_outcome(segment, channel, lead, shift=None, ahead_off=0):
     """Overflows and per sequence number (uncorrectable, wrong bytes, corrected bytes) of a segment."""
     reception = fec_model.receive(segment.transfers, "1/2", delay=AHEAD_DELAY, thr_log2=segment.thr_log2,
-                                  timeout=segment.timeout, erase_ahead=lead, restart_shift=shift)
+                                  timeout=segment.timeout, erase_ahead=lead, restart_shift=shift,
+                                  ahead_off=ahead_off)
     codewords = {}
     for codeword in reception.codewords:
         offset = codeword.frame_start - segment.preroll
@@ -449,13 +450,13 @@ def ahead_outcome(segment, channel, lead, shift=None):
     return reception.fano.overflows, codewords
 
 
-def ahead_figures(segments, channel, lead, shifts=None):
+def ahead_figures(segments, channel, lead, shifts=None, ahead_off=0):
     """Figures of a channel's segments for one release; shifts moves restarts of the segment given."""
     overflows = []
     codewords = {}
     for number, segment in enumerate(segments):
         shift = shifts.get(number) if shifts else None
-        found, codewords = ahead_outcome(segment, channel, lead, shift)
+        found, codewords = ahead_outcome(segment, channel, lead, shift, ahead_off)
         overflows.append(found)
     if not codewords:
         raise RuntimeError("channel %d: no codeword delivered" % channel)
@@ -740,6 +741,130 @@ def ahead_ch3_case(directory, name):
 def quad_cases(directory):
     ahead_ch3_case(directory, "erase_ahead_ch3")
     chip_search_case(directory, "chip_search_ch3", 3, QUAD_SEARCH_SEED)
+    ahead_off_case(directory, "ahead_off")
+
+
+# AHEAD_OFF run of release 2.1. Every channel replays one stream of channel 0, three frames at rate 1/2 and
+# Eb/N0 8 dB with a burst of pure noise at the end of frame 2, the first frame that frame sync hands on. Its one
+# overflow passes two codewords with wrong bytes under release 1.0's span and none under release 1.1's lead.
+# Channel c starts once channel 0 has sent AHEAD_OFF_STARTS[c] transfers, with AHEAD_OFF_BEFORE[c], and one
+# update, committed once channel 0 has sent AHEAD_OFF_UPDATE transfers, writes AHEAD_OFF_AFTER[c]. The update
+# reaches channels 2 and 3 while their span is queued, so that span keeps its start, and channel 1 before its
+# overflow, which takes the new value. A window keeps the overflows before it and the spans queued in it, so the
+# update may commit anywhere inside its channel's window.
+AHEAD_OFF_FRAMES = 3
+AHEAD_OFF_BURST = (11677, 100)
+AHEAD_OFF_SEED = 9
+AHEAD_OFF_STARTS = (0, 1300, 200, 100)
+AHEAD_OFF_BEFORE = (1, 0, 0, 1)
+AHEAD_OFF_AFTER = (1, 1, 1, 0)
+AHEAD_OFF_UPDATE = 12650
+AHEAD_OFF_MARGIN = 64
+AHEAD_OFF_CHANNEL_LINES = ("transfers of channel 0 before the channel starts", "AHEAD_OFF at the start",
+                           "AHEAD_OFF after the update", "first transfer count of the channel at which the update "
+                           "may commit", "last transfer count", "overflows", "corrected bytes",
+                           "uncorrectable codewords", "wrong codewords", "flagged codewords, bit n for sequence "
+                           "number first + n", "wrong codewords, bit n", "overflows queued with AHEAD_OFF set")
+
+
+def ahead_off_window(overflows, position, total):
+    """Transfer counts around position with the same overflows before them and the same spans queued."""
+    events = sorted([o.arrival for o in overflows] + [o.arrival + AHEAD_DELAY for o in overflows])
+    low = max([e + AHEAD_OFF_MARGIN for e in events if e <= position] + [AHEAD_OFF_MARGIN])
+    high = min([e - AHEAD_OFF_MARGIN for e in events if e > position] + [total])
+    if not low <= position <= high:
+        raise RuntimeError("the update at %d lies within %d branches of an overflow or a span's exit"
+                           % (position, AHEAD_OFF_MARGIN))
+    return low, high
+
+
+def ahead_off_plain(figures):
+    return {k: v for k, v in figures.items() if k != "spans"}
+
+
+def ahead_off_channel(segment, channel):
+    """Window and figures of one channel's schedule, checked with the update at both ends of its window and
+    each restart moved by a word either way."""
+    total = len(segment.transfers)
+    before = AHEAD_OFF_BEFORE[channel]
+    after = AHEAD_OFF_AFTER[channel]
+    position = AHEAD_OFF_UPDATE - AHEAD_OFF_STARTS[channel]
+    overflows = ahead_figures([segment], 0, fano.ERASE_AHEAD)["spans"][0]
+    low, high = ahead_off_window(overflows, position, total) if before != after else (0, total)
+
+    def figures_at(change, shifts=None):
+        return ahead_figures([segment], 0, fano.ERASE_AHEAD, shifts, ahead_off=[(0, before), (change, after)])
+
+    base = figures_at(position)
+    key = ahead_off_plain(base)
+    for change in (low, high):
+        if ahead_off_plain(figures_at(change)) != key:
+            raise RuntimeError("channel %d: the figures change with the update at %d" % (channel, change))
+    for overflow in base["spans"][0]:
+        for shift in AHEAD_SHIFTS:
+            if ahead_off_plain(figures_at(position, {0: {overflow.depth: shift}})) != key:
+                raise RuntimeError("channel %d: the figures depend on the restart at depth %d" % (channel, overflow.depth))
+
+    # Check that the case tells the rule apart: a queued span keeps its start, a later one takes the new value
+    queued = [o for o in overflows if o.arrival <= position < o.arrival + AHEAD_DELAY]
+    if before != after:
+        other = ahead_figures([segment], 0, fano.ERASE_AHEAD, ahead_off=after if queued else before)
+        if ahead_off_plain(other) == key:
+            raise RuntimeError("channel %d: the update at %d leaves the same codewords as AHEAD_OFF %d throughout"
+                               % (channel, position, after if queued else before))
+    set_spans = sum(1 for o in overflows if (after if o.arrival >= position else before))
+    return dict(base, low=low, high=high, before=before, after=after, set_spans=set_spans)
+
+
+def ahead_off_case(directory, name):
+    coded = ahead_stream(0, AHEAD_BURST_PREROLL, frames=AHEAD_OFF_FRAMES)
+    symbols = channel_model.transmit(coded, AHEAD_BURST_EBN0, "1/2", AHEAD_OFF_SEED,
+                                     [(AHEAD_OFF_BURST[0], AHEAD_OFF_BURST[1], None)])
+    segment = AheadSegment(convolutional.puncture(symbols, "1/2"), AHEAD_BURST_PREROLL, 128)
+    transfers = segment.transfers
+    releases = ahead_robust([segment], 0)
+    if releases["1.0"]["wrong"] == 0 or releases["1.1"]["wrong"] != 0 or releases["1.1"]["overflows"] != 1:
+        raise RuntimeError("%s: one overflow, after which release 1.0 passes a wrong codeword and release 1.1 none" % name)
+    rows = [ahead_off_channel(segment, channel) for channel in range(4)]
+    plain = releases["1.1"]
+    if any((row["first"], row["last"]) != (plain["first"], plain["last"]) for row in rows):
+        raise RuntimeError("%s: the channels deliver different codewords" % name)
+    last_arrival = plain["spans"][0][-1].arrival
+    meta = [
+        "channel 0's stream on every channel, rate 1/2, Eb/N0 %.0f dB, seed %d, a burst of %d branches of pure noise "
+        "from depth %d" % (AHEAD_BURST_EBN0, AHEAD_OFF_SEED, AHEAD_OFF_BURST[1], AHEAD_OFF_BURST[0]),
+        "the stream starts %d branches before frame 0 and runs %d frames and %d filler branches"
+        % (AHEAD_BURST_PREROLL, AHEAD_OFF_FRAMES, AHEAD_FILLER),
+        "cfg_delay %d, cfg_thr_log2 %d, cfg_timeout %d, overflows: %s" % (
+            AHEAD_DELAY, segment.thr_log2, segment.timeout,
+            ", ".join("%d..%d" % (o.depth, o.arrival - 1) for o in plain["spans"][0])),
+        "the update commits once channel 0 has sent %d transfers" % AHEAD_OFF_UPDATE,
+    ]
+    for channel, row in enumerate(rows):
+        meta.append("channel %d: starts after %d transfers of channel 0, AHEAD_OFF %d, then %d from transfer %d "
+                    "(window %d to %d): %d information bytes corrected, %d uncorrectable, %d with wrong bytes"
+                    % (channel, AHEAD_OFF_STARTS[channel], row["before"], row["after"],
+                       AHEAD_OFF_UPDATE - AHEAD_OFF_STARTS[channel], row["low"], row["high"], row["corrected"],
+                       row["uncorrectable"], row["wrong"]))
+    meta.append("data lines 0..8: transfers, overflows, corrected bytes, uncorrectable codewords, first and last "
+                "sequence number, cfg_timeout, cfg_delay, cfg_thr_log2 with AHEAD_OFF 0; then one transfer per "
+                "line, {punct, i[2:0], q[2:0]} as 7 bits; then the transfers of channel 0 at the update; the "
+                "arrival depth of the last overflow; the depth at which the last delivered frame ends; then for each "
+                "channel: " + "; ".join(AHEAD_OFF_CHANNEL_LINES))
+    figures_lines = [len(transfers), plain["overflows"], plain["corrected"], plain["uncorrectable"], plain["first"],
+                     plain["last"], segment.timeout, AHEAD_DELAY, segment.thr_log2]
+    trailer = [AHEAD_OFF_UPDATE, last_arrival, segment.preroll + (plain["last"] // 4 + 1) * payload.FRAME_BITS]
+    for channel, row in enumerate(rows):
+        trailer += [AHEAD_OFF_STARTS[channel], row["before"], row["after"], row["low"], row["high"],
+                    row["overflows"], row["corrected"], row["uncorrectable"], row["wrong"], row["flagged_mask"],
+                    row["wrong_mask"], row["set_spans"]]
+    lines = ["// %s.hex: generated by model/make_cases.py (%s --quad), do not edit" % (name, COMMAND)]
+    lines += ["// " + line for line in meta]
+    lines += ["%04x" % value for value in figures_lines]
+    lines += ["%02x" % ((punct << 6) | (i << 3) | q) for punct, i, q in transfers]
+    lines += ["%04x" % value for value in trailer]
+    write(directory, name + ".hex", lines)
+    print("%s: model wrong codewords per channel %s" % (name, [row["wrong"] for row in rows]))
 
 
 def main(argv=None):
@@ -748,11 +873,17 @@ def main(argv=None):
     parser.add_argument("--erase-ahead", action="store_true",
                         help="write only the erase-ahead streams of the chip testbench")
     parser.add_argument("--quad", action="store_true",
-                        help="write only channel 3's streams of the quad-channel chip testbench")
+                        help="write only channel 3's streams and the AHEAD_OFF stream of the quad-channel chip testbench")
+    parser.add_argument("--ahead-off", action="store_true",
+                        help="write only the AHEAD_OFF stream, beside the quad-channel cases already written")
     arguments = parser.parse_args(argv)
     os.makedirs(arguments.out, exist_ok=True)
+    if arguments.ahead_off:
+        print("making the AHEAD_OFF case")
+        ahead_off_case(arguments.out, "ahead_off")
+        return 0
     if arguments.quad:
-        print("making channel 3's cases")
+        print("making channel 3's cases and the AHEAD_OFF case")
         quad_cases(arguments.out)
         return 0
     if arguments.erase_ahead:
diff --git a/model/selftest.py b/model/selftest.py
index 137af10..197a6a6 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -216,6 +216,24 @@ def test_burst():
           "good %d, flagged %d, wrong %d" % (good, flagged, wrong))
 
 
+def test_ahead_off():
+    print("AHEAD_OFF on the same burst")
+    burst_start = 4 * payload.FRAME_BITS + 1500
+    tx = fec_model.transmit(0, 6, "1/2", 7.0, 9, bursts=[(burst_start, 40, None)], extra_branches=2112)
+    branches, _ = convolutional.depuncture(tx.transfers, "1/2")
+    lead = fano.decode(branches)
+    alone = fano.decode(branches, erase_ahead=0)
+    arrival = lead.overflows[0].arrival
+    check("AHEAD_OFF 1 flags the span alone, as release 1.0",
+          fano.decode(branches, ahead_off=1).erased == alone.erased and lead.erased != alone.erased)
+    check("a span queued before the change keeps its lead",
+          fano.decode(branches, ahead_off=[(0, 0), (arrival + 100, 1)]).erased == lead.erased)
+    check("a span queued after the change flags itself alone",
+          fano.decode(branches, ahead_off=[(0, 0), (arrival - 100, 1)]).erased == alone.erased)
+    check("the search and its bits do not depend on the bit",
+          fano.decode(branches, ahead_off=1).bits == lead.bits)
+
+
 # Frame sync and deinterleaver
 def test_frame_sync():
     print("frame sync and deinterleaver")
@@ -274,7 +292,7 @@ def test_slip():
 def main():
     started = time.time()
     for test in (test_rs, test_encoder, test_fano_textbook, test_fano_clean, test_fano_noisy, test_burst,
-                 test_frame_sync, test_slip):
+                 test_ahead_off, test_frame_sync, test_slip):
         test()
         sys.stdout.flush()
     print("model self-test took %.1f s" % (time.time() - started))
