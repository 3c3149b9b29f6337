# Channel link model

from model import channel, convolutional, fano, framing, payload, rs


class Transmission:
    def __init__(self, bits, coded, symbols, transfers):
        self.bits = bits
        self.coded = coded
        self.symbols = symbols
        self.transfers = transfers


class DecodedCodeword:
    def __init__(self, frame_start, lane, result, erasures):
        self.frame_start = frame_start
        self.lane = lane
        self.result = result
        self.erasures = erasures

    @property
    def info(self):
        return self.result.info

    @property
    def uncorrectable(self):
        return self.result.uncorrectable

    @property
    def sequence(self):
        return (self.info[1] << 8) | self.info[2]


class Reception:
    def __init__(self):
        self.branches = []
        self.slips = 0
        self.fano = None
        self.frames = []
        self.events = []
        self.codewords = []


def transmit(channel_number, frames, rate, ebn0_db, seed, bursts=(), first_frame=0,
             extra_branches=0):
    """Encode frames of a channel's payload and send them through the channel.

    extra_branches appends pseudo-random filler after the last frame so that
    the last frame leaves the decoder within its decode delay.
    """
    bits = payload.stream_bits(channel_number, frames, first_frame)
    filler = payload.lfsr_bytes(channel_number, 0xFFFF, (extra_branches + 7) // 8)
    bits += payload.bytes_to_bits(filler)[:extra_branches]
    coded = convolutional.encode(bits)
    symbols = channel.transmit(coded, ebn0_db, rate, seed, bursts)
    transfers = convolutional.puncture(symbols, rate)
    return Transmission(bits, coded, symbols, transfers)


def receive(transfers, rate, **fano_options):
    """Depuncture, Fano decode, frame sync, deinterleave and RS decode."""
    reception = Reception()
    reception.branches, reception.slips = convolutional.depuncture(transfers, rate)
    reception.fano = fano.decode(reception.branches, rate=rate, **fano_options)
    reception.frames, reception.events = framing.frame_sync(
        reception.fano.bits, reception.fano.erased)
    for frame in reception.frames:
        for lane, (word, flags) in enumerate(framing.deinterleave(frame)):
            result = rs.decode(word, flags)
            reception.codewords.append(DecodedCodeword(frame.start, lane, result, sum(flags)))
    return reception


def check_codewords(codewords, channel_number):
    """Compare decoded codewords with the payload by sequence number.

    Returns (good, flagged, wrong): wrong counts unflagged codewords that do
    not match the sent codeword, or that break increasing sequence order.
    """
    good = 0
    flagged = 0
    wrong = 0
    last = -1
    for codeword in codewords:
        if codeword.uncorrectable:
            flagged += 1
            continue
        sequence = codeword.sequence
        if codeword.info != payload.codeword_info(channel_number, sequence) or sequence <= last:
            wrong += 1
            continue
        last = sequence
        good += 1
    return good, flagged, wrong
