# Preamble correlator

from collections import namedtuple

from .tables import correlator_signs

SYMBOL_SAMPLES = 272
WINDOW_SAMPLES = 256
PEAK_SPAN = 16
SECOND_WINDOW_OFFSET = 205
CONFIRM_FIRST = 264
CONFIRM_LAST = 280
CONFIRM_OFFSET = 272

Tag = namedtuple("Tag", "in_window window_start is_data frame_last data_index window_count sample_index")

_SIGNS = correlator_signs()


def correlation(window):
    """Return C = sum(c[k] * window[k]) for the 64 samples x[n-63..n]."""
    total = 0
    for sign, sample in zip(_SIGNS, window):
        total += sample if sign > 0 else -sample
    return total


def energy(window):
    """Return E = sum of the squares of the 64 samples x[n-63..n]."""
    return sum(sample * sample for sample in window)


def passes(c, e, threshold):
    """Return True when C > 0 and 4 C^2 >= THRESHOLD * E."""
    return c > 0 and 4 * c * c >= threshold * e


def window_open(peak, window):
    """Return the first sample of window 0 (second preamble) or 1 + d (data symbol d) of a frame."""
    return peak + SECOND_WINDOW_OFFSET + SYMBOL_SAMPLES * window


class Correlator:
    """Frame search, confirmation and window tagging, one sample at a time."""

    def __init__(self):
        """Start as after the core reset."""
        self.index = 0
        self.window = [0] * 64
        self.energy = 0
        self.window_counter = 0
        self.mode = "search"
        self.search_from = 0
        self.peak = None
        self.frame = None

    def current_correlation(self):
        """Return C of the newest sample."""
        return correlation(self.window)

    def step(self, sample, enable, threshold, frame_symbols):
        """Take one 12-bit sample and return (Tag, events); events are 'found', 'dropped' names."""
        n = self.index
        oldest = self.window[0]
        self.window = self.window[1:] + [sample]
        self.energy += sample * sample - oldest * oldest
        events = []

        # Frame search and first peak
        if self.mode == "search" and enable and n >= self.search_from:
            c = self.current_correlation()
            if passes(c, self.energy, threshold):
                self.mode = "peak"
                self.peak = {"first": n, "best": c, "at": n, "symbols": frame_symbols}
        elif self.mode == "peak":
            c = self.current_correlation()
            if c > self.peak["best"]:
                self.peak.update(best=c, at=n, symbols=frame_symbols)
        if self.mode == "peak" and n == self.peak["first"] + PEAK_SPAN - 1:
            symbols = self.peak["symbols"] & 0xFF
            self.frame = {
                "peak": self.peak["at"],
                "symbols": symbols if symbols else 1,
                "confirmed": False,
                "dropped": False,
                "best": None,
                "best_at": None,
                "window": None,
            }
            self.mode = "frame"

        tag = Tag(False, False, False, False, 0, 0, n & 0xFFFF)
        if self.mode == "frame":
            tag = self.frame_step(n, threshold, events)

        self.index += 1
        return tag, events

    def frame_step(self, n, threshold, events):
        """Advance a frame in progress by sample n and return its tag."""
        frame = self.frame
        peak = frame["peak"]

        # Second peak
        if peak + CONFIRM_FIRST <= n <= peak + CONFIRM_LAST:
            c = self.current_correlation()
            if frame["best"] is None or c > frame["best"]:
                frame["best"] = c
                frame["best_at"] = n
                frame["best_passes"] = passes(c, self.energy, threshold)

        # Window bookkeeping
        tag = Tag(False, False, False, False, 0, 0, n & 0xFFFF)
        offset = n - window_open(peak, 0)
        if offset >= 0:
            window = offset // SYMBOL_SAMPLES
            position = offset % SYMBOL_SAMPLES
            if window <= frame["symbols"] and position < WINDOW_SAMPLES:
                if position == 0:
                    frame["window"] = self.window_counter
                    self.window_counter = (self.window_counter + 1) & 0xFF
                is_data = window > 0
                tag = Tag(True, position == 0, is_data, is_data and window == frame["symbols"],
                          window - 1 if is_data else 0, frame["window"], n & 0xFFFF)

        # Confirmation or drop at the end of the second peak search
        if n == peak + CONFIRM_LAST:
            if abs(frame["best_at"] - (peak + CONFIRM_OFFSET)) <= 1 and frame["best_passes"]:
                frame["confirmed"] = True
                events.append("found")
            else:
                events.append("dropped")
                self.mode = "search"
                self.search_from = n + 1
                self.frame = None
                return tag

        # Frame end after the last data window
        last = window_open(peak, frame["symbols"]) + WINDOW_SAMPLES - 1
        if n == last:
            self.mode = "search"
            self.search_from = n + 1
            self.frame = None
        return tag
