"""Write the pilot_extractor unit test vectors from the window model."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import extractor  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
LEFTOVER_WINDOW = 20  # cycle of the first bin pair, a window left in the FFT by the reset
FIRST_WINDOW = 212  # cycle of pair 0 of slot 0
BANK_LEAD = 12  # the write side starts a hop this long before pair 0 of the window two hops older
SLOTS = 16
GAP_SLOTS = (6, 12)  # hops that carry no window
INVALID_SLOT = 3
EXTREME_SLOT = 10
HOP = extractor.HOP_CYCLES

WRITE = 0
SWAP = 1


def random_table(rng, fixed):
    """32 sorted positions that include the given ones, with random weights."""
    positions = set(fixed)
    while len(positions) < extractor.PILOTS:
        positions.add(rng.randrange(extractor.FFT_LENGTH))
    weights = [rng.randrange(-(1 << 19), 1 << 19) for _ in range(extractor.PILOTS)]
    weights[0] = -(1 << 19)
    weights[1] = (1 << 19) - 1
    return [extractor.pack_entry(position, weight) for position, weight in zip(sorted(positions), weights)]


def random_bins(rng, extreme):
    top = 1 << (extractor.BIN_BITS - 1)
    if extreme:
        values = [[rng.choice((-top, top - 1)) for _ in range(extractor.FFT_LENGTH)] for _ in range(2)]
    else:
        scale = rng.choice((1 << 23, 1 << 16, 1 << 8))
        values = [[rng.randrange(-scale, scale) for _ in range(extractor.FFT_LENGTH)] for _ in range(2)]
    return values


def slot_cycle(slot, offset=0):
    return FIRST_WINDOW + HOP * slot + offset


def pair_word(pairs_i, pairs_q, pair, valid_new=1):
    word = (1 << 99) | (valid_new << 98) | ((pair == 0) << 97)
    word |= (pairs_i[pair][0] & 0xFFFFFF) << 72
    word |= (pairs_q[pair][0] & 0xFFFFFF) << 48
    word |= (pairs_i[pair][1] & 0xFFFFFF) << 24
    word |= pairs_q[pair][1] & 0xFFFFFF
    return word


def expected_lines(results, first_edge, ok):
    lines = []
    for index, (phase, magnitude, weight, position) in enumerate(results):
        line = (first_edge if index == 0 else 0) << 64
        line |= (index == 0) << 63 | (index == extractor.PILOTS - 1) << 62 | ok << 61 | ok << 60
        line |= (weight & 0xFFFFF) << 40 | position << 32 | magnitude << 16 | (phase & 0xFFFF)
        lines.append(line)
    return lines


def main():
    rng = random.Random(11)

    # Tables: bank A first, B moves A's pilot at 200 to 204, C and D random
    table_a = random_table(rng, [0, 1, 50, 51, 127, 128, 200, 255])
    table_b = random_table(rng, [2, 99, 126, 129, 204, 254])
    table_c = random_table(rng, [3, 64, 65, 66, 191, 192, 193])
    table_d = random_table(rng, [0, 255, 100, 101])

    operations = []
    operations += [(WRITE, slot_cycle(0, 10), entry, word) for entry, word in enumerate(table_a)]
    operations += [(SWAP, slot_cycle(1, 40), 0, 0)]
    operations += [(WRITE, slot_cycle(2, 40), entry, word) for entry, word in enumerate(table_b)]
    # Pair 94 is the last that still lands at the end of the same window
    operations += [(SWAP, slot_cycle(4, 94), 0, 0)]
    # Next packet straight behind the swap request
    operations += [(WRITE, 0, entry, word) for entry, word in enumerate(table_c)]
    # One pair too late for slot 7, so it lands at the end of slot 8
    operations += [(SWAP, slot_cycle(7, 95), 0, 0)]
    # Runs into the drain of slot 9, which holds it off for 32 cycles
    operations += [(WRITE, slot_cycle(9, 120), entry, word) for entry, word in enumerate(table_d)]
    # Requested in an empty hop, so it lands before the next window
    operations += [(SWAP, slot_cycle(12, 10), 0, 0)]

    def bank_of(slot):
        if slot < 2:
            return None
        if slot < 5:
            return table_a
        if slot < 9:
            return table_b
        if slot < 13:
            return table_c
        return table_d

    total = slot_cycle(SLOTS) + 60
    stream = [0] * total
    expected = []

    # The leftover window starts 192 cycles before slot 0, so a parity counted
    # from it would put the half turn on even slots.
    bins_i, bins_q = random_bins(rng, False)
    pairs_i = extractor.capture_order(bins_i)
    pairs_q = extractor.capture_order(bins_q)
    for pair in range(extractor.FFT_LENGTH // 2):
        stream[LEFTOVER_WINDOW + pair] = pair_word(pairs_i, pairs_q, pair)
    results = extractor.extract_window(bins_i, bins_q, [0] * extractor.PILOTS, 0)
    expected += expected_lines(results, LEFTOVER_WINDOW + 127 + extractor.LATENCY, False)

    for slot in range(SLOTS):
        if slot in GAP_SLOTS:
            continue
        bins_i, bins_q = random_bins(rng, slot == EXTREME_SLOT)
        pairs_i = extractor.capture_order(bins_i)
        pairs_q = extractor.capture_order(bins_q)
        for pair in range(extractor.FFT_LENGTH // 2):
            valid_new = 0 if (slot == INVALID_SLOT and pair == 77) else 1
            stream[slot_cycle(slot, pair)] = pair_word(pairs_i, pairs_q, pair, valid_new)
        bank = bank_of(slot)
        ok = bank is not None and slot != INVALID_SLOT
        results = extractor.extract_window(bins_i, bins_q, bank or [0] * extractor.PILOTS, slot)
        expected += expected_lines(results, slot_cycle(slot, 127) + extractor.LATENCY, ok)

    # Overlap write bank in bit 96, the parity of slot s from BANK_LEAD cycles before its pair 0
    for cycle in range(total):
        stream[cycle] |= (((cycle - FIRST_WINDOW + BANK_LEAD) // HOP) & 1) << 96

    header = "// written by tests/cases/extractor/generate.py\n"
    (HERE / "stream.hex").write_text(header + "".join(f"{word:025x}\n" for word in stream))
    (HERE / "operations.hex").write_text(header + "".join(
        f"{kind:01x}{cycle:04x}{entry:02x}{word:07x}\n" for kind, cycle, entry, word in operations))
    (HERE / "expected.hex").write_text(header + "".join(f"{line:020x}\n" for line in expected))
    (HERE / "count.hex").write_text(header + f"{total:04x}\n{len(operations):04x}\n{len(expected):04x}\n0004\n")
    print(f"extractor vectors: {total} cycles, {len(operations)} table operations, "
          f"{len(expected) // extractor.PILOTS} windows")


if __name__ == "__main__":
    main()
