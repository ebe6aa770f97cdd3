from dataclasses import dataclass

from arith import code_aid_drift, code_rate, replica_bits, rotate, signed32, unsigned32
from search import signed_bin

LOCK_MISSES = 4
UPDATE_LATENCY = 4  # new F and a act from count M + 4

SEED_FRACTION = 1 << 31  # middle of the sample


@dataclass
class TrackSettings:
    length: int = 1024          # TRACK_L
    fll_shift: int = 10
    dll_shift: int = 10
    lock_thresh: int = 0
    code_aid: int = 0


@dataclass
class Dump:
    dumps: int
    last_count: int             # M
    freq: int
    rate: int
    code: int
    prompt_i: int
    prompt_q: int
    prompt_power: int
    early_power: int
    late_power: int
    misses: int
    lost_lock: bool

    def in_lock(self):
        return self.misses < LOCK_MISSES

    def words(self):
        prompt = ((self.prompt_i & 0xFFFF) << 16) | (self.prompt_q & 0xFFFF)
        return [self.dumps, unsigned32(self.freq), unsigned32(self.rate), self.code, prompt,
                self.prompt_power, self.early_power, self.late_power]


@dataclass
class Channel:
    entry: int
    start: int                  # Ns
    period: int
    freq: int                   # F, signed
    rate: int                   # a, signed
    code_index: int
    code_fraction: int
    settings: TrackSettings


# SEEDING
def seed_channel(search, entry_index, start, settings):
    entry = search.entries[entry_index]
    s = search.settings
    freq = signed32(s.slice_freq[entry.slice] + signed_bin(entry.bin) * search.bin_step)
    phase = (s.offset + entry.hypothesis) % s.period
    elapsed = (start - search.captures[0]) & 0xFFFFFFFF
    delta = code_aid_drift(elapsed, freq, settings.code_aid)
    code_index = (phase + elapsed + delta) % s.period
    rate = code_rate(freq, settings.code_aid)
    return Channel(entry_index, start, s.period, freq, rate, code_index, SEED_FRACTION, settings)


# LOOP UPDATE
def loop_update(channel, early, prompt, late, previous_prompt, misses):
    settings = channel.settings
    prompt_power = prompt[0] ** 2 + prompt[1] ** 2
    early_power = early[0] ** 2 + early[1] ** 2
    late_power = late[0] ** 2 + late[1] ** 2

    # FLL
    freq = channel.freq
    if previous_prompt is not None:
        cross = previous_prompt[0] * prompt[1] - previous_prompt[1] * prompt[0]
        dot = previous_prompt[0] * prompt[0] + previous_prompt[1] * prompt[1]
        step = cross if dot >= 0 else -cross
        freq = signed32(freq + (step >> settings.fll_shift))

    # DLL with carrier aid
    rate = signed32(code_rate(freq, settings.code_aid)
                    + ((early_power - late_power) >> settings.dll_shift))

    # lock
    lost_lock = False
    if prompt_power >= settings.lock_thresh:
        misses = 0
    elif misses < LOCK_MISSES:
        misses += 1
        lost_lock = misses == LOCK_MISSES

    return freq, rate, prompt_power, early_power, late_power, misses, lost_lock


# CHANNEL
def run_channel(channel, sample_i, sample_q, code_words, end_count):
    """Dumps of a seeded channel from Ns up to the sample before end_count."""
    period = channel.period
    bits = [int(b) for b in replica_bits(code_words, period)]
    length = channel.settings.length
    theta = 0
    freq = channel.freq
    rate = channel.rate
    code_index = channel.code_index
    fraction = channel.code_fraction
    pending = None
    previous_prompt = None
    misses = 0
    dumps = []
    early = [0, 0]
    prompt = [0, 0]
    late = [0, 0]
    integrated = 0

    for count in range(channel.start, end_count):
        if pending is not None and count == pending[0]:
            freq, rate = pending[1], pending[2]
            pending = None

        # correlate
        rotated_i, rotated_q = rotate(int(sample_i[count]), int(sample_q[count]), theta)
        for accumulator, index in ((early, code_index + 1), (prompt, code_index),
                                   (late, code_index - 1)):
            sign = 1 - 2 * bits[index % period]
            accumulator[0] += sign * rotated_i
            accumulator[1] += sign * rotated_q
        prompt_code = code_index

        # NCOs
        theta = (theta + freq) & 0xFFFFFFFF
        step = fraction + rate
        fraction = step & 0xFFFFFFFF
        code_index = (code_index + 1 + (step >> 32)) % period

        integrated += 1
        if integrated < length:
            continue

        # dump
        result = loop_update(channel, early, prompt, late, previous_prompt, misses)
        new_freq, new_rate, prompt_power, early_power, late_power, misses, lost_lock = result
        channel.freq = new_freq
        channel.rate = new_rate
        dumps.append(Dump(len(dumps) + 1, count, new_freq, new_rate, prompt_code,
                          prompt[0], prompt[1], prompt_power, early_power, late_power,
                          misses, lost_lock))
        pending = (count + UPDATE_LATENCY, new_freq, new_rate)
        previous_prompt = tuple(prompt)
        early = [0, 0]
        prompt = [0, 0]
        late = [0, 0]
        integrated = 0

    return dumps
