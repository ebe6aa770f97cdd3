#!/usr/bin/env python3
import os
import sys

sys.dont_write_bytecode = True
import tempfile
from types import SimpleNamespace

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "..", "model"))
sys.path.insert(0, here)

import track  # noqa: E402
import track_reference  # noqa: E402


def main():
    with tempfile.TemporaryDirectory() as folder:
        _, scenario = track_reference.tracking(folder, False)
    samples = scenario["samples"]
    listing = scenario["listing"]
    first_count = samples[0][1]
    end_count = samples[scenario["fe_reset_at"]][1] + 1
    sample_i = {}
    sample_q = {}
    for _, count, i, q in samples[:scenario["fe_reset_at"] + 1]:
        sample_i[count] = i
        sample_q[count] = q

    entries = []
    for hyp in listing["hyp"]:
        entries.append(SimpleNamespace(slice=(hyp >> 12) & 1, bin=(hyp >> 8) & 15,
                                       hypothesis=hyp & 255))
    search = SimpleNamespace(
        entries=entries,
        settings=SimpleNamespace(slice_freq=[listing["f0"], listing["f1"]],
                                 offset=listing["offset"], period=listing["p"]),
        captures=[listing["c1"]],
        bin_step=listing["bin_step"])

    model = scenario["model"]
    failures = 0
    if track.SEED_FRACTION != track_reference.SEED_FRACTION:
        print(f"FAIL the model seeds the code fraction at {track.SEED_FRACTION:#x}, "
              f"the specification and the RTL at {track_reference.SEED_FRACTION:#x}")
        failures += 1
    compared = 0
    seeded = {}
    for event in scenario["events"]:
        if event["kind"] == "seed" and event["index"] < scenario["fe_reset_at"]:
            hyp = listing["hyp"][event["entry"]]
            if (hyp >> 31) and event["ns"] > samples[event["index"] + 2][1]:
                seeded[event["channel"]] = event
    for number, event in sorted(seeded.items()):
        settings = track.TrackSettings(event["track_l"], event["fll"], event["dll"],
                                       event["thresh"], event["aid"])
        channel = track.seed_channel(search, event["entry"], event["ns"], settings)
        dumps = track.run_channel(channel, sample_i, sample_q, scenario["words"], end_count)
        expected = model.channels[number].published[:len(dumps)]
        if len(expected) != len(dumps):
            print(f"FAIL channel {number}: model has {len(dumps)} dumps, reference {len(expected)}")
            failures += 1
        for k, (dump, row) in enumerate(zip(dumps, expected)):
            compared += 1
            if dump.words() != row:
                print(f"FAIL channel {number} dump {k + 1}: model {dump.words()} reference {row}")
                failures += 1
                break
        print(f"channel {number}: {len(dumps)} dumps compared with the model")
    if compared == 0:
        print("FAIL nothing compared")
        failures += 1
    if failures:
        sys.exit(1)
    print("PASS compare_model")


if __name__ == "__main__":
    main()
