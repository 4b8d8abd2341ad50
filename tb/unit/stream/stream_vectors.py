#!/usr/bin/env python3
# Stream front vectors

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from naiad_model import channel  # noqa: E402
from naiad_model.correlator import Correlator  # noqa: E402
from naiad_model.volterra import VolterraFilter, kernel_terms  # noqa: E402

# Delay from a trigger sample to the model's view of the new weights, in samples
OFFER_DELAY = 24


def all_qam_table():
    """Return a bit table with 64-QAM on every data bin."""
    return [6] * 128


def frames_case(rng):
    """Return (samples, enable plan): a good frame, a dropped one, one ignored while disabled,
    a good one, then two back to back."""
    table = all_qam_table()
    wave = channel.Waveform()
    plan = []
    wave.add_gap(300)
    wave.add_symbols(channel.frame_symbols(table, 3, rng))
    wave.add_gap(700)
    wave.add_symbols(channel.frame_symbols(table, 3, rng, corrupt_second=True))
    wave.add_gap(600)
    plan.append((int(wave.end) - 300, 0))
    wave.add_symbols(channel.frame_symbols(table, 3, rng))
    wave.add_gap(600)
    plan.append((int(wave.end) - 300, 1))
    wave.add_symbols(channel.frame_symbols(table, 3, rng))
    wave.add_gap(500)
    wave.add_symbols(channel.frame_symbols(table, 3, rng))
    wave.add_symbols(channel.frame_symbols(table, 3, rng))
    wave.add_gap(600)

    # Second preamble moved by one sample (kept) and by two (dropped)
    for shift in (1, -1, 2, -2):
        symbols = channel.frame_symbols(table, 3, rng)
        wave.add_symbols(symbols[:1])
        wave.add_gap(shift)
        wave.add_symbols(symbols[1:])
        wave.add_gap(600)
    count = int(wave.end) + 400
    count -= count % 4
    link = channel.Channel(knee=0.6, bias=0.3, taps=(1.0, 0.25, -0.1), gain=1.0, noise=0.004,
                           offset=0.3, seed=int(rng.integers(1, 1 << 30)))
    return link.receive(wave, count), plan


def long_case(rng, frames, symbols):
    """Return back-to-back frames that carry the sample index and the window count past a wrap."""
    table = all_qam_table()
    wave = channel.Waveform()
    wave.add_gap(200)
    for _ in range(frames):
        wave.add_symbols(channel.frame_symbols(table, symbols, rng))
    wave.add_gap(400)
    count = int(wave.end) + 200
    count -= count % 4
    link = channel.Channel(knee=0.6, bias=0.3, taps=(1.0, 0.25, -0.1), gain=1.0, noise=0.003,
                           offset=0.6, seed=int(rng.integers(1, 1 << 30)))
    return link.receive(wave, count)


def random_case(rng, count):
    """Return count uniform random 12-bit samples, one in twenty at full scale."""
    samples = [int(v) for v in rng.integers(-2048, 2048, count)]
    for n in range(count):
        if rng.random() < 0.05:
            samples[n] = int(rng.choice([-2048, 2047]))
    return samples


def ties_case():
    """Return steps of a constant level, whose correlation ties inside both peak searches."""
    samples = []
    for length, shift in ((20, 0), (64, 1), (30, -1)):
        samples += [0] * 400 + [300] * length + [0] * (272 - length + shift) + [300] * length
        samples += [0] * 1300
    return samples[:len(samples) - len(samples) % 4]


def random_weights(rng, kernels, scale):
    """Return K-1 random Q3.12 weights."""
    values = rng.normal(0.0, scale, kernels - 1)
    return [int(max(-32768, min(32767, round(v * 4096)))) for v in values]


def signed16(value):
    """Return the 16-bit two's complement field of value."""
    return value & 0xFFFF


def run_case(name, samples, kernels, rng, out_dir, frame_symbols, threshold, enable_plan,
             restart_plan, gaps):
    """Run the models over samples and write the bench's files."""
    os.makedirs(out_dir, exist_ok=True)
    correlator = Correlator()
    volterra = VolterraFilter(kernels)

    # First pass: tags, to place the weight sets relative to windows
    tags = []
    events = []
    enable = 1
    enables = dict(enable_plan)
    probe = Correlator()
    for n, sample in enumerate(samples):
        enable = enables.get(n, enable)
        tag, found = probe.step(sample, enable, threshold, frame_symbols)
        tags.append(tag)
        events.extend((n, e) for e in found)
    starts = [(n, t.window_count) for n, t in enumerate(tags) if t.window_start]

    # Weight sets: on time for listed windows, and one late set
    sets = []
    for position, (start_index, count) in enumerate(starts):
        if position % 3 == 1 and start_index > 120 and position != len(starts) // 2 + 1:
            trigger = start_index - 80
            sets.append((trigger, count, random_weights(rng, kernels, 0.4), False))
        if position == len(starts) // 2 and start_index > 120:
            trigger = start_index + 10
            sets.append((trigger, count, random_weights(rng, kernels, 0.4), True))
    sets.sort(key=lambda item: item[0])
    restarts = list(restart_plan(starts))

    # Second pass: both models, with the sets offered OFFER_DELAY samples after their trigger
    offers = {}
    for trigger, count, weights, late in sets:
        offers.setdefault(trigger + OFFER_DELAY, []).append((weights, count, late))
    restart_at = {trigger + OFFER_DELAY for trigger in restarts}
    late_pending = None
    correlator_lines = []
    volterra_lines = []
    term_lines = []
    history = [0] * 8
    enable = 1
    late_count = 0
    for n, sample in enumerate(samples):
        enable = enables.get(n, enable)
        if n in restart_at:
            volterra.restart()
            late_pending = None
        for weights, count, late in offers.get(n, []):
            if late:
                late_pending = list(weights)
                late_count += 1
            else:
                volterra.offer(weights, count)
        tag, _ = correlator.step(sample, enable, threshold, frame_symbols)

        # The filter model has no late sets, so offer a late one again at the next window start
        if tag.window_start and late_pending is not None:
            volterra.offer(late_pending, tag.window_count)
            late_pending = None
        y = volterra.step(sample, tag.window_start, tag.window_count)
        history = [sample] + history[:7]
        term_lines.append(" ".join("%04x" % signed16(v) for v in kernel_terms(history, kernels)))
        fields = "%d %d %d %d %02x %02x %04x" % (
            tag.in_window, tag.window_start, tag.is_data, tag.frame_last, tag.data_index,
            tag.window_count, tag.sample_index)
        correlator_lines.append("%s %03x" % (fields, sample & 0xFFF))
        volterra_lines.append("%s %04x" % (fields, signed16(y)))

    # Files for the bench
    with open(os.path.join(out_dir, "config.txt"), "w") as handle:
        handle.write("%d %d %d %d\n" % (kernels, frame_symbols, threshold, len(samples)))
    with open(os.path.join(out_dir, "beats.txt"), "w") as handle:
        for index, word in enumerate(channel.beats(samples)):
            handle.write("%d %012x\n" % (gaps[index], word))
    with open(os.path.join(out_dir, "controls.txt"), "w") as handle:
        controls = []
        for n, value in enable_plan:
            controls.append((n, "E %d" % value))
        for trigger in restarts:
            controls.append((trigger, "R"))
        for trigger, count, weights, late in sets:
            words = " ".join("%04x" % signed16(w) for w in weights)
            controls.append((trigger, "W %02x %s" % (count, words)))
        controls.sort(key=lambda item: item[0])
        for trigger, text in controls:
            handle.write("%d %s\n" % (trigger, text))
    with open(os.path.join(out_dir, "correlator.txt"), "w") as handle:
        handle.write("\n".join(correlator_lines) + "\n")
    with open(os.path.join(out_dir, "volterra.txt"), "w") as handle:
        handle.write("\n".join(volterra_lines) + "\n")
    with open(os.path.join(out_dir, "terms.txt"), "w") as handle:
        handle.write("\n".join(term_lines) + "\n")
    with open(os.path.join(out_dir, "events.txt"), "w") as handle:
        for n, event in events:
            handle.write("%d %s\n" % (n, event))
    with open(os.path.join(out_dir, "late.txt"), "w") as handle:
        handle.write("%d\n" % late_count)
    print("case %s kernels %d: %d samples, %d windows, %d weight sets, %d late, events %s" % (
        name, kernels, len(samples), len(starts), len(sets), late_count,
        " ".join("%s@%d" % (e, n) for n, e in events)))


def main():
    """Write every case for one kernel count."""
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kernels", type=int, default=16)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    # Frames: good, corrupted second preamble, good, back to back; enable off then on in a gap
    samples, plan = frames_case(rng)
    beats = len(samples) // 4
    gaps = [int(g) if rng.random() < 0.2 else 0 for g in rng.integers(0, 9, beats)]
    run_case("frames", samples, args.kernels, rng, os.path.join(args.out, "frames"),
             frame_symbols=3, threshold=96, enable_plan=plan,
             restart_plan=lambda starts: [starts[len(starts) - 4][0] - 60],
             gaps=gaps)

    # Random samples at threshold 0, so that frames start and drop at random
    samples = random_case(rng, 12000)
    beats = len(samples) // 4
    gaps = [int(g) for g in rng.integers(0, 3, beats)]
    run_case("random", samples, args.kernels, rng, os.path.join(args.out, "random"),
             frame_symbols=2, threshold=0, enable_plan=[],
             restart_plan=lambda starts: [], gaps=gaps)

    # Back-to-back frames past the wrap of the sample index and of the window count
    samples = long_case(rng, 9, 30)
    gaps = [0] * (len(samples) // 4)
    run_case("long", samples, args.kernels, rng, os.path.join(args.out, "long"),
             frame_symbols=30, threshold=64, enable_plan=[],
             restart_plan=lambda starts: [starts[100][0] - 60], gaps=gaps)

    # Constant steps at threshold 0: equal correlations, the earliest must win
    samples = ties_case()
    gaps = [0] * (len(samples) // 4)
    run_case("ties", samples, args.kernels, rng, os.path.join(args.out, "ties"),
             frame_symbols=1, threshold=0, enable_plan=[], restart_plan=lambda starts: [],
             gaps=gaps)


if __name__ == "__main__":
    main()
