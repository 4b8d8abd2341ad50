# Volterra filter

from .fixed import rnd, sat16

# Kernel list: ('linear', a), ('product', a, b) or ('cube', a), with a, b the delays
KERNEL_LIST = [
    ("linear", 0),
    ("linear", 1),
    ("linear", 2),
    ("linear", 3),
    ("linear", 4),
    ("linear", 5),
    ("product", 0, 0),
    ("product", 1, 1),
    ("product", 0, 1),
    ("cube", 0),
    ("cube", 1),
    ("product", 2, 2),
    ("linear", 6),
    ("linear", 7),
    ("product", 1, 2),
    ("cube", 2),
    ("product", 3, 3),
    ("product", 2, 3),
    ("cube", 3),
    ("product", 0, 2),
]

MIN_KERNELS = 12
MAX_KERNELS = 20


def check_kernels(kernels):
    """Raise ValueError unless 12 <= kernels <= 20."""
    if not MIN_KERNELS <= kernels <= MAX_KERNELS:
        raise ValueError("KERNELS must be 12 to 20, not %d" % kernels)


def linear_term(xa):
    """Return the Q1.15 linear term of a 12-bit sample."""
    return xa * 16


def product_term(xa, xb):
    """Return sat16(rnd(xa * xb, 7)), a square or cross term."""
    return sat16(rnd(xa * xb, 7))


def cube_term(xa):
    """Return sat16(rnd(sat16(rnd(xa * xa, 7)) * xa, 11))."""
    return sat16(rnd(product_term(xa, xa) * xa, 11))


def kernel_terms(history, kernels):
    """Return phi[0..kernels-1] from history = [x[n], x[n-1], ..., x[n-7]] (12-bit samples)."""
    check_kernels(kernels)
    phi = []
    for kernel in KERNEL_LIST[:kernels]:
        if kernel[0] == "linear":
            phi.append(linear_term(history[kernel[1]]))
        elif kernel[0] == "product":
            phi.append(product_term(history[kernel[1]], history[kernel[2]]))
        else:
            phi.append(cube_term(history[kernel[1]]))
    return phi


def filter_output(phi, weights):
    """Return y = sat16(phi[0] + rnd(sum(wf[i] * phi[i], i = 1..K-1), 12)); weights = wf[1..K-1]."""
    total = 0
    for index, weight in enumerate(weights):
        total += weight * phi[index + 1]
    return sat16(phi[0] + rnd(total, 12))


def kernel_name(index):
    """Return a readable name of kernel index, such as 'x0*x1'."""
    kernel = KERNEL_LIST[index]
    if kernel[0] == "linear":
        return "x%d" % kernel[1]
    if kernel[0] == "product":
        return "x%d*x%d" % (kernel[1], kernel[2])
    return "x%d^3" % kernel[1]


class VolterraFilter:
    """Sample-by-sample filter with active and pending weight sets."""

    def __init__(self, kernels):
        """Start with zero weights and an empty delay line."""
        check_kernels(kernels)
        self.kernels = kernels
        self.history = [0] * 8
        self.weights = [0] * (kernels - 1)
        self.pending = []
        self.zero_at_next_window = False

    def offer(self, weights, apply_count):
        """Queue a weight set (K-1 Q3.12 values) for the window whose count is apply_count.

        The filter itself holds one pending set, and each set reaches it only after the set
        before has been applied, so the model keeps the sets in order.
        """
        self.pending.append((list(weights), apply_count & 0xFF))

    def restart(self):
        """Drop the pending sets; the active weights become zero at the next window start."""
        self.pending = []
        self.zero_at_next_window = True

    def step(self, sample, window_start=False, window_count=0):
        """Shift in one 12-bit sample and return y[n] (Q1.15)."""
        if window_start:
            if self.zero_at_next_window:
                self.weights = [0] * (self.kernels - 1)
                self.zero_at_next_window = False
            if self.pending and self.pending[0][1] == (window_count & 0xFF):
                self.weights = self.pending.pop(0)[0]
        self.history = [sample] + self.history[:7]
        phi = kernel_terms(self.history, self.kernels)
        return filter_output(phi, self.weights)
