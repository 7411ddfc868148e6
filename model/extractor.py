"""Bit-exact window model of the pilot extractor in rtl/pilot_extractor.sv."""

import cordic

FFT_LENGTH = 256
PILOTS = 32
BIN_BITS = 24
WEIGHT_BITS = 20
HOP_CYCLES = 128

# clk_q edges from the capture of a window's last bin pair to its first phase
LATENCY = 2 + cordic.LATENCY


def bitrev8(value):
    """Reverse the 8 bits of value."""
    return int(f"{value:08b}"[::-1], 2)


def pack_entry(position, weight):
    """Table word: [7:0] bin position, [27:8] signed weight."""
    assert 0 <= position < FFT_LENGTH
    assert -(1 << (WEIGHT_BITS - 1)) <= weight < (1 << (WEIGHT_BITS - 1))
    return ((weight & ((1 << WEIGHT_BITS) - 1)) << 8) | position


def unpack_entry(word):
    """Return (position, weight) of a 28-bit table word."""
    return word & 0xFF, cordic.wrap(word >> 8, WEIGHT_BITS)


def capture_order(bins):
    """Bins of one window as the FFT delivers them, a list of 128 (old, new) pairs.

    Pair p carries bins bitrev8(2p) and bitrev8(2p + 1), which are 128 apart.
    """
    return [(bins[bitrev8(2 * p)], bins[bitrev8(2 * p + 1)]) for p in range(FFT_LENGTH // 2)]


def window_sums(bins_i, bins_q, positions):
    """Hann-windowed sum of each pilot, four times its value: 2 X[k] - X[k-1] - X[k+1].

    The factor of four keeps the taps -1/4, 1/2, -1/4 exact in a 26-bit accumulator.
    """
    sums = []
    for position in positions:
        below = (position - 1) % FFT_LENGTH
        above = (position + 1) % FFT_LENGTH
        sum_i = 2 * bins_i[position] - bins_i[below] - bins_i[above]
        sum_q = 2 * bins_q[position] - bins_q[below] - bins_q[above]
        sums.append((sum_i, sum_q))
    return sums


def extract_window(bins_i, bins_q, bank, window_index):
    """Return the 32 (phase, magnitude, weight, bin) of one window.

    bins_i and bins_q hold the window's 256 bins in natural order (24-bit
    signed). bank is the 32 table words that captured the window. window_index
    is the number of the window's older hop, counted from hop 0 of the overlap
    buffer's write side after its last reset; a pilot on an odd bin gets half a
    turn added on odd windows.
    """
    entries = [unpack_entry(word) for word in bank]
    positions = [position for position, _ in entries]
    results = []
    for (sum_i, sum_q), (position, weight) in zip(window_sums(bins_i, bins_q, positions), entries):
        half_turn = bool(position & 1) and bool(window_index & 1)
        phase, magnitude = cordic.vector(sum_i, sum_q, half_turn)
        results.append((phase, magnitude, weight, position))
    return results
