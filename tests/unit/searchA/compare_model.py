"""Compares the partials dumped by search_datapath_tb with the reference model."""
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from search import dwell_shift, partials, rotate_snapshot  # noqa: E402
from arith import replica_signs  # noqa: E402


def sample_of(count):
    """The bench's sample source: one byte {i, q} per count."""
    mix = (count * 0x9E3779B1) & 0xFFFFFFFF
    mix ^= mix >> 15
    return mix & 0xFF


def signed4(value):
    return value - 16 if value & 8 else value


def main(path):
    words = [0] * 256
    found = {}
    for line in Path(path).read_text().split("\n"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "settings":
            length, period, offset, freq0, freq1, code_aid = (int(f) for f in fields[1:])
        elif fields[0] == "replica":
            words[int(fields[1])] = int(fields[2])
        elif fields[0] == "partial":
            capture, first, slice_index, hypothesis, partial, value_i, value_q = (int(f) for f in fields[1:])
            found.setdefault((capture, first, slice_index), []).append((hypothesis, partial, value_i, value_q))
        else:
            raise SystemExit(f"unparsed line: {line}")

    if not found:
        raise SystemExit("FAIL no partials in the dump")
    signs = replica_signs(words, period)
    checked = 0
    mismatches = 0
    for (capture, first, slice_index), entries in sorted(found.items()):
        freq = (freq0, freq1)[slice_index]
        samples = [sample_of(capture + t) for t in range(16 * length)]
        snap_i = np.array([signed4(s >> 4) for s in samples], dtype=np.int64)
        snap_q = np.array([signed4(s & 15) for s in samples], dtype=np.int64)
        rotated_i, rotated_q = rotate_snapshot(snap_i, snap_q, freq)
        shift = dwell_shift(capture, first, freq, code_aid, period)
        hypotheses = sorted({entry[0] for entry in entries})
        starts = np.array([(offset + h + shift) % period for h in hypotheses], dtype=np.int64)
        part_i, part_q = partials(rotated_i, rotated_q, signs, starts, length)
        row = {h: n for n, h in enumerate(hypotheses)}
        for hypothesis, partial, value_i, value_q in entries:
            want_i = int(part_i[row[hypothesis], partial])
            want_q = int(part_q[row[hypothesis], partial])
            checked += 1
            if (want_i, want_q) != (value_i, value_q):
                mismatches += 1
                if mismatches <= 10:
                    print(f"mismatch capture {capture} slice {slice_index} h {hypothesis} j {partial}: "
                          f"got {value_i} {value_q}, model {want_i} {want_q}")
    if mismatches or checked == 0:
        print(f"FAIL compare_model: {mismatches} of {checked} partials differ from the model")
        return 1
    print(f"PASS compare_model: {checked} partials equal to the model")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
