import numpy as np

DECIMATION = 16
FIRST_EXACT = 3  # first sample the chip produces after an enable


def cic_taps():
    boxcar = np.ones(DECIMATION, dtype=np.int64)
    return np.convolve(np.convolve(boxcar, boxcar), boxcar)


def hold_blocks(blocks):
    """Raw sample stream of a stimulus that holds each value for 16 raw samples."""
    return np.repeat(np.asarray(blocks, dtype=np.int64), DECIMATION)


def cic_output(raw):
    # o[n] = sum h[k] x[16n + 15 - k]; raw samples before 0 count as 0
    full = np.convolve(raw, cic_taps())
    count = len(raw) // DECIMATION
    return full[DECIMATION - 1:DECIMATION * count:DECIMATION]


def round_to_4_bits(output):
    return np.clip((output + 512) >> 10, -8, 7)


def decimate(stim_i, stim_q):
    """Decimated samples s[n], indexed by count n (one per stimulus block)."""
    sample_i = round_to_4_bits(cic_output(hold_blocks(stim_i)))
    sample_q = round_to_4_bits(cic_output(hold_blocks(stim_q)))
    return sample_i, sample_q
