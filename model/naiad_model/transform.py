# Transform engine

from .fixed import rnd, sat16, cadd, csub, cmul, conj
from .tables import twiddle128, twiddle256


def bitrev7(k):
    """Reverse the 7 bits of k."""
    result = 0
    for bit in range(7):
        if k >> bit & 1:
            result |= 1 << (6 - bit)
    return result


def pack(y):
    """Pack 256 real samples into 128 complex points z[m] = (y[2m], y[2m+1])."""
    return [(y[2 * m], y[2 * m + 1]) for m in range(128)]


def forward_pass(z, s):
    """Return forward DIF pass s (0..6) of the 128 points z: sums halved, differences times W128."""
    z = list(z)
    h = 64 >> s
    for base in range(0, 128, 2 * h):
        for j in range(h):
            i = base + j
            i2 = i + h
            u = cadd(z[i], z[i2])
            v = csub(z[i], z[i2])
            w = cmul(v, twiddle128(j << s))
            z[i] = (sat16(rnd(u[0], 1)), sat16(rnd(u[1], 1)))
            z[i2] = (sat16(rnd(w[0], 15)), sat16(rnd(w[1], 15)))
    return z


def inverse_pass(z, s):
    """Return inverse DIF pass s (0..6) of the 128 points z: unscaled, differences times conj(W128)."""
    z = list(z)
    h = 64 >> s
    for base in range(0, 128, 2 * h):
        for j in range(h):
            i = base + j
            i2 = i + h
            u = cadd(z[i], z[i2])
            v = csub(z[i], z[i2])
            w = cmul(v, conj(twiddle128(j << s)))
            z[i] = (sat16(u[0]), sat16(u[1]))
            z[i2] = (sat16(rnd(w[0], 14)), sat16(rnd(w[1], 14)))
    return z


def fft128(z):
    """Return Z[k] = z[bitrev7(k)] after the seven forward passes (128-point DFT / 128)."""
    for s in range(7):
        z = forward_pass(z, s)
    return [z[bitrev7(k)] for k in range(128)]


def split_pass(big_z):
    """Return X[0..127] from Z[0..127] by the forward split pass (X[0] is 0, not computed)."""
    x = [(0, 0)] * 128
    for k in range(1, 128):
        a = big_z[k]
        b = conj(big_z[128 - k])
        total = cadd(a, b)
        difference = csub(a, b)
        t = cmul(difference, twiddle256(k))
        x[k] = (sat16(rnd(total[0] * 16384 + t[1], 15)), sat16(rnd(total[1] * 16384 - t[0], 15)))
    return x


def fft256(y):
    """Return X[0..127] of 256 real Q1.15 samples; only bins 4..127 are used downstream."""
    return split_pass(fft128(pack(y)))


def inverse_split_pass(r):
    """Return Z[0..127] from R[0..127] by the inverse split pass, halved so that d has the scale of y."""
    result = []
    for k in range(128):
        a = r[k]
        b = conj(r[128 - k]) if k > 0 else (0, 0)
        total = cadd(a, b)
        difference = csub(a, b)
        t = cmul(difference, conj(twiddle256(k)))
        result.append((sat16(rnd(total[0] * 16384 - t[1], 15)), sat16(rnd(total[1] * 16384 + t[0], 15))))
    return result


def ifft256(r):
    """Return the 256 time-domain reference samples d of spectrum R[0..127] (bins 4..127 used)."""
    spectrum = [(0, 0)] * 4 + [tuple(r[k]) for k in range(4, 128)]
    z = inverse_split_pass(spectrum)
    for s in range(7):
        z = inverse_pass(z, s)
    d = [0] * 256
    for m in range(128):
        point = z[bitrev7(m)]
        d[2 * m] = point[0]
        d[2 * m + 1] = point[1]
    return d
