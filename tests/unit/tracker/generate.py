import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import tracker  # noqa: E402

CASES = ROOT / "tests" / "cases" / "tracker"
NANOSECOND = 1.0 / tracker.SAMPLE_PERIOD_NS


def registers_with(changes):
    registers = list(tracker.REGISTER_RESET)
    for index, value in changes.items():
        registers[index] = value
    return registers


# Acquisitions of the eight-bin comb at its old range's edge, +-64 T and within half a period of it,
# with noise: the first after the reset, the others after outages of four windows that move the
# timing phase to the next target.
EDGE_TARGETS = (64.0, 63.5, -63.7, -64.0, 63.9, -63.9, 64.4, -64.5)


def edge_windows():
    steps = {}
    for index, target in enumerate(EDGE_TARGETS[1:]):
        steps[index * 60 + 61] = target - EDGE_TARGETS[index]
    lost = set()
    for index in range(1, len(EDGE_TARGETS)):
        lost |= set(range(index * 60, index * 60 + 4))
    return tracker.make_windows(60 * len(EDGE_TARGETS), EDGE_TARGETS[0], noise=0.005, seed=8,
                                lost=lost, steps=steps)


def case_list():
    default = tracker.REGISTER_RESET
    changed = registers_with({
        tracker.CONTROL: (1 << 26) | (20 << 21) | (22 << 16) | (3 << 8) | 2,
        tracker.MAGNITUDE_THRESHOLD: 20000,
        tracker.PROCESS_NOISE_PHASE: 0x40,
        tracker.PROCESS_NOISE_FREQUENCY: 0x100,
        tracker.INITIAL_COVARIANCE: 0x0400_0000,
        tracker.DCO_BASE: 0x7FFF_0000,
        tracker.DCO_GAIN: 0xC123_2345,
        tracker.LO_BASE[0]: 0x1234_5678,
        tracker.LO_BASE[3]: 0xFFFF_FFF0,
        tracker.LO_SCALE_01: 0x8000_7FFF,
        tracker.LO_SCALE_23: 0x0800_F000,
    })
    return {
        "clean": (default, tracker.make_windows(
            160, 0.7 * NANOSECOND, frequency_ppb=50.0, seed=1)),
        "noisy": (default, tracker.make_windows(
            500, 1.0 * NANOSECOND, frequency_ppb=-80.0, drift_ppb_per_window=0.02,
            noise=0.01, seed=2)),
        "large_error": (default, tracker.make_windows(
            120, 20.0 * NANOSECOND, frequency_ppb=300.0, noise=0.003, seed=3,
            missing=(0, 1), not_ok=(2,))),
        "loss_return": (default, tracker.make_windows(
            700, -5.0 * NANOSECOND, frequency_ppb=120.0, noise=0.005, seed=4,
            lost=set(range(400, 460)), missing=(430, 431), not_ok=(465, 466),
            steps={440: 3.0 * NANOSECOND})),
        "drift_registers": (changed, tracker.make_windows(
            700, 2.5 * NANOSECOND, frequency_ppb=-40.0, drift_ppb_per_window=0.05,
            noise=0.004, seed=5, lost=set(range(520, 560)) | {300, 301},
            missing=(302,), steps={545: -1.3 * NANOSECOND})),
        "common_phase": (default, tracker.make_windows(
            400, 0.7 * NANOSECOND, frequency_ppb=60.0, noise=0.005, seed=7, common=0.5,
            lost=set(range(200, 204)), steps={201: 128.0}, magnitude=2000)),
        "acquisition_edge": (default, edge_windows()),
        "reset": (default, tracker.make_windows(
            400, 0.9 * NANOSECOND, frequency_ppb=70.0, noise=0.004, seed=6,
            lost=set(range(150, 160)))),
    }


# Reset asserted in window 158 (holdover) at phase 12 for 3 cycles, and in window 300
# (tracking) at phase 31 for 1 cycle. The one in window 220 ends as the next window starts.
RESETS = {"reset": [(158, 12, 3), (220, 126, 2), (300, 31, 1)]}


def expected_updates(name, registers, windows):
    """Each reset starts the model again with the next window.

    A reset before the update of its window (phase below 64) also loses that window.
    """
    updates = []
    start = 0
    for window, phase, _ in RESETS.get(name, []) + [(len(windows), 64, 0)]:
        end = window + 1 if phase >= 64 else window
        for update in tracker.run(windows[start:end], registers):
            updates.append((update[0] + start, *update[1:]))
        start = window + 1
    return updates


def write_case(name, registers, windows):
    with open(CASES / f"{name}.windows", "w") as stream:
        stream.write("# written by tests/unit/tracker/generate.py\n")
        stream.write("R " + " ".join(f"{value:08x}" for value in registers) + "\n")
        for window, phase, length in RESETS.get(name, []):
            stream.write(f"X {window} {phase} {length}\n")
        for pilots, ok in windows:
            if pilots is None:
                stream.write("W 0 0\n")
                continue
            fields = " ".join(f"{p:04x} {m:04x} {w:05x} {b:02x}" for p, m, w, b in pilots)
            stream.write(f"W 1 {int(ok)} {fields}\n")
        stream.write("END\n")

    with open(CASES / f"{name}.expected", "w") as stream:
        stream.write("# written by tests/unit/tracker/generate.py\n")
        for index, dco, lo0, lo1, lo2, lo3, status in expected_updates(name, registers, windows):
            stream.write(f"E {index} {dco:08x} {lo0:08x} {lo1:08x} {lo2:08x} {lo3:08x} {status}\n")
        stream.write("END\n")


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for name, (registers, windows) in case_list().items():
        write_case(name, registers, windows)


if __name__ == "__main__":
    main()
