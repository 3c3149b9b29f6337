# Convolutional code and puncturing

CONSTRAINT = 36
GENERATOR = 0o714461625313
PAST_MASK = (1 << (CONSTRAINT - 1)) - 1
PAST_TAPS = GENERATOR & PAST_MASK
CURRENT_TAP = (GENERATOR >> (CONSTRAINT - 1)) & 1


def parity_of(past, bit):
    """Parity for info bit 'bit' with past = {u[d-1] at bit 34, ..., u[d-35] at bit 0}."""
    return ((past & PAST_TAPS).bit_count() & 1) ^ (bit & CURRENT_TAP)


def advance(past, bit):
    return (past >> 1) | (bit << (CONSTRAINT - 2))


def past_from_bits(bits, depth):
    """Encoder past at depth from the bits before it (bits before 0 are 0)."""
    past = 0
    for d in range(max(0, depth - (CONSTRAINT - 1)), depth):
        past = advance(past, bits[d])
    return past


def encode(bits):
    """Return (x, p) per branch, u[<0] = 0."""
    past = 0
    branches = []
    for bit in bits:
        branches.append((bit, parity_of(past, bit)))
        past = advance(past, bit)
    return branches


def puncture(symbols, rate):
    """Map per-branch (sys, par) symbols to (punct, i, q) transfers.

    rate is '1/2' or '3/4'. At rate 3/4 a trailing part period is not sent.
    """
    transfers = []
    if rate == "1/2":
        for sys, par in symbols:
            transfers.append((0, sys, par))
        return transfers
    for d in range(0, len(symbols) - 2, 3):
        transfers.append((1, symbols[d][0], symbols[d][1]))
        transfers.append((0, symbols[d + 1][0], symbols[d + 2][0]))
    return transfers


class Branch:
    __slots__ = ("sys", "par", "sys_erased", "par_erased")

    def __init__(self, sys, par, sys_erased=0, par_erased=0):
        self.sys = sys
        self.par = par
        self.sys_erased = sys_erased
        self.par_erased = par_erased

    def lane_byte(self):
        return (self.sys_erased << 7) | (self.par_erased << 6) | (self.sys << 3) | self.par

    def __repr__(self):
        return "Branch(%d,%d,%d,%d)" % (self.sys, self.par, self.sys_erased, self.par_erased)


def depuncture(transfers, rate):
    """Return (branches, slips) from (punct, i, q) transfers."""
    branches = []
    slips = 0
    if rate == "1/2":
        for _, i, q in transfers:
            branches.append(Branch(i, q))
        return branches, slips
    pending = None
    for punct, i, q in transfers:
        if punct:
            if pending is not None:
                slips += 1
            pending = (i, q)
            continue
        if pending is None:
            slips += 1
            continue
        branches.append(Branch(pending[0], pending[1]))
        branches.append(Branch(i, 0, 0, 1))
        branches.append(Branch(q, 0, 0, 1))
        pending = None
    return branches, slips
