from dataclasses import dataclass

import numpy as np

from arith import code_aid_drift, replica_signs, rotate, unsigned32

HYPOTHESES = 256
PARTIALS = 16
BINS = 16
SLICES = 2
LIST_LENGTH = 8
VALUE_MAX = 65535

# FFT TWIDDLES
# W^e = exp(-2 pi j e / 16) as round(16384 cos), round(-16384 sin), e = 0..9
TWIDDLE_REAL = [16384, 15137, 11585, 6270, 0, -6270, -11585, -15137, -16384, -15137]
TWIDDLE_IMAG = [0, -6270, -11585, -15137, -16384, -15137, -11585, -6270, 0, 6270]


@dataclass
class SearchSettings:
    length: int                 # L
    period: int                 # P
    offset: int                 # O
    slice_freq: tuple           # (F0, F1), raw 32-bit words
    dwells: int = 1             # D
    power_shift: int = 0
    code_aid: int = 0
    capture_at: int = 0         # C_1 (timed capture)
    dwell_spacing: int = 0

    def latched(self):
        """Settings as a start latches them (low bits of L and P ignored)."""
        return SearchSettings(self.length & ~7, self.period & ~31, self.offset,
                              tuple(unsigned32(f) for f in self.slice_freq), self.dwells,
                              self.power_shift & 63, self.code_aid & 0xFFFF,
                              unsigned32(self.capture_at), unsigned32(self.dwell_spacing))


@dataclass
class ListEntry:
    value: int
    slice: int
    bin: int
    hypothesis: int

    def hyp_word(self):
        return (1 << 31) | (self.slice << 12) | (self.bin << 8) | self.hypothesis


@dataclass
class SearchResult:
    settings: SearchSettings
    captures: list              # C_1 .. C_D
    shifts: list                # shifts[d][slice]
    accumulation: np.ndarray    # [slice, h, bin]
    entries: list               # sorted list, largest first
    saturated: bool
    bin_step: int = 0


def start_refused(settings):
    s = settings.latched()
    return (not 104 <= s.length <= 1024 or not 256 <= s.period <= 8192
            or s.offset >= s.period or s.dwells == 0)


def bin_step(length):
    return (1 << 28) // length


def signed_bin(bin_index):
    return bin_index if bin_index < 8 else bin_index - 16


# DWELL SHIFT
def dwell_shift(capture, first_capture, freq, code_aid, period):
    elapsed = (capture - first_capture) & 0xFFFFFFFF
    delta = code_aid_drift(elapsed, freq, code_aid)
    return (elapsed + delta) % period


# CARRIER ROTATION
def rotate_snapshot(snap_i, snap_q, freq):
    t = np.arange(len(snap_i), dtype=np.int64)
    theta = (t * unsigned32(freq)) & 0xFFFFFFFF
    return rotate(snap_i.astype(np.int64), snap_q.astype(np.int64), theta)


# CORRELATION INTO PARTIALS
def partials(rotated_i, rotated_q, signs, starts, length):
    """X_j for each replica start: arrays [start, j] of I and Q."""
    period = len(signs)
    t = np.arange(PARTIALS * length, dtype=np.int64)
    replica = signs[(starts[:, None] + t[None, :]) % period]
    shape = (len(starts), PARTIALS, length)
    part_i = (replica * rotated_i).reshape(shape).sum(axis=2)
    part_q = (replica * rotated_q).reshape(shape).sum(axis=2)
    return part_i, part_q


# FFT
def times_minus_j(re, im, power):
    """(re + j im) (-j)^power."""
    power %= 4
    if power == 0:
        return re, im
    if power == 1:
        return im, -re
    if power == 2:
        return -re, -im
    return -im, re


def twiddle(re, im, exponent):
    if exponent == 0:
        return re, im
    wr = TWIDDLE_REAL[exponent]
    wi = TWIDDLE_IMAG[exponent]
    return (re * wr - im * wi + 8192) >> 14, (re * wi + im * wr + 8192) >> 14


def fft16(x_re, x_im):
    """Radix-4 x radix-4 FFT over the last axis (16 partials), bins in natural order."""
    out_re = [None] * BINS
    out_im = [None] * BINS
    z_re = [[None] * 4 for b in range(4)]
    z_im = [[None] * 4 for b in range(4)]

    # first stage and twiddles
    for b in range(4):
        for k1 in range(4):
            y_re = 0
            y_im = 0
            for a in range(4):
                re, im = times_minus_j(x_re[..., 4 * a + b], x_im[..., 4 * a + b], a * k1)
                y_re = y_re + re
                y_im = y_im + im
            z_re[b][k1], z_im[b][k1] = twiddle(y_re, y_im, b * k1)

    # second stage
    for k1 in range(4):
        for k2 in range(4):
            sum_re = 0
            sum_im = 0
            for b in range(4):
                re, im = times_minus_j(z_re[b][k1], z_im[b][k1], b * k2)
                sum_re = sum_re + re
                sum_im = sum_im + im
            out_re[k1 + 4 * k2] = sum_re
            out_im[k1 + 4 * k2] = sum_im

    return np.stack(out_re, axis=-1), np.stack(out_im, axis=-1)


# POWER AND ACCUMULATION
def scaled_power(x_re, x_im, power_shift):
    power = x_re * x_re + x_im * x_im
    shifted = power >> power_shift
    clipped = bool((shifted > VALUE_MAX).any())
    return np.minimum(shifted, VALUE_MAX), clipped


def accumulate(old, value):
    total = old + value
    clipped = bool((total > VALUE_MAX).any())
    return np.minimum(total, VALUE_MAX), clipped


# SORTED LIST
def insert_entry(entries, candidate):
    """Insert ahead of the first entry that is empty or strictly smaller."""
    for position in range(LIST_LENGTH):
        if position == len(entries) or candidate.value > entries[position].value:
            entries.insert(position, candidate)
            del entries[LIST_LENGTH:]
            return


def sort_dwell(accumulation):
    # write order: pass (slice, then group), phase, bin
    entries = []
    for slice_index in range(SLICES):
        for hypothesis in range(HYPOTHESES):
            for bin_index in range(BINS):
                value = int(accumulation[slice_index, hypothesis, bin_index])
                insert_entry(entries, ListEntry(value, slice_index, bin_index, hypothesis))
    return entries


# SEARCH
def run_search(sample_i, sample_q, code_words, settings):
    s = settings.latched()
    signs = replica_signs(code_words, s.period)
    size = PARTIALS * s.length
    accumulation = np.zeros((SLICES, HYPOTHESES, BINS), dtype=np.int64)
    saturated = False
    captures = []
    shifts = []

    for dwell in range(1, s.dwells + 1):
        capture = unsigned32(s.capture_at + (dwell - 1) * s.dwell_spacing)
        captures.append(capture)
        snap_i = sample_i[capture:capture + size]
        snap_q = sample_q[capture:capture + size]
        if len(snap_i) != size:
            raise ValueError("stimulus ends inside the capture of dwell %d" % dwell)
        dwell_shifts = []

        for slice_index in range(SLICES):
            freq = s.slice_freq[slice_index]
            shift = dwell_shift(capture, captures[0], freq, s.code_aid, s.period)
            dwell_shifts.append(shift)
            rotated_i, rotated_q = rotate_snapshot(snap_i, snap_q, freq)
            starts = (s.offset + np.arange(HYPOTHESES, dtype=np.int64) + shift) % s.period
            part_i, part_q = partials(rotated_i, rotated_q, signs, starts, s.length)
            bins_re, bins_im = fft16(part_i, part_q)
            power, clipped = scaled_power(bins_re, bins_im, s.power_shift)
            saturated |= clipped
            if dwell == 1:
                accumulation[slice_index] = power
            else:
                accumulation[slice_index], clipped = accumulate(accumulation[slice_index], power)
                saturated |= clipped

        shifts.append(dwell_shifts)

    entries = sort_dwell(accumulation)
    return SearchResult(s, captures, shifts, accumulation, entries, saturated, bin_step(s.length))


# HOST WINDOW
def window_address(macro, word, half):
    return (macro << 10) | (word << 1) | half


def window_word(accumulation, macro, word, half):
    """32-bit word of the accumulation window at {m, a, half}."""
    slice_index = word >> 8
    hypothesis = word & 255
    low = int(accumulation[slice_index, hypothesis, 4 * macro + 2 * half])
    high = int(accumulation[slice_index, hypothesis, 4 * macro + 2 * half + 1])
    return (high << 16) | low
