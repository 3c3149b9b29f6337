diff --git a/model/fano.py b/model/fano.py
index 0ec8f28..34ca4e5 100644
--- a/model/fano.py
+++ b/model/fano.py
@@ -11,6 +11,7 @@ def metric_for(rate):
     return METRIC_THREE_QUARTERS if rate == "3/4" else METRIC_HALF
 GUARD = 256
 START_DEPTH = CONSTRAINT
+ERASE_AHEAD = 32
 WORD_BRANCHES = 4
 CORE_KHZ = 103000
 BRANCH_KHZ = 9612
@@ -90,7 +91,7 @@ def branch_metrics(branches, table=METRIC):
 
 def decode(branches, delay=2048, thr_log2=3, timeout=128,
            core_khz=CORE_KHZ, branch_khz=BRANCH_KHZ, lowering="best",
-           metric_table=None, trace=None, rate="1/2", restart_shift=None):
+           metric_table=None, trace=None, rate="1/2", restart_shift=None, erase_ahead=ERASE_AHEAD):
     """Run the decoder over a channel's branch stream.
 
     Branches arrive in words of four at branch_khz against the core clock.
@@ -103,7 +104,9 @@ def decode(branches, delay=2048, thr_log2=3, timeout=128,
     receives (cycle, kind, depth, metric, threshold) for every move.
     restart_shift maps the depth of an overflow to a number of branches, a
     multiple of four, by which its restart moves up, as another arrival
-    phase would move it.
+    phase would move it. erase_ahead is the number of decided bits ahead of
+    each overflow's span that are flagged erased, never reaching behind the
+    search origin; 0 gives release 1.0's span.
     """
     if lowering not in ("best", "candidate"):
         raise ValueError("lowering must be 'best' or 'candidate'")
@@ -180,6 +183,11 @@ def decode(branches, delay=2048, thr_log2=3, timeout=128,
             if depth in shifts:
                 restart = min(arrival + shifts.pop(depth), total)
             result.overflows.append(Overflow(cycle, depth, restart, reason))
+
+            # Flag the decided bits ahead of the span, keeping their values
+            # Bits already released keep their flags, and the lead stops at the search origin.
+            for d in range(max(depth - erase_ahead, origin, output), depth):
+                path_erased[d] = 1
             past = resync(depth, restart)
             depth = restart
             origin = depth
diff --git a/model/study_erase_ahead.py b/model/study_erase_ahead.py
new file mode 100644
index 0000000..5efda0e
--- /dev/null
+++ b/model/study_erase_ahead.py
@@ -0,0 +1,136 @@
+# Erasing ahead of each overflow span, release 1.0 against the ECO
+
+import argparse
+import multiprocessing
+import sys
+import time
+
+from model import fano, fec_model, payload
+from model.study_resync import (CHANNEL, EXTRA_BRANCHES, FIRST_COUNTED, LEVELS, decode_codewords,
+                                frame_bursts, sign_test)
+
+import random
+
+RELEASES = (("1.0", 0), ("ECO", fano.ERASE_AHEAD))
+
+
+def run_stream(job):
+    level, seed, frames = job
+    rate, ebn0, burst, timeout, delay = LEVELS[level]
+    rng = random.Random(seed)
+    bursts = frame_bursts(frames, burst, rng)
+    tx = fec_model.transmit(CHANNEL, frames, rate, ebn0, seed, bursts, extra_branches=EXTRA_BRANCHES)
+
+    # Decode the stream once for each release
+    # The flags ahead of a span do not steer the search, so both must decide the same bits.
+    cache = {}
+    outcomes = {}
+    bits = None
+    frames_counted = None
+    for name, lead in RELEASES:
+        rx = fec_model.receive(tx.transfers, rate, delay=delay, timeout=timeout, erase_ahead=lead)
+        result = rx.fano
+        if bits is None:
+            bits = result.bits
+            frames_counted = set(range(FIRST_COUNTED, len(bits) // payload.FRAME_BITS))
+        elif result.bits != bits:
+            raise RuntimeError("%s seed %d: the releases decided different bits" % (level, seed))
+        outcomes[name] = decode_codewords(result.bits, result.erased, frames_counted, cache)
+    return {"level": level, "seed": seed, "frames": sorted(frames_counted), "outcomes": outcomes,
+            "overflows": len(result.overflows)}
+
+
+def summarize(results):
+    rows = {name: dict(codewords=0, uncorrectable=0, lost=0, wrong=0, wrong_bytes=0, erasures=0,
+                       better=0, worse=0, right_to_bad=0)
+            for name, _ in RELEASES}
+    overflows = 0
+    for item in results:
+        overflows += item["overflows"]
+        base, _ = item["outcomes"]["1.0"]
+        for name, _ in RELEASES:
+            outcomes, misframed = item["outcomes"][name]
+            row = rows[name]
+            row["lost"] += misframed
+            row["codewords"] += 4 * len(item["frames"])
+            for number in item["frames"]:
+                if number not in outcomes:
+                    row["lost"] += 4
+
+                    # A frame that frame sync drops counts as bad for each codeword that was right
+                    if number in base:
+                        row["worse"] += sum(1 for flags in base[number] if not flags[0] and not flags[1])
+                    continue
+                for lane, (uncorrectable, wrong, erasures) in enumerate(outcomes[number]):
+                    row["uncorrectable"] += int(uncorrectable)
+                    row["erasures"] += erasures
+                    if wrong:
+                        row["wrong"] += 1
+                        row["wrong_bytes"] += wrong
+                    if number not in base:
+                        row["better"] += int(not uncorrectable and not wrong)
+                    else:
+                        was = base[number][lane][0] or base[number][lane][1] > 0
+                        now = uncorrectable or wrong > 0
+                        row["better"] += int(was and not now)
+                        row["worse"] += int(now and not was)
+    return overflows, rows
+
+
+def main(argv=None):
+    parser = argparse.ArgumentParser(description="Erase ahead of each overflow span: 1.0 against the ECO.")
+    parser.add_argument("--levels", default=",".join(LEVELS))
+    parser.add_argument("--seeds", type=int, default=60)
+    parser.add_argument("--frames", type=int, default=30)
+    parser.add_argument("--jobs", type=int, default=4)
+    arguments = parser.parse_args(argv)
+    levels = arguments.levels.split(",")
+
+    # Decode every stream
+    jobs = [(level, 1000 + seed, arguments.frames) for level in levels for seed in range(arguments.seeds)]
+    started = time.time()
+    results = {level: [] for level in levels}
+    with multiprocessing.Pool(arguments.jobs) as pool:
+        for done, item in enumerate(pool.imap_unordered(run_stream, jobs), 1):
+            results[item["level"]].append(item)
+            if done % 40 == 0 or done == len(jobs):
+                print("decoded %d of %d streams, %.0f s" % (done, len(jobs), time.time() - started),
+                      file=sys.stderr, flush=True)
+
+    # Print the table and judge the acceptance rule
+    # The ECO stands only if wrong codewords fall at both burst levels to the earlier study's 17 and 37
+    # at most, rise at no level, and no level loses more than 2% of its codewords from right to bad.
+    bounds = {"r12-7dB-burst40": 17, "r12-8dB-burst100": 37}
+    rule = "=" * 104
+    print(rule)
+    print("%-19s %-8s %-7s %-7s %-6s %-8s %-8s %-7s %-7s %-9s %-8s" % (
+        "Level", "Release", "Words", "Uncorr", "Lost", "Wrong", "Bytes", "Erased", "Better", "Worse", "p"))
+    print(rule)
+    verdicts = []
+    for level in levels:
+        overflows, rows = summarize(results[level])
+        for name, _ in RELEASES:
+            row = rows[name]
+            print("%-19s %-8s %-7d %-7d %-6d %-8d %-8d %-7d %-7s %-9s %-8s" % (
+                level, name, row["codewords"], row["uncorrectable"], row["lost"], row["wrong"],
+                row["wrong_bytes"], row["erasures"],
+                row["better"] if name != "1.0" else "", row["worse"] if name != "1.0" else "",
+                "%.2g" % sign_test(row["better"], row["worse"]) if name != "1.0" else ""))
+        old, new = rows["1.0"], rows["ECO"]
+        if new["wrong"] > old["wrong"]:
+            verdicts.append("%s: wrong codewords rise from %d to %d" % (level, old["wrong"], new["wrong"]))
+        if level in bounds and new["wrong"] > bounds[level]:
+            verdicts.append("%s: %d wrong codewords, above %d" % (level, new["wrong"], bounds[level]))
+        if new["worse"] > 0.02 * new["codewords"]:
+            verdicts.append("%s: %d of %d codewords go from right to bad" % (level, new["worse"], new["codewords"]))
+        print("  %s: %d overflows, %.2f%% of codewords right in 1.0 and bad in the ECO" % (
+            level, overflows, 100.0 * new["worse"] / max(1, new["codewords"])))
+    print(rule)
+    for line in verdicts:
+        print("miss: " + line)
+    print("ECO STANDS" if not verdicts else "ECO FAILS THE RULE")
+    return 0 if not verdicts else 1
+
+
+if __name__ == "__main__":
+    sys.exit(main())
