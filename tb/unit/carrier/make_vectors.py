#!/usr/bin/env python3
# Carrier stage unit vectors

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from naiad_model import carrier  # noqa: E402
from naiad_model.fixed import sat16  # noqa: E402
from naiad_model.tables import (FIRST_BIN, LAST_BIN, PILOT_COUNT, pilot_bin, is_pilot,  # noqa: E402
                                preamble_values, pilot_values)

# Command words, opcode in bits 63:60
SYMBOL = 1
VALUE = 2
TABLE_WRITE = 3
COMMIT = 4
TABLE_READ = 5
SOFT_MODE = 6
SNR_MODE = 7
REPORT_SYMBOLS = 8
WAIT = 9
END = 15

# Ready patterns
ALWAYS = 0
RANDOM = 1
STALL = 2

CODES = [0, 1, 2, 3, 4, 5, 6, 7]
POINTS = {
    1: [-1.0, 1.0],
    2: [-1 / math.sqrt(2), 1 / math.sqrt(2)],
    4: [v / math.sqrt(10) for v in (-3, -1, 1, 3)],
    6: [v / math.sqrt(42) for v in (-7, -5, -3, -1, 1, 3, 5, 7)],
}


def clamp16(value):
    """Round and clamp to a 16-bit integer."""
    return max(-32768, min(32767, int(round(value))))


class Vectors:
    """Command stream and expected outputs, computed with the reference model."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.commands = []
        self.soft = []
        self.references = []
        self.energies = []
        self.active = [0] * 128
        self.pending = [0] * 128
        self.commit_pending = False
        self.h0 = None
        self.hinv0 = None
        self.symbols = 0
        self.channel = self.new_channel()

    def new_channel(self):
        """Draw a channel: amplitude ripple and a phase slope over the bins."""
        amplitude = self.random.uniform(1500, 6000)
        slope = self.random.uniform(-0.2, 0.2)
        phase = self.random.uniform(-math.pi, math.pi)
        channel = [0j] * 128
        for k in range(FIRST_BIN, LAST_BIN + 1):
            ripple = 1 + 0.3 * math.sin(k / 9.0 + phase)
            channel[k] = amplitude * ripple * cmath.exp(1j * (phase + slope * k))
        return channel

    def noise(self, sigma):
        """Return complex Gaussian noise."""
        return complex(self.random.gauss(0, sigma), self.random.gauss(0, sigma))

    def command(self, opcode, value=0):
        """Add a command word."""
        self.commands.append((opcode << 60) | value)

    # Bit table

    def table_write(self, k, code):
        """Write a pending entry; writes to bins without data are ignored."""
        self.command(TABLE_WRITE, (k << 8) | code)
        if k >= FIRST_BIN and not is_pilot(k):
            self.pending[k] = code

    def table_read(self, k):
        """Read a pending entry back."""
        self.command(TABLE_READ, (k << 8) | self.pending[k])

    def commit(self):
        """Request a commit at the next preamble."""
        self.command(COMMIT)
        self.commit_pending = True

    def random_table(self, weights=None):
        """Write a random pending table over every bin, pilots and unused bins included."""
        for k in range(128):
            code = self.random.choice(CODES) if weights is None else self.random.choices(CODES, weights)[0]
            self.table_write(k, code)

    # Symbols

    def send(self, is_data, index, values):
        """Add a symbol and its values in transfer order."""
        self.command(SYMBOL, (int(is_data) << 8) | index)
        for k, pilot, x in values:
            word = ((x[1] & 0xFFFF) << 16) | (x[0] & 0xFFFF)
            self.command(VALUE, (k << 40) | (int(pilot) << 39) | word)

    def preamble(self, sigma=20.0, specials=True):
        """Send a second preamble symbol and apply a pending commit."""
        p = preamble_values()
        spectrum = [(0, 0)] * 128
        for k in range(FIRST_BIN, LAST_BIN + 1):
            value = p[k] * self.channel[k] + self.noise(sigma)
            spectrum[k] = (clamp16(value.real), clamp16(value.imag))
        if specials:
            spectrum[self.random.randrange(FIRST_BIN, LAST_BIN + 1)] = (0, 0)
            spectrum[self.random.randrange(FIRST_BIN, LAST_BIN + 1)] = (20000, -31000)
            spectrum[self.random.randrange(FIRST_BIN, LAST_BIN + 1)] = (3, -2)
        self.h0, self.hinv0 = carrier.estimate_symbol(spectrum)
        if self.commit_pending:
            self.active = list(self.pending)
            self.commit_pending = False
        self.send(False, 0, [(k, False, spectrum[k]) for k in range(FIRST_BIN, LAST_BIN + 1)])

    def data(self, index, sigma=30.0, drift=0.0, specials=False):
        """Send a data symbol with random points per the active table."""
        s = pilot_values()
        spectrum = [(0, 0)] * 128
        gain = (1 + 0.02 * drift) * cmath.exp(1j * 0.05 * drift)
        for k in range(FIRST_BIN, LAST_BIN + 1):
            tilt = cmath.exp(1j * 0.002 * drift * k)
            if is_pilot(k):
                point = complex(s[(k - 5) // 10], 0)
            else:
                code = self.active[k]
                if code in POINTS:
                    levels = POINTS[code]
                    imag = 0.0 if code == 1 else self.random.choice(levels)
                    point = complex(self.random.choice(levels), imag)
                else:
                    point = 0j
            value = self.channel[k] * gain * tilt * point + self.noise(sigma)
            spectrum[k] = (clamp16(value.real), clamp16(value.imag))
        if specials:
            spectrum[pilot_bin(self.random.randrange(PILOT_COUNT))] = (0, 0)
            spectrum[self.random.randrange(FIRST_BIN, LAST_BIN + 1)] = (32767, -32768)
        beats, energies, references, _ = carrier.data_symbol(spectrum, self.h0, self.hinv0, self.active)
        symbol = self.symbols
        self.symbols += 1
        for word, last in beats:
            self.soft.append((symbol << 31) | (int(last) << 30) | word)
        bins = [k for k in range(FIRST_BIN, LAST_BIN + 1) if not is_pilot(k)]
        for k, energy in zip(bins, energies):
            self.energies.append((symbol << 40) | (k << 32) | energy)
        if index % 2 == 0:
            for k in range(FIRST_BIN, LAST_BIN + 1):
                r = references[k]
                word = ((r[1] & 0xFFFF) << 16) | (r[0] & 0xFFFF)
                self.references.append((symbol << 40) | (k << 32) | word)
        values = [(pilot_bin(j), True, spectrum[pilot_bin(j)]) for j in range(PILOT_COUNT)]
        values += [(k, False, spectrum[k]) for k in range(FIRST_BIN, LAST_BIN + 1)]
        self.send(True, index, values)

    def frame(self, count, sigma=30.0, specials=False):
        """Send a preamble and count data symbols with slow drift."""
        self.preamble()
        for index in range(count):
            self.data(index, sigma=sigma, drift=index, specials=specials and index % 3 == 1)


def write_hex(path, words, digits):
    """Write words as fixed-width hex, then an all-ones end marker."""
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))
        handle.write("f" * digits + "\n")


def build(seed, scenario):
    """Build one scenario's vectors."""
    vectors = Vectors(seed)
    v = vectors
    v.command(REPORT_SYMBOLS, 3)

    # Load a random table, read some back and commit
    v.random_table()
    for k in v.random.sample(range(128), 12):
        v.table_read(k)
    v.commit()

    if scenario == "basic":
        v.frame(7, specials=True)

        # Rewrite and commit in mid-frame; the switch waits for the next preamble
        v.random_table(weights=[1, 2, 2, 1, 2, 1, 3, 1])
        v.commit()
        v.data(7, drift=7)
        v.command(SOFT_MODE, (RANDOM << 8) | 60)
        v.command(SNR_MODE, (RANDOM << 8) | 50)
        v.channel = v.new_channel()
        v.frame(6, sigma=300.0, specials=True)
        v.command(REPORT_SYMBOLS, 1)
        v.frame(3)
        v.command(REPORT_SYMBOLS, 0)
        v.data(3, drift=3)
        v.command(REPORT_SYMBOLS, 2)
        v.data(4, drift=4)
        v.data(5, drift=5)
    elif scenario == "stall":
        v.random_table(weights=[0, 1, 1, 0, 1, 0, 6, 0])
        v.commit()
        v.frame(1)
        v.command(SOFT_MODE, (STALL << 8) | 200)
        v.command(SNR_MODE, (STALL << 8) | 250)
        v.data(1, drift=1)
        v.data(2, drift=2)
        v.command(SOFT_MODE, (STALL << 8) | 250)
        v.data(3, drift=3)
        v.data(4, drift=4)
        v.command(REPORT_SYMBOLS, 2)
        v.command(SNR_MODE, (STALL << 8) | 250)
        for index in range(5, 12):
            v.data(index, drift=index)
        v.command(SOFT_MODE, (RANDOM << 8) | 20)
        for index in range(12, 16):
            v.data(index, drift=index)
    else:
        raise ValueError("unknown scenario " + scenario)
    v.command(END)
    return vectors


def main():
    """Write the vector files of one scenario into a folder."""
    parser = argparse.ArgumentParser(description="Write carrier stage unit vectors.")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scenario", default="basic")
    options = parser.parse_args()
    os.makedirs(options.folder, exist_ok=True)
    vectors = build(options.seed, options.scenario)
    write_hex(os.path.join(options.folder, "commands.hex"), vectors.commands, 16)
    write_hex(os.path.join(options.folder, "soft.hex"), vectors.soft, 12)
    write_hex(os.path.join(options.folder, "reference.hex"), vectors.references, 14)
    write_hex(os.path.join(options.folder, "energy.hex"), vectors.energies, 14)
    print("vectors: %d commands, %d beats, %d references, %d energies, %d data symbols"
          % (len(vectors.commands), len(vectors.soft), len(vectors.references),
             len(vectors.energies), vectors.symbols))


if __name__ == "__main__":
    main()
