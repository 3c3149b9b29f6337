# Frame sync and deinterleaver

from model import payload, rs

LOCK_HITS = 3
FLYWHEEL_MISSES = 4
MAX_SPANS = 4

SEARCH = "search"
VERIFY = "verify"
LOCKED = "locked"


class Frame:
    def __init__(self, start, data, erased):
        self.start = start
        self.data = data
        self.erased = erased


def frame_sync(bits, erased):
    """Return (frames, events) for a decoded bit stream with erasure marks.

    frames holds every complete frame handed on while locked. events lists
    (bit index of the UW start, "lock" or "lock_lost").
    """
    frames = []
    events = []
    starts = []
    state = SEARCH
    window = 0
    window_erased = 0
    expected = 0
    hits = 0
    misses = 0
    for n in range(len(bits)):
        window = ((window << 1) | bits[n]) & 0xFFFF
        window_erased = ((window_erased << 1) | erased[n]) & 0xFFFF
        if n < 15:
            continue
        start = n - 15
        hit = window_erased == 0 and window == payload.UNIQUE_WORD

        # Search for a candidate
        if state == SEARCH:
            if hit:
                state = VERIFY
                hits = 1
                expected = start + payload.FRAME_BITS
            continue
        if start != expected:
            continue
        expected += payload.FRAME_BITS

        # Verify the candidate
        if state == VERIFY:
            if not hit:
                state = SEARCH
                continue
            hits += 1
            if hits == LOCK_HITS:
                state = LOCKED
                misses = 0
                events.append((start, "lock"))
                starts.append(start)
            continue

        # Run the flywheel
        if hit:
            misses = 0
        else:
            misses += 1
            if misses == FLYWHEEL_MISSES:
                state = SEARCH
                events.append((start, "lock_lost"))
                continue
        starts.append(start)

    for start in starts:
        if start + payload.FRAME_BITS > len(bits):
            break
        data = payload.bits_to_bytes(bits[start:start + payload.FRAME_BITS])
        flags = [int(any(erased[start + 8 * k:start + 8 * k + 8]))
                 for k in range(payload.FRAME_BYTES)]
        frames.append(Frame(start, data, flags))
    return frames, events


def erasure_spans(byte_erased):
    """Spans [first, last] of erased stream bytes; a 5th span extends the 4th."""
    spans = []
    previous = False
    for k, flag in enumerate(byte_erased):
        if flag:
            if previous or len(spans) == MAX_SPANS:
                spans[-1][1] = k
            else:
                spans.append([k, k])
        previous = bool(flag)
    return spans


def deinterleave(frame):
    """Return four (received codeword, erasure flags) pairs for a frame."""
    spans = erasure_spans(frame.erased)
    covered = [0] * payload.FRAME_BYTES
    for first, last in spans:
        for k in range(first, last + 1):
            covered[k] = 1
    result = []
    for c in range(payload.CODEWORDS_PER_FRAME):
        word = [frame.data[4 * j + c] for j in range(rs.N)]
        flags = [covered[4 * j + c] for j in range(rs.N)]
        result.append((word, flags))
    return result
