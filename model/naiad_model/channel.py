# Transmitter and optical channel

import math

import numpy as np

from .carrier import MODULATIONS
from .tables import (FIRST_BIN, LAST_BIN, PILOT_COUNT, pilot_bin, is_pilot,
                     preamble_values, pilot_values, preamble_scale)

SYMBOL_SAMPLES = 272
PREFIX_SAMPLES = 16
BODY_SAMPLES = 256


def axis_level(bits):
    """Return the odd PAM level (+-1 .. +-7) of Gray bits, first bit the sign (1 = negative)."""
    if not bits:
        return 0
    sign = -1 if bits[0] else 1
    if len(bits) == 1:
        return sign
    if len(bits) == 2:
        return sign * (1 if bits[1] else 3)
    magnitude = {(0, 0): 5, (0, 1): 7, (1, 0): 3, (1, 1): 1}[(bits[1], bits[2])]
    return sign * magnitude


def map_bits(code, bits):
    """Return the unit-energy complex point of a bin's coded bits (real axis first)."""
    bits_re, bits_im, scale, _gain, _levels = MODULATIONS[code]
    norm = scale / 4096.0
    level_re = axis_level(bits[:bits_re])
    level_im = axis_level(bits[bits_re:bits_re + bits_im])
    return complex(level_re, level_im) / norm


class Symbol:
    """One transmitted symbol: its bin values (0..127) and, for data, its coded bits per bin."""

    def __init__(self, kind, bins, bits=None, table=None):
        """kind is 'preamble', 'data' or 'corrupt'; bins a complex array of 128 values."""
        self.kind = kind
        self.bins = bins
        self.bits = bits or {}
        self.table = table


def preamble_symbol():
    """Return the preamble symbol."""
    bins = np.zeros(128, dtype=complex)
    values = preamble_values()
    for k in range(FIRST_BIN, LAST_BIN + 1):
        bins[k] = values[k]
    return Symbol("preamble", bins)


def data_symbol(table, rng):
    """Return a data symbol with random coded bits under the bit table (codes indexed by bin)."""
    bins = np.zeros(128, dtype=complex)
    bits = {}
    signs = pilot_values()
    for j in range(PILOT_COUNT):
        bins[pilot_bin(j)] = signs[j]
    for k in range(FIRST_BIN, LAST_BIN + 1):
        code = table[k] & 7
        if is_pilot(k) or code not in MODULATIONS:
            continue
        count = MODULATIONS[code][0] + MODULATIONS[code][1]
        word = [int(b) for b in rng.integers(0, 2, count)]
        bits[k] = word
        bins[k] = map_bits(code, word)
    return Symbol("data", bins, bits, list(table))


def corrupt_symbol(rng):
    """Return a random QPSK-like symbol that replaces a corrupted preamble."""
    bins = np.zeros(128, dtype=complex)
    for k in range(FIRST_BIN, LAST_BIN + 1):
        bins[k] = complex(rng.choice([-1, 1]), rng.choice([-1, 1])) / math.sqrt(2)
    return Symbol("corrupt", bins)


def frame_symbols(table, count, rng, corrupt_second=False):
    """Return the symbols of one frame: two preambles and count data symbols."""
    symbols = [preamble_symbol()]
    symbols.append(corrupt_symbol(rng) if corrupt_second else preamble_symbol())
    for _ in range(count):
        symbols.append(data_symbol(table, rng))
    return symbols


class Waveform:
    """The transmitter's output as symbols at start times (in transmit samples)."""

    def __init__(self):
        """Start empty."""
        self.starts = []
        self.symbols = []
        self.gains = []
        self.end = 0.0

    def add_gap(self, samples):
        """Leave samples of silence."""
        self.end += samples

    def add_symbols(self, symbols, gain=1.0):
        """Append symbols back to back with a path gain after the LED (a fade)."""
        for symbol in symbols:
            self.starts.append(self.end)
            self.symbols.append(symbol)
            self.gains.append(gain)
            self.end += SYMBOL_SAMPLES

    def evaluate(self, times):
        """Return (signal, path gain) at the given times in transmit samples; full scale is 1.0."""
        times = np.asarray(times, dtype=float)
        values = np.zeros(len(times))
        gains = np.ones(len(times))
        scale = 2.0 * preamble_scale() / 2048.0
        bins = np.arange(128)
        for start, symbol, gain in zip(self.starts, self.symbols, self.gains):
            low = np.searchsorted(times, start, side="left")
            high = np.searchsorted(times, start + SYMBOL_SAMPLES, side="left")
            if high <= low:
                continue
            local = times[low:high] - start - PREFIX_SAMPLES
            phase = np.exp(2j * np.pi * np.outer(local, bins) / BODY_SAMPLES)
            values[low:high] = scale * np.real(phase @ symbol.bins)
            gains[low:high] = gain
        return values, gains


class Channel:
    """LED compression, AC coupling, a short linear channel, gain, noise and the converter."""

    def __init__(self, knee=0.6, bias=0.3, taps=(1.0,), gain=1.0, noise=0.0, drift_ppm=0.0,
                 offset=0.0, seed=1):
        """knee: tanh knee of the LED (None for linear); bias: drive offset (asymmetry);
        taps: channel impulse response; noise: rms in full-scale units; drift_ppm: receive clock
        faster than the transmit clock by this much; offset: time of receive sample 0."""
        self.knee = knee
        self.bias = bias
        self.taps = np.asarray(taps, dtype=float)
        self.gain = gain
        self.noise = noise
        self.drift_ppm = drift_ppm
        self.offset = offset
        self.rng = np.random.default_rng(seed)

    def led(self, drive):
        """Return the LED's optical output around its bias for a drive signal."""
        if self.knee is None:
            return drive
        knee = self.knee
        return knee * (np.tanh((self.bias + drive) / knee) - math.tanh(self.bias / knee)) / (
            1.0 - math.tanh(self.bias / knee) ** 2)

    def receive(self, waveform, count):
        """Return count converter samples (12-bit integers) of a waveform."""
        times = self.offset + np.arange(count) / (1.0 + self.drift_ppm * 1e-6)
        drive, path = waveform.evaluate(times)
        optical = self.led(drive)
        active = drive != 0.0
        if active.any():
            optical = optical - optical[active].mean() * active
        signal = np.convolve(optical * path, self.taps)[:count] * self.gain
        if self.noise:
            signal = signal + self.rng.normal(0.0, self.noise, count)
        samples = np.floor(signal * 2048.0 + 0.5)
        return [int(v) for v in np.clip(samples, -2048, 2047)]


def beats(samples):
    """Pack samples four per 48-bit beat, sample 0 in bits 11:0."""
    words = []
    for index in range(0, len(samples) - len(samples) % 4, 4):
        word = 0
        for i in range(4):
            word |= (samples[index + i] & 0xFFF) << (12 * i)
        words.append(word)
    return words
