#!/usr/bin/env python3
# RLS engine unit vectors

import argparse
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from naiad_model import rls  # noqa: E402
from naiad_model.volterra import kernel_terms  # noqa: E402

LAMBDA_RESET = rls.LAMBDA_RESET
LAMBDA_INV_RESET = rls.LAMBDA_INV_RESET
PAIR_CYCLES = 1088

# Two symbols' updates sent together need about two pairs to drain
BURST_RECOVERY = 3000


class CaseWriter:
    """Drives the model and writes the bench commands of one case."""

    def __init__(self, kernels, seed):
        self.kernels = kernels
        self.random = random.Random(seed)
        self.state = rls.RlsState(kernels)
        self.lines = []
        self.window_start = 1000
        self.window_count = 3
        self.lambda_value = LAMBDA_RESET
        self.lambda_inverse = LAMBDA_INV_RESET
        self.enabled = True
        self.updates = 0
        self.reinits = 0
        self.limited = 0
        self.sets = 0

        # Updates take longer than a pair's share above 16 kernels: space the symbols out
        self.slowdown = max(1, math.ceil((kernels - 1) ** 2 / 225))

    def config(self, lambda_value, lambda_inverse, enabled):
        """Set LAMBDA, LAMBDA_INV and RLS_ENABLE while the engine is idle."""
        self.lambda_value = lambda_value
        self.lambda_inverse = lambda_inverse
        self.enabled = enabled
        self.lines.append("C %04x %04x %d" % (lambda_value, lambda_inverse, int(enabled)))

    def symbol(self, history_of, reference_of, spacing=1, gap=PAIR_CYCLES, dropped=False):
        """Send the four references of one even symbol; history_of(n) gives x[n]..x[n-7]."""
        pending = []
        for slot, position in enumerate(rls.UPDATE_POSITIONS):
            n = (self.window_start + position) & 0xFFFF
            history = history_of(n)
            d = reference_of(n, history)
            for k in range(8):
                self.lines.append("X %04x %03x" % ((n - k) & 0xFFFF, history[k] & 0xFFF))
            pending.append((slot, n, d, history))
        for slot, n, d, history in pending:
            self.lines.append("U %d %04x %04x %02x" % (slot, n, d & 0xFFFF, self.window_count))
            if spacing > 1:
                self.lines.append("G %d" % (spacing - 1))
        if self.enabled and not dropped:
            for slot, n, d, history in pending:
                phi = kernel_terms(history, self.kernels)
                record = rls.update(self.state, d, phi, self.lambda_value, self.lambda_inverse)
                if record["reinit"]:
                    self.reinits += 1
                else:
                    self.updates += 1
                    self.limited += int(record["limited"])
            weights = self.state.snapshot()
            apply_window = (self.window_count + rls.APPLY_DELAY) & 0xFF
            self.lines.append("E %02x " % apply_window + " ".join("%04x" % (w & 0xFFFF) for w in weights))
            self.sets += 1
        self.lines.append("G %d" % (gap * self.slowdown))
        self.window_start = (self.window_start + 2 * 272) & 0xFFFF
        self.window_count = (self.window_count + 2) & 0xFF

    def restart(self):
        """Pulse the restart; queued updates are dropped and the state starts again."""
        self.lines.append("R")
        self.state.reset()

    def wait(self):
        """Wait until every expected set has arrived."""
        self.lines.append("W")

    def text(self, name):
        """Return the command file."""
        header = ["# case %s, kernels %d" % (name, self.kernels),
                  "# %d updates, %d reinitializations, %d with the diagonal limit, %d weight sets"
                  % (self.updates, self.reinits, self.limited, self.sets)]
        footer = ["N %d" % self.updates, "I %d" % self.reinits, "END"]
        return "\n".join(header + self.lines + footer) + "\n"


def sample12(value):
    """Round and clip to a 12-bit sample."""
    return max(-2048, min(2047, int(round(value))))


def random_case(writer, symbols):
    """Random regression data and references, in real time and in bursts."""
    rng = writer.random

    def history_of(n):
        return [rng.randint(-2048, 2047) for _ in range(8)]

    def reference_of(n, history):
        return rng.randint(-32768, 32767)

    for index in range(symbols):
        writer.symbol(history_of, reference_of, spacing=1 if index % 2 else 3,
                      gap=20 if index % 4 == 1 else (BURST_RECOVERY if index % 4 == 2 else PAIR_CYCLES))


def channel_case(writer, symbols):
    """A compressing LED channel: d is the clean signal, x its compressed and noisy copy."""
    rng = writer.random
    clean = {}

    def clean_sample(n):
        if n not in clean:
            clean[n] = rng.gauss(0.0, 550.0)
        return clean[n]

    def received(n):
        s = clean_sample(n) + 0.25 * clean_sample((n - 1) & 0xFFFF)
        compressed = 1900.0 * math.tanh(s / 1500.0) + rng.gauss(0.0, 4.0)
        return sample12(compressed)

    def history_of(n):
        return [received((n - k) & 0xFFFF) for k in range(8)]

    def reference_of(n, history):
        return max(-32768, min(32767, int(round(16.0 * clean_sample(n)))))

    for index in range(symbols):
        writer.symbol(history_of, reference_of, gap=(30, BURST_RECOVERY, PAIR_CYCLES)[index % 3])


def stress_case(writer, symbols):
    """A forgetting factor that lets P grow: the diagonal limit and loss of definiteness."""
    rng = writer.random

    def history_of(n):
        return [rng.randint(-2048, 2047) for _ in range(8)]

    def reference_of(n, history):
        return rng.randint(-32768, 32767)

    writer.config(0x0100, 0xFFFF, True)
    for index in range(symbols):
        writer.symbol(history_of, reference_of, gap=BURST_RECOVERY if index % 2 else 40)
    writer.wait()
    writer.config(LAMBDA_RESET, LAMBDA_INV_RESET, True)


def control_case(writer, symbols):
    """Restart when idle, while updates wait and during an update; RLS_ENABLE off; a new lambda."""
    rng = writer.random

    def history_of(n):
        return [rng.randint(-1500, 1500) for _ in range(8)]

    def reference_of(n, history):
        return rng.randint(-20000, 20000)

    for index in range(symbols):
        writer.symbol(history_of, reference_of, gap=PAIR_CYCLES)
    writer.wait()
    writer.restart()
    writer.lines.append("G 200")
    writer.symbol(history_of, reference_of, gap=20, dropped=True)
    writer.restart()
    writer.lines.append("G 200")
    writer.symbol(history_of, reference_of, gap=90, dropped=True)
    writer.restart()
    writer.lines.append("G 200")
    writer.symbol(history_of, reference_of, gap=PAIR_CYCLES)
    writer.wait()
    writer.config(LAMBDA_RESET, LAMBDA_INV_RESET, False)
    writer.symbol(history_of, reference_of, gap=PAIR_CYCLES)
    writer.config(0xF000, 0x1111, True)
    for index in range(symbols):
        writer.symbol(history_of, reference_of, gap=BURST_RECOVERY if index % 2 else 25)
    writer.wait()
    writer.config(LAMBDA_RESET, LAMBDA_INV_RESET, True)


CASES = {
    "random": (random_case, 12),
    "channel": (channel_case, 12),
    "stress": (stress_case, 10),
    "control": (control_case, 4),
}


def main():
    parser = argparse.ArgumentParser(description="Write RLS engine unit vectors")
    parser.add_argument("--kernels", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name, (function, symbols) in CASES.items():
        writer = CaseWriter(arguments.kernels, arguments.seed * 1000 + len(name))
        function(writer, symbols)
        path = os.path.join(arguments.out, "%s_k%d.txt" % (name, arguments.kernels))
        with open(path, "w") as handle:
            handle.write(writer.text(name))
        print("wrote %s: %d updates, %d reinitializations, %d limited, %d sets"
              % (path, writer.updates, writer.reinits, writer.limited, writer.sets))


if __name__ == "__main__":
    main()
