# BPSK channel and 3-bit quantizer

import math
import random

CODE_RATES = {"1/2": 0.5, "3/4": 0.75}


def quantize(y):
    """3-bit soft symbol, thresholds at 0, +-0.5, +-1, +-1.5 of the noiseless amplitude."""
    magnitude = abs(y)
    if magnitude >= 1.5:
        step = 3
    elif magnitude >= 1.0:
        step = 2
    elif magnitude >= 0.5:
        step = 1
    else:
        step = 0
    return 4 + step if y >= 0 else 3 - step


def noise_sigma(ebn0_db, rate):
    """Noise deviation per real symbol for amplitude 1, Eb per branch (information bit)."""
    if ebn0_db is None:
        return 0.0
    ebn0 = 10.0 ** (ebn0_db / 10.0)
    return math.sqrt(1.0 / (2.0 * CODE_RATES[rate] * ebn0))


def transmit(branches, ebn0_db, rate, seed, bursts=()):
    """Soft (sys, par) symbols for coded (x, p) bits.

    ebn0_db None gives the noiseless levels 6 and 1. bursts is a list of
    (first_branch, length, burst_ebn0_db), where burst_ebn0_db None means
    pure noise (no signal, unit deviation).
    """
    rng = random.Random(seed)
    sigma = noise_sigma(ebn0_db, rate)
    burst_map = {}
    for first, length, burst_db in bursts:
        for d in range(first, first + length):
            burst_map[d] = burst_db
    symbols = []
    for d, (x, p) in enumerate(branches):
        noise_x = rng.gauss(0.0, 1.0)
        noise_p = rng.gauss(0.0, 1.0)
        if d in burst_map:
            burst_db = burst_map[d]
            if burst_db is None:
                symbols.append((quantize(noise_x), quantize(noise_p)))
                continue
            deviation = noise_sigma(burst_db, rate)
        else:
            deviation = sigma
        sys = quantize((1.0 if x else -1.0) + deviation * noise_x)
        par = quantize((1.0 if p else -1.0) + deviation * noise_p)
        symbols.append((sys, par))
    return symbols
