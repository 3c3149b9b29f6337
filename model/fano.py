# Fano sequential decoder

from model.convolutional import CONSTRAINT, PAST_MASK, PAST_TAPS, CURRENT_TAP

METRIC_HALF = (-19, -13, -7, -3, 0, 1, 1, 1)
METRIC_THREE_QUARTERS = (-88, -62, -37, -12, 0, 1, 1, 1)
METRIC = METRIC_HALF


def metric_for(rate):
    return METRIC_THREE_QUARTERS if rate == "3/4" else METRIC_HALF
GUARD = 256
START_DEPTH = CONSTRAINT
WORD_BRANCHES = 4
CORE_KHZ = 103000
BRANCH_KHZ = 9612

ARRIVED = 0
FROM_BEST = 1
FROM_WORSE = 2


def clamp_delay(delay):
    return min(max(delay, 1024), 3584)


def timeout_cycles(timeout):
    return (timeout if timeout else 4096) * 16


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Overflow:
    __slots__ = ("cycle", "depth", "arrival", "reason")

    def __init__(self, cycle, depth, arrival, reason):
        self.cycle = cycle
        self.depth = depth
        self.arrival = arrival
        self.reason = reason

    def __repr__(self):
        return "Overflow(%s at cycle %d, span %d..%d)" % (
            self.reason, self.cycle, self.depth, self.arrival)


class FanoResult:
    def __init__(self):
        self.bits = []
        self.erased = []
        self.path = None
        self.path_erased = None
        self.forward_moves = 0
        self.backward_moves = 0
        self.lowered = 0
        self.cycles = 0
        self.overflows = []
        self.final_depth = 0
        self.final_arrival = 0

    @property
    def moves(self):
        return self.forward_moves + self.backward_moves


def branch_metrics(branches, table=METRIC):
    """Per-branch metric tables (sys given 0, sys given 1, par given 0, par given 1)."""
    sys0 = []
    sys1 = []
    par0 = []
    par1 = []
    for branch in branches:
        if branch.sys_erased:
            sys0.append(0)
            sys1.append(0)
        else:
            sys0.append(table[7 - branch.sys])
            sys1.append(table[branch.sys])
        if branch.par_erased:
            par0.append(0)
            par1.append(0)
        else:
            par0.append(table[7 - branch.par])
            par1.append(table[branch.par])
    return sys0, sys1, par0, par1


def decode(branches, delay=2048, thr_log2=3, timeout=128,
           core_khz=CORE_KHZ, branch_khz=BRANCH_KHZ, lowering="best",
           metric_table=None, trace=None, rate="1/2", restart_shift=None):
    """Run the decoder over a channel's branch stream.

    Branches arrive in words of four at branch_khz against the core clock.
    The result holds the bits that left at the decode delay (with erasure
    marks), the whole path memory at the end, and the move and overflow
    counts. lowering "best" looks forward to the best branch after a
    threshold lowering (the textbook rule); "candidate" keeps the pending
    candidate (next-best or none), which backs up toward the origin after a
    single bad symbol and is kept only for comparison. trace, when a list,
    receives (cycle, kind, depth, metric, threshold) for every move.
    restart_shift maps the depth of an overflow to a number of branches, a
    multiple of four, by which its restart moves up, as another arrival
    phase would move it.
    """
    if lowering not in ("best", "candidate"):
        raise ValueError("lowering must be 'best' or 'candidate'")
    restart_best = lowering == "best"
    shifts = dict(restart_shift or {})
    delay = clamp_delay(delay)
    thr_log2 = min(max(thr_log2, 0), 5)
    delta = 1 << thr_log2
    align = 0xFFFF & ~(delta - 1)
    limit = timeout_cycles(timeout)
    total = len(branches) - len(branches) % WORD_BRANCHES

    if metric_table is None:
        metric_table = metric_for(rate)
    sys0, sys1, par0, par1 = branch_metrics(branches, metric_table)
    hard = [0 if b.sys_erased else (b.sys >> 2) & 1 for b in branches]
    path = [0] * len(branches)
    path_erased = [0] * len(branches)
    result = FanoResult()

    def arrival_at(cycle):
        arrived = cycle * branch_khz // core_khz
        arrived -= arrived % WORD_BRANCHES
        return min(arrived, total)

    def cycle_of(arrival):
        return -(-arrival * core_khz // branch_khz)

    def resync(first, arrival):
        for d in range(first, arrival):
            path[d] = hard[d]
            path_erased[d] = 1
        past = 0
        for d in range(arrival - (CONSTRAINT - 1), arrival):
            past = (past >> 1) | (hard[d] << (CONSTRAINT - 2))
        return past

    # Start as a resync at depth 36
    cycle = cycle_of(START_DEPTH)
    if START_DEPTH > total:
        result.path = path
        result.path_erased = path_erased
        return result
    arrival = arrival_at(cycle)
    past = resync(0, START_DEPTH)
    depth = START_DEPTH
    origin = depth
    frontier = depth
    metric = 0
    threshold = 0
    came_from = ARRIVED
    stalled = 0
    output = 0

    while True:
        # Track arrival and output depth
        now = arrival_at(cycle)
        if now != arrival:
            arrival = now
            target = arrival - delay
            while output < target:
                result.bits.append(path[output])
                result.erased.append(path_erased[output])
                output += 1

        # Check overflow
        reason = None
        if depth - (arrival - delay) <= GUARD:
            reason = "guard"
        elif stalled >= limit:
            reason = "timeout"
        if reason:
            restart = arrival
            if depth in shifts:
                restart = min(arrival + shifts.pop(depth), total)
            result.overflows.append(Overflow(cycle, depth, restart, reason))
            past = resync(depth, restart)
            depth = restart
            origin = depth
            frontier = depth
            metric = 0
            threshold = 0
            came_from = ARRIVED
            stalled = 0
            cycle = max(cycle + 1, cycle_of(restart))
            continue

        # Wait at the arrival depth
        if depth == arrival:
            if arrival >= total:
                break
            cycle = max(cycle + 1, cycle_of(arrival + WORD_BRANCHES))
            continue

        # Look forward
        parity0 = (past & PAST_TAPS).bit_count() & 1
        parity1 = parity0 ^ CURRENT_TAP
        metric0 = sys0[depth] + (par1[depth] if parity0 else par0[depth])
        metric1 = sys1[depth] + (par1[depth] if parity1 else par0[depth])
        best = 0 if metric0 >= metric1 else 1
        if came_from == ARRIVED:
            candidate = best
        elif came_from == FROM_BEST:
            candidate = 1 - best
        else:
            candidate = None
        if candidate is not None:
            forward_metric = (metric + (metric1 if candidate else metric0)) & 0xFFFF

        # Look back
        can_back = depth > origin
        if can_back:
            back_bit = path[depth - 1]
            back_past = ((past << 1) & PAST_MASK) | path[depth - CONSTRAINT]
            back_parity0 = (back_past & PAST_TAPS).bit_count() & 1
            back_parity1 = back_parity0 ^ CURRENT_TAP
            back0 = sys0[depth - 1] + (par1[depth - 1] if back_parity0 else par0[depth - 1])
            back1 = sys1[depth - 1] + (par1[depth - 1] if back_parity1 else par0[depth - 1])
            back_best = 0 if back0 >= back1 else 1
            back_metric = (metric - (back1 if back_bit else back0)) & 0xFFFF

        # Decide the move
        go_forward = False
        new_threshold = threshold
        if candidate is not None and signed16(forward_metric - threshold) >= 0:
            go_forward = True
            if signed16(metric - threshold) < delta:
                new_threshold = forward_metric & align
        elif can_back and signed16(back_metric - threshold) >= 0:
            pass
        else:
            result.lowered += 1
            if candidate is None and can_back and not restart_best:
                new_threshold = back_metric & align
            else:
                if candidate is None or restart_best:
                    candidate = best
                    forward_metric = (metric + (metric1 if best else metric0)) & 0xFFFF
                forward_level = forward_metric & align
                if signed16(forward_level - threshold) >= 0:
                    forward_level = (threshold - delta) & 0xFFFF
                if not can_back or signed16(forward_level - (back_metric & align)) >= 0:
                    go_forward = True
                    new_threshold = forward_level
                else:
                    new_threshold = back_metric & align
        threshold = new_threshold

        # Make the move
        if go_forward:
            path[depth] = candidate
            path_erased[depth] = 0
            past = (past >> 1) | (candidate << (CONSTRAINT - 2))
            metric = forward_metric
            depth += 1
            came_from = ARRIVED
            result.forward_moves += 1
            if depth > frontier:
                frontier = depth
                stalled = 0
            else:
                stalled += 1
            kind = "F"
        else:
            past = back_past
            metric = back_metric
            depth -= 1
            came_from = FROM_BEST if back_bit == back_best else FROM_WORSE
            result.backward_moves += 1
            stalled += 1
            kind = "B"
        if trace is not None:
            trace.append((cycle, kind, depth, signed16(metric), signed16(threshold)))
        cycle += 1

    result.cycles = cycle
    result.path = path
    result.path_erased = path_erased
    result.final_depth = depth
    result.final_arrival = arrival
    return result
