# Reference model checks

import math
import random

import numpy as np
import pytest

from naiad_model import carrier, channel, fixed, rls, tables, transform
from naiad_model.link import Link, score
from naiad_model.receiver import (Receiver, BIT_TABLE, CTRL, FRAME_SYMBOLS, FRAMES_FOUND, RLS_LAMBDA,
                                  STATUS, STATUS_RLS_REINIT, STATUS_SPACING_ERROR, TABLE_COMMIT)
from naiad_model.stimulus import Case


def receive(link, table, frame_symbols, ctrl=0x3, kernels=16, lambda_word=None):
    """Configure a model, send the link's samples through it and return the model."""
    model = Receiver(kernels)
    for k in tables.data_bins():
        model.write(BIT_TABLE + 4 * k, table[k])
    model.write(TABLE_COMMIT, 1)
    model.write(FRAME_SYMBOLS, frame_symbols)
    if lambda_word is not None:
        model.write(RLS_LAMBDA, lambda_word)
    model.write(CTRL, ctrl)
    for word in channel.beats(link.render()):
        model.beat(word)
    return model


def uniform(code):
    table = [0] * 128
    for k in tables.data_bins():
        table[k] = code
    return table


def test_fft_matches_numpy():
    generator = random.Random(5)
    for _ in range(10):
        samples = [int(generator.gauss(0, 6000)) for _ in range(256)]
        result = transform.fft256(samples)
        expected = np.fft.fft(np.array(samples, dtype=float)) / 128
        for k in range(4, 128):
            assert abs(complex(*result[k]) - expected[k]) < 4.0


def test_ifft_returns_filter_scale():
    generator = random.Random(6)
    errors = []
    for _ in range(5):
        samples = [int(generator.gauss(0, 6000)) for _ in range(256)]
        spectrum = np.fft.fft(samples)
        spectrum[0:4] = 0
        spectrum[128] = 0
        spectrum[253:] = 0
        expected = np.fft.ifft(spectrum).real
        result = transform.ifft256(transform.fft256(samples))
        errors.append(np.std(np.array(result) - expected))
    assert max(errors) < 16.0


def test_recip_exact():
    values = [1, 2, 3, 32767, 32768, 32769, 65535, 65536, 1 << 40, (1 << 40) + 12345]
    values += [random.Random(7).randrange(1, 1 << 48) for _ in range(2000)]
    for n in values:
        r, e = fixed.recip(n)
        assert e == math.floor(math.log2(n)) or n >= 1 << 40
        m = n >> (e - 15) if e >= 15 else n << (15 - e)
        assert 1 << 15 <= m < 1 << 16
        assert r == (1 << 31) // m
        assert abs(r * 2.0 ** -(16 + e) * n - 1.0) < 2.0 ** -14


def test_rounding_and_saturation():
    assert fixed.rnd(5, 1) == 3
    assert fixed.rnd(-5, 1) == -2
    assert fixed.rnd(-6, 2) == -1
    assert fixed.rnd(3, -2) == 12
    assert fixed.sat(40000, 16) == 32767
    assert fixed.sat(-40000, 16) == -32768


def test_gray_labels():
    labels = {7: "001", 5: "000", 3: "010", 1: "011", -1: "111", -3: "110", -5: "100", -7: "101"}
    for value, label in labels.items():
        u = value * 2048
        soft = [carrier.soft_bit(v) for v in carrier.axis_soft(u, 3)]
        assert "".join("1" if s < 0 else "0" for s in soft) == label
        bits = [int(c) for c in label]
        assert channel.axis_level(bits) == value
    ordered = [labels[v] for v in (-7, -5, -3, -1, 1, 3, 5, 7)]
    for low, high in zip(ordered, ordered[1:]):
        assert sum(a != b for a, b in zip(low, high)) == 1


def test_demap_round_trip():
    generator = np.random.default_rng(3)
    for code, (bits_re, bits_im, scale, _gain, _levels) in carrier.MODULATIONS.items():
        for _ in range(50):
            bits = [int(b) for b in generator.integers(0, 2, bits_re + bits_im)]
            point = channel.map_bits(code, bits)
            z = (round(point.real * 8192), round(point.imag * 8192))
            word, energy, _decision = carrier.demap(z, code)
            decoded = []
            for slot in range(len(bits)):
                value = (word >> (5 * slot)) & 31
                decoded.append(1 if value & 16 else 0)
            assert decoded == bits
            assert energy < 8


def test_noiseless_channel_decodes():
    table = uniform(6)
    table[20] = 1
    table[21] = 2
    table[22] = 4
    table[23] = 0
    link = Link(2, knee=None, taps=(0.9, 0.3, -0.1, 0.04), noise=0.0)
    link.idle(200)
    link.frame(table, 6)
    link.idle(300)
    model = receive(link, table, 6)
    figures = score(link, model.symbols, [0])
    assert figures["symbols"] == 6
    assert figures["errors"] == 0
    assert figures["bits"] == 6 * (107 * 6 + 1 + 2 + 4)
    assert figures["energy_db"] < -35


def test_rls_lowers_error_energy():
    table = uniform(6)
    results = {}
    for ctrl in (0x1, 0x3):
        link = Link(4, knee=1.3, bias=0.2, taps=(0.9, 0.3, -0.1, 0.04), noise=0.0005)
        link.idle(200)
        for _ in range(4):
            link.frame(table, 32)
        link.idle(300)
        model = receive(link, table, 32, ctrl=ctrl)
        energies = score(link, model.symbols, [0])["energies"]
        results[ctrl] = 10 * math.log10(sum(energies[32:]) / len(energies[32:]))
    assert results[0x3] < results[0x1] - 1.0


def test_dropped_frame_counts():
    table = uniform(4)
    link = Link(8, knee=None, noise=0.0005)
    link.idle(200)
    link.frame(table, 2, corrupt=True)
    link.idle(300)
    link.frame(table, 2)
    link.idle(300)
    model = receive(link, table, 2)
    assert model.read(0x028) == 1
    assert model.read(0x024) == 1


def test_diagonal_limit_bounds_p_in_a_fade():
    table = uniform(4)
    lambda_word = 0x0296FD71
    link = Link(9, knee=1.3, bias=0.2, taps=(0.9, 0.3, -0.1, 0.04), noise=0.0005)
    link.idle(200)
    link.frame(table, 12)
    for _ in range(7):
        link.frame(table, 12, gain=0.01)
    link.idle(300)
    last = link.frame(table, 12)
    link.idle(300)
    model = receive(link, table, 12, lambda_word=lambda_word)
    records = [r for r in model.symbols if r != "RESET" and r["kind"] == "data"]
    updates = [u for r in records for u in r["updates"]]

    # Check that the limit is reached and holds every diagonal entry near it
    bound = rls.P_DIAGONAL_LIMIT * (65536 + (lambda_word >> 16)) // 65536 + 1
    diagonals = [u["diagonal"] for u in updates]
    diagonals += [model.rls.p[i][i] for i in range(model.rls.size)]
    assert model.read(FRAMES_FOUND) == len(link.frames)
    assert model.read(STATUS) & STATUS_RLS_REINIT == 0
    assert sum(u["limited"] for u in updates) > 0
    assert max(diagonals) <= bound

    # Check that the frame after the fade decodes
    frame = link.frames.index(last)
    figures = score(link, [r for r in records if r["frame"] == frame], [0])
    assert figures["symbols"] == 12
    assert figures["errors"] <= 1e-3 * figures["bits"]


def passband_gain(weights):
    """Return the mean magnitude over bins 4..127 of the filter's linear part."""
    taps = {1: weights[0], 2: weights[1], 3: weights[2], 4: weights[3], 5: weights[4]}
    if len(weights) > 12:
        taps[6] = weights[11]
        taps[7] = weights[12]
    total = 0.0
    for k in range(4, 128):
        response = 1.0 + sum(value / 4096.0 * np.exp(-2j * np.pi * k * delay / 256)
                             for delay, value in taps.items())
        total += abs(response)
    return total / 124


def test_early_beat_dropped_only_after_a_beat():
    case = Case("early", 12, "early beats")
    case.core_reset(100)
    case.early_beat(0)
    assert case.model.read(STATUS) & STATUS_SPACING_ERROR == 0
    case.send([0] * 4)
    case.early_beat(0)
    assert case.model.read(STATUS) & STATUS_SPACING_ERROR
    assert case.lines[-3:] == ["BE 000000000000", "B 000000000000", "BE 000000000000"]
    with pytest.raises(ValueError):
        case.early_beat(0)


@pytest.mark.slow
def test_gain_constant_under_noise():
    table = uniform(4)
    link = Link(30, knee=None, taps=(0.9, 0.3, -0.1, 0.04), noise=0.012)
    link.idle(200)
    frames = 40
    for _ in range(frames):
        link.frame(table, 32)
    link.idle(300)
    model = receive(link, table, 32)
    records = [r for r in model.symbols if r != "RESET" and r["kind"] == "data"]
    gains = [passband_gain(r["weights"]) for r in records]
    updates = sum(len(r["updates"]) for r in records)
    energies = score(link, model.symbols, [0])["energies"]
    quarter = len(gains) // 4
    first = sum(gains[quarter:2 * quarter]) / quarter
    last = sum(gains[-quarter:]) / quarter
    print("updates %d, gain min %.4f max %.4f, second quarter %.4f, last quarter %.4f, E %.1f dB"
          % (updates, min(gains), max(gains), first, last,
             10 * math.log10(sum(energies) / len(energies))))
    assert updates == frames * 16 * 4
    assert 0.9 < min(gains) and max(gains) < 1.1
    assert abs(last - first) < 0.02
