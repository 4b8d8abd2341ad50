# RLS engine

from .fixed import rnd, sat16, sat32, recip
from .volterra import check_kernels

P_INITIAL = 1 << 28
P_DIAGONAL_LIMIT = 1 << 30
LAMBDA_RESET = 0xFFBE
LAMBDA_INV_RESET = 0x0042
UPDATE_POSITIONS = (40, 104, 168, 232)
APPLY_DELAY = 5


class RlsState:
    """Weights w (Q3.28) and the symmetric matrix P (Q7.24) of the K-1 free weights."""

    def __init__(self, kernels):
        """Start from w = 0 and P = 16 I."""
        check_kernels(kernels)
        self.kernels = kernels
        self.size = kernels - 1
        self.reset()

    def reset(self):
        """Reinitialize w = 0 and P = 16 I."""
        self.w = [0] * self.size
        self.p = [[P_INITIAL if i == j else 0 for j in range(self.size)] for i in range(self.size)]

    def copy(self):
        """Return an independent copy."""
        other = RlsState(self.kernels)
        other.w = list(self.w)
        other.p = [list(row) for row in self.p]
        return other

    def snapshot(self):
        """Return the filter weights wf[i] = sat16(rnd(w[i], 16)), Q3.12, for i = 1..K-1."""
        return [sat16(rnd(value, 16)) for value in self.w]


def a_priori_error(state, d, phi):
    """Return e = sat32(((d - phi[0]) << 13) - rnd(sum(w[i] * phi[i]), 15)), Q3.28."""
    total = 0
    for i in range(state.size):
        total += state.w[i] * phi[i + 1]
    return sat32(((d - phi[0]) << 13) - rnd(total, 15))


def gain_vector(state, phi):
    """Return g[i] = sat32(rnd(sum(P[i][j] * phi[j]), 15)), Q7.24."""
    g = []
    for i in range(state.size):
        row = state.p[i]
        total = 0
        for j in range(state.size):
            total += row[j] * phi[j + 1]
        g.append(sat32(rnd(total, 15)))
    return g


def alpha(lambda_value, phi, g):
    """Return a = LAMBDA * 2^7 + rnd(sum(phi[i] * g[i]), 16), in units of 2^-23."""
    total = 0
    for i in range(len(g)):
        total += phi[i + 1] * g[i]
    return lambda_value * 128 + rnd(total, 16)


def kalman_gain(g, a):
    """Return k[i] = sat32(rnd(g[i] * r, ea - 7)) with (r, ea) = recip(a)."""
    r, ea = recip(a)
    return [sat32(rnd(value * r, ea - 7)) for value in g]


def update(state, d, phi, lambda_value, lambda_inverse):
    """Run one update in place for reference d (Q1.15) and terms phi; return a record dict.

    lambda_value is LAMBDA (units of 2^-16) and lambda_inverse is LAMBDA_INV; the record holds
    e, g, a, k, whether the state was reinitialized instead and, for an update that ran, the largest
    old diagonal entry of P and whether it held back the scaling by 1/lambda.
    """
    e = a_priori_error(state, d, phi)
    g = gain_vector(state, phi)
    a = alpha(lambda_value, phi, g)
    record = {"e": e, "g": g, "a": a, "k": None, "reinit": False}
    if a < lambda_value * 128:
        state.reset()
        record["reinit"] = True
        return record

    k = kalman_gain(g, a)
    record["k"] = k
    for i in range(state.size):
        state.w[i] = sat32(state.w[i] + rnd(k[i] * e, 24))

    big_lambda = 65536 + lambda_inverse
    diagonal = max(state.p[i][i] for i in range(state.size))
    limited = diagonal >= P_DIAGONAL_LIMIT
    record["diagonal"] = diagonal
    record["limited"] = limited
    old = state.p
    new = [list(row) for row in old]
    for i in range(state.size):
        for j in range(i, state.size):
            t = old[i][j] - rnd(k[i] * g[j], 24)
            if limited:
                value = sat32(t)
            else:
                value = sat32(rnd(t * big_lambda, 16))
            new[i][j] = value
            new[j][i] = value
    state.p = new
    return record
