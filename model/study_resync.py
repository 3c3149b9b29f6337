# Erasure span after resynchronization

import argparse
import math
import multiprocessing
import random
import sys
import time

from model import fano, fec_model, framing, payload, rs

CHANNEL = 0
FIRST_COUNTED = 4
EXTRA_BRANCHES = 2112
DISTANCE_BINS = (36, 72, 100, 150, 200, 400)
ENTRY_BITS = 200

# Noise levels: name, rate, Eb/N0, burst length, timeout, decode delay
LEVELS = {
    "r12-4dB": ("1/2", 4.0, 0, 128, 2048),
    "r12-5dB": ("1/2", 5.0, 0, 128, 2048),
    "r34-4dB": ("3/4", 4.0, 0, 128, 2048),
    "r34-4.5dB": ("3/4", 4.5, 0, 128, 2048),
    "r34-5dB": ("3/4", 5.0, 0, 128, 2048),
    "r12-7dB-burst40": ("1/2", 7.0, 40, 128, 2048),
    "r12-8dB-burst100": ("1/2", 8.0, 100, 128, 2048),
    "r34-clean-burst16": ("3/4", None, 16, 48, 1024),
}


def frame_bursts(frames, length, rng):
    """A burst of pure noise at a random place in every other frame, from the first counted one.

    The frames before it are left to frame sync, which locks on the third unique word."""
    if not length:
        return []
    return [(k * payload.FRAME_BITS + rng.randrange(payload.FRAME_BITS - length), length, None)
            for k in range(FIRST_COUNTED, frames, 2)]


def restart_errors(result, branches, sent):
    """Per restart, the wrong hard decisions in its state, the unerased bit errors by distance
    after the last restart, and the count of those within ENTRY_BITS before an overflow's span."""
    restarts = [fano.START_DEPTH] + [o.arrival for o in result.overflows]
    wrong_state = []
    for depth in restarts:
        window = range(depth - (fano.CONSTRAINT - 1), depth)
        hard = [0 if branches[d].sys_erased else (branches[d].sys >> 2) & 1 for d in window]
        wrong_state.append(sum(1 for d, bit in zip(window, hard) if bit != sent[d]))
    distances = []
    k = 0
    for d, bit in enumerate(result.bits):
        while k + 1 < len(restarts) and restarts[k + 1] <= d:
            k += 1
        if result.erased[d] or bit == sent[d]:
            continue
        distances.append((d - restarts[k], wrong_state[k] > 0))
    entry = sum(1 for o in result.overflows for d in range(max(0, o.depth - ENTRY_BITS), o.depth)
                if d < len(result.bits) and not result.erased[d] and result.bits[d] != sent[d])
    return restarts, wrong_state, distances, entry


def decode_codewords(bits, erased, frames_counted, cache):
    """Frame sync, deinterleave and RS decode; returns per counted frame its four outcomes."""
    frames, _ = framing.frame_sync(bits, erased)
    outcomes = {}
    misframed = 0
    for frame in frames:
        if frame.start % payload.FRAME_BITS:
            misframed += 4
            continue
        number = frame.start // payload.FRAME_BITS
        if number not in frames_counted:
            continue
        sent = payload.frame_codewords(CHANNEL, number)
        lanes = []
        for lane, (word, flags) in enumerate(framing.deinterleave(frame)):
            key = (number, lane, tuple(flags))
            if key not in cache:
                result = rs.decode(word, flags)
                wrong = 0 if result.uncorrectable else sum(
                    1 for a, b in zip(result.corrected, sent[lane]) if a != b)
                cache[key] = (result.uncorrectable, wrong, sum(flags))
            lanes.append(cache[key])
        outcomes[number] = lanes
    return outcomes, misframed


def run_stream(job):
    level, seed, frames, variants = job
    rate, ebn0, burst, timeout, delay = LEVELS[level]
    rng = random.Random(seed)
    bursts = frame_bursts(frames, burst, rng)
    tx = fec_model.transmit(CHANNEL, frames, rate, ebn0, seed, bursts, extra_branches=EXTRA_BRANCHES)
    rx = fec_model.receive(tx.transfers, rate, delay=delay, timeout=timeout)
    result = rx.fano
    sent = tx.bits
    restarts, wrong_state, distances, entry = restart_errors(result, rx.branches, sent)
    complete = len(result.bits) // payload.FRAME_BITS
    frames_counted = set(range(FIRST_COUNTED, complete))

    # Decode with each erasure span
    # Only the flags change ahead of frame sync, so every span sees the same decoded bits. A restart is
    # the start at depth 36 or an overflow.
    cache = {}
    per_span = {}
    for before, after in variants:
        erased = list(result.erased)
        for depth in restarts:
            for d in range(depth, min(depth + after, len(erased))):
                erased[d] = 1
        for overflow in result.overflows:
            for d in range(max(0, overflow.depth - before), min(overflow.depth, len(erased))):
                erased[d] = 1
        per_span[before, after] = decode_codewords(result.bits, erased, frames_counted, cache)
    return {
        "level": level, "seed": seed, "frames": sorted(frames_counted),
        "overflows": len(result.overflows), "wrong_state": wrong_state[1:],
        "distances": distances, "entry": entry, "per_span": per_span,
    }


def sign_test(better, worse):
    """Two-sided sign test p-value for paired changes."""
    total = better + worse
    if not total:
        return 1.0
    low = min(better, worse)
    tail = sum(math.comb(total, k) for k in range(low + 1)) / 2 ** total
    return min(1.0, 2 * tail)


def summarize(results, variants):
    totals = dict(codewords=0, overflows=0, wrong_states=0, entry=0,
                  distances=[0] * (len(DISTANCE_BINS) + 1), wrong_state_distances=[0] * (len(DISTANCE_BINS) + 1))
    rows = {variant: dict(uncorrectable=0, lost=0, wrong=0, wrong_bytes=0, erasures=0, better=0, worse=0)
            for variant in variants}
    for item in results:
        totals["overflows"] += item["overflows"]
        totals["wrong_states"] += sum(1 for w in item["wrong_state"] if w)
        totals["entry"] += item["entry"]
        for distance, wrong in item["distances"]:
            slot = sum(1 for edge in DISTANCE_BINS if distance >= edge)
            totals["distances"][slot] += 1
            totals["wrong_state_distances"][slot] += int(wrong)
        totals["codewords"] += 4 * len(item["frames"])
        base, _ = item["per_span"][variants[0]]

        # Count outcomes, paired against no extension
        for variant in variants:
            outcomes, misframed = item["per_span"][variant]
            row = rows[variant]
            row["lost"] += misframed
            for number in item["frames"]:
                if number not in outcomes:
                    row["lost"] += 4
                    continue
                for lane, (uncorrectable, wrong, erasures) in enumerate(outcomes[number]):
                    row["uncorrectable"] += int(uncorrectable)
                    row["erasures"] += erasures
                    if wrong:
                        row["wrong"] += 1
                        row["wrong_bytes"] += wrong
                    if number in base:
                        was = base[number][lane][0] or base[number][lane][1] > 0
                        now = uncorrectable or wrong > 0
                        row["better"] += int(was and not now)
                        row["worse"] += int(now and not was)
    return totals, rows


def main(argv=None):
    parser = argparse.ArgumentParser(description="Erase the first N bits after each Fano restart.")
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--spans", default="16,36,72,100,150",
                        help="bits erased after each restart")
    parser.add_argument("--before", default="",
                        help="bits erased before each overflow's span, for comparison")
    parser.add_argument("--seeds", type=int, default=60)
    parser.add_argument("--frames", type=int, default=30)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args(argv)
    levels = arguments.levels.split(",")
    variants = [(0, 0)]
    variants += [(0, int(n)) for n in arguments.spans.split(",") if n]
    variants += [(int(n), 0) for n in arguments.before.split(",") if n]

    # Decode every stream
    jobs = [(level, 1000 + seed, arguments.frames, variants) for level in levels
            for seed in range(arguments.seeds)]
    started = time.time()
    results = {level: [] for level in levels}
    with multiprocessing.Pool(arguments.jobs) as pool:
        for done, item in enumerate(pool.imap_unordered(run_stream, jobs), 1):
            results[item["level"]].append(item)
            if done % 40 == 0 or done == len(jobs):
                print("decoded %d of %d streams, %.0f s" % (done, len(jobs), time.time() - started),
                      file=sys.stderr, flush=True)

    # Print the table
    rule = "=================== ====== ===== ====== ====== ====== ===== ====== ====== ====== ====== ========"
    print(rule)
    print("Level               Before After Words  Uncorr Lost   Wrong Bytes  Erased Better Worse  p")
    print(rule)
    notes = []
    edges = ["<%d" % DISTANCE_BINS[0]]
    edges += ["%d..%d" % (a, b - 1) for a, b in zip(DISTANCE_BINS, DISTANCE_BINS[1:])]
    edges.append(">=%d" % DISTANCE_BINS[-1])
    for level in levels:
        totals, rows = summarize(results[level], variants)
        for variant in variants:
            row = rows[variant]
            print("%-19s %-6d %-5d %-6d %-6d %-6d %-5d %-6d %-6d %-6d %-6d %-8.2g" % (
                level, variant[0], variant[1], totals["codewords"], row["uncorrectable"], row["lost"],
                row["wrong"], row["wrong_bytes"], row["erasures"], row["better"], row["worse"],
                sign_test(row["better"], row["worse"])))
        notes.append("%s: %d overflows, %d with a wrong restart state. Unerased bit errors by distance "
                     "after the last restart (after a wrong state): %s. Within %d bits before an "
                     "overflow's span: %d." % (
                         level, totals["overflows"], totals["wrong_states"],
                         ", ".join("%s %d (%d)" % item for item in
                                   zip(edges, totals["distances"], totals["wrong_state_distances"])),
                         ENTRY_BITS, totals["entry"]))
    print(rule)
    print()
    for line in notes:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
