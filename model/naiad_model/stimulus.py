# Test case writer

import os

from . import receiver as rx
from .channel import beats as pack_beats
from .tables import data_bins

BEAT_CYCLES = 8
CORE_ACCESS_CYCLES = 120
LOCAL_ACCESS_CYCLES = 40
TABLE_ACCESS_CYCLES = 200


class Case:
    """Stimulus lines and expected outputs of one test case, built alongside the model."""

    def __init__(self, name, kernels, description):
        """Start an empty case with a fresh receiver model."""
        self.name = name
        self.kernels = kernels
        self.description = description
        self.model = rx.Receiver(kernels)
        self.lines = []
        self.keys = {"name": name, "kernels": kernels}
        self.cycle = 0
        self.apb_free = 0
        self.frames = 0
        self.data_symbols = 0
        self.pending_samples = []
        self.last_timing = None
        self.scan_test = False

    # Time

    def apb_cost(self, address):
        """Return the estimated clk cycles of one APB access."""
        if address in (0x000, 0x004):
            return LOCAL_ACCESS_CYCLES
        if address >= rx.BIT_TABLE:
            return TABLE_ACCESS_CYCLES
        return CORE_ACCESS_CYCLES

    def queue(self, address):
        """Account for one queued APB access."""
        self.apb_free = max(self.apb_free, self.cycle) + self.apb_cost(address)

    # Commands

    def comment(self, text):
        """Add a comment line."""
        self.lines.append("# " + text)

    def write(self, address, data, expect_error=False):
        """Queue an APB write, applied to the model now; the model decides whether it fails."""
        ok = self.model.write(address, data)
        if ok == expect_error:
            raise ValueError("%s: write %03x expected %s" % (self.name, address,
                                                              "error" if expect_error else "success"))
        self.lines.append("%s %03x %08x" % ("W" if ok else "WE", address, data & 0xFFFFFFFF))
        self.queue(address)

    def read(self, address, mask=0xFFFFFFFF):
        """Queue an APB read checked against the model's value under mask."""
        value = self.model.read(address)
        if value is None:
            self.lines.append("RE %03x" % address)
        else:
            self.lines.append("R %03x %08x %08x" % (address, value & mask, mask))
        self.queue(address)

    def read_expect(self, address, value, mask=0xFFFFFFFF):
        """Queue an APB read with an explicit expected value (registers the model leaves open)."""
        self.lines.append("R %03x %08x %08x" % (address, value & mask, mask))
        self.queue(address)

    def read_error(self, address):
        """Queue an APB read that must end with PSLVERR."""
        self.lines.append("RE %03x" % address)
        self.queue(address)

    def write_error(self, address, data):
        """Queue an APB write that must end with PSLVERR and has no effect on the model."""
        self.lines.append("WE %03x %08x" % (address, data & 0xFFFFFFFF))
        self.queue(address)

    def sync(self):
        """Wait until the APB queue is idle."""
        self.lines.append("S")
        self.cycle = max(self.cycle, self.apb_free)
        self.last_timing = "wait"

    def delay(self, cycles):
        """Wait cycles without beats."""
        self.lines.append("D %d" % cycles)
        self.cycle += cycles
        self.last_timing = "wait"

    def gap(self, cycles):
        """Add idle cycles before the next beat."""
        self.lines.append("G %d" % cycles)
        self.cycle += cycles
        self.last_timing = "wait"

    def soft(self, mode):
        """Set the soft_ready pattern."""
        self.lines.append("SOFT " + mode)

    def snr(self, mode):
        """Set the snr_ready pattern."""
        self.lines.append("SNR " + mode)

    def core_reset(self, cycles):
        """Hold the core reset for cycles now."""
        self.lines.append("CR %d" % cycles)
        self.cycle += cycles + 5
        self.model.core_reset()
        self.last_timing = "reset"

    def test_mode(self, value):
        """Drive test_mode, which makes rst_n and presetn act without their synchronizers."""
        self.lines.append("TM %d" % value)
        self.cycle += BEAT_CYCLES
        self.last_timing = "wait"
        self.scan_test = value != 0

    def apb_reset(self, pclk_cycles):
        """Hold the APB reset for pclk_cycles now."""
        self.lines.append("AR %d" % pclk_cycles)

    def send(self, samples):
        """Send samples as beats (a multiple of four) through the model."""
        for word in pack_beats(samples):
            self.lines.append("B %012x" % word)
            self.model.beat(word)
            self.cycle += BEAT_CYCLES
            self.last_timing = "beat"

    def early_beat(self, word):
        """Send a beat one cycle before the next is due, right after a core reset or a beat.

        After a core reset it meets the last edge that the reset holds off and is ignored; after a
        beat it comes seven cycles later and is dropped for spacing.
        """
        if self.last_timing not in ("reset", "beat") or self.scan_test:
            raise ValueError("%s: an early beat must follow a core reset or a beat, in functional mode"
                             % self.name)
        self.lines.append("BE %012x" % word)
        if self.last_timing == "beat":
            self.model.dropped_beat()
        self.last_timing = "wait"

    def end(self, cycles):
        """Finish after cycles more."""
        self.lines.append("END %d" % cycles)
        self.cycle += cycles

    # Configuration

    def write_table(self, table):
        """Write the pending bit table entries of every data bin whose entry differs from the model's."""
        for k in data_bins():
            if self.model.pending_table[k] != table[k]:
                self.write(rx.BIT_TABLE + 4 * k, table[k])

    def configure(self, table, frame_symbols, ctrl=0x3, report_symbols=None, threshold=None,
                  lambda_word=None):
        """Write the configuration and bit table, commit it, and wait for the APB queue."""
        self.comment("configure")
        self.write(rx.FRAME_SYMBOLS, frame_symbols)
        if report_symbols is not None:
            self.write(rx.REPORT_SYMBOLS, report_symbols)
        if threshold is not None:
            self.write(rx.THRESHOLD, threshold)
        if lambda_word is not None:
            self.write(rx.RLS_LAMBDA, lambda_word)
        self.write_table(table)
        self.write(rx.TABLE_COMMIT, 1)
        self.write(rx.CTRL, ctrl)
        self.sync()

    # Output

    def write_files(self, root, generator):
        """Write stimulus.txt, soft.hex, snr.hex and case.txt under root/name."""
        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        header = "# Generated by %s; do not edit" % generator

        with open(os.path.join(directory, "stimulus.txt"), "w") as handle:
            handle.write(header + "\n")
            handle.write("# " + self.description + "\n")
            for line in self.lines:
                handle.write(line + "\n")

        with open(os.path.join(directory, "soft.hex"), "w") as handle:
            for item in self.model.soft:
                handle.write("RESET\n" if item == "RESET" else "%08x\n" % item)

        with open(os.path.join(directory, "snr.hex"), "w") as handle:
            for item in self.model.snr:
                if item == "RESET":
                    handle.write("RESET\n")
                    continue
                for energy in item:
                    handle.write("%08x\n" % energy)

        keys = dict(self.keys)
        keys["frames"] = self.model_frames()
        keys["symbols"] = self.model_data_symbols()
        keys["cycles"] = self.cycle
        with open(os.path.join(directory, "case.txt"), "w") as handle:
            handle.write(header + "\n")
            for key, value in keys.items():
                handle.write("%s %s\n" % (key, value))

    def model_frames(self):
        """Return the frames that the model received (all segments)."""
        return sum(1 for record in self.model.symbols if record != "RESET" and record["kind"] == "preamble")

    def model_data_symbols(self):
        """Return the data symbols that the model demodulated (all segments)."""
        return sum(1 for record in self.model.symbols if record != "RESET" and record["kind"] == "data")
