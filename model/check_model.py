#!/usr/bin/env python3
# Reference model self-check

import math
import os
import re
import sys
import traceback

import numpy as np

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL_DIR)
sys.path.insert(0, MODEL_DIR)

import vsr_model as model  # noqa: E402

ROM_PATH = os.path.join(ROOT, "rtl", "vsr_rrc_rom.sv")
Q_SHIFT = 131072


class CheckFailure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailure(message)


def power(samples, positions):
    return sum(samples[n][0] ** 2 + samples[n][1] ** 2 for n in positions)


def decibels(ratio):
    return 10 * math.log10(ratio) if ratio > 0 else math.inf


# Gold generator

def reference_sequence(initial, taps, length):
    bits = list(initial)
    while len(bits) < length:
        base = len(bits) - 18
        bit = 0
        for tap in taps:
            bit ^= bits[base + tap]
        bits.append(bit)
    return bits


def reference_gold(seed, count):
    # Take the Q chip from the same sequences 131,072 chips later, the
    # 3GPP construction that the specification's tap sums implement.
    length = Q_SHIFT + count
    x = reference_sequence([(seed >> bit) & 1 for bit in range(18)], (0, 7), length)
    y = reference_sequence([1] * 18, (0, 5, 7, 10), length)
    return [(1 - 2 * (x[k] ^ y[k]), 1 - 2 * (x[k + Q_SHIFT] ^ y[k + Q_SHIFT])) for k in range(count)]


def check_gold():
    seeds = (0x00001, 0x2AAAA, 0x3FFFF, 0x00000, 0x12345, 0x20000)
    sequences = {}
    for seed in seeds:
        print(f"  gold: seed 0x{seed:05x} against the bit-serial recurrence")
        expected = reference_gold(seed, 4096)
        actual = model.gold_chips(seed, 0, 4096)
        expect(len(actual) == 4096, f"seed 0x{seed:05x}: {len(actual)} chips returned for 4096")
        for chip in range(4096):
            expect(actual[chip] == expected[chip],
                   f"seed 0x{seed:05x}: chip {chip} is {actual[chip]}, reference {expected[chip]}")
        expect(model.gold_chips(seed, 2500, 700) == expected[2500:3200],
               f"seed 0x{seed:05x}: chips 2500..3199 differ when started at chip 2500")
        sequences[seed] = expected

    for seed, chips in sequences.items():
        mean_i = sum(chip[0] for chip in chips) / len(chips)
        mean_q = sum(chip[1] for chip in chips) / len(chips)
        agree = sum(chip[0] == chip[1] for chip in chips) / len(chips)
        print(f"  gold: seed 0x{seed:05x} mean I {mean_i:+.4f}, mean Q {mean_q:+.4f}, I=Q {agree:.3f}")
        expect(abs(mean_i) <= 0.05 and abs(mean_q) <= 0.05,
               f"seed 0x{seed:05x}: chips unbalanced over 4096 (I {mean_i:+.4f}, Q {mean_q:+.4f})")
        expect(abs(agree - 0.5) <= 0.05, f"seed 0x{seed:05x}: I and Q agree on {agree:.3f} of the chips")

    first = sequences[0x00001]
    for seed in seeds[1:]:
        agree = sum(a[0] == b[0] for a, b in zip(first, sequences[seed])) / len(first)
        expect(abs(agree - 0.5) <= 0.05, f"seeds 0x00001 and 0x{seed:05x} agree on {agree:.3f} of the I chips")


# Pulse and taps

def check_pulse():
    beta = model.ROLL_OFF
    step = 1 / 64
    times = np.arange(-96, 96 + step / 2, step)
    values = np.array([model.rrc(t) for t in times])
    energy = float(np.sum(values ** 2) * step)
    print(f"  pulse: energy {energy:.5f}")
    expect(abs(energy - 1) <= 2e-3, f"pulse energy {energy:.5f}, expected 1")

    for lag in (1, 2, 3, 5):
        shifted = np.array([model.rrc(t - lag) for t in times])
        overlap = float(np.sum(values * shifted) * step)
        print(f"  pulse: overlap at {lag} chips {abs(overlap):.1e}")
        expect(abs(overlap) <= 2e-3, f"pulse overlaps itself by {overlap:+.5f} at {lag} chips")

    special = 1 / (4 * beta)
    for t in (1e-7, special - 1e-7, special + 1e-7, -special + 1e-7):
        anchor = 0.0 if abs(t) < 1e-3 else math.copysign(special, t)
        expect(abs(model.rrc(t) - model.rrc(anchor)) <= 1e-5,
               f"pulse is discontinuous near t = {anchor:.5f}")

    taps = model.rrc_taps()
    expect(len(taps) == 127, f"{len(taps)} taps, expected 127")
    expect(taps[63] == 127, f"centre tap {taps[63]}, expected 127")
    expect(taps == taps[::-1], "taps are not symmetric")
    for j in (-63, -16, 0, 5, 18, 40):
        exact = 127 * model.rrc(j / 16) / model.rrc(0)
        expect(taps[j + 63] == int(math.copysign(math.floor(abs(exact) + 0.5), exact)),
               f"tap {j} is {taps[j + 63]}, formula gives {exact:.4f}")


# Interpolator

# Before, here, after, beyond, expected half-sample value
MID_CASES = (
    (0, 0, 0, 0, 0),
    (0, 0, 1, 0, 1),
    (0, 0, -1, 0, -1),
    (1, 0, 1, 0, 1),
    (-1, 0, -1, 0, 0),
    (1, 0, 0, 1, 0),
    (0, 10, 20, 0, 17),
    (0, -10, -20, 0, -17),
    (100, 100, 100, 100, 100),
    (-100, -100, -100, -100, -100),
    (127, 127, 127, 127, 127),
    (-128, -128, -128, -128, -128),
    (0, 127, 127, 0, 127),
    (-128, 127, 127, -128, 127),
    (0, -128, -128, 0, -128),
    (127, -128, -128, 127, -128),
    (-128, 120, 110, -128, 127),
    (127, -110, -120, 127, -128),
)


def check_interpolator():
    word = 5
    for index, case in enumerate(MID_CASES):
        *values_i, expected_i = case
        *values_q, expected_q = MID_CASES[-1 - index]
        for j in range(4):
            n = 4 * word + j
            samples = {n - 1 + offset: (values_i[offset], values_q[offset]) for offset in range(4)}
            points = model.grid(samples, word)
            expect(len(points) == 8, f"grid has {len(points)} points")
            expect(tuple(points[2 * j + 1]) == (expected_i, expected_q),
                   f"mid({n}) of I {values_i}, Q {values_q} is {points[2 * j + 1]}, "
                   f"expected ({expected_i}, {expected_q})")
            expect(tuple(points[2 * j]) == samples[n], f"grid point {2 * j} is not sample {n}")
    print(f"  interpolator: {len(MID_CASES)} hand values at each of the four half-sample points")

    samples = {n: (n % 256 - 128, 127 - n % 256) for n in range(16, 32)}
    points = model.grid(samples, 5)
    expect([tuple(point) for point in points[0::2]] == [samples[n] for n in range(20, 24)],
           "even grid points are not the word's own samples")


# Despreading

def quarter_chip_point(start_chip, phase, chip):
    position = 4 * (start_chip + chip) + (phase >> 2)
    return position // 8, position % 8


def expected_soft(accumulator, sf, amplitude):
    exponent = int(math.floor(math.log2(amplitude))) if amplitude > 0 else 0
    shift = max(0, int(math.log2(sf)) + exponent - 6)
    value = accumulator + (2 ** (shift - 1) if shift > 0 else 0)
    value = math.floor(value / 2 ** shift)
    return max(-1024, min(1023, value))


def check_despread_exact():
    generator = np.random.default_rng(11)

    # Constant samples give code sums
    for sf, amplitude, level in ((256, 0, (127, -128)), (16, 200, (-128, 127)), (64, 1, (3, -5)), (64, 37, (-77, 90))):
        length = 3
        chips = reference_gold(0x15A5A, sf * length)
        samples = {n: level for n in range(-40, 2 * sf * length + 200)}
        soft = model.despread(samples, 17, 9, 0x15A5A, sf, amplitude, length)
        for symbol in range(length):
            block = chips[symbol * sf:(symbol + 1) * sf]
            sum_i = sum(chip[0] for chip in block)
            sum_q = sum(chip[1] for chip in block)
            acc_i = level[0] * sum_i + level[1] * sum_q
            acc_q = level[1] * sum_i - level[0] * sum_q
            expected = (expected_soft(acc_i, sf, amplitude), expected_soft(acc_q, sf, amplitude))
            expect(tuple(soft[symbol]) == expected,
                   f"factor {sf}, amplitude {amplitude}, samples {level}: symbol {symbol} is {soft[symbol]}, "
                   f"expected {expected}")
    print("  despread: constant samples, rounding and saturation")

    # Random samples at every phase
    samples = {n: tuple(int(v) for v in generator.integers(-128, 128, 2)) for n in range(-8, 1400)}
    for start_chip in (20, 21):
        for phase in range(16):
            sf = 16
            length = 8
            seed = 0x0BEEF + phase
            chips = reference_gold(seed, sf * length)
            soft = model.despread(samples, start_chip, phase, seed, sf, 90, length)
            grids = {}
            for symbol in range(length):
                acc_i = 0
                acc_q = 0
                for chip in range(symbol * sf, (symbol + 1) * sf):
                    word, point = quarter_chip_point(start_chip, phase, chip)
                    grids.setdefault(word, model.grid(samples, word))
                    r_i, r_q = grids[word][point]
                    s_i, s_q = chips[chip]
                    acc_i += r_i * s_i + r_q * s_q
                    acc_q += r_q * s_i - r_i * s_q
                expected = (expected_soft(acc_i, sf, 90), expected_soft(acc_q, sf, 90))
                expect(tuple(soft[symbol]) == expected,
                       f"start {start_chip}, phase {phase}: symbol {symbol} is {soft[symbol]}, expected {expected}")
    print("  despread: random samples, both start parities, all 16 phases")


def check_despread_bursts():
    generator = np.random.default_rng(3)
    # Expect about 64 * gain / 2^e after the soft-symbol shift
    gain = 40
    nominal = 64 * gain / 32
    for sf, length in ((16, 24), (64, 8), (256, 3)):
        for phase in (0, 4, 8, 12):
            start_chip = 301 + phase // 4
            seed = int(generator.integers(0, 1 << 18))
            symbols = [int(v) for v in generator.integers(0, 4, length)]
            end = 2 * (start_chip + sf * length)
            waveform = model.burst_waveform(start_chip, phase, seed, sf, symbols, gain, 2 * start_chip - 80, end + 80)
            samples = model.quantize(waveform)
            soft = model.despread(samples, start_chip, phase, seed, sf, gain, length)

            wrong = [m for m in range(length)
                     if (soft[m][0] < 0) != bool(symbols[m] & 2) or (soft[m][1] < 0) != bool(symbols[m] & 1)]
            magnitude = sum(abs(value) for pair in soft for value in pair) / (2 * length)
            print(f"  despread: factor {sf}, phase {phase:2d}, {length} symbols, "
                  f"{length - len(wrong)} signs right, mean |soft| {magnitude:.1f} (nominal {nominal:.0f})")
            expect(not wrong, f"factor {sf}, phase {phase}: symbols {wrong} have the wrong sign")
            expect(0.75 * nominal <= magnitude <= 1.25 * nominal,
                   f"factor {sf}, phase {phase}: mean |soft| {magnitude:.1f} against nominal {nominal:.0f}")


# Cancellation

def check_segment_words():
    for sf in model.FACTORS:
        for start_chip in (100, 101):
            for first, count in ((0, 1), (3, 5)):
                word_low, word_high = model.segment_words(start_chip, 0, sf, first, count)
                first_chip = start_chip + first * sf
                end_chip = first_chip + count * sf
                for phase in range(16):
                    expect(model.segment_words(start_chip, phase, sf, first, count) == (word_low, word_high),
                           f"segment words depend on phase {phase}")
                    lowest = -((63 - 16 * first_chip - phase) // 8)
                    highest = (16 * (end_chip - 1) + 63 + phase) // 8
                    expect(4 * word_low <= lowest and highest <= 4 * word_high + 3,
                           f"factor {sf}, start {start_chip}, phase {phase}: taps reach samples "
                           f"{lowest}..{highest} beyond words {word_low}..{word_high}")

    rep = model.replica(101, 7, 0x00777, 16, 2, 3, [0, 1, 2], 100, -50)
    word_low, word_high = model.segment_words(101, 7, 16, 2, 3)
    expect(sorted(rep) == list(range(4 * word_low, 4 * word_high + 4)),
           "replica does not cover exactly the segment's words")
    print("  cancel: segment words cover every tap at all 16 phases")


def cancel_case(label, sf, length, phase, segments, burst_gains, replica_gains, reduce):
    start_chip = 503
    seed = 0x1D2C3
    generator = np.random.default_rng(sf + length + phase)
    symbols = [int(v) for v in generator.integers(0, 4, length)]

    # Build the burst with one gain per segment
    symbol_gains = []
    for (_, count), gain in zip(segments, burst_gains):
        symbol_gains.extend([gain] * count)
    waveform = model.burst_waveform(start_chip, phase, seed, sf, symbols, symbol_gains,
                                    2 * start_chip - 100, 2 * (start_chip + sf * length) + 100)
    samples = model.quantize(waveform)
    peak = max(max(abs(i), abs(q)) for i, q in samples.values())
    expect(peak < 127, f"{label}: burst peaks at {peak} and saturates")
    positions = sorted(samples)
    before = power(samples, positions)

    # Cancel the segments one after another
    for (first, count), (gain_i, gain_q) in zip(segments, replica_gains):
        rep = model.replica(start_chip, phase, seed, sf, first, count, symbols[first:first + count], gain_i, gain_q)
        model.cancel(samples, [rep])
    after = power(samples, positions)

    change = decibels(before / after) if after > 0 else math.inf
    if reduce:
        expect(change >= 15, f"{label}: residual only {change:.1f} dB below the burst, need 15 dB")
    else:
        expect(after >= before, f"{label}: residual {change:.1f} dB below the burst, expected no reduction")
    return change


def polar(magnitude, degrees):
    return magnitude * complex(math.cos(math.radians(degrees)), math.sin(math.radians(degrees)))


def integer_gain(gain):
    return (model.round_half_away(gain.real), model.round_half_away(gain.imag))


def check_cancel():
    magnitude = 48
    for degrees in (0, 90, 180):
        gain = polar(magnitude, degrees)
        changes = [cancel_case(f"factor 16, carrier {degrees} degrees, phase {phase}", 16, 12, phase, [(0, 12)],
                               [gain], [integer_gain(gain)], True)
                   for phase in range(16)]
        print(f"  cancel: factor 16, carrier {degrees} degrees, phases 0 to 15, "
              f"residual {min(changes):.1f} to {max(changes):.1f} dB below the burst")

    # Step the carrier phase from segment to segment
    gains = [polar(magnitude, 20 + 40 * index) for index in range(4)]
    change = cancel_case("factor 64, phase ramp over four segments", 64, 16, 11, [(0, 4), (4, 4), (8, 4), (12, 4)],
                         gains, [integer_gain(gain) for gain in gains], True)
    print(f"  cancel: factor 64, phase ramp over four segments, residual {change:.1f} dB below the burst")

    gains = [polar(magnitude, -30 - 60 * index) for index in range(3)]
    change = cancel_case("factor 16, phase ramp over three segments", 16, 24, 2, [(0, 8), (8, 8), (16, 8)],
                         gains, [integer_gain(gain) for gain in gains], True)
    print(f"  cancel: factor 16, phase ramp over three segments, residual {change:.1f} dB below the burst")

    # Show the loss with a real-only gain
    change = cancel_case("factor 16, carrier 90 degrees, real-only replica", 16, 24, 5, [(0, 24)],
                         [polar(magnitude, 90)], [(magnitude, 0)], False)
    print(f"  cancel: factor 16, carrier 90 degrees, real-only replica, residual {-change:.1f} dB above the burst")


def check_replica_exact():
    taps = model.rrc_taps()
    cases = ((16, 1, 2, 511, -512), (64, 0, 1, -512, 511), (256, 2, 1, 37, -5), (16, 0, 3, 0, 100))
    for sf, first, count, gain_i, gain_q in cases:
        for start_chip in (40, 41):
            for phase in range(16):
                seed = 0x2F00F ^ phase
                symbols = [(first + index * 3 + phase) % 4 for index in range(count)]
                chips = reference_gold(seed, (first + count) * sf)
                word_low, word_high = model.segment_words(start_chip, phase, sf, first, count)
                rep = model.replica(start_chip, phase, seed, sf, first, count, symbols, gain_i, gain_q)
                for n in range(4 * word_low, 4 * word_high + 4):
                    total = 0
                    for chip in range(first * sf, (first + count) * sf):
                        j = 8 * n - 16 * (start_chip + chip) - phase
                        if abs(j) > 63:
                            continue
                        symbol = symbols[chip // sf - first]
                        data = complex(1 - 2 * (symbol >> 1), 1 - 2 * (symbol & 1))
                        code = complex(*chips[chip])
                        total += complex(gain_i, gain_q) * taps[j + 63] * data * code / 2
                    expected = tuple(max(-128, min(127, math.floor((part + 64) / 128)))
                                     for part in (round(total.real), round(total.imag)))
                    expect(tuple(rep[n]) == expected,
                           f"factor {sf}, start {start_chip}, phase {phase}, gain ({gain_i}, {gain_q}): "
                           f"sample {n} is {rep[n]}, expected {expected}")
    print("  replica: four segments at both start parities and all 16 phases, sample by sample")


# Word and entry formats

def check_formats():
    samples = {40: (1, -1), 41: (-128, 127), 42: (0, 0), 43: (127, -128)}
    word = model.pack_word(samples, 10)
    expect(word == 0x7F80_0000_807F_01FF, f"pack_word gives 0x{word:016x}, expected 0x7f800000807f01ff")
    expect(model.pack_word({}, 3) == 0, "an empty word does not pack to zero")

    entries = model.encode_entries([0, 1, 2, 3, 0, 0, 0, 3, 2])
    expect(entries == [0xC0E4, 0x0002], f"encode_entries gives {[hex(entry) for entry in entries]}, expected 0xc0e4, 0x2")
    print("  formats: window word and re-encoded entry")


# Generated tap table

VERILOG_NUMBER = r"(?:\d+\s*)?'\s*[sS]?[dDhHbBoO]\s*[0-9a-fA-F_]+|\d+"
BASES = {"d": 10, "h": 16, "b": 2, "o": 8}


def verilog_value(text, signed=True):
    text = re.sub(r"\s+", "", text)
    negative = text.startswith("-")
    text = text.lstrip("-")
    sized = re.fullmatch(r"(\d+)?'([sS]?)([dDhHbBoO])([0-9a-fA-F_]+)", text)
    if sized:
        value = int(sized.group(4).replace("_", ""), BASES[sized.group(3).lower()])
        width = int(sized.group(1)) if sized.group(1) else None

        # Read a set top bit as a negative tap, because the table is signed
        if signed and width and value >= 1 << (width - 1):
            value -= 1 << width
    elif re.fullmatch(r"\d+", text):
        value = int(text)
    else:
        raise CheckFailure(f"cannot read the number '{text}' in the tap table")
    return -value if negative else value


def read_tap_table(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    value_pattern = r"(-?\s*(?:" + VERILOG_NUMBER + r"))"
    case_pattern = (r"(?<![\w'$])(" + VERILOG_NUMBER + r")\s*:\s*(?:begin\s+)?"
                    r"[A-Za-z_][\w.]*(?:\s*\[[^\]]*\])?\s*=\s*" + value_pattern + r"\s*;")
    index_pattern = r"[A-Za-z_]\w*\s*\[\s*(" + VERILOG_NUMBER + r")\s*\]\s*=\s*" + value_pattern + r"\s*;"

    entries = {}
    for pattern in (case_pattern, index_pattern):
        for match in re.finditer(pattern, text):
            address = verilog_value(match.group(1), signed=False)
            value = verilog_value(match.group(2))
            expect(address not in entries, f"tap table address {address} is given twice")
            entries[address] = value

    if not entries:
        for match in re.finditer(r"'\{([^{}]*)\}", text):
            items = [item for item in match.group(1).split(",") if item.strip()]
            if len(items) in (127, 128):
                entries = {address: verilog_value(item) for address, item in enumerate(items)}
                break

    expect(entries, "no case items, indexed assignments or 127-value array found in the tap table")
    return entries


def check_tap_table():
    expect(os.path.isfile(ROM_PATH), f"generated tap table {os.path.relpath(ROM_PATH, ROOT)} is missing")
    entries = read_tap_table(ROM_PATH)
    taps = model.rrc_taps()

    # Allow a 128th entry only if it holds zero
    extra = sorted(address for address in entries if not 0 <= address < 127)
    expect(extra in ([], [127]) and entries.get(127, 0) == 0,
           f"tap table has entries outside 0..126 that are not a zero at 127: {extra}")
    missing = [address for address in range(127) if address not in entries]
    expect(not missing, f"tap table lacks addresses {missing[:8]}{' ...' if len(missing) > 8 else ''}")
    wrong = [(address - 63, entries[address], taps[address]) for address in range(127) if entries[address] != taps[address]]
    expect(not wrong, f"{len(wrong)} taps differ (tap, table, model): {wrong[:6]}")
    print(f"  taps: {os.path.relpath(ROM_PATH, ROOT)} holds the 127 model taps at address j + 63")


CHECKS = (
    ("gold", "Gold generator against the bit-serial recurrence, balance", check_gold),
    ("pulse", "pulse energy, Nyquist zeros and taps", check_pulse),
    ("interpolator", "interpolator hand values with saturation", check_interpolator),
    ("despread_exact", "despreading arithmetic and chip selection", check_despread_exact),
    ("despread_bursts", "noiseless bursts at four quarter phases and three factors", check_despread_bursts),
    ("segment_words", "segment words against the tap reach", check_segment_words),
    ("replica", "replica samples against complex arithmetic", check_replica_exact),
    ("cancel", "cancellation at 0, 90 and 180 degrees and over a phase ramp", check_cancel),
    ("formats", "window word and re-encoded entry packing", check_formats),
    ("taps", "generated tap table against the model", check_tap_table),
)


def main():
    failures = []
    for name, title, function in CHECKS:
        print(f"{name}: {title}", flush=True)
        try:
            function()
        except CheckFailure as failure:
            failures.append(name)
            print(f"FAIL {name}: {failure}", flush=True)
            continue
        except Exception:
            failures.append(name)
            print(f"FAIL {name}: the check crashed", flush=True)
            traceback.print_exc(file=sys.stdout)
            continue
        print(f"PASS {name}", flush=True)

    print(f"model check: {len(CHECKS) - len(failures)} of {len(CHECKS)} checks passed")
    if failures:
        print("failed: " + ", ".join(failures))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
