#!/usr/bin/env python3
# Test case generator

import argparse
import os
import re
import sys
import time

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from naiad_model import receiver as rx
from naiad_model.link import Link, score
from naiad_model.stimulus import Case
from naiad_model.tables import data_bins

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/generate_cases.py"

LED = {"knee": 1.3, "bias": 0.2, "taps": (0.9, 0.3, -0.1, 0.04), "noise": 0.0005}
LAMBDA_FAST = 0x0149FEB8
LAMBDA_FASTER = 0x053AFAE1

# Deep fade, 40 dB down, where the correlator still finds every frame at the reset THRESHOLD. Lambda
# is 0.99 there because at the reset lambda an unexcited diagonal entry of P grows by only 1.001 per
# update and would need about 1,235 updates to reach the limit.
DEEP_FADE_GAIN = 0.01
DEEP_FADE_FRAMES = 6
LAMBDA_DEEP_FADE = 0x0296FD71
RETURN_FRAMES = 2
RETURN_ERROR_RATIO = 1e-3
QUIET_CYCLES = 3000
RESET_CYCLES = 3000
TEST_MODE_RESET_CYCLES = 400


def package_kernels():
    """Return KERNELS as rtl/naiad_pkg.sv sets it."""
    with open(os.path.join(ROOT, "rtl", "naiad_pkg.sv")) as handle:
        match = re.search(r"localparam\s+int\s+KERNELS\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


def uniform_table(code):
    """Return a bit table with every data bin at one code."""
    table = [0] * 128
    for k in data_bins():
        table[k] = code
    return table


def mixed_table():
    """Return the 64-QAM-heavy mixed loading: every code, off bins and codes taken as off."""
    table = [0] * 128
    for k in data_bins():
        if k <= 6:
            table[k] = 2
        elif k == 7:
            table[k] = 0
        elif k == 8:
            table[k] = 1
        elif k <= 110:
            table[k] = 6
        elif k <= 120:
            table[k] = 4
        elif k == 124:
            table[k] = 3
        elif k == 126:
            table[k] = 7
        else:
            table[k] = 2
    return table


class Runner:
    """A case together with its link, sending receive samples up to chosen positions."""

    def __init__(self, name, kernels, description, seed, **channel):
        """Make the case and link."""
        self.case = Case(name, kernels, description)
        self.link = Link(seed, **channel)
        self.sent = 0
        self.bases = [0]

    def render(self):
        """Compute the receive samples."""
        self.samples = self.link.render()

    def send_to(self, position):
        """Send samples up to (not including) a receive index, rounded down to a beat."""
        position = min(position // 4 * 4, len(self.samples))
        if position > self.sent:
            self.case.send(self.samples[self.sent:position])
            self.sent = position

    def send_all(self):
        """Send the remaining samples."""
        self.send_to(len(self.samples))

    def core_reset(self, cycles):
        """Apply a core reset and start a new segment."""
        self.case.core_reset(cycles)
        self.bases.append(self.sent)

    def quiet(self):
        """Pause the beats until every queued update and weight set is done."""
        self.case.delay(QUIET_CYCLES)

    def result(self):
        """Return the score of the model's decoding."""
        return score(self.link, self.case.model.symbols, self.bases)


def case_workload(kernels):
    """Back-to-back frames at full rate with mixed 64-QAM-heavy loading."""
    run = Runner("workload", kernels, "sustained back-to-back frames, mixed loading, compressed LED",
                 11, **LED)
    table = mixed_table()
    run.link.idle(256)
    for _ in range(4):
        run.link.frame(table, 32)
    run.link.idle(512)
    run.render()
    run.case.keys["workload"] = 1
    run.case.configure(table, 32)
    run.send_all()
    run.quiet()
    run.case.sync()
    run.case.read(rx.FRAMES_FOUND)
    run.case.read(rx.RLS_UPDATES)
    run.case.end(6000)
    return run


def case_backpressure(kernels):
    """soft_ready one cycle in four, snr_ready random: nothing is lost."""
    run = Runner("backpressure", kernels, "soft_ready every 4 and random snr_ready on full 64-QAM",
                 12, **LED)
    table = uniform_table(6)
    run.link.idle(256)
    for _ in range(2):
        run.link.frame(table, 24)
    run.link.idle(512)
    run.render()
    run.case.configure(table, 24, report_symbols=8)
    run.case.soft("every 4")
    run.case.snr("random 30")
    run.send_all()
    run.case.end(12000)
    return run


def case_overflow(kernels):
    """A soft_ready stall beyond the FIFO drops beats, and later symbols arrive intact."""
    run = Runner("overflow", kernels, "soft_ready stalled far beyond the FIFO", 13, **LED)
    table = uniform_table(6)
    run.link.idle(256)
    record = run.link.frame(table, 24)
    run.link.idle(512)
    run.render()
    run.case.keys["overflow"] = 1
    run.case.configure(table, 24)
    run.send_to(run.link.frame_position(record, 2))
    run.case.soft("stall 8000")
    run.send_all()
    run.case.delay(4000)
    run.case.read_expect(rx.STATUS, rx.STATUS_SOFT_OVERFLOW, rx.STATUS_SOFT_OVERFLOW)
    run.case.write(rx.STATUS, rx.STATUS_SOFT_OVERFLOW)
    run.case.read_expect(rx.STATUS, 0, rx.STATUS_SOFT_OVERFLOW)
    run.case.end(4000)
    return run


def case_core_reset(kernels):
    """Core reset alone in mid-frame, APB errors during it, access and beat right after,
    then a second core reset with the sample stream idle and adapted weights in the filter.
    Early beats around the release show the first edge that takes a beat in STATUS."""
    run = Runner("core_reset", kernels,
                 "core reset in mid-frame, then frames received again, then a reset while idle",
                 14, **LED)
    table = mixed_table()
    run.link.idle(256)
    first = run.link.frame(table, 16)
    run.link.idle(1200)
    second = run.link.frame(table, 8)
    third = run.link.frame(table, 8)
    run.link.idle(512)
    fourth = run.link.frame(table, 8)
    run.link.idle(512)
    run.render()
    case = run.case
    case.configure(table, 16)

    # Reset in data symbol 9 of the first frame
    run.send_to(run.link.frame_position(first, 11, 100))
    case.sync()
    case.comment("core reset with accesses during it")
    for _ in range(8):
        case.read(0x000)
    case.read_expect(0x004, 1)
    case.read_error(rx.STATUS)
    case.write_error(rx.CTRL, 0x3)
    case.read_error(rx.BIT_TABLE + 4 * 20)
    case.write_error(rx.BIT_TABLE + 4 * 20, 6)
    run.core_reset(RESET_CYCLES)

    # Access and beat in the first cycle after it; a beat one edge earlier must be ignored
    case.comment("access and beat right after the reset")
    case.write(rx.CTRL, 0x3)
    case.early_beat(0)
    run.send_to(run.sent + 4)
    case.read(rx.FRAMES_FOUND)
    case.write(rx.FRAME_SYMBOLS, 8)
    case.write_table(table)
    case.write(rx.TABLE_COMMIT, 1)
    case.sync()
    run.send_to(run.link.frame_position(fourth, 0) - 256)
    run.quiet()
    case.sync()
    case.read(rx.FRAMES_FOUND)
    case.read(0x004)
    case.read(rx.STATUS, rx.STATUS_SPACING_ERROR)
    case.sync()

    # Reset with no sample in flight, which must still clear the filter's adapted weights
    case.comment("core reset with the sample stream idle")
    run.core_reset(RESET_CYCLES)

    # Beat in the first cycle after it, which must be taken, so that a beat seven cycles later is dropped
    case.write(rx.CTRL, 0x3)
    run.send_to(run.sent + 4)
    case.early_beat(0)
    case.gap(8)
    case.write(rx.FRAME_SYMBOLS, 8)
    case.write_table(table)
    case.write(rx.TABLE_COMMIT, 1)
    case.sync()
    run.send_all()
    run.quiet()
    case.sync()
    case.read(rx.FRAMES_FOUND)
    case.read(rx.STATUS, rx.STATUS_SPACING_ERROR)
    case.end(6000)
    return run


def case_apb_reset(kernels):
    """APB reset alone in mid-traffic: the core keeps producing."""
    run = Runner("apb_reset", kernels, "APB reset in mid-frame, then an access right after", 15, **LED)
    table = mixed_table()
    run.link.idle(256)
    record = run.link.frame(table, 16)
    run.link.frame(table, 8)
    run.link.idle(512)
    run.render()
    case = run.case
    case.configure(table, 16)
    run.send_to(run.link.frame_position(record, 8, 50))
    case.sync()
    case.comment("APB reset in mid-frame")
    case.apb_reset(20)
    case.read(rx.FRAME_SYMBOLS)
    case.read(0x000)
    case.write(rx.REPORT_SYMBOLS, 8)
    case.read(rx.REPORT_SYMBOLS)
    run.send_to(run.link.frame_position(record, 12, 50))
    case.apb_reset(5)
    case.read(0x000)
    case.keys["apb_release_reads"] = 1
    run.send_all()
    run.quiet()
    case.sync()
    case.read(rx.FRAMES_FOUND)
    case.end(6000)
    return run


def changed_table(table, bins, code):
    """Return a copy of table with the given bins set to code."""
    result = list(table)
    for k in bins:
        if k in data_bins():
            result[k] = code
    return result


def case_table_commit(kernels):
    """Bit table rewrite and commit in mid-frame and between adjacent frames."""
    run = Runner("table_commit", kernels, "table rewrite and commit in mid-frame and between frames",
                 16, **LED)
    first_table = mixed_table()
    second_table = changed_table(first_table, range(20, 50), 4)
    third_table = changed_table(second_table, range(60, 75), 2)
    third_table = changed_table(third_table, [90, 91], 0)
    run.link.idle(256)
    first = run.link.frame(first_table, 32)
    run.link.idle(600)
    second = run.link.frame(second_table, 16)
    run.link.frame(third_table, 16)
    run.link.idle(512)
    run.render()
    case = run.case
    case.configure(first_table, 32)

    # Rewrite and commit in mid-frame, then a refused write while the commit is pending
    run.send_to(run.link.frame_position(first, 4))
    case.comment("rewrite and commit in mid-frame")
    case.write(rx.FRAME_SYMBOLS, 16)
    case.write_table(second_table)
    case.write(rx.TABLE_COMMIT, 1)
    case.write(rx.BIT_TABLE + 4 * 100, 1, expect_error=True)
    case.read(rx.BIT_TABLE + 4 * 100)
    case.read(rx.STATUS, 0x100)
    limit = run.link.frame_position(first, 30)
    run.send_to(limit)
    if case.apb_free > case.cycle:
        raise ValueError("table_commit: commit not clear of the frame end")

    # Rewrite during the second frame, commit between the second and third
    run.send_to(run.link.frame_position(second, 4))
    case.comment("rewrite during the second frame")
    case.write_table(third_table)
    run.send_to(run.link.frame_position(second, 17, 262))
    if case.apb_free > case.cycle:
        raise ValueError("table_commit: rewrite not done before the frame end")
    case.comment("commit between adjacent frames")
    case.write(rx.TABLE_COMMIT, 1)
    case.read(rx.STATUS, 0x100)
    case.read(rx.BIT_TABLE + 4 * 60)
    run.send_all()
    run.quiet()
    case.sync()
    case.read(rx.STATUS, 0x100)
    case.end(6000)
    return run


def case_lambda(kernels):
    """RLS_LAMBDA writes and a restart while the weights adapt."""
    run = Runner("lambda", kernels, "forgetting factor changes and an RLS restart between updates",
                 17, **LED)
    table = mixed_table()
    run.link.idle(256)
    first = run.link.frame(table, 24)
    second = run.link.frame(table, 24)
    third = run.link.frame(table, 16)
    run.link.idle(512)
    run.render()
    case = run.case
    case.configure(table, 24)

    run.send_to(run.link.frame_position(first, 12, 100))
    run.quiet()
    case.write(rx.RLS_LAMBDA, LAMBDA_FAST)
    case.read(rx.RLS_LAMBDA)
    case.sync()

    run.send_to(run.link.frame_position(second, 9, 30))
    run.quiet()
    case.write(rx.RLS_LAMBDA, LAMBDA_FASTER)
    case.read(rx.RLS_UPDATES)
    case.sync()

    run.send_to(run.link.frame_position(second, 20, 200))
    run.quiet()
    case.comment("restart the weights")
    case.write(rx.CTRL, 0x7)
    case.read(rx.CTRL)
    case.write(rx.RLS_LAMBDA, 0x0042FFBE)
    case.sync()

    run.send_to(run.link.frame_position(third, 2))
    run.send_all()
    run.quiet()
    case.sync()
    case.read(rx.RLS_UPDATES)
    case.end(6000)
    return run


def case_dropped_frame(kernels):
    """A corrupted second preamble drops the frame, and the next frame is received."""
    run = Runner("dropped_frame", kernels, "second preamble corrupted, frame dropped", 18, **LED)
    table = mixed_table()
    run.link.idle(256)
    run.link.frame(table, 8)
    run.link.idle(300)
    run.link.frame(table, 8, corrupt=True)
    run.link.idle(300)
    run.link.frame(table, 8)
    run.link.idle(512)
    run.render()
    case = run.case
    case.configure(table, 8)
    run.send_all()
    run.quiet()
    case.sync()
    case.read(rx.FRAMES_DROPPED)
    case.read(rx.FRAMES_FOUND)
    case.end(6000)
    return run


def case_long_frame(kernels, drift_ppm):
    """FRAME_SYMBOLS = 255 with a one-sample timing offset and the tolerated drift."""
    channel = dict(LED)
    channel["knee"] = 2.0
    channel["taps"] = (0.3, 0.9, 0.25, -0.08)
    channel["drift_ppm"] = drift_ppm
    run = Runner("long_frame", kernels, "255 data symbols, one sample late, %g ppm drift" % drift_ppm,
                 19, **channel)
    table = uniform_table(6)
    run.link.idle(256)
    run.link.frame(table, 255)
    run.link.idle(512)
    run.render()
    run.case.keys["drift_ppm"] = drift_ppm
    run.case.configure(table, 255, report_symbols=32)
    run.send_all()
    run.quiet()
    run.case.sync()
    run.case.read(rx.FRAMES_FOUND)
    run.case.end(6000)
    return run


def case_register_map(kernels):
    """Reset values, RW, RO, RW1C, PSLVERR on unlisted offsets and bit table read back."""
    run = Runner("register_map", kernels, "register map without traffic", 20, **LED)
    run.link.idle(64)
    run.render()
    case = run.case
    case.comment("reset values")
    case.read(0x000)
    case.read(0x004)
    for address in (rx.CTRL, rx.STATUS, rx.FRAME_SYMBOLS, rx.THRESHOLD, rx.RLS_LAMBDA,
                    rx.REPORT_SYMBOLS, rx.FRAMES_FOUND, rx.FRAMES_DROPPED, rx.SOFT_DROPPED,
                    rx.RLS_UPDATES):
        case.read(address)
    case.read_expect(rx.RLS_UPDATE_MAX, 0)
    case.read_expect(rx.RLS_INTERVAL_MAX, 0)
    case.read(rx.KERNELS_REGISTER)
    case.read(rx.BIT_TABLE + 4 * 4)

    case.comment("read-write registers")
    case.write(rx.CTRL, 0xFFFFFFFA)
    case.read(rx.CTRL)
    case.write(rx.FRAME_SYMBOLS, 0x123)
    case.read(rx.FRAME_SYMBOLS)
    case.write(rx.THRESHOLD, 0xA5)
    case.read(rx.THRESHOLD)
    case.write(rx.RLS_LAMBDA, 0x12345678)
    case.read(rx.RLS_LAMBDA)
    case.write(rx.REPORT_SYMBOLS, 0x5A)
    case.read(rx.REPORT_SYMBOLS)
    case.write(rx.CTRL, 0x4)
    case.read(rx.CTRL)

    case.comment("read-only registers ignore writes")
    case.write(0x000, 0)
    case.read(0x000)
    for address in (rx.FRAMES_FOUND, rx.FRAMES_DROPPED, rx.SOFT_DROPPED, rx.RLS_UPDATES,
                    rx.KERNELS_REGISTER):
        case.write(address, 0xFFFFFFFF)
        case.read(address)

    case.comment("unlisted offsets")
    for address in (0x040, 0x044, 0x0FC, 0x100, 0x3FC, 0x600, 0xFFC):
        case.read(address)
        case.write(address, 0xFFFFFFFF, expect_error=True)

    case.comment("bit table")
    values = {4: 1, 6: 2, 9: 4, 12: 6, 17: 3, 33: 5, 64: 7, 127: 6, 126: 0x1F}
    for k, value in values.items():
        case.write(rx.BIT_TABLE + 4 * k, value)
    for k in (0, 3, 5, 15, 125):
        case.write(rx.BIT_TABLE + 4 * k, 6)
    for k in list(values) + [0, 3, 5, 15, 125, 100]:
        case.read(rx.BIT_TABLE + 4 * k)

    case.comment("commit pending and RW1C")
    case.write(rx.TABLE_COMMIT, 1)
    case.read(rx.STATUS)
    case.write(rx.STATUS, 0xFFFFFFFF)
    case.read(rx.STATUS)
    case.write(rx.BIT_TABLE + 4 * 9, 2, expect_error=True)
    case.read(rx.BIT_TABLE + 4 * 9)
    case.write(rx.TABLE_COMMIT, 1)
    case.read(rx.STATUS)
    case.sync()

    # In scan test mode rst_n bypasses its synchronizers, into clk and into pclk alike
    case.comment("core reset in test mode, with accesses during it")
    case.test_mode(1)
    case.read(0x000)
    case.read_expect(0x004, 1)
    case.read_error(rx.THRESHOLD)
    run.core_reset(TEST_MODE_RESET_CYCLES)
    case.delay(16)
    case.test_mode(0)
    case.comment("reset values after it")
    for address in (rx.CTRL, rx.STATUS, rx.FRAME_SYMBOLS, rx.THRESHOLD, rx.RLS_LAMBDA,
                    rx.REPORT_SYMBOLS, rx.BIT_TABLE + 4 * 4, rx.BIT_TABLE + 4 * 64):
        case.read(address)
    case.read_expect(0x004, 0)
    case.sync()
    run.send_all()
    case.end(2000)
    return run


def case_fade(kernels):
    """Amplitude falling tenfold, then held 40 dB down until P reaches its diagonal limit, then back."""
    run = Runner("fade", kernels, "amplitude falling tenfold, then 40 dB down to the diagonal limit of P, "
                 "then back", 21, **LED)
    table = mixed_table()
    run.link.idle(256)
    for gain in [1.0, 0.63, 0.4, 0.25, 0.16, 0.1, 0.1]:
        run.link.frame(table, 12, gain=gain)
    run.link.idle(512)
    deep = [run.link.frame(table, 12, gain=DEEP_FADE_GAIN) for _ in range(DEEP_FADE_FRAMES)]
    run.link.idle(512)
    back = [run.link.frame(table, 12) for _ in range(RETURN_FRAMES)]
    run.link.idle(512)
    run.render()
    case = run.case
    case.configure(table, 12)

    # Tenfold fall at the reset lambda
    run.send_to(run.link.frame_position(deep[0]) - 256)
    run.quiet()
    case.sync()
    case.read(rx.FRAMES_FOUND)
    case.read(rx.STATUS, rx.STATUS_RLS_REINIT)

    # Hold 40 dB down with a shorter memory, so that P reaches the limit within a few frames
    case.comment("deep fade")
    case.write(rx.RLS_LAMBDA, LAMBDA_DEEP_FADE)
    case.sync()
    run.send_to(run.link.frame_position(back[0]) - 256)
    run.quiet()
    case.sync()
    case.read(rx.FRAMES_FOUND)
    case.read(rx.STATUS, rx.STATUS_RLS_REINIT)

    # Full amplitude again
    case.comment("amplitude back")
    run.send_all()
    run.quiet()
    case.sync()
    case.read(rx.FRAMES_FOUND)
    case.read(rx.RLS_UPDATES)
    case.read(rx.STATUS, rx.STATUS_RLS_REINIT)
    case.end(6000)
    check_fade(run, deep, back)
    return run


def check_fade(run, deep, back):
    """Raise unless every frame was found, the deep fade drove P to its limit and decoding recovered."""
    sent = len(run.link.frames)
    if run.case.model_frames() != sent:
        raise ValueError("fade: the model found %d of %d frames" % (run.case.model_frames(), sent))
    first_deep = run.link.frames.index(deep[0])
    first_back = run.link.frames.index(back[0])
    records = [record for record in run.case.model.symbols
               if record != "RESET" and record["kind"] == "data"]
    limited = [record["frame"] for record in records
               for update in record["updates"] if update.get("limited")]
    before = max(update["diagonal"] for record in records if record["frame"] < first_deep
                 for update in record["updates"] if not update["reinit"])
    if not limited:
        raise ValueError("fade: no update reached the diagonal limit of P")
    if min(limited) < first_deep:
        raise ValueError("fade: the diagonal limit was reached before the deep fade")
    returned = score(run.link, [record for record in records if record["frame"] >= first_back], [0])
    if returned["symbols"] == 0 or returned["errors"] > RETURN_ERROR_RATIO * returned["bits"]:
        raise ValueError("fade: %d bit errors in %d after the amplitude returned"
                         % (returned["errors"], returned["bits"]))
    print("fade           P max %.4g before the deep fade; %d updates at the diagonal limit, the "
          "first in frame %d; %d bit errors in %d after the return" % (
              before / 2.0 ** 24, len(limited), min(limited), returned["errors"], returned["bits"]))


def rls_figures(model):
    """Return (largest P diagonal the state held, updates at the diagonal limit, largest |w|)."""
    state = model.rls
    updates = [update for record in model.symbols if record != "RESET" and record["kind"] == "data"
               for update in record["updates"] if not update["reinit"]]
    diagonals = [update["diagonal"] for update in updates]
    diagonals += [state.p[i][i] for i in range(state.size)]
    limited = sum(1 for update in updates if update["limited"])
    weight = max(abs(value) for value in state.w) / 2.0 ** 28
    return max(diagonals) / 2.0 ** 24, limited, weight


def main():
    """Generate every case, or those named, and print their figures."""
    parser = argparse.ArgumentParser(description="Generate the Naiad-RX test cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--kernels", type=int, default=None, help="override KERNELS")
    parser.add_argument("--drift", type=float, default=-30.0,
                        help="long_frame drift in ppm, negative for a slower receive clock")
    parser.add_argument("--output", default=CASES, help="output folder")
    arguments = parser.parse_args()
    kernels = arguments.kernels or package_kernels()

    builders = {
        "workload": lambda: case_workload(kernels),
        "backpressure": lambda: case_backpressure(kernels),
        "overflow": lambda: case_overflow(kernels),
        "core_reset": lambda: case_core_reset(kernels),
        "apb_reset": lambda: case_apb_reset(kernels),
        "table_commit": lambda: case_table_commit(kernels),
        "lambda": lambda: case_lambda(kernels),
        "dropped_frame": lambda: case_dropped_frame(kernels),
        "long_frame": lambda: case_long_frame(kernels, arguments.drift),
        "register_map": lambda: case_register_map(kernels),
        "fade": lambda: case_fade(kernels),
    }
    names = arguments.names or list(builders)
    for name in names:
        started = time.time()
        run = builders[name]()
        run.case.write_files(arguments.output, GENERATOR)
        figures = run.result()
        diagonal, limited, weight = rls_figures(run.case.model)
        print("%-14s cycles %7d  frames %2d  symbols %4d  bits %7d  errors %5d  E %6.1f dB  "
              "P max %.4g  limited %3d  w max %.3g  (%.1f s)" % (
                  name, run.case.cycle, run.case.model_frames(), figures["symbols"], figures["bits"],
                  figures["errors"], figures["energy_db"], diagonal, limited, weight,
                  time.time() - started))


if __name__ == "__main__":
    main()
