#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.dont_write_bytecode = True

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.join(here, "..", "..", "..")
sys.path.insert(0, os.path.join(root, "model"))
sys.path.insert(0, here)

import frontend  # noqa: E402
from track_reference import MASK32, write_hex  # noqa: E402

FIRST_COUNT = 250
EVENTS = 13


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="folder of a model case, such as tests/cases/track")
    parser.add_argument("out")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    config = read_words(os.path.join(args.case, "config.hex"))
    stimulus = read_words(os.path.join(args.case, "stim.hex"))
    hyps = read_words(os.path.join(args.case, "list.hex"))
    c1 = read_words(os.path.join(args.case, "c1.hex"))[0]
    code = read_words(os.path.join(args.case, "code.hex"))
    track = read_words(os.path.join(args.case, "track.hex"))

    stim_i = [((value >> 4) & 15) - 16 if value & 0x80 else (value >> 4) & 15 for value in stimulus]
    stim_q = [(value & 15) - 16 if value & 0x8 else value & 15 for value in stimulus]
    sample_i, sample_q = frontend.decimate(stim_i, stim_q)

    # the bench takes the gap to the next sample with each one
    rng = random.Random(3)
    samples = []
    for count in range(FIRST_COUNT, len(stimulus)):
        gap = 40 if rng.random() < 0.3 else rng.randint(40, 80)
        samples.append((gap << 40) | (count << 8) | ((int(sample_i[count]) & 15) << 4)
                       | (int(sample_q[count]) & 15))
    write_hex(os.path.join(args.out, "samples.hex"), samples, digits=12)
    write_hex(os.path.join(args.out, "sample_total.hex"), [len(samples)])

    length = config[0]
    listing = [8, c1, config[1], config[2], config[3], config[4], (1 << 28) // length] + hyps
    write_hex(os.path.join(args.out, "list.hex"), listing)
    write_hex(os.path.join(args.out, "code.hex"), code + [0] * (256 - len(code)))

    # seeds in the cycles after the sample whose count the case gives for them
    gains = config[9]
    events = []
    seeded = 0
    for channel in range(4):
        entry = config[12 + channel]
        if entry == MASK32:
            continue
        seeded += 1
        events += [config[29] - FIRST_COUNT, 1, channel, entry, config[16 + channel], config[8],
                   gains & 31, (gains >> 8) & 31, config[10], config[7]]
    events += [MASK32] * (10 * (EVENTS - seeded))
    write_hex(os.path.join(args.out, "events.hex"), events)

    dumps = config[27]
    expect = []
    for channel in range(4):
        expect += [dumps if config[12 + channel] != MASK32 else 0, 0, 0, 0]
    for channel in range(4):
        if config[12 + channel] != MASK32:
            expect += track[8 * dumps * channel:8 * dumps * (channel + 1)]
    write_hex(os.path.join(args.out, "expect.hex"), expect)
    write_hex(os.path.join(args.out, "truth.hex"), [0, 0])
    print(f"{args.case}: {len(samples)} samples, {seeded} channels, {dumps} dumps each")


if __name__ == "__main__":
    main()
