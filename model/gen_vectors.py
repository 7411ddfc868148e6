#!/usr/bin/env python3
"""Stimulus and expected updates of the top-level testbench, written into tests/cases/bench/."""

import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "tests", "cases", "bench")
GENERATOR = "model/gen_vectors.py"

sys.path.insert(0, os.path.join(ROOT, "model"))

import beacon_cru  # noqa: E402
import decimator  # noqa: E402
import extractor  # noqa: E402
import fft  # noqa: E402
import overlap  # noqa: E402
import tracker  # noqa: E402

# SAMPLING
ADC_RATE_HZ = 2457.6e6
CENTRE_HZ = ADC_RATE_HZ / 4
BIN_HZ = 1.2e6
FFT_LENGTH = 256
HOP_CLK_S = 512                     # clk_s cycles per hop of 128 decimated samples
PERIOD_CLK_S = 1024                 # one period of an on-bin comb, 2048 ADC samples
ADC_MAX = 2047
ADC_MIN = -2048

# CONFIGURATION LINK
OP_REG_WRITE = 1
OP_TABLE_WRITE = 2
OP_SWAP = 3
TABLE_ENTRIES = 32

# Baseband bins of the workload comb, signed and evenly spaced, as a bank must be. The odd gap puts pilots on
# odd and even bins, so that a wrong window parity shows, and one pilot sits at bin 0.
COMB_BINS = [-80 + 5 * index for index in range(32)]
PILOT_AMPLITUDE = 40.0
NOISE_RMS = 2.0
MAGNITUDE_THRESHOLD = 0x800
MOVED_FROM = -80                    # the config run's bank B moves this end of the comb to the other
MOVED_TO = 80

# First clk_s edge, counted from ADC line 0, at which each domain's synchronized reset is high.
# Line 0 meets a clk_q edge and every synchronizer has three stages.
S_RELEASE = 3
H_RELEASE = 6
Q_RELEASE = 12

# clk_s edges from a decimator output to its overlap write, and from there to the clk_q edge that captures
# the window's last bin pair
OVERLAP_WRITE_EDGES = 8
FFT_FLUSH_EDGES = 560

# Reset kinds as the bench numbers them
KIND_S = 1
KIND_Q = 4
KIND_ALL = 7

# Drifting loop: 32 comb periods less four lines, and the restart targets in it
DRIFT_LOOPS = 32
RESTART_SPACING = 2048
RESTART_UPDATES = 4
RESTART_WINDOWS = 24
H_RESET_MIN = 2                     # clk_s cycles of each rst_h_n pulse

# rst_h_n falls before these lines of the restart run. Windows are numbered as in expect.hex. The first cuts
# window 9 after its first bin pair. The second acts on the clk_h edge after the capture of window 15's
# last pair, so window 15 is whole and window 16 never reaches the extractor.
H_RESET_LINES = (5308, 8889)

# Staggered resets: rst_q_n falls before STAGGER_Q_LINE for eight lines, just after window 11 has been read, so
# that window is still in the FFT when the extractor leaves reset. rst_h_n is low from STAGGER_H_FALL to
# STAGGER_H_RISE, which holds back hop 0 of the new count. Lines count from the power-up release.
STAGGER_Q_LINE = 6292
STAGGER_Q_LENGTH = 8
STAGGER_H_FALL = 6356
STAGGER_H_RISE = 6524
STAGGER_UPDATES = 6

# Window parity placements, as (rst_q_n fall, rst_q_n rise, rst_h_n fall, rst_h_n rise) in lines of the first
# slot, taken after the staggered placement in slots STAGGER_SPACING lines apart. In the hold cases rst_q_n falls
# 40 lines before a window of the previous count reaches the extractor, as in the staggered placement, so that
# window is left in the FFT. Each placement moves the window grid, and the rst_q_n fall follows it. Window 0 of
# the new count comes 292 clk_q cycles after the left window plus one per four lines from the rst_q_n fall to
# the rst_h_n release: 384, 451, 511 and 640 cycles, where a count from the left window gives the other parity.
# In the last case rst_q_n is held until the left window has passed, and a rst_h_n pulse spoils hop 0, so
# window 1 comes first.
PARITY_PLACEMENTS = (
    (6156, 6156 + STAGGER_Q_LENGTH, 6220, 6524),
    (6156, 6156 + STAGGER_Q_LENGTH, 6220, 6792),
    (6424, 6424 + STAGGER_Q_LENGTH, 6488, 7300),
    (6420, 6420 + STAGGER_Q_LENGTH, 6484, 7812),
    (6420, 7220, 7328, 7330),
)
STAGGER_SPACING = 8 * PERIOD_CLK_S


# Comb of the sign and register sweep runs: 32 in-phase pilots eight bins apart, sampled by a clock that is
# off by a whole number of ppb. The bench makes the same stream from the table's bins and comb.hex, so the
# two must agree bit for bit.
SPREAD_BINS = [-124 + 8 * index for index in range(32)]
SPREAD_AMPLITUDE = 48
COSINE_POINTS = 1 << 16             # one turn
COSINE_FRACTION_BITS = 4            # table entries carry the ADC LSB times 16
SIGN_OFFSET_PPB = 1000

# Register sweep: DCO_GAIN, CONTROL, LO_SCALE_01 and LO_SCALE_23, then the four LO bases and DCO_BASE, leave
# and regain their reset values around every update from SWEEP_FIRST_UPDATE on. The DCO words are needed for
# every combination of the four field values (reset, new, reset frequency part with new phase part, the
# reverse) of DCO_GAIN and of CONTROL.
SWEEP_OFFSET_PPB = -150
SWEEP_WINDOWS = 306
SWEEP_FIRST_UPDATE = 8
SWEEP_UPDATES = 8 * 25 + 10 * 9 + 4  # two writes of each register at 25 or 9 edges, then four updates without
SWEEP_GAINS = (0x4000_4000, 0x1000_C000, 0x1000_4000, 0x4000_C000)
SWEEP_SHIFTS = ((23, 23), (20, 17), (23, 17), (20, 23))   # (FREQUENCY_SHIFT, PHASE_SHIFT)

# Held timing phase: equal tones in phase, with registers that put the timing phase y0[41:10] on out_dco.
# The release_phase run releases every reset repeatedly on a looped comb with uniform noise. The comb_alias run
# takes the eight-bin comb away for four hops and brings it back with its timing moved by half a comb period.
HELD_CONTROL = 0x0000_0404
HELD_DCO_GAIN = 0x0001_0000
HELD_PEAK = 1900
RELEASE_BINS = [-64 + 4 * index for index in range(32)]
RELEASE_NOISE = 30                  # uniform, +-LSB
RELEASE_LINES = 16 * PERIOD_CLK_S
ALIAS_CONTROL = 0x0000_0102         # LOST_WINDOWS 2, RETURN_WINDOWS 1
ALIAS_ON_LINES = 40 * HOP_CLK_S
ALIAS_OFF_LINES = 4 * HOP_CLK_S
ALIAS_NOISE = 2                     # uniform, +-LSB
ALIAS_STEP_PERIODS = 128            # timing move over each outage, in sample periods T

# Acquisitions of the eight-bin comb at the edge of its range, where every phase step is near half a turn. Each
# stretch of pilots holds its own timing phase, and the first follows the reset.
EDGE_CONTROL = 0x0000_0302          # LOST_WINDOWS 2, RETURN_WINDOWS 3
EDGE_TARGETS = (64.0, 63.9, 63.5, -63.7, -63.9, -64.0, 64.4, -64.5)   # timing phase of each stretch, T
EDGE_ON_LINES = 36 * HOP_CLK_S
EDGE_OFF_LINES = 4 * HOP_CLK_S
EDGE_NOISE = 30                     # uniform, +-LSB
TIMING_LSB_PER_PERIOD = 1 << 22     # y0[41:10] counts 2^-22 T


# STIMULUS

class Segment:
    """A stretch of the ADC stream with one timing law.

    The timing error is timing_ns at the segment start, or goes on from the
    previous segment when timing_ns is None, and moves at offset_ppm from
    there. With pilots off only noise is sent.
    """

    def __init__(self, start, timing_ns, offset_ppm=0.0, pilots=True):
        self.start = start
        self.timing_ns = timing_ns
        self.offset_ppm = offset_ppm
        self.pilots = pilots


def synthesize(cycles, bins, segments, seed, amplitude=PILOT_AMPLITUDE, noise=NOISE_RMS, phases=None,
               extra_tones=()):
    """Return the ADC stream as two int arrays (adc_sample0, adc_sample1), one entry per clk_s cycle.

    Pilot k at IF frequency f_k is sampled as cos(2 pi f_k (t + tau(t)) + phases[k]), where tau is the
    timing error, the delay of our samples against the central unit's reference, which grows while
    the sample clock is slow (positive offset_ppm). extra_tones holds
    (bin, phase offset in turns) for tones that no pilot of the comb owns.
    """
    rng = np.random.default_rng(seed)
    samples = 2 * cycles
    time = np.arange(samples, dtype=np.float64) / ADC_RATE_HZ
    timing = np.zeros(samples)
    present = np.zeros(samples, dtype=bool)
    ordered = sorted(segments, key=lambda s: s.start)
    for index, segment in enumerate(ordered):
        begin = 2 * segment.start
        end = 2 * ordered[index + 1].start if index + 1 < len(ordered) else samples
        local = time[begin:end] - time[begin]
        if segment.timing_ns is None:
            previous = ordered[index - 1]
            origin = timing[begin - 1] + previous.offset_ppm * 1e-6 / ADC_RATE_HZ
        else:
            origin = segment.timing_ns * 1e-9
        timing[begin:end] = origin + segment.offset_ppm * 1e-6 * local
        present[begin:end] = segment.pilots

    if phases is None:
        phases = [0.0] * len(bins)
    signal = np.zeros(samples)
    tones = [(b, p) for b, p in zip(bins, phases)] + [(b, p) for b, p in extra_tones]
    for b, turns in tones:
        frequency = CENTRE_HZ + b * BIN_HZ
        signal += amplitude * np.cos(2 * np.pi * frequency * (time + timing) + 2 * np.pi * turns)
    signal *= present
    signal += rng.normal(0.0, noise, samples)
    quantized = np.clip(np.rint(signal), ADC_MIN, ADC_MAX).astype(np.int64)
    return quantized[0::2], quantized[1::2]


def periodic_noise(seed, noise=NOISE_RMS):
    """Noise repeating every PERIOD_CLK_S cycles, for streams that the bench plays in a loop."""
    rng = np.random.default_rng(seed)
    return rng.normal(0.0, noise, 2 * PERIOD_CLK_S)


def synthesize_periodic(bins, timing_ns, seed, amplitude=PILOT_AMPLITUDE, phases=None, extra_tones=()):
    """One period of an on-bin comb with a fixed timing error, to be played in a loop."""
    samples = 2 * PERIOD_CLK_S
    time = np.arange(samples, dtype=np.float64) / ADC_RATE_HZ
    if phases is None:
        phases = [0.0] * len(bins)
    signal = np.zeros(samples)
    tones = [(b, p) for b, p in zip(bins, phases)] + [(b, p) for b, p in extra_tones]
    for b, turns in tones:
        # Whole cycles per period keep the loop seamless
        cycles_per_period = round((CENTRE_HZ + b * BIN_HZ) * samples / ADC_RATE_HZ)
        phase = 2 * np.pi * cycles_per_period * (np.arange(samples) / samples)
        phase += 2 * np.pi * (CENTRE_HZ + b * BIN_HZ) * timing_ns * 1e-9
        phase += 2 * np.pi * turns
        signal += amplitude * np.cos(phase)
    signal += periodic_noise(seed)
    quantized = np.clip(np.rint(signal), ADC_MIN, ADC_MAX).astype(np.int64)
    return quantized[0::2], quantized[1::2]


def synthesize_drifting(bins, timing_ns, seed, turns_per_loop=4, amplitude=PILOT_AMPLITUDE):
    """A comb that drifts by turns_per_loop comb periods per loop and still repeats seamlessly.

    The loop holds 1024 K - turns_per_loop clk_s cycles and pilot k makes (512 + b_k) K whole cycles in
    it, so every pilot runs fast by the same ratio and the timing error moves by turns_per_loop sample
    periods per loop, which the comb cannot tell from none at the seam.
    """
    lines = PERIOD_CLK_S * DRIFT_LOOPS - turns_per_loop
    samples = 2 * lines
    rng = np.random.default_rng(seed)
    index = np.arange(samples)
    signal = np.zeros(samples)
    for b in bins:
        cycles = (512 + b) * DRIFT_LOOPS
        frequency = cycles * ADC_RATE_HZ / samples
        phase = 2 * np.pi * ((cycles * index) % samples) / samples
        phase += 2 * np.pi * frequency * timing_ns * 1e-9
        signal += amplitude * np.cos(phase)
    signal += rng.normal(0.0, NOISE_RMS, samples)
    quantized = np.clip(np.rint(signal), ADC_MIN, ADC_MAX).astype(np.int64)
    return quantized[0::2], quantized[1::2]


def cosine_table(amplitude):
    """One turn of a cosine of the given amplitude, 2^COSINE_FRACTION_BITS per ADC LSB, rounded half away
    from zero as the bench rounds it."""
    scale = amplitude * (1 << COSINE_FRACTION_BITS)
    table = np.zeros(COSINE_POINTS, dtype=np.int64)
    for index in range(COSINE_POINTS):
        value = scale * math.cos(2.0 * math.pi * index / COSINE_POINTS)
        # A value this far from a tie rounds the same way with the bench's cosine
        assert abs(abs(value) % 1.0 - 0.5) > 1e-9
        table[index] = math.copysign(math.floor(abs(value) + 0.5), value)
    return table


def synthesize_offset(lines, bins, clock_ppb, amplitude=SPREAD_AMPLITUDE):
    """Equal tones at the bins, in phase at ADC sample 0, sampled by a clock clock_ppb off (negative: slow).

    ADC sample m is taken after m (1 - clock_ppb 1e-9) nominal ADC periods, so pilot k, at n_k / 2048 of
    the ADC rate, stands at n_k m / 2048 - n_k m clock_ppb 1e-9 / 2048 turns. Both parts are counted in
    2^-16 turn, the second rounded half away from zero, and each pilot is looked up in the cosine table.
    The sum is rounded to the ADC LSB.
    """
    table = cosine_table(amplitude)
    samples = np.arange(2 * lines, dtype=np.int64)
    steps = COSINE_POINTS // 2048
    total = np.zeros(2 * lines, dtype=np.int64)
    for b in bins:
        number = 512 + b
        nominal = (number * samples % 2048) * steps
        offset = (number * samples * abs(clock_ppb) * steps + 500_000_000) // 1_000_000_000
        if clock_ppb > 0:
            offset = -offset
        total += table[(nominal + offset) % COSINE_POINTS]
    quantized = (total + (1 << (COSINE_FRACTION_BITS - 1))) >> COSINE_FRACTION_BITS
    assert quantized.max() <= ADC_MAX and quantized.min() >= ADC_MIN
    return quantized[0::2], quantized[1::2]


def in_phase_comb(lines, bins, amplitude, delay_periods=0):
    """Equal tones at the bins, in phase at ADC sample 0 of a stream whose samples are delay_periods T late.

    Pilot k stands at n_k / 2048 of the ADC rate, and one sample period T is two ADC samples, so a
    delay of d T advances it by n_k d / 1024 turns. Returns the sum as floats, two per clk_s cycle.
    The whole periods of the delay are counted exactly and any fraction is added to the angle.
    """
    whole = math.floor(delay_periods)
    fraction = delay_periods - whole
    samples = np.arange(2 * lines, dtype=np.int64) + 2 * whole
    signal = np.zeros(2 * lines)
    for b in bins:
        number = 512 + b
        angle = 2 * np.pi * ((number * samples) % 2048) / 2048 + 2 * np.pi * number * fraction / 1024
        signal += amplitude * np.cos(angle)
    return signal


def quantize_pairs(signal):
    quantized = np.rint(signal).astype(np.int64)
    assert quantized.max() <= ADC_MAX and quantized.min() >= ADC_MIN
    return quantized[0::2], quantized[1::2]


# PACKETS

def header(opcode, length, address):
    return (opcode << 28) | (length << 16) | address


def packet(words, start=0, error=None):
    """Words of one packet as (earliest clk_q cycle, first, last, data, check).

    error is the sticky link error expected once the packet has ended, or None for no check.
    """
    lines = []
    for index, data in enumerate(words):
        first = index == 0
        last = index == len(words) - 1
        check = 0
        if last and error is not None:
            check = 2 | int(error)
        lines.append([start if first else 0, int(first), int(last), data & 0xFFFFFFFF, check])
    return lines


def register_write(address, values, start=0, error=False):
    return packet([header(OP_REG_WRITE, len(values), address)] + list(values), start, error)


def table_entry(position, weight):
    return ((weight & 0xFFFFF) << 8) | (position & 0xFF)


def table_write(address, entries, start=0, error=False):
    words = [table_entry(p, w) for p, w in entries]
    return packet([header(OP_TABLE_WRITE, len(words), address)] + words, start, error)


def swap(start=0, error=False):
    return packet([header(OP_SWAP, 0, 0)], start, error)


# TABLES AND REGISTERS

def fit_weights(positions, used=None):
    """Least-squares slope weights over the used pilots, zero for the others (2^-16 units)."""
    if used is None:
        used = [True] * len(positions)
    numbers = np.array([512 + tracker.wrap(p, 8) for p in positions], dtype=float)
    mask = np.array(used, dtype=bool)
    centred = np.where(mask, numbers - numbers[mask].mean(), 0.0)
    weights = -1024.0 * centred / np.sum(centred ** 2)
    quantized = np.round(weights * 65536.0).astype(np.int64)
    last = int(np.nonzero(mask)[0][-1])
    quantized[last] -= quantized.sum()
    return [int(value) for value in quantized]


def evenly_spaced(positions):
    """Every gap between frequency neighbours, the one across zero included, is the same."""
    signed = sorted(tracker.wrap(p, 8) for p in positions)
    return len({high - low for low, high in zip(signed, signed[1:])}) == 1


def table_of(bins, unused=()):
    """Entries sorted by bin position, each (position, weight); pilots in unused get weight 0."""
    positions = sorted(b % FFT_LENGTH for b in bins)
    assert len(positions) == TABLE_ENTRIES and len(set(positions)) == TABLE_ENTRIES
    assert evenly_spaced(positions), f"bank with unequal gaps: {sorted(tracker.wrap(p, 8) for p in positions)}"
    used = [p not in [u % FFT_LENGTH for u in unused] for p in positions]
    return list(zip(positions, fit_weights(positions, used)))


def registers():
    """Registers 0 to 14 as the bench writes them, every one away from its reset value."""
    values = list(tracker.REGISTER_RESET)
    lost_windows = 5
    return_windows = 3
    frequency_shift = 22
    phase_shift = 22
    hold_drift = 1
    values[tracker.CONTROL] = (lost_windows | (return_windows << 8) | (frequency_shift << 16)
                               | (phase_shift << 21) | (hold_drift << 26))
    values[tracker.MAGNITUDE_THRESHOLD] = MAGNITUDE_THRESHOLD
    values[tracker.MEASUREMENT_NOISE] = 0x0080_0000
    values[tracker.PROCESS_NOISE_PHASE] = 0x0000_0010
    values[tracker.PROCESS_NOISE_FREQUENCY] = 0x0000_0040
    values[tracker.PROCESS_NOISE_DRIFT] = 0x0000_0800
    values[tracker.INITIAL_COVARIANCE] = 0x0800_0000
    values[tracker.DCO_GAIN] = 0x3000_5000
    values[tracker.DCO_BASE] = 0x7F00_0000
    values[tracker.LO_BASE[0]] = 0x1111_0000
    values[tracker.LO_BASE[1]] = 0x2222_0000
    values[tracker.LO_BASE[2]] = 0x3333_0000
    values[tracker.LO_BASE[3]] = 0x4444_0000
    values[tracker.LO_SCALE_01] = 0x0800_1000
    values[tracker.LO_SCALE_23] = 0x2000_0C00
    return values


def configuration(entries, start=0, write_registers=True, values=None):
    """Registers, then both banks written with one table and a swap after each."""
    lines = []
    if write_registers:
        lines += register_write(0, values or registers(), start)
    lines += table_write(0, entries, start if not write_registers else 0)
    lines += swap()
    lines += table_write(0, entries)
    lines += swap()
    return lines


# TIMING CALIBRATION

def even_at_or_after(edge):
    return edge + (edge % 2)


def decimator_trace(sample0, sample1, edges, start=0, kind=KIND_ALL, h_resets=()):
    """Decimator outputs on every clk_q edge after a reset, with line `start` of the looped stream on
    the first clk_q edge after the release and each synchronizer three edges of its own clock long.

    With kind KIND_Q only the clk_q domain was in reset, so the other domains run from long before.
    h_resets lists (fall, rise), the lines before which rst_h_n falls and rises again later in the run.
    Returns the samples, their valid flags and the clk_s edge of each from the release.
    """
    lead = 0 if kind != KIND_Q else 400
    index = np.arange(edges + lead)
    lines = (start - lead + index) % len(sample0)
    reset_h = index >= H_RELEASE
    for fall, rise in h_resets:
        low = even_at_or_after(lead + fall)
        high = even_at_or_after(lead + rise) + H_RELEASE
        reset_h &= (index < low) | (index >= high)
    trace = decimator.simulate(sample0[lines], sample1[lines], (index >= S_RELEASE).astype(np.int64),
                               reset_h.astype(np.int64), (index >= lead + Q_RELEASE).astype(np.int64))
    clk_q_edge = (index % 4 == 0) & (index >= lead + Q_RELEASE)
    return (trace["out_i"][clk_q_edge], trace["out_q"][clk_q_edge], trace["out_valid"][clk_q_edge] == 1,
            index[clk_q_edge] - lead)


def decimated(sample0, sample1, edges, start=0, kind=KIND_ALL):
    """Valid decimator outputs after a reset, as decimator_trace gives them."""
    samples_i, samples_q, valid, _ = decimator_trace(sample0, sample1, edges, start, kind)
    return samples_i[valid], samples_q[valid]


def natural_bins(window_i, window_q):
    """FFT model output put back into bin order."""
    ordered_i, ordered_q = fft.fft(window_i, window_q)
    bins_i = [0] * FFT_LENGTH
    bins_q = [0] * FFT_LENGTH
    for position in range(FFT_LENGTH):
        bins_i[fft.bit_reverse(position)] = int(ordered_i[position])
        bins_q[fft.bit_reverse(position)] = int(ordered_q[position])
    return bins_i, bins_q


def effective_timing_ns(sample0, sample1, bins):
    """Timing error that the tracker sees in the first window after the bench's reset.

    The decimator's delay and the stream position of its first pair add to the timing of the
    stimulus, so the acquisition runs are set against this figure rather than the stimulus alone.
    """
    samples_i, samples_q = decimated(sample0, sample1, 4 * 400)
    spectrum = np.array(natural_bins(samples_i[:FFT_LENGTH], samples_q[:FFT_LENGTH]), dtype=float)
    positions = [b % FFT_LENGTH for b in bins]
    phases = [-np.arctan2(spectrum[1][p], spectrum[0][p]) / (2 * np.pi) for p in positions]
    periods = tracker.reference_acquisition(positions, phases)
    return periods * tracker.SAMPLE_PERIOD_NS


def timing_offset_ns(bins):
    """Part of the effective timing error that the chain adds to the stimulus."""
    sample0, sample1 = synthesize_periodic(bins, 0.0, seed=0)
    return effective_timing_ns(sample0, sample1, bins)


# FILES

def write_lines(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"// written by {GENERATOR}\n")
        for line in lines:
            handle.write(line + "\n")


def write_adc(directory, sample0, sample1, note):
    lines = [f"// {note}", "// per clk_s cycle: adc_sample1 adc_sample0"]
    for a, b in zip(sample0, sample1):
        lines.append(f"{((int(b) & 0xFFF) << 12) | (int(a) & 0xFFF):06x}")
    write_lines(os.path.join(directory, "adc.hex"), lines)


def write_cfg(directory, words, note):
    lines = [f"// {note}", "// earliest_cycle last_first data check"]
    for earliest, first, last, data, check in words:
        lines.append(f"{earliest:06x} {(last << 1) | first:x} {data:08x} {check:x}")
    write_lines(os.path.join(directory, "cfg.hex"), lines)


def write_words(directory, name, words, note):
    write_lines(os.path.join(directory, name), [f"// {note}"] + [f"{w & 0xFFFFFFFF:08x}" for w in words])


def write_expect(directory, updates, note):
    lines = [f"// {note}", "// window dco lo0 lo1 lo2 lo3 status"]
    for update in updates:
        lines.append(" ".join(f"{value & 0xFFFFFFFF:08x}" for value in update))
    write_lines(os.path.join(directory, "expect.hex"), lines)


def chained_windows(sample0, sample1, words, windows, start=0, kind=KIND_ALL, schedule=None, h_resets=()):
    """Extractor windows of the unit models chained as the bench runs them, as tracker.run takes them.

    The vectors finish both swaps before the FFT delivers its first window, so every window is
    captured with a live bank. schedule, where given, lists (first extractor window, entries) for
    the banks that swaps bring in.

    With h_resets, a window is lost when it holds an invalid sample, when the clk_h domain is in
    reset while the window is read or in the FFT (from the write of sample 0 of its newer hop to the
    clk_q edge that captures its last bin pair, 560 clk_s edges after its last write), and when it is
    the first window to start after the release with its older hop begun before it, which the overlap
    buffer's read side ignores. When hop 0 of a clk_q release starts after the rst_h_n release, window 0
    is read. A reset that first acts on that capture edge or later leaves the window whole.
    """
    samples_i, samples_q, valid, edges = decimator_trace(sample0, sample1, HOP_CLK_S * (windows + 1) + 200,
                                                         start, kind, h_resets)
    first = int(np.argmax(valid))
    write_edge = edges + OVERLAP_WRITE_EDGES
    if schedule is None:
        schedule = [(0, table_words(words))]
    pilots = [None] * windows
    for start_sample, window_i, window_q, window_valid in overlap.windows(samples_i, samples_q, valid):
        number = (start_sample - first) // 128
        if number >= windows:
            break
        begin = write_edge[start_sample + 128]
        finish = write_edge[start_sample + 255] + FFT_FLUSH_EDGES
        lost = not all(window_valid)
        for fall, rise in h_resets:
            low = even_at_or_after(fall)
            high = even_at_or_after(rise) + H_RELEASE
            first_after = begin > high and write_edge[start_sample] <= high
            lost = lost or (begin <= high and finish > low) or first_after
        if lost:
            continue
        entries = [entries for first_window, entries in schedule if first_window <= number][-1]
        bank = [table_entry(p, w) for p, w in entries]
        bins_i, bins_q = natural_bins(window_i, window_q)
        pilots[number] = (extractor.extract_window(bins_i, bins_q, bank, number), all(window_valid))
    while pilots and pilots[-1] is None:
        pilots.pop()
    return [window if window is not None else (None, False) for window in pilots]


def chained_updates(sample0, sample1, words, windows, start=0, kind=KIND_ALL, schedule=None, h_resets=()):
    """Updates of the unit models chained as the bench runs them, with the registers of the word list.

    The window field is the overlap buffer's window number (hops w-1 and w), counted from the reset.
    """
    pilots = chained_windows(sample0, sample1, words, windows, start, kind, schedule, h_resets)
    return [(update[0] + 1,) + tuple(update[1:]) for update in tracker.run(pilots, register_words(words))]


def table_words(words):
    """Entries of the first table packet in a word list."""
    for index, (_, first, _, data, _) in enumerate(words):
        if first and data >> 28 == OP_TABLE_WRITE:
            length = (data >> 16) & 0xFF
            return [(w[3] & 0xFF, tracker.wrap(w[3] >> 8, 20)) for w in words[index + 1:index + 1 + length]]
    raise ValueError("no table packet")


def register_words(words):
    """Registers 0 to 14 after the register packets in a word list."""
    values = list(tracker.REGISTER_RESET)
    for index, (_, first, _, data, _) in enumerate(words):
        if first and data >> 28 == OP_REG_WRITE:
            address = data & 0xFFFF
            length = (data >> 16) & 0xFF
            for offset, word in enumerate(words[index + 1:index + 1 + length]):
                values[address + offset] = word[3]
    return values


def expected_updates(sample0, sample1, words, windows, start=0, kind=KIND_ALL):
    """Updates after a reset released with line `start` on the first clk_q edge.

    A reset of every domain is the block model's own case. A clk_q reset alone is not, so it takes
    the unit models chained here.
    """
    if kind == KIND_Q:
        return chained_updates(sample0, sample1, words, windows, start, kind)
    lines = (start + S_RELEASE + np.arange(HOP_CLK_S * (windows + 1) + 200)) % len(sample0)
    bank = beacon_cru.bank_words(table_words(words))
    updates = beacon_cru.run(sample0[lines], sample1[lines], register_words(words) + [0], bank, S_RELEASE % 4)
    return [(update[0] + 1,) + tuple(update[1:]) for update in updates[:windows]]


def emit(name, sample0, sample1, words, note, tables=(), windows=None, values=None):
    directory = os.path.join(OUTPUT, name)
    write_adc(directory, sample0, sample1, note)
    write_cfg(directory, words, note)
    write_words(directory, "registers.hex", values or registers(), "registers 0 to 14")
    write_words(directory, "reset_registers.hex", tracker.REGISTER_RESET, "reset values of registers 0 to 14")
    for table_name, entries in tables:
        write_words(directory, f"{table_name}.hex", [table_entry(p, w) for p, w in entries],
                    f"{table_name}: 32 entries, position and weight")
    updates = expected_updates(sample0, sample1, words, windows) if windows else None
    expect = os.path.join(directory, "expect.hex")
    if updates is not None:
        write_expect(directory, updates, note)
    elif os.path.exists(expect):
        os.remove(expect)


# SCENARIOS

def workload(offset_ns):
    windows = 64
    cycles = windows * HOP_CLK_S
    table = table_of(COMB_BINS)
    segments = [Segment(0, 0.30 - offset_ns, offset_ppm=5.0)]
    sample0, sample1 = synthesize(cycles, COMB_BINS, segments, seed=1)
    emit("workload", sample0, sample1, configuration(table),
         "32 pilots, 0.30 ns timing error at the first window, +5 ppm", [("table_a", table)], windows - 2)


def acquisition(target_ns, offset_ns):
    table = table_of(COMB_BINS)
    sample0, sample1 = synthesize_periodic(COMB_BINS, target_ns - offset_ns, seed=2)
    seen = effective_timing_ns(sample0, sample1, COMB_BINS)
    name = f"acquire_{round(target_ns * 1000)}ps"
    values = registers()
    if target_ns < 0.8:
        # With R and the initial covariance both at 2^21, P00 + R is exactly 2^22 after the acquisition, and
        # Q0 lifts it well above 2^22 in the prediction. The first quotient bit of the gain, and a quarter
        # of the gain, then depend on which of the two the divider takes.
        values[tracker.MEASUREMENT_NOISE] = 0x0020_0000
        values[tracker.INITIAL_COVARIANCE] = 0x0020_0000
        values[tracker.PROCESS_NOISE_PHASE] = 0x0010_0000
    if target_ns > 2.0:
        # A small phase shift and full-scale LO scales of both signs drive two LO words into saturation
        values[tracker.CONTROL] = (values[tracker.CONTROL] & ~(0x1F << 21)) | (9 << 21)
        values[tracker.LO_SCALE_01] = 0x8001_1000
        values[tracker.LO_SCALE_23] = 0x7FFF_0C00
    emit(name, sample0, sample1, configuration(table, values=values),
         f"32 pilots, {seen:.3f} ns timing error at the first window, played in a loop", [("table_a", table)],
         windows=40, values=values)


def holdover(offset_ns):
    windows = 60
    cycles = windows * HOP_CLK_S
    lost = 22 * HOP_CLK_S
    back = 40 * HOP_CLK_S
    table = table_of(COMB_BINS)
    segments = [Segment(0, 0.20 - offset_ns, offset_ppm=5.0),
                Segment(12 * HOP_CLK_S, None, offset_ppm=5.0, pilots=False),
                Segment(14 * HOP_CLK_S, None, offset_ppm=5.0),
                Segment(lost, 0.0, pilots=False),
                Segment(back, 1.10 - offset_ns, offset_ppm=5.0)]
    sample0, sample1 = synthesize(cycles, COMB_BINS, segments, seed=3)
    emit("holdover", sample0, sample1, configuration(table),
         "pilots gone in hops 12 and 13, lost in hops 22 to 39, back with a 0.9 ns step in timing error",
         [("table_a", table)],
         windows - 2)


def periodic(offset_ns):
    table = table_of(COMB_BINS)
    sample0, sample1 = synthesize_periodic(COMB_BINS, 0.25 - offset_ns, seed=4)
    emit("periodic", sample0, sample1, configuration(table),
         "32 pilots, 0.25 ns timing error, played in a loop", [("table_a", table)])


def config(offset_ns):
    """Comb with one pilot that a swap moves, and a decoy at its old bin.

    Bank A gives the pilot at MOVED_FROM weight 0, and the tone there is a quarter turn off, so a
    window fitted with bank A's positions and bank B's weights, or the reverse, shows in the DCO word.
    Bank B moves the pilot from that end of the comb to MOVED_TO at the other, so both banks stay
    evenly spaced. The poison table puts every pilot two bins off its tone.

    Extractor window n captures pair 0 near clk_q cycle 304 + 128 n of the stream and pair 94 near
    398 + 128 n, and a swap requested by then takes effect at the end of window n. A table packet
    that starts at 465 + 128 m, just after a drain, ends its swap request near 372 + 128 (m + 1),
    well inside that range, so the bank of every window is known.
    """
    bins_b = [MOVED_TO if b == MOVED_FROM else b for b in COMB_BINS]
    table_a = table_of(COMB_BINS, unused=(MOVED_FROM,))
    table_b = table_of(bins_b)
    poison = [((p + 2) % FFT_LENGTH, w) for p, w in table_of(COMB_BINS)]
    poison.sort()
    assert evenly_spaced([p for p, _ in poison])
    phases = [0.25 if b == MOVED_FROM else 0.0 for b in COMB_BINS]
    sample0, sample1 = synthesize_periodic(COMB_BINS, 0.25 - offset_ns, seed=5, phases=phases, extra_tones=[(MOVED_TO, 0.0)])
    words = configuration(table_a)
    words += table_write(0, table_b, start=465 + 128 * 9)
    words += swap()
    words += table_write(0, poison)
    words += table_write(0, table_a, start=465 + 128 * 22)
    words += swap() + swap() + swap()
    schedule = [(0, table_a), (11, table_b), (24, table_a), (25, table_b), (26, table_a)]
    directory = os.path.join(OUTPUT, "config")
    note = f"32 pilots and a tone at bin {MOVED_TO}, decoy at bin {MOVED_FROM}, played in a loop"
    emit("config", sample0, sample1, words, note,
         [("table_a", table_a), ("table_b", table_b), ("poison", poison)])
    write_expect(directory, chained_updates(sample0, sample1, words, 40, schedule=schedule), note)


def restart(offset_ns):
    """Drifting comb for resets released at known stream lines, with the first updates after each.

    The bench releases such a reset in the last clk_s cycle before a clk_q edge, on a line L0 with
    L0 mod RESTART_SPACING below 4, and looks the updates up by kind and L0.
    """
    table = table_of(COMB_BINS)
    words = configuration(table)
    sample0, sample1 = synthesize_drifting(COMB_BINS, 0.4 - offset_ns, seed=6)
    note = "32 pilots drifting by 4 sample periods per loop, played in a loop"
    emit("restart", sample0, sample1, words, note, [("table_a", table)])
    pulses = [(line, line + H_RESET_MIN) for line in H_RESET_LINES]
    updates = chained_updates(sample0, sample1, words, RESTART_WINDOWS, h_resets=pulses)
    lows = " and ".join(f"{fall} to {rise}" for fall, rise in pulses)
    write_expect(os.path.join(OUTPUT, "restart"), updates, f"{note}, rst_h_n low from line {lows}")
    lines = [f"// kind line window dco lo0 lo1 lo2 lo3 status, the first {RESTART_UPDATES} updates after a release",
             "// registers keep their reset values after a release"]
    words = configuration(table, write_registers=False)
    for kind in (KIND_S, KIND_Q):
        for target in range(0, len(sample0) - 4, RESTART_SPACING):
            for residue in range(4):
                start = target + residue
                updates = expected_updates(sample0, sample1, words, RESTART_UPDATES + 2, start, kind)
                for update in updates[:RESTART_UPDATES]:
                    lines.append(" ".join(f"{value & 0xFFFFFFFF:08x}" for value in (kind, start) + tuple(update)))
    write_lines(os.path.join(OUTPUT, "restart", "expect_restart.hex"), lines)


def staggered_updates(sample0, sample1, table, q_rise, h_fall, h_rise):
    """The first updates after rst_q_n and rst_h_n pulses on known lines, windows counted from the rst_q_n release.

    After the release the bench swaps in the table that both banks still hold, so the registers keep their
    reset values. Each hop that rst_h_n holds back costs a window at the start of the count.
    """
    words = configuration(table, write_registers=False)
    windows = STAGGER_UPDATES + 2 + (h_rise - q_rise) // HOP_CLK_S
    pulse = (h_fall - q_rise, h_rise - q_rise)
    updates = chained_updates(sample0, sample1, words, windows, q_rise % len(sample0), KIND_Q, h_resets=[pulse])
    return updates[:STAGGER_UPDATES]


def staggered(offset_ns):
    """Periodic comb with rst_q_n and then rst_h_n at known lines, and the first updates after each pair.

    The staggered placement comes first, then the window parity placements, in slots STAGGER_SPACING lines
    (a whole number of comb periods) apart. resets.hex gives the bench four lines per
    placement, in the order fall and rise of rst_q_n, then of rst_h_n. The window that was in the FFT at
    the rst_q_n pulse is captured without a live bank and gives no update.
    """
    table = table_of(COMB_BINS)
    sample0, sample1 = synthesize_periodic(COMB_BINS, 0.25 - offset_ns, seed=7)
    placements = [(STAGGER_Q_LINE, STAGGER_Q_LINE + STAGGER_Q_LENGTH, STAGGER_H_FALL, STAGGER_H_RISE)]
    placements += list(PARITY_PLACEMENTS)
    lines = []
    updates = []
    for index, placement in enumerate(placements):
        q_fall, q_rise, h_fall, h_rise = (line + index * STAGGER_SPACING for line in placement)
        lines += [q_fall, q_rise, h_fall, h_rise]
        updates += staggered_updates(sample0, sample1, table, q_rise, h_fall, h_rise)
    note = "32 pilots, 0.25 ns timing error, played in a loop"
    emit("staggered", sample0, sample1, configuration(table), note, [("table_a", table)])
    write_words(os.path.join(OUTPUT, "staggered"), "resets.hex", lines,
                "stream lines per placement: rst_q_n falls, rises, rst_h_n falls, rises")
    write_expect(os.path.join(OUTPUT, "staggered"), updates,
                 f"{note}, {STAGGER_UPDATES} updates after each of {len(placements)} placements of "
                 f"rst_q_n and rst_h_n; windows count from each rst_q_n release")


def emit_offset(name, words, note, table, clock_ppb, values=None):
    """A folder for a run whose ADC stream the bench synthesizes: comb.hex in place of adc.hex.

    comb.hex holds the amplitude of each pilot and the clock offset in ppb. The pilots stand at the bins
    of table_a.hex.
    """
    directory = os.path.join(OUTPUT, name)
    for stale in ("adc.hex", "expect.hex"):
        if os.path.exists(os.path.join(directory, stale)):
            os.remove(os.path.join(directory, stale))
    write_cfg(directory, words, note)
    write_words(directory, "registers.hex", values or tracker.REGISTER_RESET, "registers 0 to 14")
    write_words(directory, "reset_registers.hex", tracker.REGISTER_RESET, "reset values of registers 0 to 14")
    write_words(directory, "table_a.hex", [table_entry(p, w) for p, w in table],
                "table_a: 32 entries, position and weight")
    write_words(directory, "comb.hex", [SPREAD_AMPLITUDE, clock_ppb],
                f"{note}: pilot amplitude in ADC LSB, clock offset in ppb")


def sign():
    """A slow and a fast sample clock, with the frequency term alone at its reset gain.

    No words are expected from the model: the bench checks the sign of the DCO correction against the
    clock offset.
    """
    table = table_of(SPREAD_BINS)
    values = list(tracker.REGISTER_RESET)
    values[tracker.DCO_GAIN] = 0x0000_4000
    words = register_write(tracker.DCO_GAIN, [values[tracker.DCO_GAIN]]) + table_write(0, table) + swap()
    for name, clock_ppb in (("sign_slow", -SIGN_OFFSET_PPB), ("sign_fast", SIGN_OFFSET_PPB)):
        note = f"32 pilots at bins -124 to +124, in phase, clock {clock_ppb:+d} ppb"
        emit_offset(name, words, note, table, clock_ppb, values)


def sweep_registers(gain, shifts):
    values = list(tracker.REGISTER_RESET)
    values[tracker.DCO_GAIN] = gain
    frequency_shift, phase_shift = shifts
    values[tracker.CONTROL] &= ~(0x3FF << 16)
    values[tracker.CONTROL] |= (frequency_shift << 16) | (phase_shift << 21)
    return values


def register_sweep():
    """Tracking at a constant clock offset, and the DCO word of each update for every DCO_GAIN and CONTROL value.

    The filter state does not depend on these two registers while LOST_WINDOWS and RETURN_WINDOWS stay 4,
    so one set of windows serves every combination. Each line of dco.hex is the window, the state and
    the 16 DCO words at the reset DCO_BASE, DCO_GAIN value (in SWEEP_GAINS order) major. The bench forms
    the words for other bases and the LO words from the DCO word by the output unit's rule.
    """
    table = table_of(SPREAD_BINS)
    words = table_write(0, table) + swap()
    lines = HOP_CLK_S * (SWEEP_WINDOWS + 2) + 400
    sample0, sample1 = synthesize_offset(lines, SPREAD_BINS, SWEEP_OFFSET_PPB)
    pilots = chained_windows(sample0, sample1, words, SWEEP_WINDOWS)
    runs = [[tracker.run(pilots, sweep_registers(gain, shifts)) for shifts in SWEEP_SHIFTS] for gain in SWEEP_GAINS]

    updates = runs[0][0]
    assert len(updates) >= SWEEP_FIRST_UPDATE + SWEEP_UPDATES
    rows = []
    for index, update in enumerate(updates):
        dco = [[runs[g][s][index][1] for s in range(4)] for g in range(4)]
        assert all(runs[g][s][index][0] == update[0] for g in range(4) for s in range(4))
        if index >= SWEEP_FIRST_UPDATE:
            # Every mixed value must show: neither whole value of a register may give its DCO word.
            # The LO scales show while the correction is not zero.
            for whole in range(2):
                assert len({dco[g][whole] for g in range(4)}) == 4
                assert len({dco[whole][s] for s in range(4)}) == 4
                for other in range(2):
                    assert dco[whole][other] != tracker.REGISTER_RESET[tracker.DCO_BASE]
        rows.append([update[0] + 1, update[6]] + [dco[g][s] for g in range(4) for s in range(4)])

    note = f"32 pilots at bins -124 to +124, in phase, clock {SWEEP_OFFSET_PPB:+d} ppb"
    emit_offset("register_sweep", words, note, table, SWEEP_OFFSET_PPB)
    write_lines(os.path.join(OUTPUT, "register_sweep", "dco.hex"),
                [f"// {note}", "// window status, then out_dco for each DCO_GAIN and CONTROL value"]
                + [" ".join(f"{value & 0xFFFFFFFF:08x}" for value in row) for row in rows])


def held_registers(control):
    values = list(tracker.REGISTER_RESET)
    values[tracker.CONTROL] = control
    values[tracker.DCO_GAIN] = HELD_DCO_GAIN
    return values


def held_words(values, table):
    """CONTROL, DCO_GAIN, a table and a swap, as the bench sends them after every release."""
    return (register_write(tracker.CONTROL, [values[tracker.CONTROL]])
            + register_write(tracker.DCO_GAIN, [values[tracker.DCO_GAIN]]) + table_write(0, table) + swap())


def release_phase():
    """The comb of RELEASE_BINS at a constant timing with uniform noise, played in a loop across every release.

    The bins are multiples of 4, so the comb repeats every 256 lines and the loop is seamless. The noise
    repeats every RELEASE_LINES lines.
    """
    table = table_of(RELEASE_BINS)
    values = held_registers(HELD_CONTROL)
    rng = np.random.default_rng(15)
    signal = in_phase_comb(RELEASE_LINES, RELEASE_BINS, HELD_PEAK / 32)
    signal += rng.uniform(-RELEASE_NOISE, RELEASE_NOISE, signal.size)
    sample0, sample1 = quantize_pairs(signal)
    note = (f"32 pilots at bins -64 to +60, in phase, peak {HELD_PEAK} LSB, uniform noise of +-{RELEASE_NOISE} LSB, "
            "played in a loop")
    emit("release_phase", sample0, sample1, held_words(values, table), note, [("table_a", table)], values=values)


def comb_alias():
    """The comb of SPREAD_BINS with little noise, gone for ALIAS_OFF_LINES after every ALIAS_ON_LINES.

    The timing moves by ALIAS_STEP_PERIODS T during each outage. Two steps make a whole comb period of
    256 T, so two stretches of pilots and two outages make a seamless loop. Every stretch starts and ends
    on the line of a hop's first pair (S_RELEASE plus a multiple of HOP_CLK_S), so a window that spans an
    edge holds one hop of pilots at most. Its magnitude then stays below the reset threshold, and every
    acquisition is made on a whole window.
    """
    table = table_of(SPREAD_BINS)
    values = held_registers(ALIAS_CONTROL)
    lines = 2 * (ALIAS_ON_LINES + ALIAS_OFF_LINES)
    place = (np.arange(2 * lines) // 2 - S_RELEASE) % lines
    signal = np.zeros(2 * lines)
    for step in range(2):
        begin = step * (ALIAS_ON_LINES + ALIAS_OFF_LINES)
        present = (place >= begin) & (place < begin + ALIAS_ON_LINES)
        comb = in_phase_comb(lines, SPREAD_BINS, HELD_PEAK / 32, step * ALIAS_STEP_PERIODS)
        signal += np.where(present, comb, 0.0)
    signal += np.random.default_rng(16).uniform(-ALIAS_NOISE, ALIAS_NOISE, signal.size)
    sample0, sample1 = quantize_pairs(signal)
    note = (f"32 pilots at bins -124 to +124, in phase, peak {HELD_PEAK} LSB, uniform noise of +-{ALIAS_NOISE} LSB, "
            f"gone for {ALIAS_OFF_LINES} lines after every {ALIAS_ON_LINES}, each time back {ALIAS_STEP_PERIODS} "
            "sample periods later, played in a loop")
    emit("comb_alias", sample0, sample1, held_words(values, table), note, [("table_a", table)], values=values)


def held_offset_periods(bins):
    """Timing phase that the tracker sees, less the delay of an in-phase comb, in sample periods.

    It holds the decimator's delay and the place of pair 0 in the stream. It is measured on a comb
    without noise through the decimator and FFT models, once at a delay of zero and once more at the
    delay that brings the timing phase near zero, far from the edge of the acquisition range.
    """
    measured = 0.0
    delay = 0
    for _ in range(2):
        sample0, sample1 = quantize_pairs(in_phase_comb(4 * PERIOD_CLK_S, bins, HELD_PEAK / 32, delay))
        measured = effective_timing_ns(sample0, sample1, bins) / tracker.SAMPLE_PERIOD_NS - delay
        delay = -round(measured)
    return measured


def comb_edge():
    """The comb of SPREAD_BINS with uniform noise in stretches of EDGE_ON_LINES, EDGE_OFF_LINES apart.

    Stretch k holds the timing phase EDGE_TARGETS[k], at or within half a period of +-64 T, where every
    phase step between frequency neighbours is near half a turn. Stretches start and end on the line
    of a hop's first pair, as in comb_alias. timing.hex gives the bench the comb's alias of 1024 / 8 T,
    the first line of each stretch and its timing phase, which the acquisition after it and every
    tracking update must hold modulo the alias.
    """
    table = table_of(SPREAD_BINS)
    values = held_registers(EDGE_CONTROL)
    offset = held_offset_periods(SPREAD_BINS)
    spacing = EDGE_ON_LINES + EDGE_OFF_LINES
    lines = len(EDGE_TARGETS) * spacing
    place = np.arange(2 * lines) // 2 - S_RELEASE
    signal = np.zeros(2 * lines)
    alias = TIMING_LSB_PER_PERIOD * 1024 // (SPREAD_BINS[1] - SPREAD_BINS[0])
    words = [alias]
    for index, target in enumerate(EDGE_TARGETS):
        begin = index * spacing
        present = (place >= begin) & (place < begin + EDGE_ON_LINES)
        comb = in_phase_comb(lines, SPREAD_BINS, HELD_PEAK / 32, target - offset)
        signal += np.where(present, comb, 0.0)
        words += [begin + S_RELEASE, round(target * TIMING_LSB_PER_PERIOD)]
    signal += np.random.default_rng(17).uniform(-EDGE_NOISE, EDGE_NOISE, signal.size)
    sample0, sample1 = quantize_pairs(signal)
    targets = ", ".join(f"{target:+.1f}" for target in EDGE_TARGETS)
    note = (f"32 pilots at bins -124 to +124, in phase, peak {HELD_PEAK} LSB, uniform noise of +-{EDGE_NOISE} LSB, "
            f"{len(EDGE_TARGETS)} stretches of {EDGE_ON_LINES} lines, {EDGE_OFF_LINES} lines apart, "
            f"at timing phases {targets} T")
    emit("comb_edge", sample0, sample1, held_words(values, table), note, [("table_a", table)], values=values)
    write_words(os.path.join(OUTPUT, "comb_edge"), "timing.hex", words,
                "alias of the comb, then per stretch the first line of its pilots and its timing phase, in 2^-22 T")


def main():
    offset_ns = timing_offset_ns(COMB_BINS)
    workload(offset_ns)
    for target_ns in (0.7, 1.0, 5.0):
        acquisition(target_ns, offset_ns)
    holdover(offset_ns)
    periodic(offset_ns)
    config(offset_ns)
    restart(offset_ns)
    staggered(offset_ns)
    sign()
    register_sweep()
    release_phase()
    comb_alias()
    comb_edge()


if __name__ == "__main__":
    main()
