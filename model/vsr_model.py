# Meltwater-VSR reference model

import math

import numpy as np

ROLL_OFF = 0.22
TAP_REACH = 63
WAVEFORM_REACH = 32
FACTORS = (16, 64, 256)

REGISTER_MASK = (1 << 18) - 1
X_Q_TAPS = (1 << 4) | (1 << 6) | (1 << 15)
Y_Q_TAPS = (1 << 5) | (1 << 6) | sum(1 << bit for bit in range(8, 16))


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def rrc(t):
    beta = ROLL_OFF
    if t == 0:
        return 1 - beta + 4 * beta / math.pi

    # Use the limit where the denominator vanishes
    if abs(abs(t) - 1 / (4 * beta)) < 1e-9:
        angle = math.pi / (4 * beta)
        return beta / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(angle)
                                      + (1 - 2 / math.pi) * math.cos(angle))

    numerator = math.sin(math.pi * t * (1 - beta)) + 4 * beta * t * math.cos(math.pi * t * (1 + beta))
    denominator = math.pi * t * (1 - (4 * beta * t) ** 2)
    return numerator / denominator


_TAPS = tuple(round_half_away(127 * rrc(j / 16) / rrc(0)) for j in range(-TAP_REACH, TAP_REACH + 1))


def rrc_taps():
    return list(_TAPS)


def _check_range(name, value, low, high):
    if not isinstance(value, (int, np.integer)) or not low <= value <= high:
        raise ValueError(f"{name} = {value!r} is outside {low}..{high}")


def _check_factor(sf):
    if sf not in FACTORS:
        raise ValueError(f"spreading factor {sf!r} is not one of {FACTORS}")


def _read(samples, n):
    if isinstance(samples, dict):
        return samples.get(n, (0, 0))
    if 0 <= n < len(samples):
        return samples[n]
    return (0, 0)


# Gold codes

def gold_chips(seed, first_chip, count):
    _check_range("seed", seed, 0, REGISTER_MASK)
    _check_range("first_chip", first_chip, 0, math.inf)
    _check_range("count", count, 0, math.inf)

    x = seed
    y = REGISTER_MASK
    chips = []
    for chip in range(first_chip + count):
        if chip >= first_chip:
            c_i = (x ^ y) & 1
            c_q = ((x & X_Q_TAPS).bit_count() + (y & Y_Q_TAPS).bit_count()) & 1
            chips.append((1 - 2 * c_i, 1 - 2 * c_q))

        x = (x >> 1) | (((x ^ (x >> 7)) & 1) << 17)
        y = (y >> 1) | (((y ^ (y >> 5) ^ (y >> 7) ^ (y >> 10)) & 1) << 17)
    return chips


# Interpolator

def _mid(samples, n):
    before = _read(samples, n - 1)
    here = _read(samples, n)
    after = _read(samples, n + 1)
    beyond = _read(samples, n + 2)
    return tuple(sat((9 * (here[part] + after[part]) - (before[part] + beyond[part]) + 8) >> 4, 8)
                 for part in range(2))


def grid(samples, word):
    points = []
    for j in range(4):
        n = 4 * word + j
        points.append(tuple(_read(samples, n)))
        points.append(_mid(samples, n))
    return points


# Despreading

def despread(samples, start_chip, phase, seed, sf, amplitude, length):
    _check_range("phase", phase, 0, 15)
    _check_factor(sf)
    _check_range("amplitude", amplitude, 0, 255)
    _check_range("length", length, 1, 255)

    exponent = amplitude.bit_length() - 1 if amplitude > 0 else 0
    shift = max(0, sf.bit_length() - 1 + exponent - 6)
    offset = (1 << (shift - 1)) if shift > 0 else 0
    quarter = phase >> 2
    codes = gold_chips(seed, 0, sf * length)

    grids = {}
    symbols = []
    for symbol in range(length):
        acc_i = 0
        acc_q = 0
        for chip in range(symbol * sf, (symbol + 1) * sf):
            chip_time = start_chip + chip
            word = chip_time >> 1
            if word not in grids:
                grids[word] = grid(samples, word)
            r_i, r_q = grids[word][4 * (chip_time & 1) + quarter]
            s_i, s_q = codes[chip]
            acc_i += r_i * s_i + r_q * s_q
            acc_q += r_q * s_i - r_i * s_q

        # Confirm the 18-bit accumulators cannot wrap
        assert -(1 << 17) <= acc_i < (1 << 17) and -(1 << 17) <= acc_q < (1 << 17)

        symbols.append((sat((acc_i + offset) >> shift, 11), sat((acc_q + offset) >> shift, 11)))
    return symbols


# Replica and cancellation

def segment_words(start_chip, phase, sf, first, count):
    _check_range("phase", phase, 0, 15)
    _check_factor(sf)
    first_chip = start_chip + first * sf
    end_chip = first_chip + count * sf
    return (first_chip - 4) >> 1, (end_chip + 3) >> 1


def replica(start_chip, phase, seed, sf, first, count, symbols, gain_i, gain_q):
    _check_range("first", first, 0, 254)
    _check_range("count", count, 1, 255 - first)
    _check_range("gain_i", gain_i, -512, 511)
    _check_range("gain_q", gain_q, -512, 511)
    if len(symbols) != count:
        raise ValueError(f"{len(symbols)} symbols given for a segment of {count}")
    for symbol in symbols:
        _check_range("symbol", symbol, 0, 3)

    word_low, word_high = segment_words(start_chip, phase, sf, first, count)
    sample_low = 4 * word_low
    sample_high = 4 * word_high + 3
    sum_i = [0] * (sample_high - sample_low + 1)
    sum_q = [0] * (sample_high - sample_low + 1)

    # Scale the taps once per segment
    scaled_i = [gain_i * tap for tap in _TAPS]
    scaled_q = [gain_q * tap for tap in _TAPS]

    codes = gold_chips(seed, first * sf, count * sf)
    for index in range(count * sf):
        symbol = symbols[index // sf]
        d_i = 1 - 2 * (symbol >> 1)
        d_q = 1 - 2 * (symbol & 1)
        s_i, s_q = codes[index]
        rot_i = (d_i * s_i - d_q * s_q) // 2
        rot_q = (d_i * s_q + d_q * s_i) // 2

        centre = 16 * (start_chip + first * sf + index) + phase
        for n in range(-((TAP_REACH - centre) // 8), (centre + TAP_REACH) // 8 + 1):
            if not sample_low <= n <= sample_high:
                raise AssertionError(f"sample {n} lies outside words {word_low}..{word_high}")
            j = 8 * n - centre
            p_i = scaled_i[j + TAP_REACH]
            p_q = scaled_q[j + TAP_REACH]
            sum_i[n - sample_low] += rot_i * p_i - rot_q * p_q
            sum_q[n - sample_low] += rot_i * p_q + rot_q * p_i

    return {sample_low + offset: (sat((sum_i[offset] + 64) >> 7, 8), sat((sum_q[offset] + 64) >> 7, 8))
            for offset in range(len(sum_i))}


def cancel(samples, replicas):
    positions = set()
    for values in replicas:
        positions.update(values)

    for n in sorted(positions):
        total_i = sum(values.get(n, (0, 0))[0] for values in replicas)
        total_q = sum(values.get(n, (0, 0))[1] for values in replicas)
        x_i, x_q = _read(samples, n)
        result = (sat(x_i - total_i, 8), sat(x_q - total_q, 8))
        if not isinstance(samples, dict) and not 0 <= n < len(samples):
            raise IndexError(f"sample {n} is outside the sample list")
        samples[n] = result


# Word and entry formats

def pack_word(samples, word):
    value = 0
    for j in range(4):
        sample_i, sample_q = _read(samples, 4 * word + j)
        value |= (((sample_i & 0xFF) << 8) | (sample_q & 0xFF)) << (16 * j)
    return value


def encode_entries(symbols):
    entries = []
    for start in range(0, len(symbols), 8):
        entry = 0
        for position, symbol in enumerate(symbols[start:start + 8]):
            _check_range("symbol", symbol, 0, 3)
            entry |= symbol << (2 * position)
        entries.append(entry)
    return entries


# Test waveforms

def burst_waveform(start_chip, phase, seed, sf, symbols, gain, n_lo, n_hi):
    _check_range("phase", phase, 0, 15)
    _check_factor(sf)
    length = len(symbols)
    if length == 0:
        raise ValueError("a burst needs at least one symbol")

    # Accept one gain for the burst or one per symbol
    if isinstance(gain, (int, float, complex, np.number)):
        gains = np.full(length, complex(gain))
    else:
        gains = np.asarray(gain, dtype=complex)
        if gains.shape != (length,):
            raise ValueError(f"{gains.size} gains given for {length} symbols")

    codes = np.array(gold_chips(seed, 0, length * sf), dtype=float)
    bits = np.repeat(np.asarray(symbols, dtype=int), sf)
    data = (1 - 2 * (bits >> 1)) + 1j * (1 - 2 * (bits & 1))
    chips = np.repeat(gains, sf) * data * (codes[:, 0] + 1j * codes[:, 1]) / 2

    # Convolve the half-chip stream with the pulse at this phase
    delay = phase / 16
    lag_low = math.ceil(2 * (delay - WAVEFORM_REACH))
    lag_high = math.floor(2 * (delay + WAVEFORM_REACH))
    pulse = np.array([rrc(lag / 2 - delay) / rrc(0) for lag in range(lag_low, lag_high + 1)])
    stream = np.zeros(2 * len(chips) - 1, dtype=complex)
    stream[0::2] = chips
    shaped = np.convolve(stream, pulse)

    waveform = {}
    for n in range(n_lo, n_hi + 1):
        index = n - 2 * start_chip - lag_low
        waveform[n] = complex(shaped[index]) if 0 <= index < len(shaped) else 0j
    return waveform


def quantize(waveform_sum, noise_rms=0.0, seed=0):
    generator = np.random.default_rng(seed)
    samples = {}
    for n in sorted(waveform_sum):
        value = complex(waveform_sum[n])
        real = value.real
        imag = value.imag
        if noise_rms > 0:
            noise = generator.normal(0.0, noise_rms, 2)
            real += noise[0]
            imag += noise[1]
        samples[n] = (sat(round_half_away(real), 8), sat(round_half_away(imag), 8))
    return samples
