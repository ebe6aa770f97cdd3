#!/usr/bin/env python3
import argparse
import math
import os
import random

MASK32 = 0xFFFFFFFF
SEED_FRACTION = 1 << 31

COS = [7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3, 0, 3, 5, 6]
SIN = [0, 3, 5, 6, 7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def seed(slice_freq, bin_step, bin_code, hypothesis, offset, period, c1, ns, code_aid):
    k = signed(bin_code, 4)
    freq = signed(slice_freq + k * bin_step, 32)
    phase = (offset + hypothesis) % period
    elapsed = (ns - c1) & MASK32
    delta = (elapsed * freq * code_aid + (1 << 55)) >> 56
    index = (phase + elapsed + delta) % period
    rate = signed((freq * code_aid) >> 24, 32)
    return freq, rate, index


def rotate(i, q, theta):
    c = COS[theta >> 28]
    s = SIN[theta >> 28]
    return (i * c + q * s + 4) >> 3, (q * c - i * s + 4) >> 3


class Channel:
    def __init__(self, number):
        self.number = number
        self.state = "idle"
        self.miss = 0
        self.entry = 0
        self.dumps = 0
        self.published = []
        self.lost_lock = 0
        self.late = 0
        self.rejected = 0

    def in_lock(self):
        return self.state in ("armed", "running") and self.miss < 4


class Model:
    def __init__(self, listing, code_bits):
        self.listing = listing
        self.code = code_bits
        self.channels = [Channel(c) for c in range(4)]

    def replica(self, channel, k):
        return 1 if self.code[k % channel.period] else 0

    # SEED AND CONTROL
    def seed(self, ch, event):
        lst = self.listing
        hyp = lst["hyp"][event["entry"]]
        valid = (hyp >> 31) & 1
        if not valid:
            ch.rejected += 1
            return
        slice_sel = (hyp >> 12) & 1
        freq, rate, index = seed(lst["f1"] if slice_sel else lst["f0"], lst["bin_step"],
                                 (hyp >> 8) & 15, hyp & 255, lst["offset"], lst["p"],
                                 lst["c1"], event["ns"], event["aid"])
        ch.state = "armed"
        ch.seen = False
        ch.delay = 2
        ch.miss = 0
        ch.entry = event["entry"]
        ch.freq = freq
        ch.rate = rate
        ch.index = index
        ch.period = lst["p"]
        ch.length = event["track_l"]
        ch.ns = event["ns"]
        ch.fll = event["fll"]
        ch.dll = event["dll"]
        ch.thresh = event["thresh"]
        ch.aid = event["aid"]
        ch.theta = 0
        ch.frac = SEED_FRACTION
        ch.loop_freq = freq
        ch.loop_rate = rate
        ch.previous = None
        ch.dumps = 0
        ch.pending = None

    def mark_out_of_lock(self):
        for ch in self.channels:
            if ch.in_lock():
                ch.miss = 4
                ch.lost_lock += 1

    # PER SAMPLE
    def sample(self, count, i, q):
        for ch in self.channels:
            if ch.state == "armed":
                if ch.delay > 0:
                    ch.delay -= 1
                    continue
                diff = signed(count - ch.ns, 32)
                if not ch.seen and diff > 0:
                    ch.state = "idle"
                    ch.late += 1
                    continue
                ch.seen = True
                if diff < 0:
                    continue
                ch.state = "running"
                ch.acc = [0] * 6
                ch.taken = 0
            if ch.state != "running":
                continue
            if ch.pending is not None and signed(count - ch.pending[0], 32) >= 0:
                ch.freq, ch.rate = ch.pending[1], ch.pending[2]
                ch.pending = None
            ri, rq = rotate(i, q, ch.theta)
            bits = [self.replica(ch, ch.index + 1), self.replica(ch, ch.index),
                    self.replica(ch, ch.index - 1)]
            for n, bit in enumerate(bits):
                sign = -1 if bit else 1
                ch.acc[2 * n] = signed(ch.acc[2 * n] + sign * ri, 16)
                ch.acc[2 * n + 1] = signed(ch.acc[2 * n + 1] + sign * rq, 16)
            code_index = ch.index
            ch.theta = (ch.theta + ch.freq) & MASK32
            u = ch.frac + ch.rate
            ch.frac = u & MASK32
            ch.index = (ch.index + 1 + (u >> 32)) % ch.period
            ch.taken += 1
            if ch.taken == ch.length:
                self.update(ch, count, code_index)
                ch.acc = [0] * 6
                ch.taken = 0

    # LOOP UPDATE
    def update(self, ch, count, code_index):
        ei, eq, pi, pq, li, lq = ch.acc
        pp = pi * pi + pq * pq
        pe = ei * ei + eq * eq
        pl = li * li + lq * lq
        freq = ch.loop_freq
        if ch.previous is not None:
            qi, qq = ch.previous
            cross = qi * pq - qq * pi
            dot = qi * pi + qq * pq
            term = cross if dot >= 0 else -cross
            freq = signed(freq + (term >> ch.fll), 32)
        rate = signed(((freq * ch.aid) >> 24) + ((pe - pl) >> ch.dll), 32)
        if pp >= ch.thresh:
            ch.miss = 0
        elif ch.miss < 4:
            ch.miss += 1
            if ch.miss == 4:
                ch.lost_lock += 1
        ch.previous = (pi, pq)
        ch.loop_freq = freq
        ch.loop_rate = rate
        ch.dumps += 1
        ch.pending = ((count + 4) & MASK32, freq, rate)
        prompt = ((pi & 0xFFFF) << 16) | (pq & 0xFFFF)
        ch.published.append([ch.dumps, freq & MASK32, rate & MASK32, code_index, prompt, pp, pe, pl])


def lfsr_chips(count, state=0x1D):
    chips = []
    for _ in range(count):
        bit = ((state >> 7) ^ (state >> 5) ^ (state >> 4) ^ (state >> 3)) & 1
        chips.append(state & 1)
        state = ((state << 1) | bit) & 0xFF
    return chips


def quantize(value):
    return max(-8, min(7, int(math.floor(value + 0.5))))


def write_hex(path, values, digits=8):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


# SEED CASES
def seed_cases(out):
    rng = random.Random(7)
    cases = [
        # slice_freq, bin_step, bin, h, offset, period, c1, ns, aid
        (0x00100000, 262144, 3, 10, 100, 1024, 5000, 9000, 16777),
        (0xFFF00000, 2581110, 8, 255, 8100, 8192, 0xFFFFFF00, 0x00000200, 65535),
        (0x7FFF0000, 262144, 7, 200, 60, 256, 0x12345678, 0x02345678, 40000),
        (0x80000000, 131072, 15, 0, 0, 2048, 0, 0, 12345),
        (0, 262144, 0, 0, 0, 256, 77, 77, 0),
    ]
    for _ in range(11):
        period = 32 * rng.randint(8, 256)
        cases.append((rng.getrandbits(32), rng.randint(262144, 2581110), rng.getrandbits(4),
                      rng.getrandbits(8), rng.randrange(period), period, rng.getrandbits(32),
                      rng.getrandbits(32), rng.getrandbits(16)))
    lines = []
    for case in cases:
        freq, rate, index = seed(*case)
        lines += list(case) + [freq, rate, index]
    write_hex(os.path.join(out, "seed_cases.hex"), lines)
    return len(cases)


# TRACKING SCENARIO
def tracking(out, corrupt):
    rng = random.Random(11)
    period = 1024
    chips = lfsr_chips(256)
    code_bits = [chips[k // 4] for k in range(period)]
    words = []
    for w in range(period // 32):
        word = 0
        for b in range(32):
            word |= code_bits[32 * w + b] << b
        words.append(word)
    words += [rng.getrandbits(32) for _ in range(256 - len(words))]

    search_l = 1024
    bin_step = (1 << 28) // search_l
    c1 = 1000
    offset = 100
    f0 = 0x00200000
    f1 = signed(0xFFE00000, 32)
    code_aid = 16777
    hyp_signal = 40
    listing = {
        "c1": c1, "p": period, "offset": offset, "f0": f0 & MASK32, "f1": f1 & MASK32,
        "bin_step": bin_step,
        "hyp": [(1 << 31) | (0 << 12) | (2 << 8) | hyp_signal,
                (1 << 31) | (0 << 12) | (1 << 8) | hyp_signal,
                (1 << 31) | (1 << 12) | (14 << 8) | 7,
                (1 << 31) | (0 << 12) | (2 << 8) | 200,
                (1 << 31) | (1 << 12) | (3 << 8) | 200,
                0, 0, 0],
    }

    # signal: carrier offset from the bin centre of entry 0, code aligned to entry 0 at count Ns0
    seed_freq = signed(f0 + 2 * bin_step, 32)
    true_freq = seed_freq + 700000
    amplitude = 5.0
    first_count = 20000
    ns0 = first_count + 40
    p0 = (offset + hyp_signal) % period
    true_rate = true_freq * code_aid / (1 << 24) / (1 << 32)

    def code_value(count):
        # replica position of the signal at this count: index p0 + E at count c1
        position = p0 + (count - c1) * (1.0 + true_rate) + 0.3
        return code_bits[int(math.floor(position)) % period]

    samples = []
    count = first_count
    phase = 0.0
    total = 5200
    fe_reset_at = 3000
    for n in range(total):
        if n == fe_reset_at + 1:
            count += 5
        c = -1.0 if code_value(count) else 1.0
        angle = 2 * math.pi * (true_freq / 2 ** 32) * (count - first_count)
        i = quantize(amplitude * c * math.cos(angle) + rng.gauss(0, 0.6))
        q = quantize(amplitude * c * math.sin(angle) + rng.gauss(0, 0.6))
        # full-scale negative values, whose negation needs a fifth bit in the rotator
        if n % 97 == 0:
            i = -8
        if n % 89 == 0:
            q = -8
        gap = 40 if rng.random() < 0.3 else rng.randint(40, 90)
        samples.append((gap, count, i, q))
        count += 1

    base = {"track_l": 128, "fll": 0, "dll": 2, "thresh": 50000, "aid": code_aid}
    events = []

    def event(index, kind, channel, **fields):
        item = {"index": index, "kind": kind, "channel": channel, "entry": 0, "ns": 0}
        item.update(base)
        item.update(fields)
        events.append(item)

    event(2, "seed", 0, entry=0, ns=ns0)
    event(2 + 10, "seed", 1, entry=1, ns=ns0 + 128 * 3)
    event(30, "seed", 2, entry=4, ns=first_count + 60)
    event(40, "seed", 3, entry=2, ns=first_count + 20)
    event(41, "seed", 3, entry=5, ns=first_count + 100)
    event(45, "seed", 3, entry=0, ns=ns0 + 128 * 4, track_l=64, dll=1)
    event(fe_reset_at, "fe_reset", 0)
    event(4000, "stop", 1)
    event(4967, "stop_in_job", 3)
    event(4300, "seed", 1, entry=0, ns=samples[4310][1], fll=1)
    event(5000, "bist", 0)
    event(5010, "seed", 2, entry=0, ns=samples[5100][1])

    model = Model(listing, code_bits)
    pending = sorted(events, key=lambda e: e["index"])
    for n, (gap, count, i, q) in enumerate(samples):
        model.sample(count, i, q)
        for ev in [e for e in pending if e["index"] == n]:
            ch = model.channels[ev["channel"]]
            if ev["kind"] == "seed":
                if ev.get("bist"):
                    ch.rejected += 1
                else:
                    model.seed(ch, ev)
            elif ev["kind"] == "stop":
                ch.state = "idle"
            elif ev["kind"] == "stop_in_job":
                # the stop meets the loop while it works on this dump, which is then dropped
                ch.state = "idle"
                ch.optional_last = True
            elif ev["kind"] == "fe_reset":
                model.mark_out_of_lock()
            elif ev["kind"] == "bist":
                model.mark_out_of_lock()
                for other in model.channels:
                    other.state = "idle"
                for later in pending:
                    if later["index"] > n and later["index"] < n + 20 and later["kind"] == "seed":
                        later["bist"] = True

    kinds = {"seed": 1, "stop": 2, "fe_reset": 3, "bist": 4, "stop_in_job": 5}
    lines = [len(listing["hyp"])]
    lines += [listing["c1"], listing["p"], listing["offset"], listing["f0"], listing["f1"],
              listing["bin_step"]]
    lines += listing["hyp"]
    write_hex(os.path.join(out, "list.hex"), lines)
    write_hex(os.path.join(out, "code.hex"), words)
    write_hex(os.path.join(out, "samples.hex"),
              [(gap << 40) | ((count & MASK32) << 8) | ((i & 15) << 4) | (q & 15)
               for gap, count, i, q in samples], digits=12)
    write_hex(os.path.join(out, "sample_total.hex"), [len(samples)])
    event_lines = []
    for ev in pending:
        event_lines += [ev["index"], kinds[ev["kind"]], ev["channel"], ev["entry"], ev["ns"],
                        ev["track_l"], ev["fll"], ev["dll"], ev["thresh"], ev["aid"]]
    event_lines += [MASK32] * 10
    write_hex(os.path.join(out, "events.hex"), event_lines)

    expect = []
    for ch in model.channels:
        optional = getattr(ch, "optional_last", False)
        expect += [len(ch.published) | (optional << 31), ch.lost_lock, ch.late, ch.rejected]
    for ch in model.channels:
        for row in ch.published:
            expect += row
    if corrupt:
        expect[16 + 8 * 5 + 1] ^= 1
    write_hex(os.path.join(out, "expect.hex"), expect)

    ch0 = model.channels[0]
    summary = {
        "true_freq": true_freq,
        "seed_freq": seed_freq,
        "final_freq": [signed(ch.published[-1][1], 32) if ch.published else None
                       for ch in model.channels],
        "dumps": [len(ch.published) for ch in model.channels],
        "lost_lock": [ch.lost_lock for ch in model.channels],
        "late": [ch.late for ch in model.channels],
        "rejected": [ch.rejected for ch in model.channels],
    }
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        for key, value in summary.items():
            handle.write(f"{key} {value}\n")
    write_hex(os.path.join(out, "truth.hex"), [true_freq & MASK32, ch0.published[0][1]])
    scenario = {"samples": samples, "listing": listing, "words": words, "events": pending,
                "model": model, "fe_reset_at": fe_reset_at}
    return summary, scenario


# CHANNEL STRESS
def channel_stress(out):
    rng = random.Random(5)
    words = [rng.getrandbits(32) for _ in range(256)]
    segments = [
        # period, length, seed index, freq, rate, samples after the seed start
        (256, 8, 250, 0x12345678, 0x7FFFFFFF, 160),
        (8192, 1024, 8190, signed(0xF0000000, 32), signed(0x80000000, 32), 2100),
        (256, 8, 31, 0x40000000, 0x7FFFFFF0, 120),
        (2048, 40, 1023, 0x00010000, -12345, 400),
    ]
    samples = []
    seeds = []
    expected = []
    count = 70000
    for period, length, index, freq, rate, span in segments:
        # seed written after the sample before this segment, Ns six samples later
        seed_at = len(samples)
        for _ in range(6):
            samples.append((40 + rng.randint(0, 5), count, rng.randint(-8, 7), rng.randint(-8, 7)))
            count += 1
        start = count
        updates = []
        seeds.append([seed_at, period // 32, length, index, start & MASK32, freq & MASK32,
                      rate & MASK32])
        bits = []
        for w in range(period // 32):
            bits += [(words[w] >> b) & 1 for b in range(32)]
        theta = 0
        frac = SEED_FRACTION
        acc = [0] * 6
        taken = 0
        pending = None
        for _ in range(span):
            i = rng.randint(-8, 7)
            q = rng.randint(-8, 7)
            samples.append((40 + rng.randint(0, 5), count, i, q))
            if pending is not None and signed(count - pending[0], 32) >= 0:
                freq, rate = pending[1], pending[2]
                pending = None
            ri, rq = rotate(i, q, theta)
            for n, k in enumerate((index + 1, index, index - 1)):
                sign = -1 if bits[k % period] else 1
                acc[2 * n] = signed(acc[2 * n] + sign * ri, 16)
                acc[2 * n + 1] = signed(acc[2 * n + 1] + sign * rq, 16)
            code_index = index
            theta = (theta + freq) & MASK32
            u = frac + rate
            frac = u & MASK32
            index = (index + 1 + (u >> 32)) % period
            taken += 1
            count += 1
            if taken == length:
                new_freq = signed(rng.getrandbits(32), 32)
                new_rate = signed(rng.choice([0x7FFFFFFF, 0x80000000, rng.getrandbits(32)]), 32)
                pending = ((count - 1 + 4) & MASK32, new_freq, new_rate)
                expected.append([a & 0xFFFF for a in acc] + [code_index, new_freq & MASK32,
                                                             new_rate & MASK32])
                acc = [0] * 6
                taken = 0
    samples.append((40, count, 0, 0))
    write_hex(os.path.join(out, "stress_code.hex"), words)
    write_hex(os.path.join(out, "stress_samples.hex"),
              [(gap << 40) | ((c & MASK32) << 8) | ((i & 15) << 4) | (q & 15)
               for gap, c, i, q in samples], digits=12)
    write_hex(os.path.join(out, "stress_seeds.hex"), sum(seeds, []) + [MASK32] * 7)
    write_hex(os.path.join(out, "stress_expect.hex"), [len(expected)] + sum(expected, []))
    return len(samples), len(expected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit to see the bench fail")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    seed_cases(args.out)
    print("stress samples and dumps", *channel_stress(args.out))
    summary, _ = tracking(args.out, args.corrupt)
    for key, value in summary.items():
        print(key, value)


if __name__ == "__main__":
    main()
