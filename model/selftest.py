# Reference model self-test

import random
import sys
import time

from model import convolutional, fano, fec_model, framing, payload, rs

failures = []


def check(name, condition, detail=""):
    status = "ok  " if condition else "FAIL"
    print("  %s %s%s" % (status, name, (" (" + detail + ")") if detail else ""))
    if not condition:
        failures.append(name)


# RS codec
def test_rs():
    print("RS(126,112) round trips")
    rng = random.Random(14)
    within = 0
    within_bad = 0
    past = 0
    past_flagged = 0
    past_bad = 0
    for trial in range(400):
        info = [rng.randrange(256) for _ in range(rs.K)]
        codeword = rs.encode(info)
        if trial == 0:
            check("encoder output has zero syndromes", not any(rs.syndromes(codeword)))
            check("encoder is systematic", codeword[:rs.K] == info)
        beyond = trial % 2 == 1
        erasures = rng.randrange(0, 16 if beyond else 15)
        if beyond:
            errors = max(0, (15 - erasures + 1) // 2 + rng.randrange(2))
        else:
            errors = rng.randrange(0, (14 - erasures) // 2 + 1)
        positions = rng.sample(range(rs.N), errors + erasures)
        received = list(codeword)
        flags = [0] * rs.N
        for j in positions[:erasures]:
            flags[j] = 1
            if rng.random() < 0.75:
                received[j] ^= rng.randrange(1, 256)
        for j in positions[erasures:]:
            received[j] ^= rng.randrange(1, 256)
        result = rs.decode(received, flags)
        if not beyond:
            within += 1
            if result.uncorrectable or result.corrected != codeword:
                within_bad += 1
            continue
        past += 1
        if result.uncorrectable:
            past_flagged += 1
            if result.corrected != received:
                past_bad += 1
        elif result.corrected == codeword or any(rs.syndromes(result.corrected)):
            past_bad += 1
    check("2e + s <= 14 always corrected", within_bad == 0, "%d of %d failed" % (within_bad, within))
    check("2e + s > 14 flagged or a different codeword", past_bad == 0,
          "%d of %d flagged, %d bad" % (past_flagged, past, past_bad))


# Convolutional encoder
def test_encoder():
    print("convolutional encoder against hand-worked cases")
    impulse = convolutional.encode([1] + [0] * 39)
    taps = "111001100100110001110010101011001011"
    check("impulse response is G, MSB first", "".join(str(p) for _, p in impulse[:36]) == taps)
    check("impulse response ends after 36 branches", all(p == 0 for _, p in impulse[36:]))
    coded = convolutional.encode([1, 0, 1] + [0] * 15)
    check("input 101 gives parity 110111111101111101",
          "".join(str(p) for _, p in coded) == "110111111101111101")
    check("systematic symbol is the input", [x for x, _ in coded[:3]] == [1, 0, 1])
    symbols = [(d % 8, 7 - d % 8) for d in range(9)]
    transfers = convolutional.puncture(symbols, "3/4")
    check("rate 3/4 period is A(x0, p0) then B(x1, x2)",
          transfers[:2] == [(1, 0, 7), (0, 1, 2)] and len(transfers) == 6)
    branches, slips = convolutional.depuncture(transfers[:2] + transfers[3:], "3/4")
    check("B without A and A after A are slips", slips == 1 and len(branches) == 6,
          "slips %d, branches %d" % (slips, len(branches)))


# Fano decoder
def bit_errors(result, bits, first=fano.START_DEPTH):
    return sum(1 for d in range(first, len(result.bits))
               if not result.erased[d] and result.bits[d] != bits[d])


def textbook_fano(branches, delta=8, rate="1/2"):
    """Step-by-step Fano with single DELTA lowering, from depth 36 to the end."""
    metric_of = lambda level: fano.metric_for(rate)[level]
    path = [(b.sys >> 2) & 1 for b in branches[:fano.START_DEPTH]] + [0] * len(branches)
    metrics = {}
    choices = {}

    def ordered(depth):
        past = convolutional.past_from_bits(path, depth)
        values = []
        for bit in (0, 1):
            branch = branches[depth]
            parity = convolutional.parity_of(past, bit)
            value = 0 if branch.sys_erased else metric_of(branch.sys if bit else 7 - branch.sys)
            value += 0 if branch.par_erased else metric_of(branch.par if parity else 7 - branch.par)
            values.append((value, bit))
        return sorted(values, key=lambda item: (-item[0], item[1]))

    depth = fano.START_DEPTH
    metric = 0
    threshold = 0
    look = 0
    moves = 0
    while depth < len(branches):
        value, bit = ordered(depth)[look]
        if metric + value >= threshold:
            first_visit = metric < threshold + delta
            metrics[depth] = metric
            choices[depth] = look
            path[depth] = bit
            metric += value
            depth += 1
            moves += 1
            look = 0
            if first_visit:
                threshold += delta * ((metric - threshold) // delta)
            continue
        while True:
            if depth > fano.START_DEPTH and metrics[depth - 1] >= threshold:
                depth -= 1
                metric = metrics[depth]
                moves += 1
                if choices[depth] == 1:
                    continue
                look = 1
            else:
                threshold -= delta
                look = 0
            break
    return path[:len(branches)], moves


def test_fano_textbook():
    print("move-per-cycle decoder against a step-by-step textbook Fano")
    for rate, ebn0, seed in (("1/2", 5.0, 31), ("1/2", 4.0, 41), ("3/4", 5.0, 32), ("3/4", 4.0, 33)):

        # Skip seeds whose start state is wrong, because a long search then meets the timeout
        while True:
            tx = fec_model.transmit(0, 1, rate, ebn0, seed)
            branches, _ = convolutional.depuncture(tx.transfers, rate)
            branches = branches[:2400]
            if all((branches[d].sys >> 2) == tx.bits[d] for d in range(fano.START_DEPTH)):
                break
            seed += 100
        result = fano.decode(branches, delay=3584, timeout=0, rate=rate)
        path, moves = textbook_fano(branches, rate=rate)
        check("rate %s at %.0f dB gives the same moves and path" % (rate, ebn0),
              not result.overflows and result.moves == moves and result.path == path,
              "%d and %d moves" % (result.moves, moves))


def test_fano_clean():
    print("noiseless Fano decode")
    for rate in ("1/2", "3/4"):
        tx = fec_model.transmit(0, 2, rate, None, 1, extra_branches=2112)
        branches, _ = convolutional.depuncture(tx.transfers, rate)
        result = fano.decode(branches, rate=rate)
        decided = len(branches) - fano.START_DEPTH
        check("rate %s output equals the payload" % rate,
              bit_errors(result, tx.bits) == 0 and len(result.bits) == len(branches) - 2048)
        check("rate %s erases exactly the start branches 0..35" % rate,
              result.erased[:fano.START_DEPTH] == [1] * fano.START_DEPTH
              and not any(result.erased[fano.START_DEPTH:]))
        check("rate %s makes one move per branch" % rate,
              result.moves == decided and result.backward_moves == 0 and not result.overflows,
              "%d moves for %d branches" % (result.moves, decided))


def test_fano_noisy():
    print("noisy Fano decode at 5 dB")
    for rate in ("1/2", "3/4"):
        tx = fec_model.transmit(0, 6, rate, 5.0, 5, extra_branches=2112)
        rx = fec_model.receive(tx.transfers, rate)
        good, flagged, wrong = fec_model.check_codewords(rx.codewords, 0)
        per_branch = rx.fano.moves / len(rx.branches)
        print("    rate %s: %.2f moves per branch, %d overflows, %d unerased bit errors, "
              "codewords good %d, flagged %d, wrong %d"
              % (rate, per_branch, len(rx.fano.overflows), bit_errors(rx.fano, tx.bits),
                 good, flagged, wrong))
        check("rate %s at 5 dB locks and delivers every frame after lock" % rate,
              good == 4 * len(rx.frames) and len(rx.frames) >= 3 and wrong == 0,
              "%d frames, %d good codewords" % (len(rx.frames), good))
        check("rate %s at 5 dB needs under 4 moves per branch" % rate, per_branch < 4.0)


def test_burst():
    print("noise burst of 40 branches at rate 1/2, 7 dB")
    burst_start = 4 * payload.FRAME_BITS + 1500
    tx = fec_model.transmit(0, 6, "1/2", 7.0, 9, bursts=[(burst_start, 40, None)],
                            extra_branches=2112)
    rx = fec_model.receive(tx.transfers, "1/2")
    hit = [o for o in rx.fano.overflows if o.depth <= burst_start + 40 and o.arrival > burst_start]
    print("    overflows: %s" % rx.fano.overflows)
    check("the burst causes an overflow", bool(hit))
    erased = sum(rx.fano.erased[burst_start - 200:burst_start + 600])
    check("the overflow erases bits at the burst", erased > 0, "%d bits erased" % erased)
    burst_frame = [c for c in rx.codewords if c.frame_start == 4 * payload.FRAME_BITS]
    good, flagged, wrong = fec_model.check_codewords(rx.codewords, 0)
    check("RS corrects the burst frame from its erasures",
          len(burst_frame) == 4 and all(not c.uncorrectable and c.erasures > 0 for c in burst_frame),
          "erasures %s, errors %s" % ([c.erasures for c in burst_frame],
                                      [c.result.errors for c in burst_frame]))
    check("no wrong codeword is delivered", wrong == 0 and flagged == 0,
          "good %d, flagged %d, wrong %d" % (good, flagged, wrong))


# Frame sync and deinterleaver
def test_frame_sync():
    print("frame sync and deinterleaver")
    bits = payload.stream_bits(0, 12)
    erased = [0] * len(bits)
    frames, events = framing.frame_sync(bits, erased)
    check("locks on the third unique word", events == [(2 * payload.FRAME_BITS, "lock")]
          and len(frames) == 10)
    damaged = list(bits)
    for frame in (4, 5, 6):
        damaged[frame * payload.FRAME_BITS + 3] ^= 1
    frames, events = framing.frame_sync(damaged, erased)
    check("three missed words keep lock", len(events) == 1 and len(frames) == 10)
    damaged[7 * payload.FRAME_BITS + 9] ^= 1
    frames, events = framing.frame_sync(damaged, erased)
    check("the fourth missed word drops lock and its frame, then lock returns",
          events == [(2 * payload.FRAME_BITS, "lock"), (7 * payload.FRAME_BITS, "lock_lost"),
                     (10 * payload.FRAME_BITS, "lock")]
          and [f.start // payload.FRAME_BITS for f in frames] == [2, 3, 4, 5, 6, 10, 11])
    marks = [0] * len(bits)
    marks[2 * payload.FRAME_BITS + 15] = 1
    frames, events = framing.frame_sync(bits, marks)
    check("an erased bit counts as a mismatch", events == [(5 * payload.FRAME_BITS, "lock")])
    flags = [0] * payload.FRAME_BYTES
    for first, last in ((10, 12), (40, 40), (100, 103), (200, 201), (300, 300), (400, 401)):
        for k in range(first, last + 1):
            flags[k] = 1
    spans = framing.erasure_spans(flags)
    check("a fifth span extends the fourth", spans == [[10, 12], [40, 40], [100, 103], [200, 401]])
    frame = framing.Frame(0, list(range(payload.FRAME_BYTES)), flags)
    lanes = framing.deinterleave(frame)
    check("codeword c byte j is stream byte 4j + c",
          lanes[1][0][5] == 21 and lanes[2][1][50] == 1 and lanes[0][1][4] == 0)


def test_slip():
    print("slip at rate 3/4, noiseless")
    tx = fec_model.transmit(0, 16, "3/4", None, 1, extra_branches=2112)
    transfers = list(tx.transfers)
    cut = 2 * (5 * payload.FRAME_BITS + 999) // 3 + 1
    check("the removed transfer is a B", transfers[cut][0] == 0)
    del transfers[cut]
    rx = fec_model.receive(transfers, "3/4")
    kinds = [kind for _, kind in rx.events]
    good, flagged, wrong = fec_model.check_codewords(rx.codewords, 0)
    print("    events %s, slips %d, overflows %d" % (rx.events, rx.slips, len(rx.fano.overflows)))
    check("one slip is counted", rx.slips == 1)
    check("lock is lost and found again", kinds == ["lock", "lock_lost", "lock"])
    relock = rx.events[2][0] if len(rx.events) > 2 else len(rx.fano.bits)
    after = [c for c in rx.codewords if c.frame_start >= relock]
    check("codewords after the re-lock are correct",
          bool(after) and fec_model.check_codewords(after, 0) == (len(after), 0, 0),
          "%d codewords after the re-lock" % len(after))


def main():
    started = time.time()
    for test in (test_rs, test_encoder, test_fano_textbook, test_fano_clean, test_fano_noisy, test_burst,
                 test_frame_sync, test_slip):
        test()
        sys.stdout.flush()
    print("model self-test took %.1f s" % (time.time() - started))
    if failures:
        print("FAIL: %d checks failed: %s" % (len(failures), "; ".join(failures)))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
