import numpy as np

from params import CODE, GEN0, GEN1, PERIOD, TAIL_BITS, pilot_chip


def parity(value):
    return bin(value).count("1") & 1


def payload_bits(data):
    bits = []
    for byte in data:
        bits.extend((byte >> k) & 1 for k in range(8))
    return bits + [0] * TAIL_BITS


def encode(bits):
    state = 0
    symbols = []
    for bit in bits:
        register = (bit << 6) | state
        symbols.append((parity(register & GEN0), parity(register & GEN1)))
        state = register >> 1
    return symbols


def preamble_chips(periods, sfd=True):
    chips = []
    for _ in range(periods):
        chips.extend(pilot_chip(j) for j in range(PERIOD))
    if sfd:
        chips.extend(pilot_chip(j, invert=True) for j in range(PERIOD))
    return chips


def spread(symbols):
    chips = []
    for c0, c1 in symbols:
        symbol_i = -1 if c0 else 1
        symbol_q = -1 if c1 else 1
        chips.extend((symbol_i * code, symbol_q * code) for code in CODE)
    return chips


def frame_chips(data, periods=8, sfd=True):
    """QPSK chips of one frame as a list of (I, Q) in {+1, -1}."""
    chips = preamble_chips(periods, sfd)
    if sfd:
        chips += spread(encode(payload_bits(data)))
    return chips


def chip_samples(chips, amplitude=48.0):
    """Two samples per chip, rectangular chip shape."""
    values = np.array([complex(i, q) for i, q in chips], dtype=complex)
    return amplitude * np.repeat(values, 2)
