import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from arith import code_rate, rotate, signed32                     # noqa: E402
from frontend import cic_output, cic_taps, decimate, hold_blocks  # noqa: E402
from search import (TWIDDLE_IMAG, TWIDDLE_REAL, VALUE_MAX, ListEntry,  # noqa: E402
                    SearchResult, SearchSettings, accumulate, bin_step, fft16,
                    insert_entry, run_search, scaled_power)
from track import SEED_FRACTION, TrackSettings, run_channel, seed_channel  # noqa: E402


# HELPERS
def random_code(period, seed):
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, size=period)
    words = [0] * 256
    for k, bit in enumerate(bits):
        words[k >> 5] |= int(bit) << (k & 31)
    return words, 1 - 2 * bits


def planted_samples(signs, count, phase, freq, amplitude, code_aid=0, noise=0.0, seed=0,
                    fraction=0.5):
    """Decimated samples with one signal whose code index at count 0 is phase."""
    period = len(signs)
    n = np.arange(count, dtype=np.int64)
    rate = code_rate(freq, code_aid)
    position = (phase << 32) + round(fraction * (1 << 32)) + n * ((1 << 32) + rate)
    chip = signs[(position >> 32) % period]
    angle = 2 * np.pi * (n * signed32(freq) / 2.0 ** 32)
    rng = np.random.default_rng(seed)
    sample_i = amplitude * chip * np.cos(angle) + noise * rng.standard_normal(count)
    sample_q = amplitude * chip * np.sin(angle) + noise * rng.standard_normal(count)
    return (np.clip(np.round(sample_i), -8, 7).astype(np.int64),
            np.clip(np.round(sample_q), -8, 7).astype(np.int64))


# FRONT END
def test_cic_is_cube_of_boxcar():
    taps = cic_taps()
    assert len(taps) == 46 and taps.sum() == 4096
    raw = np.random.default_rng(9).integers(-8, 8, size=16 * 20)
    output = cic_output(raw)
    for n in range(2, 20):
        expected = sum(int(taps[k]) * int(raw[16 * n + 15 - k]) for k in range(46))
        assert output[n] == expected


def test_held_block_weights():
    blocks = np.zeros(10, dtype=np.int64)
    blocks[4] = 1
    output = cic_output(hold_blocks(blocks))
    assert list(output[3:8]) == [0, 816, 2720, 560, 0]
    sample_i, sample_q = decimate(np.full(10, 1), np.full(10, -2))
    assert sample_i[5] == 4 and sample_q[5] == -8


def test_rotation_range():
    values = np.arange(-8, 8)
    i, q = np.meshgrid(values, values)
    for index in range(16):
        rotated_i, rotated_q = rotate(i.astype(np.int64), q.astype(np.int64), np.int64(index << 28))
        assert rotated_i.min() >= -10 and rotated_i.max() <= 10
        assert rotated_q.min() >= -10 and rotated_q.max() <= 10


# FFT
def test_twiddle_table():
    for exponent in range(10):
        angle = 2 * math.pi * exponent / 16
        assert TWIDDLE_REAL[exponent] == round(16384 * math.cos(angle))
        assert TWIDDLE_IMAG[exponent] == round(-16384 * math.sin(angle))


def test_fft_against_numpy():
    rng = np.random.default_rng(3)
    x_re = rng.integers(-10240, 10241, size=(2000, 16))
    x_im = rng.integers(-10240, 10241, size=(2000, 16))
    bins_re, bins_im = fft16(x_re, x_im)
    reference = np.fft.fft(x_re + 1j * x_im, axis=1)

    # each twiddled point carries 0.5 of rounding and |Y| 2^-15 of table error a part
    y_max = 4 * 10240 * 2
    bound = 4 * (0.5 + y_max * 2.0 ** -15)
    error = max(np.abs(bins_re - reference.real).max(), np.abs(bins_im - reference.imag).max())
    assert error <= bound, "FFT error %.2f above %.2f" % (error, bound)
    assert np.abs(bins_re).max() < 1 << 20 and np.abs(bins_im).max() < 1 << 20


# SEARCH
def test_planted_signal_found():
    period = 1024
    length = 128
    words, signs = random_code(period, 1)
    offset = 300
    capture = 1000
    hypothesis = 77
    bin_index = 13
    slice_freq = (-(1 << 25), 1 << 24)
    freq = slice_freq[1] + (bin_index - 16) * bin_step(length)
    phase = (offset + hypothesis - capture) % period
    sample_i, sample_q = planted_samples(signs, capture + 16 * length, phase, freq, 2.0,
                                         noise=1.5, seed=4)
    settings = SearchSettings(length, period, offset, slice_freq, 1, 6, 0, capture, 0)
    result = run_search(sample_i, sample_q, words, settings)
    top = result.entries[0]
    assert (top.slice, top.bin, top.hypothesis) == (1, bin_index, hypothesis)
    assert top.value > 10 * result.entries[7].value


def test_tie_rule():
    entries = []
    insert_entry(entries, ListEntry(0, 0, 0, 0))
    assert len(entries) == 1
    for hypothesis in range(1, 12):
        insert_entry(entries, ListEntry(500, 0, 0, hypothesis))
    insert_entry(entries, ListEntry(700, 1, 3, 200))
    insert_entry(entries, ListEntry(500, 1, 3, 201))
    assert [e.value for e in entries] == [700] + [500] * 7
    assert [e.hypothesis for e in entries] == [200, 1, 2, 3, 4, 5, 6, 7]


def test_saturation():
    big = np.array([[1 << 20]], dtype=np.int64)
    value, clipped = scaled_power(big, big, 4)
    assert clipped and value[0, 0] == VALUE_MAX
    value, clipped = scaled_power(big, big, 26)
    assert not clipped and value[0, 0] == 32768
    total, clipped = accumulate(value, value)
    assert clipped and total[0, 0] == VALUE_MAX
    total, clipped = accumulate(value, value - 1)
    assert not clipped and total[0, 0] == VALUE_MAX


def test_dwell_shift_follows_code_doppler():
    period = 992
    length = 104
    code_aid = 65535
    words, signs = random_code(period, 2)
    slice_freq = (1 << 28, -(1 << 28))
    spacing = 4096
    dwells = 4
    hypothesis = 140
    capture = 500
    phase = (hypothesis - capture) % period
    count = capture + (dwells - 1) * spacing + 16 * length
    sample_i, sample_q = planted_samples(signs, count, phase, slice_freq[0], 2.0, code_aid,
                                         noise=1.5, seed=5)

    # one sample of code Doppler a dwell spacing in slice 0
    single = SearchSettings(length, period, 0, slice_freq, 1, 10, code_aid, capture, spacing)
    aided = SearchSettings(length, period, 0, slice_freq, dwells, 10, code_aid, capture, spacing)
    unaided = SearchSettings(length, period, 0, slice_freq, dwells, 10, 0, capture, spacing)
    one = run_search(sample_i, sample_q, words, single)
    many = run_search(sample_i, sample_q, words, aided)
    wrong = run_search(sample_i, sample_q, words, unaided)

    assert [shift[0] for shift in many.shifts] == [0, 129, 258, 387]
    assert [shift[1] for shift in many.shifts] == [0, 127, 254, 381]
    top = many.entries[0]
    assert (top.slice, top.bin, top.hypothesis) == (0, 0, hypothesis)
    assert top.value > 3.5 * one.entries[0].value
    assert top.value > 2 * wrong.entries[0].value


# TRACKING
def seeded_search(period, offset, capture, slice_freq, length, hypothesis, bin_index):
    settings = SearchSettings(length, period, offset, slice_freq, 1, 0, 0, capture, 0).latched()
    entry = ListEntry(1000, 0, bin_index, hypothesis)
    return SearchResult(settings, [capture], [[0, 0]], None, [entry], False, bin_step(length))


def test_tracking_locks_and_pulls_in():
    period = 2048
    code_aid = 3000
    words, signs = random_code(period, 6)
    search_length = 128
    slice_freq = (40000000, 0)
    offset_error = bin_step(search_length) // 4
    true_freq = slice_freq[0] + 2 * bin_step(search_length) + offset_error
    hypothesis = 60
    capture = 1000
    start = 5000
    phase = (hypothesis - capture) % period
    count = start + 40 * 1024 + 16
    fraction = SEED_FRACTION / 2.0 ** 32 + 0.05
    sample_i, sample_q = planted_samples(signs, count, phase, true_freq, 5.0, code_aid,
                                         noise=1.0, seed=7, fraction=fraction)

    search = seeded_search(period, 0, capture, slice_freq, search_length, hypothesis, 2)
    settings = TrackSettings(1024, 7, 4, 4000000, code_aid)
    channel = seed_channel(search, 0, start, settings)
    assert channel.freq == true_freq - offset_error
    dumps = run_channel(channel, sample_i, sample_q, words, count)

    assert len(dumps) == 40
    assert all(d.in_lock() for d in dumps)
    assert abs(dumps[-1].freq - true_freq) < offset_error // 16
    assert abs(dumps[0].freq - true_freq) > offset_error // 2

    # a clean chip-rate signal gives the DLL no error until the code slips, so allow two dips
    weak = [d.dumps for d in dumps[10:] if d.prompt_power < 0.8 * (5 * 0.875 * 1024) ** 2]
    assert len(weak) <= 2, "weak dumps %s" % weak


def test_lost_lock_after_four_misses():
    period = 1024
    code_aid = 60000
    words, signs = random_code(period, 8)
    slice_freq = (1 << 24, 0)
    start = 3000
    capture = 1000
    count = start + 12 * 128
    sample_i, sample_q = planted_samples(signs, count, (50 - capture) % period, slice_freq[0],
                                         4.0, code_aid, noise=0.5,
                                         fraction=SEED_FRACTION / 2.0 ** 32 + 0.1)
    sample_i[start + 5 * 128:] = 0
    sample_q[start + 5 * 128:] = 0
    search = seeded_search(period, 0, capture, slice_freq, 128, 50, 0)
    settings = TrackSettings(128, 10, 10, 50000, code_aid)
    dumps = run_channel(seed_channel(search, 0, start, settings), sample_i, sample_q, words, count)
    assert [d.misses for d in dumps] == [0] * 5 + [1, 2, 3, 4, 4, 4, 4]
    assert [d.dumps for d in dumps if d.lost_lock] == [9]


# RUNNER
def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name)
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
