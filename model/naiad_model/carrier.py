# Carrier stage

from .fixed import rnd, sat, sat16, recip, cmul, conj, csat, crnd
from .tables import (FIRST_BIN, LAST_BIN, PILOT_COUNT, pilot_bin, is_pilot,
                     preamble_values, pilot_values, interpolation_weight)

# Bit table code: (bits per real axis, bits per imaginary axis, A, G, levels)
MODULATIONS = {
    1: (1, 0, 4096, 65536, [16384]),
    2: (1, 1, 5793, 32768, [11585]),
    4: (2, 2, 12953, 6554, [5181, 15543]),
    6: (3, 3, 26545, 1560, [2528, 7584, 12641, 17697]),
}

SUM_LIMIT = (1 << 24) - 1


def modulation(code):
    """Return the MODULATIONS entry of a bit table code, or None when the bin is off."""
    return MODULATIONS.get(code & 7)


def bits_per_carrier(code):
    """Return the coded bits that a bin of this code carries."""
    entry = modulation(code)
    return 0 if entry is None else entry[0] + entry[1]


def estimate(x, p):
    """Return (H0, Hinv0) of one bin from its preamble value X and p = +1 or -1."""
    h0 = (sat(x[0] * p, 14), sat(x[1] * p, 14))
    n = h0[0] * h0[0] + h0[1] * h0[1]
    if n == 0:
        return h0, (0, 0)
    r, e = recip(n)
    product = cmul(conj(h0), (r, 0))
    return h0, (sat(rnd(product[0], e - 3), 14), sat(rnd(product[1], e - 3), 14))


def estimate_symbol(spectrum):
    """Return lists H0[0..127], Hinv0[0..127] from the second preamble's X (bins 4..127 used)."""
    values = preamble_values()
    h0 = [(0, 0)] * 128
    hinv0 = [(0, 0)] * 128
    for k in range(FIRST_BIN, LAST_BIN + 1):
        h0[k], hinv0[k] = estimate(spectrum[k], values[k])
    return h0, hinv0


def pilot_ratio(x, hinv0, s):
    """Return r = sat16(rnd(s * X * Hinv0, 5)), Q2.14."""
    product = cmul(x, hinv0)
    return (sat16(rnd(s * product[0], 5)), sat16(rnd(s * product[1], 5)))


def pilot_inverse(ratio):
    """Return q = sat16(rnd(conj(r) * r', e - 12)) with (r', e) = recip(|r|^2), or zero."""
    n = ratio[0] * ratio[0] + ratio[1] * ratio[1]
    if n == 0:
        return (0, 0)
    r, e = recip(n)
    product = cmul(conj(ratio), (r, 0))
    return (sat16(rnd(product[0], e - 12)), sat16(rnd(product[1], e - 12)))


def pilot_tracking(spectrum, hinv0):
    """Return (r[0..12], q[0..12]) from a data symbol's X and Hinv0 (lists indexed by bin)."""
    signs = pilot_values()
    ratios = []
    inverses = []
    for j in range(PILOT_COUNT):
        k = pilot_bin(j)
        ratio = pilot_ratio(spectrum[k], hinv0[k], signs[j])
        ratios.append(ratio)
        inverses.append(pilot_inverse(ratio))
    return ratios, inverses


def interpolation_position(k):
    """Return (ja, f) of bin k: the pilot below and the offset from it (-1..12)."""
    ja = min(max((k - 5) // 10, 0), 11)
    return ja, k - (5 + 10 * ja)


def interpolate(values, k):
    """Return the pilot quantity values[] interpolated at bin k."""
    ja, f = interpolation_position(k)
    weight = interpolation_weight(f)
    low = values[ja]
    high = values[ja + 1]
    return (sat16(low[0] + rnd((high[0] - low[0]) * weight, 14)),
            sat16(low[1] + rnd((high[1] - low[1]) * weight, 14)))


def equalize(x, h0, hinv0, ratio, inverse):
    """Return (Z, H) of one bin from X, H0, Hinv0 and the interpolated r(k), q(k)."""
    hinv = csat(crnd(cmul(hinv0, inverse), 14), 16)
    z = csat(crnd(cmul(x, hinv), 6), 16)
    h = csat(crnd(cmul(h0, ratio), 14), 16)
    return z, h


def pam_value(z, scale):
    """Return u = sat16(rnd(Z * A, 14)), Q4.11, of one axis."""
    return sat16(rnd(z * scale, 14))


def axis_soft(u, bits):
    """Return the soft values L0.. (Q4.11 PAM units) of one axis with bits 0..3."""
    if bits == 0:
        return []
    magnitude = abs(u)
    if bits == 1:
        return [u]
    if bits == 2:
        return [u, magnitude - 4096]
    return [u, magnitude - 8192, 4096 - abs(magnitude - 8192)]


def soft_bit(value):
    """Return sat5(rnd(L, 9)), four steps per PAM unit."""
    return sat(rnd(value, 9), 5)


def axis_decision(u, bits):
    """Return the nearest odd PAM level, or 0 on an axis without bits."""
    if bits == 0:
        return 0
    top = (1 << bits) - 1
    return min(max(2 * (u >> 12) + 1, -top), top)


def soft_word(soft_bits):
    """Pack up to six 5-bit soft bits into a 30-bit word, slot t in bits 5t+4:5t."""
    word = 0
    for slot, value in enumerate(soft_bits):
        word |= (value & 0x1F) << (5 * slot)
    return word


def level(dec, levels):
    """Return the unit-energy level (Q1.14) of a decision."""
    if dec == 0:
        return 0
    value = levels[(abs(dec) - 1) // 2]
    return value if dec > 0 else -value


def demap(z, code):
    """Return (soft word or None, E, D) of one data bin: D the unit-energy decision or None when off."""
    entry = modulation(code)
    if entry is None:
        energy = rnd(z[0] * z[0] + z[1] * z[1], 10)
        return None, energy, None
    bits_re, bits_im, scale, gain, levels = entry
    u_re = pam_value(z[0], scale)
    u_im = pam_value(z[1], scale)
    soft = [soft_bit(v) for v in axis_soft(u_re, bits_re) + axis_soft(u_im, bits_im)]
    dec_re = axis_decision(u_re, bits_re)
    dec_im = axis_decision(u_im, bits_im)
    error_re = u_re - 2048 * dec_re
    error_im = u_im - 2048 * dec_im
    energy = rnd((error_re * error_re + error_im * error_im) * gain, 22)
    decision = (level(dec_re, levels), level(dec_im, levels))
    return soft_word(soft), energy, decision


def reference(h, decision):
    """Return R = sat16(rnd(H * D, 14)), or zero when D is None."""
    if decision is None:
        return (0, 0)
    return csat(crnd(cmul(h, decision), 14), 16)


def data_symbol(spectrum, h0, hinv0, table):
    """Process one data symbol: return (beats, energies, R[0..127], Z[0..127]).

    beats are (soft_word, last) for every active data bin, energies the 111 data bins' E in bin
    order, R the reference spectrum, and table the active bit table indexed by bin.
    """
    ratios, inverses = pilot_tracking(spectrum, hinv0)
    signs = pilot_values()
    words = []
    energies = []
    references = [(0, 0)] * 128
    equalized = [(0, 0)] * 128
    for k in range(FIRST_BIN, LAST_BIN + 1):
        z, h = equalize(spectrum[k], h0[k], hinv0[k], interpolate(ratios, k), interpolate(inverses, k))
        equalized[k] = z
        if is_pilot(k):
            references[k] = reference(h, (16384 * signs[(k - 5) // 10], 0))
            continue
        word, energy, decision = demap(z, table[k])
        energies.append(energy)
        references[k] = reference(h, decision)
        if word is not None:
            words.append(word)
    beats = [(word, index == len(words) - 1) for index, word in enumerate(words)]
    return beats, energies, references, equalized


def accumulate(total, energy):
    """Return the saturating SNR sum total + E."""
    return min(total + energy, SUM_LIMIT)
