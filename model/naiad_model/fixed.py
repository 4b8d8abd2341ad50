# Fixed-point primitives


def rnd(x, s):
    """Round x half up by s bits (arithmetic shift); s <= 0 shifts left."""
    if s > 0:
        return (x + (1 << (s - 1))) >> s
    return x << -s


def sat(x, n):
    """Saturate x to an n-bit signed integer."""
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    return high if x > high else low if x < low else x


def sat16(x):
    """Saturate x to 16 bits."""
    return sat(x, 16)


def sat32(x):
    """Saturate x to 32 bits."""
    return sat(x, 32)


def recip(n):
    """Return (r, e) with r = floor(2^31 / m), m the 16-bit mantissa of n > 0 and e = floor(log2 n)."""
    if n <= 0:
        raise ValueError("recip of a non-positive value")
    e = n.bit_length() - 1
    if e >= 15:
        m = n >> (e - 15)
    else:
        m = n << (15 - e)
    return (1 << 31) // m, e


def signed(value, width):
    """Interpret the low width bits of value as two's complement."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def cadd(a, b):
    """Complex sum at full width."""
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    """Complex difference at full width."""
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    """Complex product at full width."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    """Complex conjugate."""
    return (a[0], -a[1])


def crnd(a, s):
    """rnd applied to both parts."""
    return (rnd(a[0], s), rnd(a[1], s))


def csat(a, n):
    """sat applied to both parts."""
    return (sat(a[0], n), sat(a[1], n))


def cscale(a, factor):
    """Complex value times a real integer, at full width."""
    return (a[0] * factor, a[1] * factor)


def pack_complex(a, width=16):
    """Pack (re, im) as {im, re} of width bits each."""
    mask = (1 << width) - 1
    return ((a[1] & mask) << width) | (a[0] & mask)


def unpack_complex(word, width=16):
    """Unpack {im, re} of width bits each into (re, im)."""
    return (signed(word, width), signed(word >> width, width))
