# Constant tables

import math

FIRST_BIN = 4
LAST_BIN = 127
PILOT_COUNT = 13
FULL_SCALE = 2048
PREAMBLE_RMS = 0.2 * FULL_SCALE

# PRBS9 (x^9 + x^5 + 1) from seed 110: the lowest crest factor of all 511
# seeds (2.09), with correlator sidelobes below 0.37 of the peak. Its first
# 124 bits give p[4..127] and the next 13 give s[0..12], a one bit meaning -1.
PRBS_SEED = 110


def prbs9(seed, count):
    """Return count bits of the PRBS9 x^9 + x^5 + 1 from a 9-bit seed."""
    state = seed
    bits = []
    for _ in range(count):
        bit = ((state >> 8) ^ (state >> 4)) & 1
        bits.append(bit)
        state = ((state << 1) | bit) & 0x1FF
    return bits


_BITS = prbs9(PRBS_SEED, 124 + PILOT_COUNT)


def preamble_values():
    """Return p[0..127]: the preamble's BPSK value per bin, 0 outside bins 4..127."""
    values = [0] * 128
    for k in range(FIRST_BIN, LAST_BIN + 1):
        values[k] = 1 - 2 * _BITS[k - FIRST_BIN]
    return values


def pilot_values():
    """Return s[0..12]: the BPSK value of pilot j (bin 5 + 10j)."""
    return [1 - 2 * bit for bit in _BITS[124:124 + PILOT_COUNT]]


def pilot_bin(j):
    """Return the bin of pilot j."""
    return 5 + 10 * j


def is_pilot(k):
    """Return True when bin k carries a pilot."""
    return 5 <= k <= 125 and (k - 5) % 10 == 0


def data_bins():
    """Return the 111 data bins in order."""
    return [k for k in range(FIRST_BIN, LAST_BIN + 1) if not is_pilot(k)]


def round_half_up(value):
    """Return floor(value + 0.5)."""
    return math.floor(value + 0.5)


def preamble_scale():
    """Return the transmitter's amplitude per unit bin value, giving an rms of 0.2 full scale."""
    return PREAMBLE_RMS / math.sqrt(2 * (LAST_BIN - FIRST_BIN + 1))


def preamble_body():
    """Return the 256 preamble body samples quantized to 12 bits (Q0.11)."""
    values = preamble_values()
    scale = preamble_scale()
    body = []
    for n in range(256):
        total = 0.0
        for k in range(FIRST_BIN, LAST_BIN + 1):
            total += values[k] * math.cos(2 * math.pi * ((k * n) % 256) / 256)
        body.append(max(-2048, min(2047, round_half_up(2 * scale * total))))
    return body


def correlator_signs():
    """Return c[0..63]: +1 or -1, the signs of the first 64 body samples (+1 for zero)."""
    body = preamble_body()
    return [1 if sample >= 0 else -1 for sample in body[:64]]


def twiddle128(k):
    """Return W128(k) as (re, im), Q1.14, for k = 0..63."""
    angle = 2 * math.pi * k / 128
    return (round_half_up(16384 * math.cos(angle)), round_half_up(-16384 * math.sin(angle)))


def twiddle256(k):
    """Return W256(k) as (re, im), Q1.14, for k = 0..127."""
    angle = 2 * math.pi * k / 256
    return (round_half_up(16384 * math.cos(angle)), round_half_up(-16384 * math.sin(angle)))


def interpolation_weight(f):
    """Return F = round(16384 f / 10) for f = -1..12."""
    return (32768 * f + 10) // 20


def sign_mask(values):
    """Return an integer whose bit k is set where values[k] is negative."""
    mask = 0
    for k, value in enumerate(values):
        if value < 0:
            mask |= 1 << k
    return mask
