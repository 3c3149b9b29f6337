diff --git a/model/make_cases.py b/model/make_cases.py
index 9e8eaa4..bc5d48b 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -5,7 +5,8 @@ import os
 import random
 import sys
 
-from model import convolutional, fano, fec_model, payload, rs
+from model import channel as channel_model
+from model import convolutional, fano, fec_model, framing, payload, rs
 
 COMMAND = "python3 -m model.make_cases"
 RS_RECORD_LINES = 256
@@ -393,11 +394,339 @@ def chip_search_case(directory, name, channel, seed, jump_at=None, thr_log2=3, o
     return result
 
 
+
+# Erase-ahead cases
+# Each channel replays one stream at rate 1/2 with the smallest decode delay, made of one or two
+# segments: a channel reset or a disable between them starts the channel again. Both releases of
+# the span lead are modelled, 0 and ERASE_AHEAD bits, and the stream is kept only when its figures
+# hold with every restart moved by a word either way, as another arrival phase moves it.
+AHEAD_DELAY = 1024
+AHEAD_FRAMES = 4
+AHEAD_FILLER = 1200
+AHEAD_RELEASES = ((0, "1.0"), (fano.ERASE_AHEAD, "1.1"))
+AHEAD_SHIFTS = (-4, 4)
+AHEAD_TRAILER = ("wrong codewords", "flagged codewords, bit n for sequence number first + n", "wrong codewords, bit n",
+                 "release 1.0: corrected bytes", "release 1.0: uncorrectable codewords", "release 1.0: wrong codewords",
+                 "release 1.0: flagged codewords, bit n", "release 1.0: wrong codewords, bit n",
+                 "transfers of the first segment, 0 for one segment", "restart between the segments: 1 channel reset, 2 disable",
+                 "depth at which the first delivered frame ends", "cfg_timeout of the first segment",
+                 "depth of the last segment from which its first overflow has passed",
+                 "arrival depth of the last segment's last overflow")
+
+
+class AheadSegment:
+    def __init__(self, transfers, preroll, timeout, thr_log2=3):
+        self.transfers = transfers
+        self.preroll = preroll
+        self.timeout = timeout
+        self.thr_log2 = thr_log2
+
+
+def ahead_stream(channel, preroll, frames=AHEAD_FRAMES, filler=AHEAD_FILLER):
+    """Coded branches of a stream that starts preroll branches before frame 0."""
+    bits = payload.stream_bits(channel, frames + 1, first_frame=-1)
+    tail = payload.lfsr_bytes(channel, 0xFFFF, (filler + 7) // 8)
+    bits += payload.bytes_to_bits(tail)[:filler]
+    return convolutional.encode(bits)[payload.FRAME_BITS - preroll:]
+
+
+def ahead_outcome(segment, channel, lead, shift=None):
+    """Overflows and per sequence number (uncorrectable, wrong bytes, corrected bytes) of a segment."""
+    reception = fec_model.receive(segment.transfers, "1/2", delay=AHEAD_DELAY, thr_log2=segment.thr_log2,
+                                  timeout=segment.timeout, erase_ahead=lead, restart_shift=shift)
+    codewords = {}
+    for codeword in reception.codewords:
+        offset = codeword.frame_start - segment.preroll
+        if offset % payload.FRAME_BITS:
+            raise RuntimeError("frame found at depth %d, off the frame grid" % codeword.frame_start)
+        sequence = 4 * (offset // payload.FRAME_BITS) + codeword.lane
+        sent = payload.codeword_info(channel, sequence)
+        if codeword.uncorrectable:
+            codewords[sequence] = (1, 0, 0)
+        else:
+            wrong = sum(1 for a, b in zip(codeword.info, sent) if a != b)
+            codewords[sequence] = (0, wrong, codeword.result.corrected_count(rs.K))
+    return reception.fano.overflows, codewords
+
+
+def ahead_figures(segments, channel, lead, shifts=None):
+    """Figures of a channel's segments for one release; shifts moves restarts of the segment given."""
+    overflows = []
+    codewords = {}
+    for number, segment in enumerate(segments):
+        shift = shifts.get(number) if shifts else None
+        found, codewords = ahead_outcome(segment, channel, lead, shift)
+        overflows.append(found)
+    if not codewords:
+        raise RuntimeError("channel %d: no codeword delivered" % channel)
+    first = min(codewords)
+    last = max(codewords)
+    if sorted(codewords) != list(range(first, last + 1)) or last - first >= 16:
+        raise RuntimeError("channel %d: codewords %s are not one run of at most 16" % (channel, sorted(codewords)))
+    return dict(
+        overflows=sum(len(found) for found in overflows), spans=overflows,
+        corrected=sum(c[2] for c in codewords.values() if not c[0]),
+        uncorrectable=sum(c[0] for c in codewords.values()),
+        wrong=sum(1 for c in codewords.values() if c[1]),
+        flagged_mask=sum(c[0] << (s - first) for s, c in codewords.items()),
+        wrong_mask=sum((c[1] > 0) << (s - first) for s, c in codewords.items()),
+        first=first, last=last)
+
+
+def ahead_robust(segments, channel, releases=("1.0", "1.1")):
+    """Both releases' figures, those of the releases named checked with each restart moved by a word
+    either way."""
+    figures = {}
+    for lead, release in AHEAD_RELEASES:
+        base = ahead_figures(segments, channel, lead)
+        figures[release] = base
+        if release not in releases:
+            continue
+        key = {k: v for k, v in base.items() if k != "spans"}
+        for number, found in enumerate(base["spans"]):
+            for overflow in found:
+                for shift in AHEAD_SHIFTS:
+                    moved = ahead_figures(segments, channel, lead, {number: {overflow.depth: shift}})
+                    if {k: v for k, v in moved.items() if k != "spans"} != key:
+                        raise RuntimeError("channel %d, release %s: the figures depend on the restart at depth %d"
+                                           % (channel, release, overflow.depth))
+    return figures
+
+
+def ahead_case(directory, name, channel, segments, description, pause_kind=0, releases=("1.0", "1.1")):
+    figures = ahead_robust(segments, channel, releases)
+    eco = figures["1.1"]
+    old = figures["1.0"]
+    transfers = [t for segment in segments for t in segment.transfers]
+    spans = []
+    for segment, found in zip(segments, eco["spans"]):
+        spans.append(", ".join("%d..%d" % (o.depth, o.arrival - 1) for o in found) or "none")
+    meta = description + [
+        "cfg_delay %d, cfg_thr_log2 %d, cfg_timeout %d" % (AHEAD_DELAY, segments[-1].thr_log2, segments[-1].timeout),
+        "overflows per segment: %s" % "; ".join(spans),
+    ]
+    for release in ("1.0", "1.1"):
+        row = figures[release]
+        meta.append("release %s: codewords %d to %d, %d information bytes corrected, %d uncorrectable, %d with wrong bytes"
+                    % (release, row["first"], row["last"], row["corrected"], row["uncorrectable"], row["wrong"]))
+    meta.append("data lines 0..8: transfers, overflows, corrected bytes, uncorrectable codewords, first and last "
+                "sequence number, cfg_timeout, cfg_delay, cfg_thr_log2 of release 1.1; then one transfer per line, "
+                "{punct, i[2:0], q[2:0]} as 7 bits; then " + "; ".join(AHEAD_TRAILER))
+    figures_lines = [len(transfers), eco["overflows"], eco["corrected"], eco["uncorrectable"], eco["first"],
+                     eco["last"], segments[-1].timeout, AHEAD_DELAY, segments[-1].thr_log2]
+    trailer = [eco["wrong"], eco["flagged_mask"], eco["wrong_mask"], old["corrected"], old["uncorrectable"],
+               old["wrong"], old["flagged_mask"], old["wrong_mask"],
+               len(segments[0].transfers) if len(segments) > 1 else 0, pause_kind,
+               segments[-1].preroll + (eco["first"] // 4 + 1) * payload.FRAME_BITS, segments[0].timeout,
+               eco["spans"][-1][0].arrival + 150 if eco["spans"][-1] else 0,
+               eco["spans"][-1][-1].arrival if eco["spans"][-1] else 0]
+    if old["overflows"] != eco["overflows"] or (old["first"], old["last"]) != (eco["first"], eco["last"]):
+        raise RuntimeError("%s: the releases differ in overflows or delivered codewords" % name)
+    lines = ["// %s.hex: generated by model/make_cases.py (%s --erase-ahead), do not edit" % (name, COMMAND)]
+    lines += ["// " + line for line in meta]
+    lines += ["%04x" % value for value in figures_lines]
+    lines += ["%02x" % ((punct << 6) | (i << 3) | q) for punct, i, q in transfers]
+    lines += ["%04x" % value for value in trailer]
+    write(directory, name + ".hex", lines)
+    print("%s: model wrong codewords, release 1.0 %d, release 1.1 %d" % (name, old["wrong"], eco["wrong"]))
+    return figures
+
+
+# A noise burst at the end of the last frame, at rate 1/2 and Eb/N0 8 dB, whose overflow erases the
+# last 14 bytes of every codeword of that frame, all of them parity. The decided bits just ahead of
+# the span are wrong in two codewords, which then have no correction left: release 1.0 passes them
+# with wrong bytes, and the lead makes all four uncorrectable.
+AHEAD_BURST_PREROLL = 48
+AHEAD_BURST = (15709, 100)
+AHEAD_BURST_SEED = 145
+AHEAD_BURST_EBN0 = 8.0
+
+
+def ahead_burst_case(directory, name, channel):
+    coded = ahead_stream(channel, AHEAD_BURST_PREROLL)
+    symbols = channel_model.transmit(coded, AHEAD_BURST_EBN0, "1/2", AHEAD_BURST_SEED,
+                                     [(AHEAD_BURST[0], AHEAD_BURST[1], None)])
+    segment = AheadSegment(convolutional.puncture(symbols, "1/2"), AHEAD_BURST_PREROLL, 128)
+    figures = ahead_case(directory, name, channel, [segment], [
+        "channel %d, rate 1/2, Eb/N0 %.0f dB, seed %d, a burst of %d branches of pure noise from depth %d"
+        % (channel, AHEAD_BURST_EBN0, AHEAD_BURST_SEED, AHEAD_BURST[1], AHEAD_BURST[0]),
+        "the stream starts %d branches before frame 0 and runs %d frames and %d filler branches"
+        % (AHEAD_BURST_PREROLL, AHEAD_FRAMES, AHEAD_FILLER),
+    ])
+    if figures["1.0"]["wrong"] == 0 or figures["1.1"]["wrong"] != 0:
+        raise RuntimeError("%s: release 1.0 must pass a wrong codeword and release 1.1 none" % name)
+
+
+
+# Clean streams at the outer levels 0 and 7 with bursts of random symbols, each burst given as (first
+# depth, length, seed). A stream of two segments is reset or disabled between them, with the first
+# segment's last span still queued, and the second segment starts the channel again.
+def ahead_noisy(coded, bursts, end=None):
+    symbols = [(7 if x else 0, 7 if p else 0) for x, p in coded]
+    for first, length, seed in bursts:
+        rng = random.Random(seed)
+        for depth in range(first, first + length):
+            symbols[depth] = (rng.randrange(8), rng.randrange(8))
+    return convolutional.puncture(symbols[:end], "1/2")
+
+
+def ahead_frame_outcome(segment, channel, lead, frame, erased_from=None, erased_to=None):
+    """Per codeword (uncorrectable, wrong) of one frame, optionally with the lead's flags in [erased_from,
+    erased_to) taken back to release 1.0's."""
+    branches, _ = convolutional.depuncture(segment.transfers, "1/2")
+    kwargs = dict(delay=AHEAD_DELAY, thr_log2=segment.thr_log2, timeout=segment.timeout, rate="1/2")
+    result = fano.decode(branches, erase_ahead=lead, **kwargs)
+    erased = list(result.erased)
+    if erased_from is not None:
+        old = fano.decode(branches, erase_ahead=0, **kwargs)
+        erased[erased_from:erased_to] = old.erased[erased_from:erased_to]
+    start = segment.preroll + frame * payload.FRAME_BITS
+    found, _ = framing.frame_sync(result.bits, erased)
+    for candidate in found:
+        if candidate.start == start:
+            sent = payload.frame_codewords(channel, frame)
+            outcome = []
+            for lane, (word, flags) in enumerate(framing.deinterleave(candidate)):
+                decoded = rs.decode(word, flags)
+                wrong = not decoded.uncorrectable and decoded.corrected != sent[lane]
+                outcome.append((int(decoded.uncorrectable), int(wrong)))
+            return outcome
+    raise RuntimeError("channel %d: frame %d not handed on" % (channel, frame))
+
+
+def ahead_erased_runs(segment, lead, frame):
+    """Runs of erased stream bytes in one frame, before the deinterleaver limits them to four."""
+    branches, _ = convolutional.depuncture(segment.transfers, "1/2")
+    result = fano.decode(branches, delay=AHEAD_DELAY, thr_log2=segment.thr_log2, timeout=segment.timeout,
+                         rate="1/2", erase_ahead=lead)
+    start = segment.preroll + frame * payload.FRAME_BITS
+    flags = [any(result.erased[start + 8 * k:start + 8 * k + 8]) for k in range(payload.FRAME_BYTES)]
+    return sum(1 for k in range(payload.FRAME_BYTES) if flags[k] and (k == 0 or not flags[k - 1]))
+
+
+# Channel 1. The first segment runs with the timeout off, so that a stall on a burst at depth 300 ends in a
+# guard overflow at the smallest decode delay, whose span covers the unique word of the second segment's
+# frame 0. The second segment has an overflow 23 branches after its start, two overflows in which the
+# second lies 12 branches above the first's restart and on the first bit of frame 3, so that its lead
+# reaches back into frame 2, and a last overflow after frame 3, whose span is still queued at the end.
+# A lead one bit shorter changes a codeword of frame 2.
+AHEAD_CH1_FIRST = (300, 1200, 0, [(300, 100, 0)])
+AHEAD_CH1_PREROLL = 500
+AHEAD_CH1_FILLER = 2300
+AHEAD_CH1_TIMEOUT = 128
+AHEAD_CH1_BURSTS = [(44, 20, 2), (12155, 33, 131), (12581, 20, 946), (17928, 20, 5)]
+
+# Channel 2. The first segment's span covers the second segment's frame 0 unique word. In frame 2 five
+# overflows leave five runs of erased bytes in release 1.0, so that the deinterleaver extends the fourth
+# span to the end of the fifth, while the lead joins the first two in release 1.1. In frame 3 five
+# overflows fall within the decode delay, so that the fifth extends the newest entry of the path window's
+# queue, and the fifth lies above depth 16,384 and less than 32 branches above the fourth's restart below it.
+# A lead one bit longer changes a codeword of frame 3.
+AHEAD_CH2_FIRST = (300, 520, 16, [(385, 10, 1)])
+AHEAD_CH2_PREROLL = 400
+AHEAD_CH2_TIMEOUT = 16
+AHEAD_CH2_BURSTS = [(8668, 12, 622), (8722, 9, 992), (9569, 6, 540), (10363, 13, 961), (11171, 9, 353),
+                    (15498, 13, 847), (15753, 13, 518), (15998, 12, 779), (16326, 10, 379), (16379, 11, 971)]
+
+
+def ahead_verdicts(segments, channel, lead):
+    figures = ahead_figures(segments, channel, lead)
+    return figures["corrected"], figures["flagged_mask"], figures["wrong_mask"]
+
+
+def ahead_first_segment(channel, first):
+    preroll, length, timeout, bursts = first
+    coded = ahead_stream(channel, preroll, frames=0, filler=length)
+    return AheadSegment(ahead_noisy(coded, bursts, length), preroll, timeout)
+
+
+def ahead_overflows(segment, lead=fano.ERASE_AHEAD):
+    branches, _ = convolutional.depuncture(segment.transfers, "1/2")
+    return fano.decode(branches, delay=AHEAD_DELAY, thr_log2=segment.thr_log2, timeout=segment.timeout,
+                       rate="1/2", erase_ahead=lead).overflows
+
+
+def ahead_segment_text(first, preroll, filler, timeout, bursts):
+    return [
+        "first segment: %d transfers, cfg_timeout %d, bursts (depth, length, seed) %s" % (first[1], first[2], first[3]),
+        "second segment: starts %d branches before frame 0 and runs %d frames and %d filler branches, "
+        "cfg_timeout %d, bursts %s" % (preroll, AHEAD_FRAMES, filler, timeout, bursts),
+    ]
+
+
+def ahead_ch1_case(directory, name):
+    first = ahead_first_segment(1, AHEAD_CH1_FIRST)
+    coded = ahead_stream(1, AHEAD_CH1_PREROLL, filler=AHEAD_CH1_FILLER)
+    second = AheadSegment(ahead_noisy(coded, AHEAD_CH1_BURSTS), AHEAD_CH1_PREROLL, AHEAD_CH1_TIMEOUT)
+
+    # Check the limits that the stream reaches
+    frame3 = AHEAD_CH1_PREROLL + 3 * payload.FRAME_BITS
+    guard = ahead_overflows(first)
+    spans = ahead_overflows(second)
+    if [o.reason for o in guard] != ["guard"] or guard[0].depth - 32 > AHEAD_CH1_PREROLL:
+        raise RuntimeError("%s: the first segment needs one guard overflow covering frame 0's unique word" % name)
+    if not spans[0].depth < fano.START_DEPTH + 32 or spans[0].arrival >= AHEAD_CH1_PREROLL - 32:
+        raise RuntimeError("%s: no overflow within 32 branches of the start" % name)
+    crossing = [b for a, b in zip(spans, spans[1:]) if b.depth - a.arrival < 32 and a.arrival < frame3 <= b.depth]
+    if len(crossing) != 1 or crossing[0].depth - frame3 >= 8:
+        raise RuntimeError("%s: no lead from the previous span's end across the start of frame 3" % name)
+    eco = ahead_frame_outcome(second, 1, fano.ERASE_AHEAD, 2)
+    if eco == ahead_frame_outcome(second, 1, 0, 2) or eco == ahead_frame_outcome(
+            second, 1, fano.ERASE_AHEAD, 2, frame3 - 32, frame3):
+        raise RuntimeError("%s: the lead into frame 2 does not change its codewords" % name)
+    if ahead_verdicts([first, second], 1, fano.ERASE_AHEAD - 1) == ahead_verdicts([first, second], 1, fano.ERASE_AHEAD):
+        raise RuntimeError("%s: a lead one bit shorter leaves the same codewords" % name)
+    ahead_case(directory, name, 1, [first, second], [
+        "channel 1, rate 1/2, clean levels 0 and 7, with bursts of random symbols",
+    ] + ahead_segment_text(AHEAD_CH1_FIRST, AHEAD_CH1_PREROLL, AHEAD_CH1_FILLER, AHEAD_CH1_TIMEOUT,
+                           AHEAD_CH1_BURSTS), pause_kind=1, releases=("1.1",))
+
+
+def ahead_ch2_case(directory, name):
+    first = ahead_first_segment(2, AHEAD_CH2_FIRST)
+    coded = ahead_stream(2, AHEAD_CH2_PREROLL)
+    second = AheadSegment(ahead_noisy(coded, AHEAD_CH2_BURSTS), AHEAD_CH2_PREROLL, AHEAD_CH2_TIMEOUT)
+
+    # Check the limits that the stream reaches
+    spans = ahead_overflows(first)
+    if not spans or spans[-1].depth - 32 > AHEAD_CH2_PREROLL or spans[-1].arrival < AHEAD_CH2_PREROLL + 16:
+        raise RuntimeError("%s: the first segment's span must cover frame 0's unique word" % name)
+    if ahead_erased_runs(second, 0, 2) != 5 or ahead_erased_runs(second, fano.ERASE_AHEAD, 2) != 4:
+        raise RuntimeError("%s: frame 2 needs five runs of erased bytes in release 1.0 and four in 1.1" % name)
+    if ahead_frame_outcome(second, 2, fano.ERASE_AHEAD, 2) == ahead_frame_outcome(second, 2, 0, 2):
+        raise RuntimeError("%s: the fifth span of frame 2 does not change its codewords" % name)
+    late = [o for o in ahead_overflows(second) if o.depth > AHEAD_CH2_PREROLL + 3 * payload.FRAME_BITS]
+    if len(late) != 5 or late[4].arrival - late[0].arrival >= AHEAD_DELAY:
+        raise RuntimeError("%s: frame 3 needs five overflows within the decode delay" % name)
+    if not (late[3].arrival < 16384 <= late[4].depth < late[3].arrival + 32):
+        raise RuntimeError("%s: the last overflow must lie across depth 16,384 from its origin" % name)
+    if ahead_frame_outcome(second, 2, fano.ERASE_AHEAD, 3) == ahead_frame_outcome(second, 2, 0, 3):
+        raise RuntimeError("%s: the leads in frame 3 do not change its codewords" % name)
+    if ahead_verdicts([first, second], 2, fano.ERASE_AHEAD + 1) == ahead_verdicts([first, second], 2, fano.ERASE_AHEAD):
+        raise RuntimeError("%s: a lead one bit longer leaves the same codewords" % name)
+    ahead_case(directory, name, 2, [first, second], [
+        "channel 2, rate 1/2, clean levels 0 and 7, with bursts of random symbols",
+    ] + ahead_segment_text(AHEAD_CH2_FIRST, AHEAD_CH2_PREROLL, AHEAD_FILLER, AHEAD_CH2_TIMEOUT, AHEAD_CH2_BURSTS),
+        pause_kind=2, releases=("1.1",))
+
+
+def ahead_cases(directory):
+    ahead_burst_case(directory, "erase_ahead_ch0", 0)
+    ahead_ch1_case(directory, "erase_ahead_ch1")
+    ahead_ch2_case(directory, "erase_ahead_ch2")
+
+
 def main(argv=None):
     parser = argparse.ArgumentParser(description="Write the unit test cases.")
     parser.add_argument("--out", default=os.path.join("tests", "cases"))
+    parser.add_argument("--erase-ahead", action="store_true",
+                        help="write only the erase-ahead streams of the chip testbench")
     arguments = parser.parse_args(argv)
     os.makedirs(arguments.out, exist_ok=True)
+    if arguments.erase_ahead:
+        print("making erase-ahead cases")
+        ahead_cases(arguments.out)
+        return 0
     print("making RS cases")
     rs_cases(arguments.out)
     print("making Fano cases")
diff --git a/tb/clarion_fec_tb.sv b/tb/clarion_fec_tb.sv
index a6907d7..45e46b4 100644
--- a/tb/clarion_fec_tb.sv
+++ b/tb/clarion_fec_tb.sv
@@ -549,7 +549,7 @@ module clarion_fec_tb;
 
   // Streams replayed from the reference model's case files, nine data lines of expected
   // figures and settings ahead of the transfers
-  localparam int CASE_LINES = 20000;
+  localparam int CASE_LINES = 24000;
   localparam int CASE_HEADER = 9;
   logic [15:0] case_channel0 [CASE_LINES];
   logic [15:0] case_channel1 [CASE_LINES];
@@ -559,6 +559,10 @@ module clarion_fec_tb;
   bit case_payload [NUM_CHANNELS];
   int case_source [NUM_CHANNELS] = '{0, 1, 2};
 
+  // Erase-ahead run: a stream pauses at the end of its first segment, and codewords are checked by the model's list
+  int ahead_pause [NUM_CHANNELS] = '{-1, -1, -1};
+  bit ahead_checks = 1'b0;
+
   function automatic logic [15:0] case_line(input int channel, input int line);
     return (channel == 0) ? case_channel0[line] : ((channel == 1) ? case_channel1[line] : case_channel2[line]);
   endfunction
@@ -662,6 +666,9 @@ module clarion_fec_tb;
     if (case_stream[channel] && case_index[channel] >= int'(case_line(channel, 0))) begin
       return 1'b0;
     end
+    if (case_stream[channel] && case_index[channel] == ahead_pause[channel]) begin
+      return 1'b0;
+    end
     if (ch_hold[channel] && !phase_b[channel]) begin
       return 1'b0;
     end
@@ -1733,6 +1740,10 @@ module clarion_fec_tb;
     bit plausible;
     channel = cw_tag;
     seq = seq_unwrap({cw_bytes[15:8], cw_bytes[23:16]});
+    if (ahead_checks) begin
+      ahead_codeword();
+      return;
+    end
 
     // The codeword cut by a channel reset was checked byte by byte as it left.
     if (cw_channel_reset) begin
@@ -3293,6 +3304,362 @@ module clarion_fec_tb;
     end
   endtask
 
+  //--------------------------------------------------------------------------
+  // Erasure ahead of the span
+  //--------------------------------------------------------------------------
+
+  // Lines of a case file after its transfers
+  localparam int AHEAD_WRONG = 0;
+  localparam int AHEAD_FLAGGED_MASK = 1;
+  localparam int AHEAD_WRONG_MASK = 2;
+  localparam int AHEAD_OLD_CORRECTED = 3;
+  localparam int AHEAD_OLD_UNCORRECTABLE = 4;
+  localparam int AHEAD_OLD_WRONG = 5;
+  localparam int AHEAD_PAUSE = 8;
+  localparam int AHEAD_FRAME_END = 10;
+  localparam int AHEAD_FIRST_TIMEOUT = 11;
+  localparam int AHEAD_QUIET = 12;
+  localparam int AHEAD_TAIL = 13;
+  localparam int AHEAD_TRAILER_LINES = 14;
+
+  // Branches that arrive while a ring update shifts in, from its start to its commit
+  localparam int AHEAD_SHIFT_BRANCHES = 340;
+
+  // The case files are made by the model into the patched copy of the sources
+  string ahead_cases = "build/eco/src/tests/cases";
+  int ahead_next [NUM_CHANNELS];
+  int ahead_wrong [NUM_CHANNELS];
+  int ahead_commit_index;
+  bit ahead_commit_idle;
+  int ahead_restart_index;
+  int ahead_mismatches = 0;
+
+  // A stream that has ended loses its carrier after the timeout, which drops lock with an alarm.
+  function automatic void ahead_release_ended();
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      if (case_index[c] >= int'(case_line(c, 0))) begin
+        lock_hold[c] = 1'b0;
+        alarm_quiet = 1'b0;
+      end
+    end
+  endfunction
+
+  // Resume a paused stream at the model's steady rate, with its first transfer at the next sym_clk edge, rather
+  // than with the transfers that fell due during the pause.
+  function automatic void ahead_resume(input int channel);
+    ahead_pause[channel] = -1;
+    due[channel] = 1;
+    rate_acc[channel] = 0;
+  endfunction
+
+  task automatic ahead_wait_pause(input int channel);
+    realtime limit;
+    limit = $realtime + 400000.0;
+    while (case_index[channel] != ahead_pause[channel] && $realtime < limit) begin
+      core_cycles(16);
+    end
+    if (case_index[channel] != ahead_pause[channel]) begin
+      fail($sformatf("bench: the first segment of channel %0d did not end", channel));
+      abort_run();
+    end
+  endtask
+
+  function automatic logic [15:0] case_trailer(input int channel, input int line);
+    return case_line(channel, CASE_HEADER + int'(case_line(channel, 0)) + line);
+  endfunction
+
+  function automatic string ahead_verdict(input bit flagged, input bit wrong);
+    string text;
+    if (flagged) begin
+      text = "flagged";
+    end else if (wrong) begin
+      text = "unflagged with wrong bytes";
+    end else begin
+      text = "correct";
+    end
+    return text;
+  endfunction
+
+  // Take each codeword as the next sequence number of its stream, because a wrong one may carry a wrong number.
+  function automatic void ahead_codeword();
+    int channel;
+    int seq;
+    int index;
+    int first_bad;
+    bit wrong;
+    bit model_flagged;
+    bit model_wrong;
+    logic [8*INFO_BYTES-1:0] expected;
+    channel = cw_tag;
+    if (channel >= NUM_CHANNELS) begin
+      fail($sformatf("codeword with out_tag %0d", channel));
+      return;
+    end
+    seq = ahead_next[channel];
+    ahead_next[channel]++;
+    index = seq - int'(case_line(channel, 4));
+    if (seq > int'(case_line(channel, 5))) begin
+      fail($sformatf("channel %0d codeword %0d leaves after the model's last codeword %0d", channel, seq,
+                     case_line(channel, 5)));
+      return;
+    end
+    if (cw_flag_mixed) begin
+      fail($sformatf("channel %0d codeword %0d: out_uncorr is not the same on every byte", channel, seq));
+    end
+    expected = model_payload(case_source[channel], seq);
+    wrong = !cw_uncorr && cw_bytes != expected;
+    model_flagged = case_trailer(channel, AHEAD_FLAGGED_MASK)[index];
+    model_wrong = case_trailer(channel, AHEAD_WRONG_MASK)[index];
+    first_bad = -1;
+    for (int j = INFO_BYTES - 1; j >= 0; j--) begin
+      if (cw_bytes[8*j +: 8] != expected[8*j +: 8]) begin
+        first_bad = j;
+      end
+    end
+    if (cw_uncorr) begin
+      codewords_flagged[channel]++;
+      note($sformatf("channel %0d codeword %0d flagged uncorrectable", channel, seq));
+    end else if (wrong) begin
+      ahead_wrong[channel]++;
+      note($sformatf("channel %0d codeword %0d leaves unflagged with wrong bytes, byte %0d is %02h, sent %02h", channel,
+                     seq, first_bad, cw_bytes[8*first_bad +: 8], expected[8*first_bad +: 8]));
+    end else begin
+      codewords_good[channel]++;
+    end
+    if (cw_uncorr != model_flagged || wrong != model_wrong) begin
+      ahead_mismatches++;
+      note($sformatf("channel %0d codeword %0d leaves %s, the model gives %s", channel, seq,
+                     ahead_verdict(cw_uncorr, wrong), ahead_verdict(model_flagged, model_wrong)));
+    end
+    last_seq[channel] = seq;
+  endfunction
+
+  // Streams from the reference model, at rate 1/2 and the smallest decode delay.  Channel 0 carries a noise burst
+  // after which release 1.0 passes codewords with wrong bytes.  Channels 1 and 2 each run a first segment that
+  // leaves an erased span in the queue, are reset or disabled in mid-span, and then run a second segment whose
+  // overflows reach the limits of the lead: the start, the previous span's end, the previous frame and half, the
+  // fifth span of a half and of the queue, and depths across 4,096.  The resets of the other domains fall in
+  // mid-span too, and every codeword's verdict and every count must match the model.
+  task automatic run_erase_ahead();
+    int commits_before;
+    int pending;
+    int total_wrong;
+    int model_wrong;
+    int old_wrong;
+    int tail;
+    realtime limit;
+    void'($value$plusargs("cases=%s", ahead_cases));
+    $readmemh({ahead_cases, "/erase_ahead_ch0.hex"}, case_channel0);
+    $readmemh({ahead_cases, "/erase_ahead_ch1.hex"}, case_channel1);
+    $readmemh({ahead_cases, "/erase_ahead_ch2.hex"}, case_channel2);
+    ahead_checks = 1'b1;
+    case_source = '{0, 1, 2};
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      case_stream[c] = 1'b1;
+      case_payload[c] = 1'b1;
+      case_index[c] = 0;
+      if (case_line(c, 0) == 16'd0 || int'(case_line(c, 0)) > CASE_LINES - CASE_HEADER - AHEAD_TRAILER_LINES) begin
+        fail($sformatf("bench: case file of channel %0d missing or unreadable", c));
+        abort_run();
+      end
+      ahead_next[c] = int'(case_line(c, 4));
+      ahead_wrong[c] = 0;
+      ahead_pause[c] = (case_trailer(c, AHEAD_PAUSE) != 16'd0) ? int'(case_trailer(c, AHEAD_PAUSE)) : -1;
+      setup_timeout[c] = int'(case_trailer(c, AHEAD_FIRST_TIMEOUT));
+      setup_delay[c] = int'(case_line(c, 7));
+      setup_thr_log2[c] = int'(case_line(c, 8));
+    end
+    if (ahead_pause[0] >= 0 || ahead_pause[1] < 0 || ahead_pause[2] < 0) begin
+      fail("bench: channels 1 and 2 need two segments and channel 0 one");
+      abort_run();
+    end
+    setup(3'b111, 3'b000, 1024);
+    clear_accum();
+    alarm_quiet = 1'b1;
+
+    // Disable channel 2 at the end of its first segment, which flushes it with its span queued, and enable it again.
+    // Its second segment starts 16 core edges after the update that enables it reaches the core.  Both updates fit
+    // in the carrier timeout, so the carrier stays present.
+    ahead_wait_pause(2);
+    cfg[W_CTRL] = ctrl_word(4'b0011, 4'b0000, 1'b0, 1'b0);
+    ring_update("disable channel 2 in mid-span");
+    set_channel_cfg(2, int'(case_line(2, 7)), 1'b0, int'(case_line(2, 8)), int'(case_line(2, 6)));
+    cfg[W_CTRL] = ctrl_word(4'b0111, 4'b0000, 1'b0, 1'b0);
+    commits_before = commit_count;
+    fork
+      ring_update("enable channel 2");
+      begin
+        wait_commit(commits_before);
+        wait_core_edge(E0_EDGE + 16);
+        ahead_resume(2);
+        note("channel 2 resumes");
+      end
+    join
+
+    // Soft reset channel 1 alone at the end of its first segment, with its span queued, and load the timeout of its
+    // second segment.  The second segment starts with the transfer taken at E8.
+    ahead_wait_pause(1);
+    set_channel_cfg(1, int'(case_line(1, 7)), 1'b0, int'(case_line(1, 8)), int'(case_line(1, 6)));
+    cfg[W_CTRL] = ctrl_word(4'b0111, 4'b0010, 1'b0, 1'b0);
+    commits_before = commit_count;
+    fork
+      ring_update("channel 1 soft reset in mid-span");
+      begin
+        wait_commit(commits_before);
+        wait_core_edge(E0_EDGE + 8);
+        ahead_resume(1);
+        ahead_restart_index = case_index[1];
+        note("channel 1 resumes from E8");
+      end
+    join
+
+    // Input soft reset once channel 1's first overflow after its reset has passed, with its span queued.  The
+    // streams pause and resume at the first transfer taken.
+    while (case_index[1] < ahead_restart_index + int'(case_trailer(1, AHEAD_QUIET))) begin
+      core_cycles(16);
+    end
+    hold_all();
+    cfg[W_CTRL] = ctrl_word(4'b0111, 4'b0000, 1'b1, 1'b0);
+    commits_before = commit_count;
+    fork
+      ring_update("input soft reset in mid-span");
+      begin
+        input_reset_release(commits_before);
+        for (int c = 0; c < NUM_CHANNELS; c++) begin
+          ahead_resume(c);
+        end
+      end
+    join
+    cfg[W_CTRL] = ctrl_word(4'b0111, 4'b0000, 1'b0, 1'b0);
+    wait_lock(3'b111, 6);
+    hold_locks(3'b111);
+
+    // Decoder soft reset while channel 0's first frame is pending and no byte of it has left, so that the decoder
+    // reads it from the first cycle after the release
+    pending = int'(case_trailer(0, AHEAD_FRAME_END)) + int'(case_line(0, 7));
+    while (case_index[0] < pending + 24 - AHEAD_SHIFT_BRANCHES) begin
+      core_cycles(4);
+    end
+    cfg[W_CTRL] = ctrl_word(4'b0111, 4'b0000, 1'b0, 1'b1);
+    commits_before = commit_count;
+    fork
+      ring_update_decoder_reset("decoder soft reset in mid-span", -1);
+      begin
+        wait_commit(commits_before);
+        ahead_commit_index = case_index[0];
+        ahead_commit_idle = !cw_active && ahead_next[0] == int'(case_line(0, 4));
+      end
+    join
+    cfg[W_CTRL] = ctrl_word(4'b0111, 4'b0000, 1'b0, 1'b0);
+    note($sformatf("decoder reset committed %0d branches after channel 0's frame became pending",
+                   ahead_commit_index - pending));
+    if (ahead_commit_index < pending + 4 || !ahead_commit_idle) begin
+      fail("bench: the decoder reset did not fall between channel 0's pending frame and its first byte");
+    end
+
+    // The ring reset clears the capture of the update before it, so that update follows the last one at once,
+    // while no channel overflows.
+    ring_update("before the ring reset");
+
+    // Ring reset in mid-span, with an access from its first shifting edge
+    ring_reset_then_update("ring reset in mid-span");
+
+    // Every codeword of the streams.  A stream that has ended loses its carrier, and with it lock, after the
+    // carrier timeout.
+    limit = $realtime + 3.0e6;
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      while (ahead_next[c] <= int'(case_line(c, 5)) && $realtime < limit) begin
+        core_cycles(64);
+        ahead_release_ended();
+      end
+      if (ahead_next[c] <= int'(case_line(c, 5))) begin
+        fail($sformatf("channel %0d: codeword %0d not delivered in time", c, ahead_next[c]));
+        abort_run();
+      end
+    end
+
+    // Read the counts once channel 1's last overflow has passed, and hold channel 1 during the second read, so that
+    // the span of that overflow is still queued at the chip reset below.
+    tail = int'(case_trailer(1, AHEAD_PAUSE)) + int'(case_trailer(1, AHEAD_TAIL));
+    while (case_index[1] < tail + 20) begin
+      core_cycles(16);
+      ahead_release_ended();
+    end
+    ring_update("after the erase-ahead streams");
+    hold_channel(1);
+    ring_update("after the erase-ahead streams");
+    ahead_release_ended();
+    if (case_index[1] > tail + 1000 || cw_active) begin
+      fail("bench: channel 1's last span has left, or a codeword is still leaving, before the chip reset");
+    end
+
+    // Compare with the model, the codewords with wrong bytes first
+    total_wrong = 0;
+    model_wrong = 0;
+    old_wrong = 0;
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      total_wrong += ahead_wrong[c];
+      model_wrong += int'(case_trailer(c, AHEAD_WRONG));
+      old_wrong += int'(case_trailer(c, AHEAD_OLD_WRONG));
+    end
+    note($sformatf("%0d codewords with wrong bytes, the model gives %0d, and %0d for release 1.0", total_wrong,
+                   model_wrong, old_wrong));
+    $display("FIGURE wrong_codewords %0d", total_wrong);
+    if (total_wrong > model_wrong) begin
+      fail($sformatf("%0d codewords left unflagged with wrong bytes, more than the model's %0d", total_wrong,
+                     model_wrong));
+    end
+    if (ahead_mismatches != 0) begin
+      fail($sformatf("%0d codewords left otherwise than the model gives", ahead_mismatches));
+    end
+    for (int c = 0; c < NUM_CHANNELS; c++) begin
+      note($sformatf("channel %0d: %0d overflows, %0d bytes corrected, %0d uncorrectable, %0d wrong; model %0d, %0d, %0d, %0d; release 1.0's model %0d, %0d, %0d",
+                     c, sum_overflow[c], sum_corrected[c], sum_uncorrectable[c], ahead_wrong[c], case_line(c, 1),
+                     case_line(c, 2), case_line(c, 3), case_trailer(c, AHEAD_WRONG), case_trailer(c, AHEAD_OLD_CORRECTED),
+                     case_trailer(c, AHEAD_OLD_UNCORRECTABLE), case_trailer(c, AHEAD_OLD_WRONG)));
+      if (sum_overflow[c] != int'(case_line(c, 1))) begin
+        fail($sformatf("channel %0d: %0d overflows counted, the model makes %0d", c, sum_overflow[c], case_line(c, 1)));
+      end
+      if (sum_corrected[c] != int'(case_line(c, 2)) || sum_uncorrectable[c] != int'(case_line(c, 3))) begin
+        fail($sformatf("channel %0d: %0d bytes corrected and %0d codewords uncorrectable, the model gives %0d and %0d",
+                       c, sum_corrected[c], sum_uncorrectable[c], case_line(c, 2), case_line(c, 3)));
+      end
+      if (seen_slip[c] || seen_overrun[c]) begin
+        fail($sformatf("channel %0d: slip or overrun, so a transfer around a reset was lost or a frame dropped", c));
+      end
+    end
+
+    // Chip reset while channel 1's last span is still queued, and a load at the first ring edge after the release
+    note("chip reset in mid-span");
+    hold_locks(3'b000);
+    alarm_quiet = 1'b0;
+    check_pins = 1'b0;
+    rst_n = 1'b0;
+    #(20.0 * core_period_ns);
+    reset_checker();
+    holding_reset();
+    board_lock = 4'd0;
+    board_alarm = 1'b0;
+    accepted = 0;
+    seq_base = -1;
+    @(negedge ring_clk);
+    #7.0;
+    rst_n = 1'b1;
+    out_clk_stopped = out_clk === 1'b0;
+    ring_events_reset();
+    repeat (RING_RELEASE_EDGES) @(posedge ring_clk);
+    check_pins = 1'b1;
+    for (int w = 0; w < 9; w++) begin
+      cfg[w] = 16'h0000;
+    end
+    ring_load_at_release("load at the first ring edge after the chip reset");
+    cfg_defaults();
+    ring_update("after the chip reset");
+    if (status[W_GLOBAL][15:8] != 8'd1 || board_lock != 4'd0) begin
+      fail("the load at the first ring edge after the chip reset was not taken, or lock is high");
+    end
+  endtask
+
   initial begin
     int dummy;
     logic [8*CODE_BYTES-1:0] codeword;
@@ -3338,6 +3705,7 @@ module clarion_fec_tb;
       "delay": run_delay();
       "decoder_reset": run_decoder_reset();
       "search": run_search();
+      "erase_ahead": run_erase_ahead();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     abort_run();
