# RS(126,112) codec

N = 126
K = 112
PARITY = N - K
PRIMITIVE = 0x11D

# Build field tables
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("GF(256) inverse of 0")
    return EXP[255 - LOG[a]]


def power(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % 255]


# Polynomials are lists of coefficients, index = power of x
def poly_mul(p, q):
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        if a == 0:
            continue
        for j, b in enumerate(q):
            result[i + j] ^= mul(a, b)
    return result


def poly_eval(p, x):
    result = 0
    for coefficient in reversed(p):
        result = mul(result, x) ^ coefficient
    return result


def poly_degree(p):
    for i in range(len(p) - 1, -1, -1):
        if p[i]:
            return i
    return -1


# Build generator with roots alpha^0 .. alpha^13
GENERATOR = [1]
for _root in range(PARITY):
    GENERATOR = poly_mul(GENERATOR, [EXP[_root], 1])


def encode(info):
    """Return the 126-byte codeword, c[0] first (the x^125 coefficient)."""
    if len(info) != K:
        raise ValueError("RS encoder needs 112 information bytes")
    remainder = [0] * PARITY
    for byte in info:
        feedback = byte ^ remainder[PARITY - 1]
        for i in range(PARITY - 1, 0, -1):
            remainder[i] = remainder[i - 1] ^ mul(feedback, GENERATOR[i])
        remainder[0] = mul(feedback, GENERATOR[0])
    return list(info) + [remainder[i] for i in range(PARITY - 1, -1, -1)]


def locator_of(j):
    """Field element X for codeword position j (c[j] is the x^(125-j) coefficient)."""
    return EXP[N - 1 - j]


def syndromes(received):
    result = []
    for i in range(PARITY):
        x = EXP[i]
        value = 0
        for byte in received:
            value = mul(value, x) ^ byte
        result.append(value)
    return result


class DecodeResult:
    def __init__(self, corrected, uncorrectable, errors, erasures, corrections):
        self.corrected = corrected
        self.uncorrectable = uncorrectable
        self.errors = errors
        self.erasures = erasures
        self.corrections = corrections

    @property
    def info(self):
        return self.corrected[:K]

    def corrected_count(self, limit=N):
        return sum(1 for j in self.corrections if j < limit)


def decode(received, erased=None):
    """Errors-and-erasures decode of a 126-byte word.

    erased is a list of 126 flags (or None). The result holds the corrected
    word, or the received word unchanged when the word is uncorrectable
    (2 * errors + erasures > 14, or a locator whose roots do not match).
    """
    received = list(received)
    if len(received) != N:
        raise ValueError("RS decoder needs 126 bytes")
    erasure_positions = [j for j in range(N) if erased and erased[j]]
    count_erasures = len(erasure_positions)
    if count_erasures > PARITY:
        return DecodeResult(received, True, 0, count_erasures, {})

    syndrome = syndromes(received)
    if count_erasures == 0 and not any(syndrome):
        return DecodeResult(received, False, 0, 0, {})

    # Form erasure locator
    gamma = [1]
    for j in erasure_positions:
        gamma = poly_mul(gamma, [1, locator_of(j)])

    # Run Berlekamp-Massey from the erasure locator
    locator = list(gamma) + [0] * (PARITY + 1 - len(gamma))
    previous = list(locator)
    length = count_erasures
    shift = 1
    last_discrepancy = 1
    for r in range(count_erasures, PARITY):
        discrepancy = 0
        for i in range(length + 1):
            discrepancy ^= mul(locator[i], syndrome[r - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = mul(discrepancy, inv(last_discrepancy))
        update = list(locator)
        for i in range(PARITY + 1 - shift):
            update[i + shift] ^= mul(scale, previous[i])
        if 2 * length <= r + count_erasures:
            previous = locator
            length = r + 1 + count_erasures - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = update

    errors = length - count_erasures
    if 2 * errors + count_erasures > PARITY:
        return DecodeResult(received, True, errors, count_erasures, {})

    # Search roots over the 126 positions
    roots = [j for j in range(N) if poly_eval(locator, inv(locator_of(j))) == 0]
    if len(roots) != length or poly_degree(locator) != length:
        return DecodeResult(received, True, errors, count_erasures, {})

    # Compute magnitudes (Forney, first root alpha^0)
    omega = poly_mul(syndrome, locator)[:PARITY]
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    corrected = list(received)
    corrections = {}
    for j in roots:
        x = locator_of(j)
        x_inverse = inv(x)
        denominator = poly_eval(derivative, x_inverse)
        if denominator == 0:
            return DecodeResult(received, True, errors, count_erasures, {})
        magnitude = mul(x, mul(poly_eval(omega, x_inverse), inv(denominator)))
        if magnitude:
            corrected[j] ^= magnitude
            corrections[j] = magnitude
    return DecodeResult(corrected, False, errors, count_erasures, corrections)
