#!/usr/bin/env python3
# Transform unit vectors

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from naiad_model import transform  # noqa: E402

# Frames: data symbols, aborted second preamble, idle samples before the frame
FRAMES = [
    (6, False, 300),
    (0, True, 40),
    (5, False, 500),
    (4, False, 20),
    (3, False, 16),
    # The bench holds the carrier on the odd last symbol here, so that the next two windows queue
    (2, False, 300),
    (1, False, 16),
]


def window_samples(rng, index):
    """Return 256 filter outputs of one window, cycling through several signal kinds."""
    kind = index % 6
    if kind == 0:
        return [rng.randint(-32768, 32767) for _ in range(256)]
    if kind == 1:
        return [rng.choice([-32768, 32767]) for _ in range(256)]
    if kind == 2:
        amplitude = rng.choice([50, 700, 4000])
        return [rng.randint(-amplitude, amplitude) for _ in range(256)]
    if kind == 3:
        bins = [(rng.randint(4, 127), rng.uniform(0, 2 * math.pi)) for _ in range(8)]
        values = []
        for n in range(256):
            total = sum(math.cos(2 * math.pi * k * n / 256 + phase) for k, phase in bins)
            values.append(max(-32768, min(32767, int(round(3000 * total)))))
        return values
    if kind == 4:
        return [32767 if n % 2 == 0 else -32768 for n in range(256)]
    return [rng.randint(-9000, 9000) for _ in range(256)]


def reference_spectrum(rng, index):
    """Return R[0..127] with bins 4..127 random, some windows at full scale."""
    spectrum = [(0, 0)] * 128
    extreme = index % 4 == 1
    amplitude = rng.choice([300, 6000, 30000])
    for k in range(4, 128):
        if extreme:
            spectrum[k] = (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
        else:
            spectrum[k] = (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
    return spectrum


def packed(value):
    """Return {imag, real} as 8 hex digits."""
    return "%04x%04x" % (value[1] & 0xFFFF, value[0] & 0xFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    window_count = sum(1 + symbols for symbols, aborted, gap in FRAMES)
    print("make_vectors: %d frames, %d windows, seed %d" % (len(FRAMES), window_count, args.seed))

    samples = []
    bins = []
    references = []
    times = []
    for index in range(window_count):
        y = window_samples(rng, index)
        x = transform.fft256(y)
        r = reference_spectrum(rng, index)
        d = transform.ifft256(r)
        samples.extend("%04x" % (value & 0xFFFF) for value in y)
        bins.extend(packed(x[k]) for k in range(4, 128))
        references.extend(packed(r[k]) for k in range(4, 128))
        times.extend("%04x" % (value & 0xFFFF) for value in d)

    for name, lines in (("samples.hex", samples), ("bins.hex", bins), ("references.hex", references), ("times.hex", times)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "schedule.txt"), "w") as handle:
        handle.write("%d %d\n" % (len(FRAMES), window_count))
        for symbols, aborted, gap in FRAMES:
            handle.write("%d %d %d\n" % (symbols, int(aborted), gap))
    print("make_vectors: wrote %s" % args.out)


if __name__ == "__main__":
    main()
