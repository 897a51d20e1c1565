#!/usr/bin/env python3
# Testbench vector generator

import cmath
import math
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import vsr_model as model

OUT_DIR = Path(__file__).resolve().parent


def read_num_corr():
    # Take the correlator count from the shared package
    text = (ROOT / "rtl" / "vsr_pkg.sv").read_text()
    match = re.search(r"NUM_CORR\s*=\s*(\d+)", text)
    if match is None:
        raise RuntimeError("NUM_CORR not found in the package")
    return int(match.group(1))


NUM_CORR = read_num_corr()
MAGIC = 0x56535254
HEADER_WORDS = 32
RECORD_WORDS = 16
FACTORS = {16: 0, 64: 1, 256: 2}


class Burst:
    def __init__(self, name, seed, sf, start, phase, amplitude, length, gain, symbols, announce=0, tag=0):
        self.name = name
        self.seed = seed
        self.sf = sf
        self.start = start
        self.phase = phase
        self.amplitude = amplitude
        self.length = length
        self.gain = gain
        self.symbols = symbols
        self.announce = announce
        self.tag = tag
        self.ramp = None
        self.soft = []
        self.variant = None

    def sample_span(self):
        return 2 * self.start - 16, 2 * (self.start + self.length * self.sf) + 16

    def last_word(self):
        return (self.start + self.length * self.sf + 3) >> 1


class Cancel:
    def __init__(self, burst, first, count, entry, gain, last, tag=0):
        self.burst = burst
        self.first = first
        self.count = count
        self.entry = entry
        self.gain_i = int(round(gain.real))
        self.gain_q = int(round(gain.imag))
        self.last = last
        self.tag = tag
        self.entries = []
        self.words = (0, 0)


class Case:
    def __init__(self, name, words, noise_rms, seed):
        self.name = name
        self.words = words
        self.noise_rms = noise_rms
        self.seed = seed
        self.rng = random.Random(seed)
        self.bursts = []
        self.cancels = []
        self.params = {}
        self.samples = {}

    # Burst and cancel definitions
    def add_burst(self, name, sf, start, phase, amplitude, length, gain, announce=0, tag=0):
        seed = self.rng.randrange(1, 1 << 18)
        symbols = [self.rng.randrange(4) for _ in range(length)]
        burst = Burst(name, seed, sf, start, phase, amplitude, length, gain, symbols, announce, tag)
        self.bursts.append(burst)
        return burst

    def add_cancel(self, burst, first, count, entry, gain, last, tag=0):
        cancel = Cancel(burst, first, count, entry, gain, last, tag)
        self.cancels.append(cancel)
        return cancel

    def burst_index(self, name):
        for index, burst in enumerate(self.bursts):
            if burst.name == name:
                return index
        raise KeyError(name)

    # Sample stream
    def build_samples(self):
        total = 4 * self.words
        waveform = {n: 0j for n in range(total)}
        for burst in self.bursts:
            if burst.gain == 0 and burst.ramp is None:
                continue
            low, high = burst.sample_span()
            low = max(low, 0)
            high = min(high, total - 1)
            if low > high:
                continue
            gain = burst.gain if burst.ramp is None else 1.0
            wave = model.burst_waveform(burst.start, burst.phase, burst.seed, burst.sf,
                                        burst.symbols, gain, low, high)
            for n, value in wave.items():
                if 0 <= n < total:
                    if burst.ramp is not None:
                        value *= burst.ramp(n)
                    waveform[n] += value
        self.samples = model.quantize(waveform, self.noise_rms, self.seed)
        for n in range(total):
            if n not in self.samples:
                raise RuntimeError(f"{self.name}: model left sample {n} out")

    def symbols_in_stream(self, burst, samples_total):
        # Count the symbols whose grid words lie wholly inside the stream
        count = 0
        for symbol in range(burst.length):
            last_chip = burst.start + (symbol + 1) * burst.sf - 1
            word = last_chip >> 1
            if 4 * (word + 2) + 3 >= samples_total:
                break
            count += 1
        return count

    def despread(self, burst, samples):
        count = self.symbols_in_stream(burst, 4 * self.words)
        if count == 0:
            return []
        return model.despread(samples, burst.start, burst.phase, burst.seed, burst.sf,
                              burst.amplitude, count)

    def replica(self, cancel):
        burst = cancel.burst
        segment = burst.symbols[cancel.first:cancel.first + cancel.count]
        cancel.entries = model.encode_entries(segment)
        cancel.words = model.segment_words(burst.start, burst.phase, burst.sf, cancel.first, cancel.count)
        return model.replica(burst.start, burst.phase, burst.seed, burst.sf, cancel.first, cancel.count,
                             segment, cancel.gain_i, cancel.gain_q)

    # File output
    def write(self):
        soft = []
        encoded = []
        burst_words = []
        for burst in self.bursts:
            variant_offset = 0xFFFFFFFF
            offset = len(soft)
            soft.extend(burst.soft)
            if burst.variant is not None:
                variant_offset = len(soft)
                soft.extend(burst.variant)
            record = [burst.seed, FACTORS[burst.sf], burst.start & 0xFFFFFFFF, burst.phase,
                      burst.amplitude, burst.length, offset, len(burst.soft), burst.tag,
                      burst.last_word(), burst.announce, variant_offset, 0, 0, 0, 0]
            burst_words.extend(record)
        cancel_words = []
        for cancel in self.cancels:
            if not cancel.entries:
                self.replica(cancel)
            offset = len(encoded)
            encoded.extend(cancel.entries)
            record = [self.bursts.index(cancel.burst), cancel.first, cancel.count, cancel.entry,
                      cancel.gain_i & 0x3FF, cancel.gain_q & 0x3FF, int(cancel.last), offset,
                      len(cancel.entries), cancel.words[0], cancel.words[1], cancel.tag, 0, 0, 0, 0]
            cancel_words.extend(record)

        total = 4 * self.words
        sample_words = []
        for n in range(0, total, 2):
            sample_words.append(pack_sample(self.samples[n]) | (pack_sample(self.samples[n + 1]) << 16))
        soft_words = [((si & 0x7FF) << 11) | (sq & 0x7FF) for si, sq in soft]

        sections = [sample_words, burst_words, cancel_words, soft_words, encoded]
        header = [0] * HEADER_WORDS
        header[0] = MAGIC
        header[1] = total
        header[3] = len(self.bursts)
        header[5] = len(self.cancels)
        header[8] = len(soft_words)
        header[10] = len(encoded)
        position = HEADER_WORDS
        offsets = []
        for section in sections:
            offsets.append(position)
            position += len(section)
        header[2], header[4], header[6], header[7], header[9] = offsets
        # Mark each given parameter in bit 31
        for key, value in self.params.items():
            header[16 + PARAM_SLOTS[key]] = 0x80000000 | (value & 0x7FFFFFFF)

        path = OUT_DIR / f"{self.name}.hex"
        with path.open("w") as handle:
            handle.write("// Generated by tests/cases/gen_cases.py, do not edit\n")
            for word in header:
                handle.write(f"{word:08x}\n")
            for section in sections:
                for word in section:
                    handle.write(f"{word & 0xFFFFFFFF:08x}\n")
        print(f"{self.name}: {total} samples, {len(self.bursts)} bursts, {len(self.cancels)} cancels, "
              f"{len(soft_words)} soft symbols, {position} words written to {path.name}")


PARAM_SLOTS = {
    "fill_words": 0,
    "lag16": 1,
    "lag64": 2,
    "lag256": 3,
    "first": 4,
    "count": 5,
    "spacing": 6,
    "entry_words": 7,
    "start_words": 8,
}


def pack_sample(sample):
    i, q = sample
    if not (-128 <= i <= 127 and -128 <= q <= 127):
        raise ValueError(f"sample out of range: {sample}")
    return ((i & 0xFF) << 8) | (q & 0xFF)


def polar(magnitude, degrees):
    return cmath.rect(magnitude, math.radians(degrees))


def finish_plain(case):
    # Expect every burst on the uncancelled stream
    for burst in case.bursts:
        burst.soft = case.despread(burst, case.samples)
        if any(abs(si) > 1023 or abs(sq) > 1023 for si, sq in burst.soft):
            print(f"  note: {burst.name} reaches the soft-symbol limit")


def check_no_saturation(samples, replicas):
    # Refuse overlapping replicas whose order could change a saturated result
    touched = {}
    for rep in replicas:
        for n, value in rep.items():
            if value != (0, 0):
                touched.setdefault(n, []).append(value)
    for n, values in touched.items():
        x_i, x_q = samples[n]
        for mask in range(1, 1 << len(values)):
            sum_i = sum(v[0] for k, v in enumerate(values) if mask >> k & 1)
            sum_q = sum(v[1] for k, v in enumerate(values) if mask >> k & 1)
            if not (-128 <= x_i - sum_i <= 127 and -128 <= x_q - sum_q <= 127):
                raise RuntimeError(f"cancel result at sample {n} depends on order")


def residual_power(before, after, clean, low, high):
    # Compare the power left by a cancel with the burst's own
    signal = 0.0
    residual = 0.0
    for n in range(low, high):
        signal += (before[n][0] - clean[n][0]) ** 2 + (before[n][1] - clean[n][1]) ** 2
        residual += (after[n][0] - clean[n][0]) ** 2 + (after[n][1] - clean[n][1]) ** 2
    return signal, residual


def gen_workload():
    fill = 4200
    case = Case("workload", fill + 240, 6.0, 101)
    case.params["fill_words"] = fill
    case.params["lag256"] = 0
    base = 2 * fill - 7500
    for k in range(4 * NUM_CORR):
        case.add_burst(f"W{k}", 256, base + case.rng.randrange(16), case.rng.randrange(16), 4, 6,
                       polar(2.0 + case.rng.random() * 3.0, case.rng.random() * 360.0))

    # Bursts near the head whose cancels keep the canceller busy while the others are measured
    heads = []
    for k in range(4):
        heads.append(case.add_burst(f"C{k}", 16, 2 * fill - 600 + 150 * k, 4 * k + 1, 24, 16,
                                    polar(24.0, 80.0 * k)))
    case.build_samples()
    finish_plain(case)
    for k, burst in enumerate(heads):
        for segment in range(4):
            case.add_cancel(burst, 4 * segment, 4, 4 * k + segment, burst.gain, segment == 3)
    check_no_saturation(case.samples, [case.replica(cancel) for cancel in case.cancels])
    return case


def gen_realtime():
    case = Case("realtime", 620, 3.0, 202)
    case.params["lag64"] = 8
    case.params["lag256"] = 96
    heads = []
    carrier = [0.0, 90.0, 180.0, None]
    phases = [0, 6, 11, 12]
    for k in range(4):
        start = 140 + 140 * k
        gain = polar(40.0, carrier[k]) if carrier[k] is not None else 0
        burst = case.add_burst(f"A{k}", 16, start, phases[k], 40, 8, gain,
                               announce=max(0, 2 * start - 200), tag=1)
        heads.append(burst)
    ramp = heads[3]
    low, high = ramp.sample_span()

    def ramp_gain(n, low=low, high=high):
        return polar(40.0, 30.0 + 90.0 * (n - low) / (high - low))

    ramp.ramp = ramp_gain
    case.add_burst("F", 256, 100, 5, 10, 3, polar(10.0, 37.0), announce=0, tag=2)
    case.add_burst("D", 64, 720, 9, 12, 6, polar(12.0, -50.0), announce=0, tag=3)
    case.add_burst("E", 64, 1000, 3, 12, 2, polar(12.0, 140.0), announce=0, tag=4)

    # Short bursts that hold the first partition while the factor-256 burst is placed
    for k in range(NUM_CORR - 1):
        case.add_burst(f"L{k}", 16, 4 + 2 * k, k % 16, 8, 1, polar(6.0, 23.0 * k), tag=5)
    case.build_samples()
    original = dict(case.samples)

    # Cancels, one entry pair per segment
    entry = 0
    for burst in heads[:3]:
        case.add_cancel(burst, 0, 8, entry, burst.gain, True)
        entry += 2
    for segment in range(4):
        first = 2 * segment
        c0 = ramp.start + first * 16
        centre = 2 * c0 + 32
        case.add_cancel(ramp, first, 2, entry, ramp.ramp(centre), segment == 3)
        entry += 2

    # Burst soft symbols on the stream as each is despread
    for burst in case.bursts:
        burst.soft = case.despread(burst, original)

    # Window after every cancel
    replicas = [case.replica(cancel) for cancel in case.cancels]
    check_no_saturation(original, replicas)
    cancelled = dict(original)
    model.cancel(cancelled, replicas)

    # Residual of each head burst against the stream without it
    for burst in heads:
        saved_gain, saved_ramp = burst.gain, burst.ramp
        burst.gain, burst.ramp = 0, None
        case.build_samples()
        clean = case.samples
        burst.gain, burst.ramp = saved_gain, saved_ramp
        low, high = burst.sample_span()
        signal, residual = residual_power(original, cancelled, clean, low, high)
        print(f"  {burst.name}: burst power {signal:.0f}, residual after cancel {residual:.0f}")
        if not residual < signal / 4:
            raise RuntimeError(f"{burst.name}: cancel leaves {residual:.0f} of {signal:.0f}")
    case.samples = original

    # Factor-256 burst after the cancels
    final = case.bursts[case.burst_index("F")]
    final.soft = case.despread(final, cancelled)
    plain = case.despread(final, original)
    changed = sum(1 for a, b in zip(final.soft, plain) if a != b)
    print(f"  F: {changed} of {len(plain)} soft symbols differ from the uncancelled window")
    if changed == 0:
        raise RuntimeError("cancels leave the factor-256 burst unchanged")
    return case


def gen_idle():
    case = Case("idle", 160, 8.0, 303)
    case.build_samples()
    return case


CORE_RESET_STEPS = 36
SLOW_CORE_STEPS = 24


def core_step_offset(step):
    # Each cycle across the written check, then every 56 cycles through the replica sweep
    return step if step < 30 else 56 * (step - 29)


def gen_resets():
    case = Case("resets", 2400, 4.0, 404)
    for k in range(4):
        case.add_burst(f"T{k}", 16, 40 + 20 * k, 3 * k + 1, 20, 4, polar(20.0, 70.0 * k), tag=1)
    case.add_burst("T4", 64, 120, 7, 16, 2, polar(16.0, 200.0), tag=1)
    pairs = []
    for k, base in enumerate((320, 520)):
        probe = case.add_burst(f"P{k + 1}", 64, base, 2 + 5 * k, 12, 2, polar(12.0, 15.0 + 40 * k), tag=2)
        target = case.add_burst(f"Q{k + 1}", 16, base + 20, 9 - 4 * k, 30, 4, polar(30.0, 110.0 + 90 * k), tag=3)
        pairs.append((probe, target))
    case.add_burst("Z", 16, 700, 4, 20, 8, polar(20.0, 10.0), tag=4)
    for k in range(12):
        case.add_burst(f"R{k}", 16, 900 + 120 * k, (5 * k) % 16, 20, 2, polar(20.0, 30.0 * k), tag=5)

    # One-symbol bursts read after each reset at the sample clock's own period
    case.add_burst("E", 16, 8, 6, 20, 1, polar(18.0, 50.0), tag=6)
    for k in range(SLOW_CORE_STEPS):
        case.add_burst(f"D{k}", 16, 100 + 56 * k, (3 * k + 2) % 16, 20, 1, polar(16.0, 20.0 * k), tag=6)

    # A decoded burst whose cancel a core reset meets, and one still despreading. The bench asserts the reset
    # core_step_offset(k) cycles after the cancel, so each step takes that much longer.
    base = 2300
    for k in range(CORE_RESET_STEPS + 1):
        case.add_burst(f"H{k}", 16, base, (5 * k + 1) % 16, 20, 1, polar(18.0, 35.0 * k), tag=7)
        if k < CORE_RESET_STEPS:
            case.add_burst(f"V{k}", 16, base + 16, (7 * k + 3) % 16, 20, 4, polar(16.0, 40.0 * k + 10.0), tag=7)
            base += 2 * (28 + (core_step_offset(k) + 8) // 9)
    case.build_samples()
    finish_plain(case)

    # Probes with and without their pair's cancel
    entry = 16
    for probe, target in pairs:
        cancel = case.add_cancel(target, 0, 4, entry, target.gain, True, tag=1)
        entry += 4
        rep = case.replica(cancel)
        check_no_saturation(case.samples, [rep])
        cancelled = dict(case.samples)
        model.cancel(cancelled, [rep])
        probe.variant = probe.soft
        probe.soft = case.despread(probe, cancelled)
        if probe.soft == probe.variant:
            raise RuntimeError(f"{probe.name}: cancel does not reach the probe")
    return case


def gen_errors_table():
    words = 4620
    case = Case("errors_table", words, 5.0, 505)
    case.add_burst("X", 256, 40, 6, 6, 255, polar(6.0, 20.0), tag=1)
    case.add_burst("Y", 64, 300, 10, 10, 1, polar(10.0, 80.0), tag=2)
    for k in range(254):
        case.add_burst(f"S{k}", 16, 320 + 2 * k, k % 16, 16, 1, polar(8.0, 7.0 * k), tag=3)
    for k in range(257):
        case.add_burst(f"U{k}", 16, 8600 + 2 * k, (3 * k) % 16, 16, 1, polar(8.0, 11.0 * k), tag=4)
    case.build_samples()
    finish_plain(case)
    x = case.bursts[0]
    case.add_cancel(x, 0, 16, 0, 0, False, tag=1)
    case.add_cancel(x, 0, 15, 0, 0, False, tag=2)
    for cancel in case.cancels:
        case.replica(cancel)
    return case


def limit_counts(samples, replica):
    # Count replica values and cancel results at each end of the 8-bit range
    counts = {"replica high": 0, "replica low": 0, "window high": 0, "window low": 0}
    for n, value in replica.items():
        x = samples.get(n, (0, 0))
        for part in range(2):
            counts["replica high"] += value[part] == 127
            counts["replica low"] += value[part] == -128
            counts["window high"] += x[part] - value[part] > 127
            counts["window low"] += x[part] - value[part] < -128
    return counts


def gen_errors_cancel():
    case = Case("errors_cancel", 820, 4.0, 606)
    case.params["lag64"] = 0
    case.params["lag256"] = 0
    h = case.add_burst("H", 64, 200, 5, 30, 12, polar(30.0, -120.0), tag=1)
    case.add_burst("PH1", 64, 190, 12, 12, 2, polar(12.0, 45.0), tag=2)
    case.add_burst("PH2", 16, 600, 1, 12, 8, polar(12.0, 200.0), tag=2)
    case.add_burst("J", 16, 1000, 8, 20, 4, polar(20.0, 0.0), tag=3)
    case.add_burst("K1", 16, 1100, 2, 20, 2, polar(20.0, 90.0), tag=3)
    case.add_burst("K2", 16, 1140, 14, 20, 2, polar(20.0, 160.0), tag=3)
    case.add_burst("G", 64, 1300, 0, 20, 4, polar(20.0, 60.0), tag=4)

    # Probes over J's span, on the on-time and the late samples
    for k, phase in enumerate((0, 8)):
        case.add_burst(f"PJ{k}", 16, 992, phase, 1, 6, 0, tag=5)

    # Add a burst with no signal of its own, whose long cancel is still running when it is dropped
    held = case.add_burst("M", 256, 100, 3, 12, 4, 0, tag=6)
    case.build_samples()
    finish_plain(case)
    first = case.add_cancel(h, 0, 3, 100, h.gain, False, tag=1)
    second = case.add_cancel(h, 3, 9, 255, h.gain * cmath.rect(1.0, 0.05), True, tag=1)
    j = case.bursts[case.burst_index("J")]

    # Give J's cancel 24 times its own gain, turned by 200 degrees, so that the replica and the window write saturate
    third = case.add_cancel(j, 0, 4, 120, polar(480.0, 200.0), False, tag=2)
    replicas = [case.replica(first), case.replica(second)]
    check_no_saturation(case.samples, replicas)
    saturated = case.replica(third)
    if any(n in rep for rep in replicas for n in saturated):
        raise RuntimeError("J's cancel overlaps the segments of H")
    counts = limit_counts(case.samples, saturated)
    print("  J: " + ", ".join(f"{value} {name}" for name, value in counts.items()))
    if min(counts.values()) == 0:
        raise RuntimeError("J's cancel misses an end of the range")
    cancelled = dict(case.samples)
    model.cancel(cancelled, replicas + [saturated])
    for name in ("PH1", "PH2", "PJ0", "PJ1"):
        probe = case.bursts[case.burst_index(name)]
        plain = probe.soft
        probe.soft = case.despread(probe, cancelled)
        if probe.soft == plain:
            raise RuntimeError(f"{name}: the cancels do not reach the probe")

    # Despread M after every other cancel, then cancel all of it at zero gain
    held.soft = case.despread(held, cancelled)
    long_cancel = case.add_cancel(held, 0, held.length, 160, 0, False, tag=3)
    case.replica(long_cancel)
    print(f"  M: cancel sweeps words {long_cancel.words[0]} to {long_cancel.words[1]}")
    return case


def gen_errors_link():
    case = Case("errors_link", 640, 5.0, 707)
    # Give each partition's correlators more symbols together than its ring holds
    length = -(-320 // NUM_CORR)
    for k in range(4 * NUM_CORR):
        case.add_burst(f"M{k}", 16, 100 + 2 * k, k % 16, 16, length, polar(5.0, 13.0 * k), tag=1)
    for k in range(256 - 4 * NUM_CORR):
        case.add_burst(f"N{k}", 16, 600 + 2 * k, (7 * k) % 16, 16, 1, polar(6.0, 17.0 * k), tag=2)
    case.build_samples()
    finish_plain(case)
    return case


def check_saturation_bound(samples, replicas):
    # Bound every partial sum of the replicas, so that no order of sweeps can saturate
    positive = {}
    negative = {}
    for rep in replicas:
        for n, value in rep.items():
            low = negative.setdefault(n, [0, 0])
            high = positive.setdefault(n, [0, 0])
            for part in range(2):
                if value[part] > 0:
                    high[part] += value[part]
                else:
                    low[part] += value[part]
    for n in positive:
        for part in range(2):
            x = samples[n][part]
            if x - positive[n][part] < -128 or x - negative[n][part] > 127:
                raise RuntimeError(f"cancel result at sample {n} may depend on order")


def gen_cancels():
    case = Case("cancels", 0, 3.0, 808)
    case.params["lag64"] = 0
    case.params["lag256"] = 0

    # Long bursts that fill every correlator and are then dropped
    victims = []
    for k in range(4 * NUM_CORR):
        victims.append(case.add_burst(f"V{k}", 256, 3000 + 2 * k, k % 16, 8, 4, 0, tag=1))

    # Targets with odd and even first chips, whose segments need code jumps and span several re-encoded entries
    targets = []
    segments = []
    for k in range(4 * NUM_CORR):
        kind = k % 6
        if kind in (0, 3, 5):
            sf = 16
            first = 3 if k % 12 == 0 else 16 + k % 3
            count = 9 + (7 * k) % 16
            length = first + count + 9
        elif kind in (1, 4):
            sf = 64
            first = 4 + k % 4
            count = 9 + k % 4
            length = first + count + 9
        else:
            sf = 256
            first = 1 + k % 2
            count = 2
            length = first + 3
        c0 = 2200 + 56 * k + (k % 2)
        start = c0 - first * sf
        gain = polar(6.0 + 2.0 * (k % 4), 37.0 * k)
        burst = case.add_burst(f"T{k}", sf, start, (5 * k) % 16, 12 + 9 * (k % 3), length, gain, tag=2)
        targets.append(burst)
        segments.append((first, count, (250 + 5 * k) % 256))

    # Probes over the cancelled span on the on-time, late and mid grid points
    low = min(burst.start + first * burst.sf for burst, (first, _, _) in zip(targets, segments)) - 8
    high = max(burst.start + (first + count) * burst.sf for burst, (first, count, _) in zip(targets, segments)) + 8
    probe_length = -(-(high - low) // 16)
    if probe_length > 255:
        raise RuntimeError(f"probes need {probe_length} symbols")
    probes = []
    for k, phase in enumerate((0, 8, 4, 13)):
        probes.append(case.add_burst(f"P{k}", 16, low, phase, 1, probe_length, 0, tag=3))

    # End the stream a few words after the last target and probe word
    case.words = max(burst.last_word() for burst in targets + probes) + 4
    case.build_samples()
    for burst in victims + targets:
        burst.soft = case.despread(burst, case.samples)

    # Window after every target's cancel
    for burst, (first, count, entry) in zip(targets, segments):
        case.add_cancel(burst, first, count, entry, burst.gain, True)
    replicas = [case.replica(cancel) for cancel in case.cancels]
    check_saturation_bound(case.samples, replicas)
    cancelled = dict(case.samples)
    model.cancel(cancelled, replicas)
    for probe in probes:
        plain = case.despread(probe, case.samples)
        probe.soft = case.despread(probe, cancelled)
        changed = sum(1 for a, b in zip(probe.soft, plain) if a != b)
        print(f"  {probe.name}: {changed} of {len(plain)} soft symbols changed by the cancels")
        if changed < len(plain) // 2:
            raise RuntimeError(f"{probe.name}: the cancels barely reach the probe")
    return case


RACE_TRIALS = 48


def gen_aging():
    stop = 220
    case = Case("aging", 0, 3.0, 909)
    case.params["fill_words"] = stop

    # One-symbol bursts whose last words are consecutive, the same span for every factor
    for code, sf in enumerate((16, 64, 256)):
        for k in range(4 * NUM_CORR):
            start = 302 - sf + 2 * k
            case.add_burst(f"L{sf}_{k}", sf, start, (3 * k + code) % 16, 10, 1, polar(8.0, 29.0 * k + 50 * code),
                           tag=1)

    # Bursts that a lag of 4095 words holds until the writer passes them
    race_words = 40 + 10 * RACE_TRIALS
    held = []
    for k in range(4 * NUM_CORR):
        held.append(case.add_burst(f"O{k}", 256, 2 * (stop + race_words) + 200 + 2 * k, k % 16, 8, 1, 0, tag=2))

    # One-symbol bursts ten words apart, each dropped close to its end
    for k in range(RACE_TRIALS):
        last_word = stop + 20 + 10 * k
        case.add_burst(f"R{k}", 16, 2 * last_word - 14, (7 * k) % 16, 10, 1, polar(10.0, 41.0 * k), tag=3)
    case.words = max(burst.last_word() for burst in held) + 4096 + 24
    case.build_samples()
    finish_plain(case)
    return case


DISPATCH_TRIALS = 8
STREAM_LEADS = 12
STREAM_BURSTS = 48
RACE_OFFSETS = 8


def gen_dispatch_once():
    # Pairs of one-symbol bursts, one pair per DROP offset. The samples run on through every trial,
    # so that the sweeps reach a job for a burst that has already ended.
    case = Case("dispatch_once", 3000, 3.0, 1001)
    for k in range(2 * DISPATCH_TRIALS):
        case.add_burst(f"D{k}", 16, 80 + 40 * k, (5 * k) % 16, 10, 1, polar(10.0, 37.0 * k), tag=1)
    case.build_samples()
    finish_plain(case)
    return case


def gen_drop_stream():
    # Three bursts for each ACCEPT trial, then a batch whose FINISH reports meet a DROP stream
    case = Case("drop_stream", 900, 3.0, 1002)
    for k in range(3 * STREAM_LEADS + STREAM_BURSTS):
        case.add_burst(f"S{k}", 16, 60 + 20 * k, (3 * k) % 16, 10, 1, polar(10.0, 23.0 * k), tag=1)
    case.build_samples()
    finish_plain(case)
    return case


def samples_only(name, words, seed):
    case = Case(name, words, 8.0, seed)
    case.build_samples()
    return case


def gen_random_start():
    return samples_only("random_start", 400, 1003)


def gen_drop_race():
    # One burst per link release offset, on a still window
    case = Case("drop_race", 500, 3.0, 1004)
    for k in range(RACE_OFFSETS):
        case.add_burst(f"H{k}", 16, 60 + 40 * k, (7 * k) % 16, 10, 1, polar(10.0, 41.0 * k), tag=1)
    case.build_samples()
    finish_plain(case)
    return case


def gen_core_release():
    return samples_only("core_release", 400, 1005)


ORDER_BURSTS = 10


def gen_cancel_order():
    # Factor-16 bursts of 30 to 40 symbols, few enough for one partition's correlators, each with a whole-burst
    # cancel at zero gain, so that the run can repeat the cancels while the window stays as written
    case = Case("cancel_order", 0, 4.0, 1101)
    for k in range(ORDER_BURSTS):
        length = 40 - (3 * k) % 11
        case.add_burst(f"B{k}", 16, 24 + 16 * k, (5 * k + 3) % 16, 16, length, polar(6.0, 31.0 * k), tag=1)
    case.words = max(burst.last_word() for burst in case.bursts) + 8
    case.build_samples()
    finish_plain(case)
    for k, burst in enumerate(case.bursts):
        case.add_cancel(burst, 0, burst.length, 8 * k, 0, False)
        case.replica(case.cancels[-1])
        if len(case.cancels[-1].entries) > 8:
            raise RuntimeError(f"{burst.name}: the cancel needs more than eight re-encoded entries")
    return case


FREE_TRIALS = 8


def gen_cancel_free():
    # A four-symbol burst for each trial, cancelled in two segments of two symbols, and a one-symbol burst sent
    # while its last segment waits
    # The cancels have zero gain, so the bursts may overlap.
    case = Case("cancel_free", 0, 3.0, 1102)
    for k in range(FREE_TRIALS):
        case.add_burst(f"A{k}", 16, 40 + 24 * k, (3 * k + 1) % 16, 12, 4, polar(8.0, 29.0 * k), tag=1)
        case.add_burst(f"F{k}", 16, 52 + 24 * k, (7 * k + 5) % 16, 12, 1, polar(8.0, 47.0 * k + 20.0), tag=2)
    case.words = max(burst.last_word() for burst in case.bursts) + 8
    case.build_samples()
    finish_plain(case)
    for k in range(FREE_TRIALS):
        burst = case.bursts[2 * k]
        case.add_cancel(burst, 0, 2, 2 * k, 0, False)
        case.add_cancel(burst, 2, 2, 2 * k + 1, 0, True)
    for cancel in case.cancels:
        case.replica(cancel)
    return case


def gen_ring_restart():
    # A three-symbol burst whose last entry meets a sample reset, then one four-symbol burst per correlator
    case = Case("ring_restart", 0, 3.0, 1103)
    case.add_burst("L", 16, 24, 5, 16, 3, polar(12.0, 40.0), tag=1)
    for k in range(4 * NUM_CORR):
        case.add_burst(f"M{k}", 16, 200 + 2 * k, (3 * k) % 16, 12, 4, polar(4.0, 17.0 * k), tag=2)
    case.words = max(burst.last_word() for burst in case.bursts) + 8
    case.build_samples()
    finish_plain(case)
    return case


GENERATION_TRIALS = 4


def gen_core_generation():
    # For each trial a 16-symbol burst that a core reset stops, and a four-symbol burst entered after the reset
    case = Case("core_generation", 0, 3.0, 1104)
    for k in range(GENERATION_TRIALS):
        base = 40 + 100 * k
        case.add_burst(f"A{k}", 16, 2 * (base + 10), (5 * k + 2) % 16, 12, 16, polar(8.0, 33.0 * k), tag=1)
        case.add_burst(f"B{k}", 16, 2 * (base + 56), (7 * k + 9) % 16, 12, 4, polar(10.0, 51.0 * k + 15.0), tag=2)
    case.words = 40 + 100 * GENERATION_TRIALS + 20
    case.build_samples()
    finish_plain(case)
    return case


LIMIT_PHASES = (4, 7, 12, 15)


def midpoint_reach(samples, burst):
    # Count the half-sample points that a burst takes just inside and beyond each clamp
    near = 0
    beyond = 0
    quarter = burst.phase >> 2
    for chip in range(burst.length * burst.sf):
        chip_time = burst.start + chip
        n = 4 * (chip_time >> 1) + 2 * (chip_time & 1) + (quarter >> 1)
        for part in range(2):
            value = (9 * (samples[n][part] + samples[n + 1][part]) - samples[n - 1][part] - samples[n + 2][part]
                     + 8) >> 4
            if 120 <= value <= 127 or -128 <= value <= -121:
                near += 1
            elif value > 127 or value < -128:
                beyond += 1
    return near, beyond


def gen_interpolator_limits():
    # A loud factor-16 burst whose half-sample points reach both clamps, and probes of zero gain and amplitude 1 on
    # the two mid grid points, whose soft symbols are the exact sums of the points they take
    case = Case("interpolator_limits", 0, 2.0, 1201)
    case.add_burst("S", 16, 40, 6, 16, 24, polar(150.0, 20.0), tag=1)
    for k, phase in enumerate(LIMIT_PHASES):
        case.add_burst(f"P{k}", 16, 44 + 3 * k, phase, 1, 20, 0, tag=2)
    case.words = max(burst.last_word() for burst in case.bursts) + 8
    case.build_samples()
    finish_plain(case)
    for burst in case.bursts[1:]:
        near, beyond = midpoint_reach(case.samples, burst)
        print(f"  {burst.name}: {near} half-sample points within 8 of a clamp, {beyond} beyond it")
        if near < 16 or beyond < 16:
            raise RuntimeError(f"{burst.name}: the loud burst barely reaches the clamps")
    return case


SERVICE_AGE = 3580
SERVICE_OLD_WORD = 460
SERVICE_TAIL_WORDS = 760


def service_bursts(case, plan, old_length, young_length, young_word):
    # Enter factor-16 bursts by groups in the bench's sending order. Old bursts start at SERVICE_OLD_WORD and the
    # young ones at young_word, two chips apart within each kind.
    old = []
    young = []
    for kind, count in plan:
        for k in range(count):
            if kind == "old":
                n = len(old)
                old.append(case.add_burst(f"O{n}", 16, 2 * SERVICE_OLD_WORD + 2 * n, (5 * n + 3) % 16, 12, old_length,
                                          polar(4.0, 47.0 * n), tag=1))
            else:
                n = len(young)
                young.append(case.add_burst(f"Y{n}", 16, 2 * young_word + 2 * n, (7 * n + 1) % 16, 12,
                                            young_length, polar(4.0, 31.0 * n + 11.0), tag=2))
    return old, young


def service_case(name, seed, first):
    # Start the cancels when the first old burst's symbol first is SERVICE_AGE words old. The writer has then
    # passed the end of the window, and the newest segments lie around word 4,096, where the addresses wrap.
    case = Case(name, 0, 3.0, seed)
    start = ((2 * SERVICE_OLD_WORD + 16 * first - 4) >> 1) + SERVICE_AGE + 1
    case.params["lag16"] = 0
    case.params["lag64"] = 0
    case.params["lag256"] = 0
    case.params["fill_words"] = start - 24
    case.params["entry_words"] = start - 700
    case.params["start_words"] = start
    case.params["first"] = first
    case.words = start + SERVICE_TAIL_WORDS
    return case, start


def gen_cancel_pairs():
    # Bursts still despread at the newest words in two partitions and old despread bursts in the other two. X takes
    # symbols 11 to 30 of the first old burst with gain (40, 40), and a probe over its words is despread once it
    # ends. Every other cancel of the test has zero gain.
    first = 11
    count = 20
    case, start = service_case("cancel_pairs", 1301, first)
    case.params["count"] = count
    plan = [("young", NUM_CORR), ("old", NUM_CORR)] * 2
    old, _ = service_bursts(case, plan, 160, 255, start - 120)
    probe = case.add_burst("P", 16, 2 * SERVICE_OLD_WORD + 16 * first - 8, 6, 16, count + 1, 0, tag=3)
    case.build_samples()
    finish_plain(case)

    # Window after X
    x = case.add_cancel(old[0], first, count, 200, complex(40, 40), False)
    cancelled = dict(case.samples)
    model.cancel(cancelled, [case.replica(x)])
    plain = probe.soft
    probe.soft = case.despread(probe, cancelled)
    changed = sum(1 for a, b in zip(probe.soft, plain) if a != b)
    print(f"  X: words {x.words[0]} to {x.words[1]}, {changed} of {len(plain)} probe symbols changed by it")
    if changed < len(plain) // 2:
        raise RuntimeError("X barely reaches the probe")
    return case


def gen_cancel_spread():
    # Each partition takes six old bursts and six young ones that end about 60 words before the cancels start.
    # Every cancel covers 60 symbols.
    case, start = service_case("cancel_spread", 1302, 10)
    case.params["count"] = 60
    plan = [("old", NUM_CORR // 2), ("young", NUM_CORR // 2)] * 4
    _, young = service_bursts(case, plan, 200, 100, start - 880)
    case.build_samples()
    finish_plain(case)
    last = max(burst.last_word() for burst in young)
    print(f"  cancels start at word {start}, the young bursts end by word {last}")
    return case


CASES = {
    "workload": gen_workload,
    "realtime": gen_realtime,
    "idle": gen_idle,
    "resets": gen_resets,
    "errors_table": gen_errors_table,
    "errors_cancel": gen_errors_cancel,
    "errors_link": gen_errors_link,
    "cancels": gen_cancels,
    "aging": gen_aging,
    "dispatch_once": gen_dispatch_once,
    "drop_stream": gen_drop_stream,
    "random_start": gen_random_start,
    "drop_race": gen_drop_race,
    "core_release": gen_core_release,
    "cancel_order": gen_cancel_order,
    "cancel_free": gen_cancel_free,
    "ring_restart": gen_ring_restart,
    "core_generation": gen_core_generation,
    "interpolator_limits": gen_interpolator_limits,
    "cancel_pairs": gen_cancel_pairs,
    "cancel_spread": gen_cancel_spread,
}


def main(names):
    for name in names or CASES:
        print(f"generating {name}")
        case = CASES[name]()
        case.write()


if __name__ == "__main__":
    main(sys.argv[1:])
