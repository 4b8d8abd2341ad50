# Receiver at symbol level

from . import carrier
from . import rls
from .correlator import Correlator
from .tables import FIRST_BIN, LAST_BIN, is_pilot
from .transform import fft256, ifft256
from .volterra import VolterraFilter, kernel_terms

ID_VALUE = 0x4E520100

CTRL = 0x008
STATUS = 0x00C
FRAME_SYMBOLS = 0x010
THRESHOLD = 0x014
RLS_LAMBDA = 0x018
REPORT_SYMBOLS = 0x01C
TABLE_COMMIT = 0x020
FRAMES_FOUND = 0x024
FRAMES_DROPPED = 0x028
SOFT_DROPPED = 0x02C
RLS_UPDATES = 0x030
RLS_UPDATE_MAX = 0x034
RLS_INTERVAL_MAX = 0x038
KERNELS_REGISTER = 0x03C
BIT_TABLE = 0x400

STATUS_SPACING_ERROR = 1 << 0
STATUS_SOFT_OVERFLOW = 1 << 1
STATUS_WEIGHTS_LATE = 1 << 2
STATUS_RLS_REINIT = 1 << 3
STATUS_COMMIT_PENDING = 1 << 8


def reset_registers():
    """Return the configuration registers at their reset values."""
    return {
        CTRL: 0x2,
        FRAME_SYMBOLS: 32,
        THRESHOLD: 96,
        RLS_LAMBDA: 0x0042FFBE,
        REPORT_SYMBOLS: 16,
    }


def data_bin(k):
    """Return True when bin k holds a bit table entry."""
    return FIRST_BIN <= k <= LAST_BIN and not is_pilot(k)


class Receiver:
    """The whole receive path, driven by sample beats and APB accesses, without cycle timing."""

    def __init__(self, kernels):
        """Build the receiver as after the core reset."""
        self.kernels = kernels
        self.soft = []
        self.snr = []
        self.symbols = []
        self.reset_core()

    def reset_core(self):
        """Clear the datapath, configuration, carrier RAMs and RLS state."""
        self.registers = reset_registers()
        self.status = 0
        self.counters = {FRAMES_FOUND: 0, FRAMES_DROPPED: 0, SOFT_DROPPED: 0, RLS_UPDATES: 0}
        self.pending_table = [0] * 128
        self.active_table = [0] * 128
        self.commit_pending = False
        self.h0 = [(0, 0)] * 128
        self.hinv0 = [(0, 0)] * 128
        self.correlator = Correlator()
        self.filter = VolterraFilter(self.kernels)
        self.rls = rls.RlsState(self.kernels)
        self.raw = []
        self.window = None
        self.frame_number = -1

    def core_reset(self):
        """Apply a core reset: outputs in flight are cut and marked."""
        self.reset_core()
        self.soft.append("RESET")
        self.snr.append("RESET")
        self.symbols.append("RESET")

    # APB access

    def write(self, address, data):
        """Apply an APB write; return False when it ends with PSLVERR."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address in (0x000, 0x004):
            return True
        if address == CTRL:
            self.registers[CTRL] = data & 0x3
            if data & 0x4:
                self.filter.restart()
                self.rls.reset()
            return True
        if address == STATUS:
            self.status &= ~(data & 0xF)
            return True
        if address in (FRAME_SYMBOLS, THRESHOLD, REPORT_SYMBOLS):
            self.registers[address] = data & 0xFF
            return True
        if address == RLS_LAMBDA:
            self.registers[address] = data
            return True
        if address == TABLE_COMMIT:
            if data & 1:
                self.commit_pending = True
            return True
        if address in self.counters or address in (RLS_UPDATE_MAX, RLS_INTERVAL_MAX, KERNELS_REGISTER):
            return True
        if BIT_TABLE <= address < BIT_TABLE + 4 * 128:
            if self.commit_pending:
                return False
            k = (address - BIT_TABLE) // 4
            if data_bin(k):
                self.pending_table[k] = data & 7
            return True
        return False

    def read(self, address):
        """Return the value of an APB read, or None when it ends with PSLVERR."""
        address &= 0xFFC
        if address == 0x000:
            return ID_VALUE
        if address == 0x004:
            return 0
        if address == CTRL:
            return self.registers[CTRL]
        if address == STATUS:
            return self.status | (STATUS_COMMIT_PENDING if self.commit_pending else 0)
        if address in (FRAME_SYMBOLS, THRESHOLD, RLS_LAMBDA, REPORT_SYMBOLS):
            return self.registers[address]
        if address == TABLE_COMMIT:
            return 0
        if address in self.counters:
            return self.counters[address] & 0xFFFFFFFF
        if address in (RLS_UPDATE_MAX, RLS_INTERVAL_MAX):
            return None
        if address == KERNELS_REGISTER:
            return self.kernels
        if BIT_TABLE <= address < BIT_TABLE + 4 * 128:
            return self.pending_table[(address - BIT_TABLE) // 4]
        return None

    # Sample path

    def beat(self, word):
        """Take one 48-bit beat of four samples, sample 0 in bits 11:0."""
        for i in range(4):
            value = (word >> (12 * i)) & 0xFFF
            self.sample(value - 4096 if value & 0x800 else value)

    def dropped_beat(self):
        """Drop a beat that came less than eight cycles after the last taken one, and flag it."""
        self.status |= STATUS_SPACING_ERROR

    def sample(self, x):
        """Take one 12-bit sample through correlator, filter and window collection."""
        ctrl = self.registers[CTRL]
        tag, events = self.correlator.step(x, ctrl & 1, self.registers[THRESHOLD],
                                           self.registers[FRAME_SYMBOLS])
        self.raw.append(x)
        y = self.filter.step(x, tag.window_start, tag.window_count)

        if "found" in events:
            self.counters[FRAMES_FOUND] += 1
            self.frame_number += 1
        if "dropped" in events:
            self.counters[FRAMES_DROPPED] += 1
            self.window = None
            return

        if tag.in_window:
            if tag.window_start:
                self.window = {"tag": tag, "start": len(self.raw) - 1, "samples": []}
            if self.window is not None:
                self.window["samples"].append(y)
                if len(self.window["samples"]) == 256:
                    window = self.window
                    self.window = None
                    self.symbol(window)

    def terms_at(self, n):
        """Return the filter terms of sample n from the raw samples."""
        history = [self.raw[n - i] if n - i >= 0 else 0 for i in range(8)]
        return kernel_terms(history, self.kernels)

    def symbol(self, window):
        """Process one complete window."""
        tag = window["tag"]
        spectrum = fft256(window["samples"])
        record = {"kind": "data" if tag.is_data else "preamble", "frame": self.frame_number,
                  "data_index": tag.data_index, "window_count": tag.window_count,
                  "start": window["start"], "X": spectrum}
        if not tag.is_data:
            self.h0, self.hinv0 = carrier.estimate_symbol(spectrum)
            if self.commit_pending:
                self.active_table = list(self.pending_table)
                self.commit_pending = False
            self.symbols.append(record)
            return

        beats, energies, references, equalized = carrier.data_symbol(
            spectrum, self.h0, self.hinv0, self.active_table)
        record.update(beats=beats, energies=energies, Z=equalized, table=list(self.active_table),
                      R=references, updates=[], weights=list(self.filter.weights))
        for word, last in beats:
            self.soft.append((int(last) << 30) | word)
        self.snr.append(energies)
        self.symbols.append(record)

        if tag.data_index % 2 == 0 and self.registers[CTRL] & 2:
            reference = ifft256(references)
            lambda_value = self.registers[RLS_LAMBDA] & 0xFFFF
            lambda_inverse = self.registers[RLS_LAMBDA] >> 16
            for position in rls.UPDATE_POSITIONS:
                n = window["start"] + position
                phi = self.terms_at(n)
                result = rls.update(self.rls, reference[position], phi, lambda_value, lambda_inverse)
                result["d"] = reference[position]
                result["y"] = window["samples"][position]
                record["updates"].append(result)
                if result["reinit"]:
                    self.status |= STATUS_RLS_REINIT
                else:
                    self.counters[RLS_UPDATES] += 1
            self.filter.offer(self.rls.snapshot(), tag.window_count + rls.APPLY_DELAY)
