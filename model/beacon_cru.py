"""Bit-exact model of beacon_cru from ADC pairs to DCO and LO words."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import decimator  # noqa: E402
import extractor  # noqa: E402
import fft  # noqa: E402
import overlap  # noqa: E402
import tracker  # noqa: E402

HOP = 128


def bank_words(entries):
    """Table words of one bank from 32 (position, weight) pairs."""
    return [extractor.pack_entry(position, weight) for position, weight in entries]


def run(sample0, sample1, registers=None, bank=None, phase=0, first_ok_window=0):
    """Expected updates for ADC pairs 0..M-1 after a reset of every domain.

    sample0, sample1: 12-bit two's complement ADC samples per pair, as unsigned field values
    or signed integers. registers: 16 register values (None for the reset values). bank: the
    32 table words of the bank that is swapped in before the first window completes. phase:
    the clk_s edge that registers pair 0, modulo 4 from a clk_q edge. first_ok_window: index
    of the first window captured with that bank.

    Returns a list of (window_index, dco, lo0, lo1, lo2, lo3, status), one per update.
    """
    sample0 = [value - 4096 if value >= 2048 else value for value in sample0]
    sample1 = [value - 4096 if value >= 2048 else value for value in sample1]
    samples_i, samples_q = decimator.decimate(sample0, sample1, phase)
    samples_i = [int(value) for value in samples_i]
    samples_q = [int(value) for value in samples_q]
    valid = [1] * len(samples_i)

    windows = []
    for index, (start, window_i, window_q, _) in enumerate(overlap.windows(samples_i, samples_q, valid)):
        ordered_i, ordered_q = fft.fft(window_i, window_q)
        bins_i = [0] * fft.N
        bins_q = [0] * fft.N
        for position, (value_i, value_q) in enumerate(zip(ordered_i, ordered_q)):
            bins_i[fft.bit_reverse(position)] = int(value_i)
            bins_q[fft.bit_reverse(position)] = int(value_q)
        if bank is None or index < first_ok_window:
            windows.append((None, False))
            continue
        pilots = extractor.extract_window(bins_i, bins_q, bank, index)
        windows.append((pilots, True))

    if registers is not None:
        registers = list(registers)
    return tracker.run(windows, registers)
