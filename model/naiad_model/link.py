# Transmitted frames and their receive samples

import math

import numpy as np

from .carrier import MODULATIONS
from .channel import Channel, Waveform, frame_symbols, SYMBOL_SAMPLES, PREFIX_SAMPLES
from .tables import data_bins


class Link:
    """Frames sent through one channel, with the receive sample position of every symbol."""

    def __init__(self, seed, **channel):
        """channel holds the Channel arguments (knee, bias, taps, gain, noise, drift_ppm, offset)."""
        self.rng = np.random.default_rng(seed)
        self.channel = Channel(seed=seed + 1000, **channel)
        self.waveform = Waveform()
        self.frames = []
        self.samples = None

    def idle(self, samples):
        """Leave samples of silence (noise only)."""
        self.waveform.add_gap(samples)

    def frame(self, table, count, gain=1.0, corrupt=False):
        """Send one frame; return its record (start in transmit samples, symbols, table)."""
        symbols = frame_symbols(table, count, self.rng, corrupt_second=corrupt)
        record = {"start": self.waveform.end, "symbols": symbols, "table": list(table),
                  "count": count, "corrupt": corrupt, "gain": gain}
        self.waveform.add_symbols(symbols, gain)
        self.frames.append(record)
        return record

    def position(self, transmit_time):
        """Return the receive sample index that sees a transmit time."""
        drift = 1.0 + self.channel.drift_ppm * 1e-6
        return int(math.floor((transmit_time - self.channel.offset) * drift))

    def frame_position(self, record, symbol=0, within=0):
        """Return the receive sample index of a frame's symbol (0, 1 preambles, 2 + d data)."""
        return self.position(record["start"] + SYMBOL_SAMPLES * symbol + within)

    def render(self):
        """Compute the receive samples of everything sent, a multiple of four."""
        count = self.position(self.waveform.end) // 4 * 4
        self.samples = self.channel.receive(self.waveform, count)
        return self.samples

    def symbol_at(self, receive_index):
        """Return (frame, symbol index) whose body the window starting at receive_index covers."""
        drift = 1.0 + self.channel.drift_ppm * 1e-6
        time = receive_index / drift + self.channel.offset + 4 - PREFIX_SAMPLES
        for record in self.frames:
            offset = time - record["start"]
            index = int(round(offset / SYMBOL_SAMPLES))
            if 0 <= index < len(record["symbols"]) and abs(offset - index * SYMBOL_SAMPLES) < 12:
                return record, index
        return None, None


def soft_value(word, slot):
    """Return the signed 5-bit soft value of a slot."""
    value = (word >> (5 * slot)) & 0x1F
    return value - 32 if value & 0x10 else value


def score(link, records, bases):
    """Compare decoded soft bits with the sent bits; return a dict of counts and error energies.

    records is the model's symbol list (with 'RESET' marks) and bases the receive sample index at
    which each reset segment began.
    """
    segment = 0
    errors = 0
    bits = 0
    unmatched = 0
    energies = []
    for record in records:
        if record == "RESET":
            segment += 1
            continue
        if record["kind"] != "data":
            continue
        frame, index = link.symbol_at(bases[segment] + record["start"])
        if frame is None or index < 2:
            unmatched += 1
            continue
        sent = frame["symbols"][index]
        words = iter(word for word, _last in record["beats"])
        for k in data_bins():
            code = record["table"][k]
            if code not in MODULATIONS:
                continue
            word = next(words)
            sent_bits = sent.bits.get(k)
            count = MODULATIONS[code][0] + MODULATIONS[code][1]
            for slot in range(count):
                bit = 1 if soft_value(word, slot) < 0 else 0
                expected = sent_bits[slot] if sent_bits is not None and slot < len(sent_bits) else None
                bits += 1
                if expected is None or bit != expected:
                    errors += 1
        energies.append(sum(record["energies"]) / len(record["energies"]) / 65536.0)
    mean = sum(energies) / len(energies) if energies else 0.0
    return {"bits": bits, "errors": errors, "unmatched": unmatched, "symbols": len(energies),
            "energy_db": 10 * math.log10(mean) if mean > 0 else float("-inf"),
            "energies": energies}
