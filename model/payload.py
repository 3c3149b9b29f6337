# Payload and interleaver

from model import rs

UNIQUE_WORD = 0x1ACF
CODEWORDS_PER_FRAME = 4
FRAME_BYTES = rs.N * CODEWORDS_PER_FRAME
FRAME_BITS = FRAME_BYTES * 8
LFSR_WIDTH = 23


def lfsr_bytes(channel, sequence, count):
    """PRBS-23 (x^23 + x^18 + 1) bytes, seeded with {1, 0000, channel[1:0], sequence[15:0]}."""
    state = (1 << 22) | ((channel & 3) << 16) | (sequence & 0xFFFF)
    result = []
    for _ in range(count):
        byte = 0
        for _ in range(8):
            feedback = ((state >> 22) ^ (state >> 17)) & 1
            state = ((state << 1) | feedback) & ((1 << LFSR_WIDTH) - 1)
            byte = (byte << 1) | feedback
        result.append(byte)
    return result


def codeword_info(channel, sequence):
    """The 112 information bytes of a channel's codeword with this sequence number."""
    position = sequence % CODEWORDS_PER_FRAME
    if position == 0:
        first = UNIQUE_WORD >> 8
    elif position == 1:
        first = UNIQUE_WORD & 0xFF
    else:
        first = 0x00
    sequence &= 0xFFFF
    header = [first, sequence >> 8, sequence & 0xFF, channel & 0xFF]
    return header + lfsr_bytes(channel, sequence, rs.K - 4)


def frame_codewords(channel, frame):
    """The four encoded codewords of interleaver frame number frame."""
    return [rs.encode(codeword_info(channel, frame * CODEWORDS_PER_FRAME + c))
            for c in range(CODEWORDS_PER_FRAME)]


def interleave(codewords):
    """Stream bytes of one frame: byte k = byte (k div 4) of codeword (k mod 4)."""
    return [codewords[k % 4][k // 4] for k in range(FRAME_BYTES)]


def deinterleave(stream):
    return [[stream[4 * j + c] for j in range(rs.N)] for c in range(CODEWORDS_PER_FRAME)]


def bytes_to_bits(data):
    bits = []
    for byte in data:
        for i in range(7, -1, -1):
            bits.append((byte >> i) & 1)
    return bits


def bits_to_bytes(bits):
    result = []
    for k in range(0, len(bits) - 7, 8):
        byte = 0
        for bit in bits[k:k + 8]:
            byte = (byte << 1) | bit
        result.append(byte)
    return result


def stream_bits(channel, frames, first_frame=0):
    """Information bits of consecutive frames, ready for the convolutional encoder."""
    bits = []
    for frame in range(first_frame, first_frame + frames):
        bits.extend(bytes_to_bits(interleave(frame_codewords(channel, frame))))
    return bits
