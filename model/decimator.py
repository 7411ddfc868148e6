import argparse
import pathlib

import numpy as np

# COEFFICIENTS
# Side taps a_k sit at offsets +-(2k-1) from the centre tap of 1/2, in units of 2**-fraction_bits.
STAGE1_TAPS = (607, -111, 16)
STAGE1_FRACTION_BITS = 11
STAGE2_TAPS = (2480, -547, 133, -18)
STAGE2_FRACTION_BITS = 13
STAGE3_TAPS = (20740, -6596, 3602, -2228, 1424, -904, 558, -328, 180, -88, 38, -12)
STAGE3_FRACTION_BITS = 16

# FORMATS
ADC_BITS = 12
WORD_BITS = 16
SUM_BITS = 20
GUARD_BITS = 4
OUTPUT_SCALE_BITS = 4           # words carry the ADC LSB times 16

# TIMING
STAGE1_HISTORY_PAIRS = 6
LATENCY_CLK_S = 18              # newest pair registered to output presented
SPAN_PAIRS = 112
FIRST_NEWEST_PAIR = 114
FIRST_OUTPUT_EDGE = 132

SAMPLE_RATE_MHZ = 2457.6
OUTPUT_RATE_MHZ = 307.2
PASSBAND_MHZ = 122.88


# ARITHMETIC
def csd_digits(value):
    """Canonical signed digits of a non-negative integer as (sign, shift), lowest first."""
    digits = []
    shift = 0
    while value:
        if value & 1:
            digit = 2 - (value & 3)
            digits.append((digit, shift))
            value -= digit
        value >>= 1
        shift += 1
    return digits


def coefficient_digits(coefficient):
    """Signed digits of a signed coefficient."""
    sign = -1 if coefficient < 0 else 1
    return [(sign * digit, shift) for digit, shift in csd_digits(abs(coefficient))]


def shifted(values, shift, base):
    """Term of weight 2**shift kept at weight 2**base, floored when shifted right."""
    if shift >= base:
        return values << (shift - base)
    return values >> (base - shift)


def constant_product(values, coefficient, base):
    """Shift-and-add product, with every term truncated at weight 2**base."""
    total = 0
    for digit, shift in coefficient_digits(coefficient):
        total = total + digit * shifted(values, shift, base)
    return total


def truncation_base(fraction_bits, scale_bits):
    return fraction_bits - scale_bits - GUARD_BITS


def rounding_constant(taps, base):
    """Half an output LSB, less the mean error of the truncated terms, at weight 2**base."""
    bias = 0.0
    for coefficient in taps:
        for digit, shift in coefficient_digits(coefficient):
            if shift < base:
                bias -= digit * (1 - 2.0 ** (shift - base)) / 2
    return (1 << (GUARD_BITS - 1)) - int(round(bias))


def wrap(values, bits):
    """Two's complement wrap, used to check that no sum ever overflows."""
    half = 1 << (bits - 1)
    return ((values + half) % (1 << bits)) - half


# STAGE 1
STAGE1_BASE = truncation_base(STAGE1_FRACTION_BITS, OUTPUT_SCALE_BITS)
STAGE1_Q_TAPS = (STAGE1_TAPS[0], -STAGE1_TAPS[1], STAGE1_TAPS[2])   # signs of a_k moved into the differences
STAGE1_ROUNDING = rounding_constant(STAGE1_Q_TAPS, STAGE1_BASE)


def stage1_differences(sample1_history, odd):
    """Mixer-signed differences (inner, middle, outer) from sample1 of pairs m, m-1, ..., m-5."""
    sign = 1 - 2 * odd
    inner = sign * (sample1_history[3] - sample1_history[2])
    middle = sign * (sample1_history[4] - sample1_history[1])
    outer = sign * (sample1_history[5] - sample1_history[0])
    return inner, middle, outer


def stage1_products(inner, middle, outer):
    """The two partial sums of the Q rail at weight 2**STAGE1_BASE."""
    inner_tap, middle_tap, outer_tap = STAGE1_Q_TAPS
    inner_product = constant_product(inner, inner_tap, STAGE1_BASE)
    outer_product = constant_product(middle, middle_tap, STAGE1_BASE) + constant_product(outer, outer_tap, STAGE1_BASE)
    return inner_product, outer_product


def stage1_round(inner_product, outer_product):
    return (inner_product + outer_product + STAGE1_ROUNDING) >> GUARD_BITS


def stage1(sample0, sample1):
    """ADC pairs 0..M-1 after reset -> (i, q, valid), indexed by the newest pair m of each output."""
    x0 = np.asarray(sample0, dtype=np.int64)
    x1 = np.asarray(sample1, dtype=np.int64)
    count = len(x0)
    odd = np.arange(count) % 2

    def back(values, delay):
        return np.concatenate([np.zeros(delay, dtype=np.int64), values[:count - delay]])

    history = [back(x1, delay) for delay in range(STAGE1_HISTORY_PAIRS)]
    inner, middle, outer = stage1_differences(history, odd)
    q = stage1_round(*stage1_products(inner, middle, outer))
    i = (1 - 2 * odd) * back(x0, 2) * (1 << (OUTPUT_SCALE_BITS - 1))
    valid = np.arange(count) >= STAGE1_HISTORY_PAIRS - 1
    return i, q, valid


# STAGES 2 AND 3
class Halfband:
    """One polyphase halfband stage that takes (old, new) pairs and keeps its words at input scale."""

    def __init__(self, taps, fraction_bits, group_size):
        self.taps = taps
        self.fraction_bits = fraction_bits
        self.pairs = len(taps)
        self.length = 4 * self.pairs - 1
        self.base = truncation_base(fraction_bits, 0)
        self.rounding = rounding_constant(taps, self.base)
        self.groups = [range(start, min(start + group_size, self.pairs)) for start in range(0, self.pairs, group_size)]

    def partials(self, new_history, centre):
        """Partial sums and centre term from new-phase inputs new[r], new[r-1], ... and old[r-K+1]."""
        sums = []
        for group in self.groups:
            total = 0
            for index in group:
                pre_sum = new_history[self.pairs - 1 - index] + new_history[self.pairs + index]
                total = total + constant_product(pre_sum, self.taps[index], self.base)
            sums.append(total)
        centre_term = shifted(centre, self.fraction_bits - 1, self.base)
        return sums, centre_term

    def finish(self, sums, centre_term):
        return (sum(sums) + centre_term + self.rounding) >> GUARD_BITS

    def count_next(self, count, valid_old, valid_new):
        """Consecutive valid inputs ending at the newest, saturated at the filter length."""
        if not valid_new:
            return 0
        if not valid_old:
            return 1
        return min(count + 2, self.length)

    def run(self, i, q, valid, newest_parity):
        """Input sequence -> (i, q, valid) for every output r whose newest input is newest_parity + 2r."""
        i = np.asarray(i, dtype=np.int64)
        q = np.asarray(q, dtype=np.int64)
        valid = np.asarray(valid, dtype=bool)
        newest = np.arange(newest_parity, len(i), 2)
        outputs = []
        for rail in (i, q):
            new_history = []
            for delay in range(2 * self.pairs):
                index = newest - 2 * delay
                new_history.append(np.where(index >= 0, rail[np.maximum(index, 0)], 0))
            index = newest - (2 * self.pairs - 1)
            centre = np.where(index >= 0, rail[np.maximum(index, 0)], 0)
            outputs.append(self.finish(*self.partials(new_history, centre)))
        window_valid = np.array([n >= self.length - 1 and valid[n - self.length + 1:n + 1].all() for n in newest], dtype=bool)
        return outputs[0], outputs[1], window_valid


STAGE2 = Halfband(STAGE2_TAPS, STAGE2_FRACTION_BITS, 2)
STAGE3 = Halfband(STAGE3_TAPS, STAGE3_FRACTION_BITS, 4)


def stage2(i, q, valid, newest_parity=0):
    return STAGE2.run(i, q, valid, newest_parity)


def stage3(i, q, valid, newest_parity=1):
    return STAGE3.run(i, q, valid, newest_parity)


# CHAIN
def decimate(sample0, sample1, phase=0):
    """ADC pairs 0..M-1 after the clk_s reset -> (i, q) of every valid output, oldest first.

    phase is the clk_s edge that registers pair 0, counted modulo 4 from a clk_q edge. The clk_h and
    clk_q domains must be out of reset before the first valid sample reaches them.
    """
    stage2_parity = phase % 2
    stage3_parity = (((2 - phase) % 4 - stage2_parity) // 2) % 2
    i1, q1, valid1 = stage1(sample0, sample1)
    i2, q2, valid2 = stage2(i1, q1, valid1, stage2_parity)
    i3, q3, valid3 = stage3(i2, q2, valid2, stage3_parity)
    return i3[valid3], q3[valid3]


def pairs_of_output(k, phase=0):
    """ADC pair indices, oldest and newest, that make output k, and the clk_s edge after pair 0's that presents it."""
    newest = SPAN_PAIRS - 1
    while (newest + phase) % 4 != 2:
        newest += 1
    newest += 4 * k
    return newest - SPAN_PAIRS + 1, newest, newest + LATENCY_CLK_S


# CYCLE MODEL
class Stage1Registers:
    def __init__(self):
        self.sample0 = [0] * 3
        self.sample1 = [0] * STAGE1_HISTORY_PAIRS
        self.fill_count = 0
        self.odd = 1
        self.difference = (0, 0, 0, 0, 0)
        self.product = (0, 0, 0, 0)
        self.result = (0, 0, 0)
        self.pair_new = (0, 0, 0)
        self.pair_old = (0, 0, 0)

    def step(self, reset_n, adc0, adc1, h_high):
        """One clk_s edge. The pair loads only when h_high is 1, where clk_h falls."""
        valid, in_phase, inner, middle, outer = self.difference
        product_valid, in_phase_delayed, inner_product, outer_product = self.product
        differences = stage1_differences(self.sample1, self.odd)
        in_phase_next = -self.sample0[2] if self.odd else self.sample0[2]
        products = stage1_products(inner, middle, outer)
        result = (product_valid, in_phase_delayed << (OUTPUT_SCALE_BITS - 1), stage1_round(inner_product, outer_product))
        if h_high:
            self.pair_old = (reset_n and self.result[0],) + self.result[1:]
            self.pair_new = (reset_n and result[0],) + result[1:]
        self.result = (reset_n and result[0],) + result[1:]
        self.product = (reset_n and valid, in_phase) + products
        self.difference = (reset_n and self.fill_count == STAGE1_HISTORY_PAIRS, in_phase_next) + differences
        self.sample0 = [adc0] + self.sample0[:-1]
        self.sample1 = [adc1] + self.sample1[:-1]
        if reset_n:
            self.fill_count = min(self.fill_count + 1, STAGE1_HISTORY_PAIRS)
            self.odd = 1 - self.odd
        else:
            self.fill_count = 0
            self.odd = 1


class HalfbandRegisters:
    def __init__(self, stage):
        self.stage = stage
        self.new = [[0] * (2 * stage.pairs) for rail in range(2)]
        self.old = [[0] * stage.pairs for rail in range(2)]
        self.count = 0
        zero_terms = stage.partials(self.new[0], 0)
        self.product = (0, zero_terms, zero_terms)
        self.pair_new = (0, 0, 0)
        self.pair_old = (0, 0, 0)

    def step(self, reset_n, pair_old, pair_new):
        stage = self.stage
        product_valid, i_terms, q_terms = self.product
        result = (reset_n and product_valid, stage.finish(*i_terms), stage.finish(*q_terms))
        self.pair_old = (reset_n and self.pair_new[0],) + self.pair_new[1:]
        self.pair_new = result
        terms = [stage.partials(self.new[rail], self.old[rail][stage.pairs - 1]) for rail in range(2)]
        self.product = (reset_n and self.count == stage.length, terms[0], terms[1])
        for rail in range(2):
            self.new[rail] = [pair_new[1 + rail]] + self.new[rail][:-1]
            self.old[rail] = [pair_old[1 + rail]] + self.old[rail][:-1]
        if reset_n:
            self.count = stage.count_next(self.count, pair_old[0], pair_new[0])
        else:
            self.count = 0


def simulate(sample0, sample1, reset_s_n, reset_h_n, reset_q_n):
    """Register-level run over clk_s edges 0..C-1; clk_h rises on even edges and clk_q on multiples of 4.

    Inputs are the values sampled at each edge. The result holds, for every edge, the registered outputs
    after it: s_* (mixer_halfband1 pair, loaded on odd edges and held over even ones), h_* (halfband2
    pair) and out_* (halfband3).
    """
    first = Stage1Registers()
    second = HalfbandRegisters(STAGE2)
    third = HalfbandRegisters(STAGE3)
    names = ["s_valid_old", "s_valid_new", "s_i_old", "s_q_old", "s_i_new", "s_q_new",
             "h_valid_old", "h_valid_new", "h_i_old", "h_q_old", "h_i_new", "h_q_new",
             "out_valid", "out_i", "out_q"]
    trace = {name: [] for name in names}
    for edge in range(len(sample0)):
        s_old, s_new = first.pair_old, first.pair_new
        h_old, h_new = second.pair_old, second.pair_new
        first.step(bool(reset_s_n[edge]), int(sample0[edge]), int(sample1[edge]), edge % 2 == 1)
        if edge % 2 == 0:
            second.step(bool(reset_h_n[edge]), s_old, s_new)
        if edge % 4 == 0:
            third.step(bool(reset_q_n[edge]), h_old, h_new)
        for prefix, unit in (("s", first), ("h", second)):
            trace[prefix + "_valid_old"].append(int(unit.pair_old[0]))
            trace[prefix + "_valid_new"].append(int(unit.pair_new[0]))
            trace[prefix + "_i_old"].append(unit.pair_old[1])
            trace[prefix + "_q_old"].append(unit.pair_old[2])
            trace[prefix + "_i_new"].append(unit.pair_new[1])
            trace[prefix + "_q_new"].append(unit.pair_new[2])
        trace["out_valid"].append(int(third.pair_new[0]))
        trace["out_i"].append(third.pair_new[1])
        trace["out_q"].append(third.pair_new[2])
    return {name: np.array(values, dtype=np.int64) for name, values in trace.items()}


# RESPONSE
def halfband_taps(taps, fraction_bits):
    pairs = len(taps)
    response = np.zeros(4 * pairs - 1)
    response[2 * pairs - 1] = 0.5
    for index, coefficient in enumerate(taps, 1):
        response[2 * pairs - 1 - (2 * index - 1)] = coefficient / 2 ** fraction_bits
        response[2 * pairs - 1 + (2 * index - 1)] = coefficient / 2 ** fraction_bits
    return response


def stage_gain(taps, fraction_bits, frequency):
    """Amplitude response of one halfband at a frequency in cycles per input sample."""
    omega = 2 * np.pi * np.asarray(frequency, dtype=float)
    total = 0.5
    for index, coefficient in enumerate(taps, 1):
        total = total + 2 * coefficient / 2 ** fraction_bits * np.cos((2 * index - 1) * omega)
    return total


def chain_gain(frequency_mhz):
    """Gain from the mixed complex signal at a baseband frequency to the output."""
    frequency_mhz = np.asarray(frequency_mhz, dtype=float)
    return (stage_gain(STAGE1_TAPS, STAGE1_FRACTION_BITS, frequency_mhz / SAMPLE_RATE_MHZ)
            * stage_gain(STAGE2_TAPS, STAGE2_FRACTION_BITS, frequency_mhz / (SAMPLE_RATE_MHZ / 2))
            * stage_gain(STAGE3_TAPS, STAGE3_FRACTION_BITS, frequency_mhz / (SAMPLE_RATE_MHZ / 4)))


def stage_figures(taps, fraction_bits, input_rate_mhz):
    """Passband ripple and stopband attenuation in dB for the band edge of the output."""
    passband = np.linspace(0, PASSBAND_MHZ, 2001) / input_rate_mhz
    stopband = np.linspace(input_rate_mhz / 2 - PASSBAND_MHZ, input_rate_mhz / 2, 2001) / input_rate_mhz
    gain_pass = stage_gain(taps, fraction_bits, passband)
    gain_stop = stage_gain(taps, fraction_bits, stopband)
    ripple = 20 * np.log10(gain_pass.max() / gain_pass.min())
    attenuation = -20 * np.log10(np.abs(gain_stop).max())
    return ripple, attenuation


def chain_figures():
    """Ripple over the passband, worst alias into it, and gain at the output band edge (dB)."""
    band = np.linspace(-PASSBAND_MHZ, PASSBAND_MHZ, 4001)
    gain = chain_gain(band)
    worst = np.zeros_like(band)
    for shift in range(-7, 8):
        if shift == 0:
            continue
        image = band + shift * OUTPUT_RATE_MHZ
        inside = np.abs(image) <= SAMPLE_RATE_MHZ / 2
        worst = np.maximum(worst, np.where(inside, np.abs(chain_gain(image)), 0))
    edge = chain_gain(OUTPUT_RATE_MHZ / 2)
    return {
        "ripple_db": 20 * np.log10(gain.max() / gain.min()),
        "alias_db": -20 * np.log10((worst / np.abs(gain)).max()),
        "dc_gain": float(chain_gain(0.0)),
        "edge_db": 20 * np.log10(abs(edge) / chain_gain(0.0)),
    }


def output_bound():
    """Largest output magnitude (output LSB) that any 12-bit ADC sequence can give, before rounding."""
    h1 = halfband_taps(STAGE1_TAPS, STAGE1_FRACTION_BITS)
    h2 = halfband_taps(STAGE2_TAPS, STAGE2_FRACTION_BITS)
    h3 = halfband_taps(STAGE3_TAPS, STAGE3_FRACTION_BITS)

    def upsample(taps, factor):
        spread = np.zeros((len(taps) - 1) * factor + 1)
        spread[::factor] = taps
        return spread

    combined = np.convolve(np.convolve(h1, upsample(h2, 2)), upsample(h3, 4))
    full_scale = (1 << (ADC_BITS - 1)) << OUTPUT_SCALE_BITS
    return full_scale * max(np.abs(combined[0::2]).sum(), np.abs(combined[1::2]).sum())


# NOISE
def tone_pairs(frequencies_mhz, amplitudes, count, phase=0.0):
    """Real ADC samples of a sum of tones, rounded and clipped to 12 bits, as (sample0, sample1)."""
    time = np.arange(2 * count) / SAMPLE_RATE_MHZ
    signal = np.zeros(2 * count)
    for frequency, amplitude in zip(frequencies_mhz, amplitudes):
        signal += amplitude * np.cos(2 * np.pi * frequency * time + phase)
    limit = (1 << (ADC_BITS - 1))
    samples = np.clip(np.round(signal), -limit, limit - 1).astype(np.int64)
    return samples[0::2], samples[1::2], signal


def float_chain(signal):
    """Same filters without rounding, on a real input at the ADC sample rate, at output scale."""
    n = np.arange(len(signal))
    mixed = signal * np.exp(-0.5j * np.pi * n) * (1 << OUTPUT_SCALE_BITS)
    first = np.convolve(mixed, halfband_taps(STAGE1_TAPS, STAGE1_FRACTION_BITS))[1:len(mixed):2]
    second = np.convolve(first, halfband_taps(STAGE2_TAPS, STAGE2_FRACTION_BITS))[0::2]
    third = np.convolve(second, halfband_taps(STAGE3_TAPS, STAGE3_FRACTION_BITS))[1::2]
    return first, second, third


def noise_budget(count=65536):
    """SNR in dB of a full-scale tone at each stage output, against the unrounded chain."""
    frequency = SAMPLE_RATE_MHZ / 4 + 37.2
    sample0, sample1, signal = tone_pairs([frequency], [2047.0], count, 0.3)
    adc = np.empty(2 * count)
    adc[0::2] = sample0
    adc[1::2] = sample1
    i1, q1, valid1 = stage1(sample0, sample1)
    i2, q2, valid2 = stage2(i1, q1, valid1, 0)
    i3, q3, valid3 = stage3(i2, q2, valid2, 1)
    exact = float_chain(adc)
    ideal = float_chain(signal)
    fixed = [(i1 + 1j * q1), (i2 + 1j * q2), (i3 + 1j * q3)]
    valids = [valid1, valid2, valid3]
    result = {}
    for name, reference, clean, words, valid in zip(("stage1", "stage2", "stage3"), exact, ideal, fixed, valids):
        length = min(len(reference), len(words))
        keep = valid[:length].copy()
        keep[:64] = False
        keep[-64:] = False
        power = np.mean(np.abs(clean[:length][keep]) ** 2)
        rounding = np.mean(np.abs(words[:length][keep] - reference[:length][keep]) ** 2)
        quantization = np.mean(np.abs(reference[:length][keep] - clean[:length][keep]) ** 2)
        result[name] = {
            "rounding_snr_db": 10 * np.log10(power / rounding),
            "adc_snr_db": 10 * np.log10(power / quantization),
            "total_snr_db": 10 * np.log10(power / np.mean(np.abs(words[:length][keep] - clean[:length][keep]) ** 2)),
        }
    return result


def worst_case_pairs(rail):
    """The SPAN_PAIRS ADC pairs that drive output 0's I (rail 0) or Q (rail 1) word to its largest value."""
    length = 2 * (FIRST_NEWEST_PAIR + 1)
    weights = np.zeros(length)
    for position in range(length - 2 * SPAN_PAIRS, length):
        impulse = np.zeros(length)
        impulse[position] = 1.0
        word = float_chain(impulse)[2][(FIRST_NEWEST_PAIR - 2) // 4]
        weights[position] = word.imag if rail else word.real
    limit = 1 << (ADC_BITS - 1)
    samples = np.where(weights > 0, limit - 1, -limit)[length - 2 * SPAN_PAIRS:]
    return samples[0::2], samples[1::2]


# VECTORS
def reset_pattern(length, events):
    """Active-low levels per clk_s edge, low inside every (first, last) edge range of events."""
    level = np.ones(length, dtype=np.int64)
    for first, last in events:
        level[first:last + 1] = 0
    return level


def write_case(path, sample0, sample1, reset_s_n, reset_h_n, reset_q_n):
    trace = simulate(sample0, sample1, reset_s_n, reset_h_n, reset_q_n)
    columns = ["s_valid_old", "s_valid_new", "s_i_old", "s_q_old", "s_i_new", "s_q_new",
               "h_valid_old", "h_valid_new", "h_i_old", "h_q_old", "h_i_new", "h_q_new",
               "out_valid", "out_i", "out_q"]
    lines = ["# written by model/decimator.py; per clk_s edge: resets s h q, adc0, adc1, then the registered outputs"]
    for edge in range(len(sample0)):
        fields = [f"{reset_s_n[edge]:x}", f"{reset_h_n[edge]:x}", f"{reset_q_n[edge]:x}",
                  f"{int(sample0[edge]) & 0xfff:03x}", f"{int(sample1[edge]) & 0xfff:03x}"]
        for name in columns:
            value = int(trace[name][edge])
            fields.append(f"{value & 0xffff:04x}" if "valid" not in name else f"{value:x}")
        lines.append(" ".join(fields))
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return trace


def random_case(path, seed=1):
    """Random full-scale samples with every reset alone, together, and released at each clk_s phase."""
    rng = np.random.default_rng(seed)
    length = 2400
    sample0 = rng.integers(-2048, 2048, length)
    sample1 = rng.integers(-2048, 2048, length)
    extreme = rng.choice([-2048, 2047], size=(2, 200))
    sample0[600:800] = extreme[0]
    sample1[600:800] = extreme[1]
    for rail, output in ((0, 60), (1, 90)):
        oldest, newest, _ = pairs_of_output(output)
        sample0[8 + oldest:9 + newest], sample1[8 + oldest:9 + newest] = worst_case_pairs(rail)
    reset_s_n = reset_pattern(length, [(0, 7), (1101, 1104), (1400, 1402), (1700, 1701)])
    reset_h_n = reset_pattern(length, [(0, 7), (650, 652), (1700, 1706)])
    reset_q_n = reset_pattern(length, [(0, 7), (900, 900), (1700, 1703), (2100, 2108)])
    return write_case(path, sample0, sample1, reset_s_n, reset_h_n, reset_q_n)


def tone_case(path):
    """Three in-band tones and one out-of-band tone, from a reset released together."""
    length = 1200
    centre = SAMPLE_RATE_MHZ / 4
    sample0, sample1, _ = tone_pairs(
        [centre + 40.8, centre - 100.8, centre + 120.0, centre - 250.0],
        [700.0, 500.0, 300.0, 500.0], length)
    reset = reset_pattern(length, [(0, 7)])
    trace = write_case(path, sample0, sample1, reset, reset, reset)
    expected_i, expected_q = decimate(sample0[8:], sample1[8:])
    got = trace["out_valid"].astype(bool) & (np.arange(length) % 4 == 0)
    count = min(len(expected_i), int(got.sum()))
    assert np.array_equal(trace["out_i"][got][:count], expected_i[:count])
    assert np.array_equal(trace["out_q"][got][:count], expected_q[:count])
    first_edge = int(np.argmax(got))
    assert first_edge == 8 + FIRST_OUTPUT_EDGE, first_edge
    return trace


def check():
    """Cross-checks of the vectorised model, the register model and the stated figures."""
    rng = np.random.default_rng(7)
    sample0 = rng.integers(-2048, 2048, 4000)
    sample1 = rng.integers(-2048, 2048, 4000)
    adc = np.empty(8000)
    adc[0::2] = sample0
    adc[1::2] = sample1
    first, _, third = float_chain(adc)
    i1, q1, valid1 = stage1(sample0, sample1)
    assert np.abs(i1[valid1] + 1j * q1[valid1] - first[:4000][valid1]).max() < 1.0
    i2, q2, valid2 = stage2(i1, q1, valid1, 0)
    i3, q3, valid3 = stage3(i2, q2, valid2, 1)
    assert np.abs(i3[valid3] + 1j * q3[valid3] - third[:len(i3)][valid3]).max() < 4.0
    oldest, newest, edge = pairs_of_output(0)
    assert (oldest, newest, edge) == (3, FIRST_NEWEST_PAIR, FIRST_OUTPUT_EDGE)
    for phase in range(4):
        length = 800
        reset_s_n = reset_pattern(length, [(0, 7 + phase)])
        reset_other_n = reset_pattern(length, [(0, 7)])
        trace = simulate(sample0[:length], sample1[:length], reset_s_n, reset_other_n, reset_other_n)
        presented = trace["out_valid"].astype(bool) & (np.arange(length) % 4 == 0)
        want_i, want_q = decimate(sample0[8 + phase:length], sample1[8 + phase:length], phase)
        _, _, edge = pairs_of_output(0, phase)
        assert int(np.argmax(presented)) == 8 + phase + edge
        count = int(presented.sum())
        assert count > 100 and np.array_equal(trace["out_i"][presented], want_i[:count])
        assert np.array_equal(trace["out_q"][presented], want_q[:count])
    assert int(np.argmax(valid3)) * 4 + 2 == FIRST_NEWEST_PAIR
    assert output_bound() < (1 << (WORD_BITS - 1)) - 8
    assert output_bound() * (1 << GUARD_BITS) < (1 << (SUM_BITS - 1))
    for words in (i1, q1, i2, q2, i3, q3):
        assert np.array_equal(words, wrap(words, WORD_BITS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases/decimator")
    parser.add_argument("--report", action="store_true")
    arguments = parser.parse_args()
    check()
    directory = pathlib.Path(arguments.cases)
    directory.mkdir(parents=True, exist_ok=True)
    random_case(directory / "random.txt")
    tone_case(directory / "tone.txt")
    if arguments.report:
        for name, taps, bits, rate in (("stage1", STAGE1_TAPS, STAGE1_FRACTION_BITS, SAMPLE_RATE_MHZ),
                                       ("stage2", STAGE2_TAPS, STAGE2_FRACTION_BITS, SAMPLE_RATE_MHZ / 2),
                                       ("stage3", STAGE3_TAPS, STAGE3_FRACTION_BITS, SAMPLE_RATE_MHZ / 4)):
            ripple, attenuation = stage_figures(taps, bits, rate)
            digits = sum(len(csd_digits(abs(value))) for value in taps)
            print(f"{name}: taps {4 * len(taps) - 1}, digits {digits}, ripple {ripple:.5f} dB, "
                  f"stopband {attenuation:.1f} dB")
        print("chain:", {key: round(float(value), 5) for key, value in chain_figures().items()})
        print("bound:", round(float(output_bound()), 1))
        print("rounding constants:", STAGE1_ROUNDING, STAGE2.rounding, STAGE3.rounding)
        for name, figures in noise_budget().items():
            print(name, {key: round(float(value), 2) for key, value in figures.items()})


if __name__ == "__main__":
    main()
