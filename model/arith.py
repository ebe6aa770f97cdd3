import numpy as np

# ROTATION TABLE
COS7 = [7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3, 0, 3, 5, 6]
SIN7 = [0, 3, 5, 6, 7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3]
COS7_ARRAY = np.array(COS7, dtype=np.int64)
SIN7_ARRAY = np.array(SIN7, dtype=np.int64)


def unsigned32(value):
    return value & 0xFFFFFFFF


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def signed16(value):
    value &= 0xFFFF
    return value - (1 << 16) if value & 0x8000 else value


def rotate(i, q, theta):
    """Multiply (i, q) by exp(-j theta); scalars or numpy arrays."""
    index = theta >> 28
    if isinstance(index, np.ndarray):
        c = COS7_ARRAY[index]
        s = SIN7_ARRAY[index]
    else:
        c = COS7[index]
        s = SIN7[index]
    rotated_i = (i * c + q * s + 4) >> 3
    rotated_q = (q * c - i * s + 4) >> 3
    return rotated_i, rotated_q


def code_aid_drift(elapsed, freq, code_aid):
    """Code Doppler in whole samples over elapsed samples, rounded."""
    return (elapsed * signed32(freq) * code_aid + (1 << 55)) >> 56


def code_rate(freq, code_aid):
    """Code rate adjustment in 2^-32 samples a sample."""
    return signed32((signed32(freq) * code_aid) >> 24)


def replica_bits(words, period):
    bits = [(words[k >> 5] >> (k & 31)) & 1 for k in range(period)]
    return np.array(bits, dtype=np.int64)


def replica_signs(words, period):
    return 1 - 2 * replica_bits(words, period)
