import math
import sys

import numpy as np

# FIXED-POINT FORMATS
PHASE_BITS = 42           # timing phase, 2^-32 sample period, wraps at 1024 periods
FREQUENCY_BITS = 40       # 2^-40 sample period per window
DRIFT_BITS = 32           # 2^-48 sample period per window squared
GAIN_FRACTION = 28
FIT_BITS = 48
UNWRAP_BITS = 24
DIVIDEND_SHIFT = 44
DIVISOR_FLOOR = (1 << 21) + 1
HISTORY_DEPTH = 512
HOLDOVER_APPLY_EVENTS = 3

IDLE = 0
ACQUIRING = 1
TRACKING = 2
HOLDOVER = 3

SAMPLE_PERIOD_NS = 1.0 / 1.2288
WINDOW_PERIODS = 512

# REGISTER MAP
CONTROL = 0
MAGNITUDE_THRESHOLD = 1
MEASUREMENT_NOISE = 2
PROCESS_NOISE_PHASE = 3
PROCESS_NOISE_FREQUENCY = 4
PROCESS_NOISE_DRIFT = 5
INITIAL_COVARIANCE = 6
DCO_BASE = 7
DCO_GAIN = 8
LO_BASE = (9, 10, 11, 12)
LO_SCALE_01 = 13
LO_SCALE_23 = 14

REGISTER_RESET = [
    (23 << 21) | (23 << 16) | (4 << 8) | 4,
    0x0000_1000,
    0x0100_0000,
    0x0000_0000,
    0x0000_0000,
    0x0000_0400,
    0x1000_0000,
    0x8000_0000,
    0x4000_4000,
    0x4000_0000,
    0x4000_0000,
    0x4000_0000,
    0x4000_0000,
    0x1000_1000,
    0x1000_1000,
]


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def register_fields(registers):
    control = registers[CONTROL]
    return {
        "lost_windows": max(control & 0xFF, 1),
        "return_windows": max((control >> 8) & 0xFF, 1),
        "frequency_shift": (control >> 16) & 0x1F,
        "phase_shift": (control >> 21) & 0x1F,
        "drift_enable": (control >> 26) & 1,
        "threshold": registers[MAGNITUDE_THRESHOLD] & 0x1F_FFFF,
        "measurement_noise": registers[MEASUREMENT_NOISE] & 0x7FFF_FFFF,
        "process_noise": [registers[PROCESS_NOISE_PHASE + i] & 0x7FFF_FFFF for i in range(3)],
        "initial_covariance": registers[INITIAL_COVARIANCE] & 0x7FFF_FFFF,
        "dco_base": registers[DCO_BASE],
        "frequency_gain": wrap(registers[DCO_GAIN], 16),
        "phase_gain": wrap(registers[DCO_GAIN] >> 16, 16),
        "lo_base": [registers[LO_BASE[i]] for i in range(4)],
        "lo_scale": [wrap(registers[LO_SCALE_01 + i // 2] >> (16 * (i % 2)), 16) for i in range(4)],
    }


# COMB FIT
def fit_phase(phase):
    """The fit takes the CORDIC angle negated, since a late sample advances it."""
    return -phase & 0xFFFF


def fit_tracking(pilots, prediction):
    """Weighted sum of the residuals against the predicted timing phase, each taken against pilot 0's."""
    predicted = (prediction >> 16) & ((1 << 26) - 1)
    accumulator = 0
    reference = None
    for phase, _, weight, position in pilots:
        pilot_number = 512 + wrap(position, 8)
        predicted_phase = ((pilot_number * predicted + 512) >> 10) & 0xFFFF
        raw = (fit_phase(phase) + predicted_phase) & 0xFFFF
        if reference is None:
            reference = raw
        residual = wrap(raw - reference, 16)
        accumulator = wrap(accumulator + wrap(weight, 20) * residual, FIT_BITS)
    return accumulator


def chain_step(step, reference):
    """A phase step wrapped against the window's first step, as a 17-bit signed value."""
    if reference is None:
        reference = step
    return wrap(reference, 16) + wrap(step - reference, 16)


def fit_acquisition(pilots):
    """Weighted sum of the phases unwrapped in frequency order, each step wrapped against the first."""
    accumulator = 0
    unwrapped = 0
    previous = 0
    negative_started = False
    positive_weight = 0
    positive_first = None
    reference_step = None
    for index, (angle, _, weight, position) in enumerate(pilots):
        phase = fit_phase(angle)
        negative = position >> 7
        if index == 0 or (negative and not negative_started):
            unwrapped = wrap(phase, 16)
        else:
            step = (phase - previous) & 0xFFFF
            unwrapped = saturate(unwrapped + chain_step(step, reference_step), UNWRAP_BITS)
            if reference_step is None:
                reference_step = step
        if negative:
            negative_started = True
        else:
            positive_weight = saturate(positive_weight + wrap(weight, 20), UNWRAP_BITS)
            if positive_first is None:
                positive_first = phase
        previous = phase
        accumulator = wrap(accumulator + wrap(weight, 20) * unwrapped, FIT_BITS)

    link = 0
    if negative_started and positive_first is not None:
        link_step = (positive_first - previous) & 0xFFFF
        link = unwrapped + chain_step(link_step, reference_step) - wrap(positive_first, 16)
        link = saturate(link, UNWRAP_BITS)
    return wrap(accumulator + positive_weight * link, FIT_BITS)


def window_good(pilots, ok, threshold):
    if pilots is None or not ok:
        return False
    return sum(pilot[1] for pilot in pilots) >= threshold


# KALMAN FILTER
class Kalman:
    def __init__(self):
        self.phase = 0
        self.frequency = 0
        self.drift = 0
        self.covariance = [0] * 6          # P00 P01 P02 P11 P12 P22
        self.gain = [0, 0, 0]

    def update(self, innovation):
        # The multipliers take 24-bit second operands, so the innovation and the gains
        # drop their 8 lowest bits there
        innovation = saturate(innovation, 32) >> 8
        products = [(self.gain[i] * innovation) >> (GAIN_FRACTION - 8) for i in range(3)]
        self.phase = wrap(self.phase + products[0], PHASE_BITS)
        self.frequency = saturate(self.frequency + products[1], FREQUENCY_BITS)
        self.drift = saturate(self.drift + products[2], DRIFT_BITS)

        p00, p01, p02, p11, p12, p22 = self.covariance
        k0, k1, k2 = (gain >> 8 for gain in self.gain)
        shift = GAIN_FRACTION - 8
        self.covariance = [
            saturate(p00 - ((p00 * k0) >> shift), 32),
            saturate(p01 - ((p01 * k0) >> shift), 32),
            saturate(p02 - ((p02 * k0) >> shift), 32),
            saturate(p11 - ((p01 * k1) >> shift), 32),
            saturate(p12 - ((p02 * k1) >> shift), 32),
            saturate(p22 - ((p02 * k2) >> shift), 32),
        ]

    def initialize(self, phase, initial_covariance):
        self.phase = wrap(phase, PHASE_BITS)
        self.drift = 0
        self.covariance = [initial_covariance, 0, 0, initial_covariance, 0, initial_covariance]

    def predict_state(self):
        self.phase = wrap(self.phase + (self.frequency >> 8) + (self.drift >> 17), PHASE_BITS)
        self.frequency = saturate(self.frequency + (self.drift >> 8), FREQUENCY_BITS)

    def predict_covariance(self, process_noise):
        p00, p01, p02, p11, p12, p22 = self.covariance
        m00 = p00 + (p01 >> 8) + (p02 >> 17)
        m01 = p01 + (p11 >> 8) + (p12 >> 17)
        m02 = p02 + (p12 >> 8) + (p22 >> 17)
        m11 = p11 + (p12 >> 8)
        m12 = p12 + (p22 >> 8)
        self.covariance = [
            saturate(m00 + (m01 >> 8) + (m02 >> 17) + process_noise[0], 32),
            saturate(m01 + (m02 >> 8), 32),
            saturate(m02, 32),
            saturate(m11 + (m12 >> 8) + process_noise[1], 32),
            saturate(m12, 32),
            saturate(p22 + process_noise[2], 32),
        ]

    def compute_gain(self, measurement_noise):
        divisor = max(self.covariance[0] + measurement_noise, DIVISOR_FLOOR)
        inverse = (1 << DIVIDEND_SHIFT) // divisor
        column = (self.covariance[0], self.covariance[1], self.covariance[2])
        self.gain = [saturate((value * inverse) >> 16, 32) for value in column]


# HISTORY AND HOLDOVER
class History:
    def __init__(self):
        self.entries = [0] * HISTORY_DEPTH
        self.write_pointer = 0
        self.count = 0

    def write(self, phase, frequency):
        entry = ((phase >> 18) & 0xFF_FFFF) << 40 | (frequency & ((1 << 40) - 1))
        self.entries[self.write_pointer] = entry
        self.write_pointer = (self.write_pointer + 1) % HISTORY_DEPTH
        self.count = min(self.count + 1, HISTORY_DEPTH)

    def extrapolation(self, drift_enable):
        order = self.count.bit_length() - 1
        length = 1 << order
        start = self.write_pointer - length
        older = 0
        newer = 0
        for offset in range(length):
            frequency = wrap(self.entries[(start + offset) % HISTORY_DEPTH], 40)
            if offset < length // 2:
                older += frequency
            else:
                newer += frequency
        mean = (older + newer) >> order
        if not drift_enable or order == 0:
            return saturate(mean, FREQUENCY_BITS), 0
        difference = newer - older
        frequency = saturate(mean + (difference >> (order - 1)), FREQUENCY_BITS)
        drift = saturate((difference << 8) >> (2 * order - 2), DRIFT_BITS)
        return frequency, drift


# OUTPUT UNIT
def output_words(phase, frequency, fields):
    phase_word = wrap(phase >> 10, 32)
    frequency_word = wrap(frequency >> 8, 32)
    frequency_term = (frequency_word * fields["frequency_gain"]) >> fields["frequency_shift"]
    phase_term = (phase_word * fields["phase_gain"]) >> fields["phase_shift"]
    correction = saturate(frequency_term + phase_term, 32)
    dco = (fields["dco_base"] + correction) & 0xFFFF_FFFF
    lo_words = []
    for index in range(4):
        scaled = saturate((correction * fields["lo_scale"][index]) >> 12, 32)
        lo_words.append((fields["lo_base"][index] + scaled) & 0xFFFF_FFFF)
    return dco, lo_words


# TRACKER
def run(windows, registers=None):
    """Run the tracker and output unit over a list of windows.

    windows: list of (pilots, ok), pilots a list of 32 (phase, magnitude, weight, bin) as
    unsigned field values, or None for a window that never arrived. Windows are 128 clk_q
    cycles apart. Returns a list of (window_index, dco, lo0, lo1, lo2, lo3, status).
    """
    registers = list(REGISTER_RESET if registers is None else registers)
    fields = register_fields(registers)
    kalman = Kalman()
    history = History()
    state = IDLE
    bad_count = 0
    good_count = 0
    holdover_events = 0
    holdover_values = None
    outputs = []

    for index, (pilots, ok) in enumerate(windows):
        good = window_good(pilots, ok, fields["threshold"])
        status = state
        update = None

        if state == IDLE:
            if good:
                update = "acquire"
        elif state == TRACKING:
            if good:
                bad_count = 0
                update = "track"
            else:
                bad_count += 1
                update = "coast"
                if bad_count >= fields["lost_windows"]:
                    state = HOLDOVER
                    status = HOLDOVER
                    holdover_events = 0
                    holdover_values = history.extrapolation(fields["drift_enable"])
        else:
            good_count = good_count + 1 if good else 0
            if good_count >= fields["return_windows"]:
                update = "acquire"
            else:
                update = "coast"
                holdover_events += 1
                if holdover_events == HOLDOVER_APPLY_EVENTS:
                    kalman.frequency, kalman.drift = holdover_values

        if update is None:
            continue

        if update == "acquire":
            kalman.initialize(fit_acquisition(pilots), fields["initial_covariance"])
            history.write(kalman.phase, kalman.frequency)
            state = TRACKING
            status = ACQUIRING
            bad_count = 0
            good_count = 0
        elif update == "track":
            kalman.update(fit_tracking(pilots, kalman.phase))
            history.write(kalman.phase, kalman.frequency)

        dco, lo_words = output_words(kalman.phase, kalman.frequency, fields)
        outputs.append((index, dco, *lo_words, status))
        kalman.predict_state()
        kalman.predict_covariance(fields["process_noise"])
        kalman.compute_gain(fields["measurement_noise"])
    return outputs


# STIMULUS
def comb_bins(count=32, spacing=8, offset=4):
    """Pilot bins sorted by table position, spread over both signs of frequency."""
    signed = [offset - count * spacing // 2 + spacing * index for index in range(count)]
    return sorted(value & 0xFF for value in signed)


def fit_weights(bins):
    """Least-squares weights of a line fit, timing in sample periods per turn, 2^-16 units."""
    numbers = np.array([512 + wrap(position, 8) for position in bins], dtype=float)
    centred = numbers - numbers.mean()
    weights = -1024.0 * centred / np.sum(centred ** 2)
    quantized = np.round(weights * 65536.0).astype(np.int64)
    quantized[-1] -= quantized.sum()
    return [int(value) & 0xF_FFFF for value in quantized]


def window_phases(bins, timing, noise, generator, common=0.0):
    """CORDIC angles of the pilots in 2^-16 turn for a sample delay given in sample periods."""
    phases = []
    for position in bins:
        turns = (512 + wrap(position, 8)) / 1024.0 * timing - common
        if noise > 0:
            turns += generator.normal(0.0, noise)
        phases.append(int(round(turns * 65536.0)) & 0xFFFF)
    return phases


def make_windows(count, timing_start, frequency_ppb=0.0, drift_ppb_per_window=0.0,
                 noise=0.0, lost=(), missing=(), not_ok=(), steps=None, seed=1,
                 magnitude=2000, weak=10, common=0.0):
    """Windows for a timing error that moves with a frequency offset and its drift."""
    generator = np.random.default_rng(seed)
    bins = comb_bins()
    weights = fit_weights(bins)
    windows = []
    timing = timing_start
    frequency = frequency_ppb
    for index in range(count):
        if index in missing:
            windows.append((None, False))
        else:
            phases = window_phases(bins, timing, noise, generator, common)
            level = weak if index in lost else magnitude
            pilots = [(phases[i], level, weights[i], bins[i]) for i in range(32)]
            windows.append((pilots, index not in not_ok))
        timing += frequency * 1e-9 * WINDOW_PERIODS
        if steps and index in steps:
            timing += steps[index]
        frequency += drift_ppb_per_window
    return windows


# FLOATING-POINT REFERENCE
def reference_fit(bins, phases, prediction):
    """Least-squares slope fit of the residuals taken against pilot 0's and wrapped alone, in sample periods."""
    numbers = np.array([512 + wrap(position, 8) for position in bins], dtype=float)
    residual = np.array(phases) + numbers / 1024.0 * prediction
    residual -= residual[0]
    residual -= np.round(residual)
    centred = numbers - numbers.mean()
    return prediction - 1024.0 * np.sum(centred * residual) / np.sum(centred ** 2)


def reference_acquisition(bins, phases):
    """Slope fit of the phases unwrapped in frequency order, each step wrapped against the first."""
    order = sorted(range(len(bins)), key=lambda i: wrap(bins[i], 8))
    numbers = np.array([512 + wrap(bins[i], 8) for i in order], dtype=float)
    ordered = np.array([phases[i] for i in order])
    steps = np.diff(ordered)
    steps -= np.round(steps)
    steps = steps[0] + (steps - steps[0] - np.round(steps - steps[0]))
    unwrapped = np.concatenate(([ordered[0]], ordered[0] + np.cumsum(steps)))
    centred = numbers - numbers.mean()
    return -1024.0 * np.sum(centred * unwrapped) / np.sum(centred ** 2)


def reference_loop(timings, bins, noise, acquire, seed, process_drift=2.0 ** -14, common=0.0):
    """Three-state Kalman loop in floating point over a list of true timing errors.

    The covariance is relative to the measurement noise and the state is scaled as in the
    fixed-point filter (frequency by 2^8, drift by 2^16), so the gains match the hardware.
    """
    generator = np.random.default_rng(seed)
    transition = np.array([[1.0, 2.0 ** -8, 2.0 ** -17], [0.0, 1.0, 2.0 ** -8], [0.0, 0.0, 1.0]])
    process_noise = np.diag([0.0, 0.0, process_drift])
    state = None
    covariance = None
    estimates = []
    for timing in timings:
        phases = [common - (512 + wrap(b, 8)) / 1024.0 * timing + generator.normal(0.0, noise) for b in bins]
        if state is None:
            first = reference_acquisition(bins, phases) if acquire else 0.0
            state = np.array([first, 0.0, 0.0])
            covariance = np.eye(3) * 16.0
        else:
            prediction = state[0]
            innovation = reference_fit(bins, phases, prediction) - prediction
            gain = covariance[:, 0] / (covariance[0, 0] + 1.0)
            state = state + gain * innovation
            covariance = covariance - np.outer(gain, covariance[0, :])
        estimates.append(state[0])
        state = transition @ state
        covariance = transition @ covariance @ transition.T + process_noise
    return np.array(estimates)


def reference_report():
    """Acquisition, convergence, false-lock, common-phase and holdover-exit checks in floating point."""
    bins = comb_bins()
    report = {}
    for nanoseconds in (0.7, 1.0, 3.0, 8.0, 20.0, -5.0):
        timing = nanoseconds / SAMPLE_PERIOD_NS
        phases = [-(512 + wrap(b, 8)) / 1024.0 * timing for b in bins]
        report[f"acquisition {nanoseconds} ns"] = reference_acquisition(bins, phases) * SAMPLE_PERIOD_NS
        report[f"tracking fit alone {nanoseconds} ns"] = reference_fit(bins, phases, 0.0) * SAMPLE_PERIOD_NS

    # Offsets over the comb's period, with the pilots in phase and turned by half a turn. Whole
    # periods are avoided because 64 T puts neighbours exactly half a turn apart, where the
    # floating-point unwrap splits ties at random.
    worst = 0.0
    for offset in np.arange(1024) + 0.25:
        for common in (0.0, 0.5):
            phases = [common - (512 + wrap(b, 8)) / 1024.0 * offset for b in bins]
            acquired = reference_acquisition(bins, phases)
            worst = max(worst, abs(reference_fit(bins, phases, acquired) - acquired))
    report["tracking fit after acquisition, 1024 offsets, worst innovation ps"] = worst * SAMPLE_PERIOD_NS * 1000.0

    # Fixed-point acquisition of noisy windows at random timing phases over the comb's period and
    # at the edge of the old range (+-512 / g and within half a period of it), for the eight-bin
    # comb and a four-bin comb, at the budget's pilot phase noise and below it. An acquisition is
    # false when it lies more than half a period T from every alias d + m 1024 / g.
    generator = np.random.default_rng(11)
    for spacing, offset_bin in ((8, 4), (4, 0)):
        comb = comb_bins(spacing=spacing, offset=offset_bin)
        weights = fit_weights(comb)
        alias = 1024.0 / spacing
        edge = 512.0 / spacing
        offsets = list(generator.uniform(-512.0, 512.0, 1000))
        offsets += [sign * edge + delta for sign in (1.0, -1.0) for delta in np.linspace(-0.5, 0.5, 21)]
        for noise in (1.5e-3, 5e-3):
            false_count = 0
            worst = 0.0
            for offset in offsets:
                angles = window_phases(comb, offset, noise, generator)
                pilots = [(angles[i], 2000, weights[i], comb[i]) for i in range(32)]
                acquired = fit_acquisition(pilots) / 2.0 ** 32
                error = (acquired - offset) / alias
                error = abs(error - round(error)) * alias
                worst = max(worst, error)
                if error > 0.5:
                    false_count += 1
            report[f"noisy acquisition, {spacing}-bin comb, noise {noise} turn, "
                   f"{len(offsets)} phases, false"] = false_count
            report[f"noisy acquisition, {spacing}-bin comb, noise {noise} turn, worst error T"] = worst

    offset = 50.0
    timings = [0.7 / SAMPLE_PERIOD_NS + offset * 1e-9 * WINDOW_PERIODS * n for n in range(3000)]
    estimates = reference_loop(timings, bins, 0.005, True, 3)
    error = (estimates - np.array(timings)) * SAMPLE_PERIOD_NS * 1000.0
    report["loop error rms ps, windows 1000 to 3000"] = float(np.sqrt(np.mean(error[1000:] ** 2)))
    report["loop error max ps, windows 1000 to 3000"] = float(np.max(np.abs(error[1000:])))

    turned = reference_loop(timings, bins, 0.005, True, 3, common=0.5)
    turned_error = (turned - np.array(timings)) * SAMPLE_PERIOD_NS * 1000.0
    report["loop with a common half turn, error rms ps, windows 1000 to 3000"] = float(
        np.sqrt(np.mean(turned_error[1000:] ** 2)))

    far = [8.0 / SAMPLE_PERIOD_NS + offset * 1e-9 * WINDOW_PERIODS * n for n in range(3000)]
    naive = reference_loop(far, bins, 0.005, False, 3)
    naive_error = (naive - np.array(far)) * SAMPLE_PERIOD_NS
    report["no acquisition from 8 ns, final error ns"] = float(naive_error[-1])

    drifted = [8.0 / SAMPLE_PERIOD_NS + offset * 1e-9 * WINDOW_PERIODS * n for n in range(400)]
    exit_estimates = reference_loop(drifted, bins, 0.005, True, 4)
    exit_error = (exit_estimates - np.array(drifted)) * SAMPLE_PERIOD_NS * 1000.0
    report["holdover exit at 8 ns, error ps after 200 windows"] = float(np.max(np.abs(exit_error[200:])))

    scan = np.linspace(-3.2, 3.2, 1281) / SAMPLE_PERIOD_NS
    false_zero = 0
    for error_value in scan:
        phases = [0.5 - (512 + wrap(b, 8)) / 1024.0 * error_value for b in bins]
        measured = reference_fit(bins, phases, 0.0)
        if abs(error_value) > 1e-3 and measured * error_value <= 0.0:
            false_zero += 1
    report["false zeros of the tracking fit within 3.2 ns"] = false_zero
    return report


def reference_failures(report):
    failures = []
    for name, value in report.items():
        if name.startswith("acquisition"):
            expected = float(name.split()[1])
            if abs(value - expected) > 0.001:
                failures.append(name)
    if report["tracking fit after acquisition, 1024 offsets, worst innovation ps"] > 0.1:
        failures.append("tracking after acquisition")
    if report["loop error rms ps, windows 1000 to 3000"] > 5.0:
        failures.append("loop error")
    if report["loop with a common half turn, error rms ps, windows 1000 to 3000"] > 5.0:
        failures.append("common half turn")
    if report["holdover exit at 8 ns, error ps after 200 windows"] > 20.0:
        failures.append("holdover exit")
    if report["false zeros of the tracking fit within 3.2 ns"] != 0:
        failures.append("false zero")
    noisy = [name for name in report if name.startswith("noisy acquisition")]
    if len(noisy) != 8:
        failures.append("noisy acquisition checks missing")
    for name in noisy:
        if name.endswith("false") and report[name] != 0:
            failures.append(name)
    return failures


if __name__ == "__main__":
    results = reference_report()
    for name, value in results.items():
        print(f"{name}: {value:.4f}" if isinstance(value, float) else f"{name}: {value}")
    problems = reference_failures(results)
    print("reference checks failed: " + ", ".join(problems) if problems else "reference checks passed")
    sys.exit(1 if problems else 0)
