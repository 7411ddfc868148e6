"""Write the config_link unit test vectors from the cycle-level model."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import config_link as link  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
REGISTER_RESET = [0x5A000000 + index for index in range(link.REGISTERS)]
RESET_CYCLES = 3


class Word:
    def __init__(self, data, first=False, last=False, gap=0):
        self.data = data
        self.first = first
        self.last = last
        self.gap = gap


class Reset:
    """Assert reset while the next word is offered; optionally drop the rest of its packet."""

    def __init__(self, cycles, abandon):
        self.cycles = cycles
        self.abandon = abandon


class Idle:
    """Offer nothing for some cycles, so that the link settles."""

    def __init__(self, cycles):
        self.cycles = cycles


class TableSide:
    """Stands in for the extractor's side of the table port."""

    def __init__(self, rng):
        self.rng = rng
        self.reset()

    def reset(self):
        self.swap_pending = False
        self.countdown = 0
        self.idle_bank = 1
        self.busy_until = 0

    def inputs(self, cycle):
        return {
            "table_write_ready": (not self.swap_pending) and cycle >= self.busy_until and self.rng.random() < 0.75,
            "idle_bank": self.idle_bank,
            "swap_pending": self.swap_pending,
            "swap_done": self.swap_pending and self.countdown == 0,
        }

    def update(self, cycle, inputs, out):
        if inputs["swap_done"]:
            self.swap_pending = False
            self.idle_bank ^= 1
            self.busy_until = cycle + 1 + self.rng.randrange(0, 40)
        elif self.swap_pending:
            self.countdown -= 1
        if out["swap_request"]:
            self.swap_pending = True
            self.countdown = self.rng.randrange(2, 150)


def packet(opcode, address, payload, gap=0, word_gap=0, reserved=0, length=None):
    """Words of one packet, header first, cfg_last on the final word."""
    if length is None:
        length = len(payload)
    words = [Word(link.header(opcode, length, address, reserved), first=True, gap=gap)]
    words += [Word(value, gap=word_gap) for value in payload]
    words[-1].last = True
    return words


def clear_status(gap=0):
    return packet(link.OPCODE_REGISTER, link.STATUS_CLEAR, [4], gap=gap)


def table_words(rng, count):
    return [(rng.randrange(-(1 << 19), 1 << 19) & 0xFFFFF) << 8 | rng.randrange(256) for _ in range(count)]


def build_program(rng):
    program = [Reset(RESET_CYCLES, abandon=False)]

    # Good packets
    program += packet(link.OPCODE_REGISTER, 0, [0x11111111])
    program += packet(link.OPCODE_REGISTER, 0, [rng.getrandbits(32) for _ in range(15)])
    program += packet(link.OPCODE_REGISTER, 14, [0xCAFE0001, 0], gap=2)
    program += packet(link.OPCODE_TABLE, 0, table_words(rng, 32), gap=1)
    program += packet(link.OPCODE_TABLE, 29, table_words(rng, 3), word_gap=2)
    program += packet(link.OPCODE_SWAP, 0, [])

    # Second swap and a table packet right behind a swap
    program += packet(link.OPCODE_SWAP, 0, [])
    program += packet(link.OPCODE_TABLE, 4, table_words(rng, 6))
    program += packet(link.OPCODE_SWAP, 0, [], gap=3)
    program += packet(link.OPCODE_REGISTER, 3, [0x33333333])

    # Every malformed kind, each followed by a status clear
    malformed = [
        [Word(link.header(0, 1, 0), first=True), Word(1, last=True)],
        [Word(link.header(4, 1, 0), first=True), Word(1, last=True)],
        [Word(link.header(15, 0, 0), first=True, last=True)],
        packet(link.OPCODE_REGISTER, 2, [5], reserved=1),
        packet(link.OPCODE_REGISTER, 10, [1] * 7),
        [Word(link.header(link.OPCODE_REGISTER, 0, 3), first=True, last=True)],
        packet(link.OPCODE_TABLE, 30, table_words(rng, 3)),
        [Word(link.header(link.OPCODE_TABLE, 0, 0), first=True, last=True)],
        [Word(link.header(link.OPCODE_SWAP, 1, 0), first=True), Word(0, last=True)],
        [Word(link.header(link.OPCODE_SWAP, 0, 0), first=True), Word(0, last=True)],
        [Word(link.header(link.OPCODE_REGISTER, 2, 4), first=True, last=True)],
        [Word(link.header(link.OPCODE_REGISTER, 3, 4), first=True), Word(0x44444444), Word(0x55555555, last=True)],
        [Word(link.header(link.OPCODE_REGISTER, 2, 6), first=True), Word(0x66666666), Word(0x77777777),
         Word(0x88888888, last=True)],
        [Word(link.header(link.OPCODE_TABLE, 2, 8), first=True), Word(0x10000000 | 0x123), Word(0x456, last=True)],
        [Word(link.header(link.OPCODE_REGISTER, 3, 7), first=True), Word(0x99999999)]
        + packet(link.OPCODE_REGISTER, 9, [0xAAAAAAAA]),
        [Word(0xBBBBBBBB), Word(0xCCCCCCCC, last=True)],
        [Word(link.header(link.OPCODE_REGISTER, 0x10, 0), first=True), Word(0, last=True)],
    ]
    for words in malformed:
        program += words
        program += clear_status(gap=1)

    # Reset in each word of a packet, then a packet in the first cycle after release
    for abandon in (True, False):
        for word_index in range(5):
            words = packet(link.OPCODE_REGISTER, 5, [rng.getrandbits(32) for _ in range(4)], gap=2)
            program += words[:word_index] + [Reset(RESET_CYCLES, abandon)] + words[word_index:]
            program += packet(link.OPCODE_REGISTER, 6, [0x0F000000 | word_index])
            program += [Idle(4)]

    # Reset while a table write waits behind a swap
    program += packet(link.OPCODE_SWAP, 0, [])
    words = packet(link.OPCODE_TABLE, 0, table_words(rng, 4))
    program += words[:2] + [Reset(RESET_CYCLES, abandon=True)] + words[2:]
    program += packet(link.OPCODE_TABLE, 1, table_words(rng, 2))

    # Random traffic
    for _ in range(120):
        choice = rng.randrange(10)
        gap = rng.choice([0, 0, 0, 1, 3])
        word_gap = rng.choice([0, 0, 1])
        if choice < 3:
            address = rng.randrange(16)
            count = rng.randrange(1, 17 - address)
            program += packet(link.OPCODE_REGISTER, address, [rng.getrandbits(32) for _ in range(count)], gap, word_gap)
        elif choice < 6:
            address = rng.randrange(32)
            count = rng.randrange(1, 33 - address)
            program += packet(link.OPCODE_TABLE, address, table_words(rng, count), gap, word_gap)
        elif choice < 8:
            program += packet(link.OPCODE_SWAP, 0, [], gap)
        elif choice < 9:
            words = packet(rng.randrange(16), rng.randrange(40), [rng.getrandbits(32) for _ in range(rng.randrange(4))],
                           gap, word_gap, length=rng.randrange(5))
            if rng.random() < 0.3:
                words[-1].last = False
            program += words
        else:
            program += [Reset(rng.randrange(1, 4), abandon=rng.random() < 0.5)]
        if rng.random() < 0.1:
            program += clear_status()
    return program


def simulate(program, rng):
    model = link.ConfigLink(REGISTER_RESET)
    side = TableSide(rng)
    stimulus = []
    expected = []
    register_changes = []
    shown = None
    position = 0
    gap_left = None
    reset_left = 0
    idle_left = 0
    cycle = 0
    while position < len(program) or reset_left:
        while position < len(program) and isinstance(program[position], Reset) and not reset_left:
            reset_left = program[position].cycles
            abandon = program[position].abandon
            position += 1
        if position < len(program) and isinstance(program[position], Idle) and not reset_left:
            idle_left = program[position].cycles
            position += 1
        word = program[position] if position < len(program) and not idle_left else None
        if not isinstance(word, Word):
            word = None
        if idle_left:
            idle_left -= 1
        if word is not None and gap_left is None:
            gap_left = word.gap
        valid = word is not None and gap_left == 0
        rst_n = reset_left == 0
        if not rst_n:
            side.reset()
        inputs = side.inputs(cycle)
        inputs.update({
            "rst_n": rst_n,
            "cfg_valid": valid,
            "cfg_data": word.data if valid else 0,
            "cfg_first": valid and word.first,
            "cfg_last": valid and word.last,
        })
        out = model.step(inputs)
        stimulus.append(inputs)
        expected.append(out)
        if rst_n:
            side.update(cycle, inputs, out)
        if valid and rst_n and out["cfg_ready"]:
            position += 1
            gap_left = None
        elif gap_left:
            gap_left -= 1
        if reset_left:
            reset_left -= 1
            if reset_left == 0 and abandon:
                while position < len(program) and isinstance(program[position], Word) and not program[position].first:
                    position += 1
                gap_left = None
        cycle += 1
        values = model.register_values()
        if values != shown and cycle > RESET_CYCLES - 1:
            register_changes.append((cycle, values))
            shown = values
    for _ in range(4):
        inputs = side.inputs(cycle)
        inputs.update({"rst_n": True, "cfg_valid": False, "cfg_data": 0, "cfg_first": False, "cfg_last": False})
        out = model.step(inputs)
        stimulus.append(inputs)
        expected.append(out)
        side.update(cycle, inputs, out)
        cycle += 1
    return stimulus, expected, register_changes


def pack_stimulus(s):
    """{rst_n, cfg_valid, cfg_first, cfg_last, cfg_data, table_write_ready, idle_bank, swap_pending, swap_done}"""
    value = (s["rst_n"] << 39) | (s["cfg_valid"] << 38) | (s["cfg_first"] << 37) | (s["cfg_last"] << 36)
    value |= (s["cfg_data"] << 4) | (s["table_write_ready"] << 3) | (s["idle_bank"] << 2)
    return value | (s["swap_pending"] << 1) | s["swap_done"]


def pack_expected(e):
    """{cfg_ready, table_write_valid, swap_request, status_error, status_swap_pending, address, data}"""
    value = (e["cfg_ready"] << 39) | (e["table_write_valid"] << 38) | (e["swap_request"] << 37)
    value |= (e["status_error"] << 36) | (e["status_swap_pending"] << 35)
    return value | (e["table_write_address"] << 28) | e["table_write_data"]


def write(name, lines):
    header = "// written by tests/cases/config_link/generate.py\n"
    (HERE / name).write_text(header + "".join(line + "\n" for line in lines))


def main():
    rng = random.Random(7)
    stimulus, expected, register_changes = simulate(build_program(rng), rng)
    write("stimulus.hex", [f"{pack_stimulus(s):010x}" for s in stimulus])
    write("expected.hex", [f"{pack_expected(e):010x}" for e in expected])
    write("registers.hex", [f"{cycle:04x}" + "".join(f"{value:08x}" for value in reversed(values))
                            for cycle, values in register_changes])
    write("count.hex", [f"{len(stimulus):04x}", f"{len(register_changes):04x}"])
    # The packet after each reset lands whole, flagged only when words were dropped
    markers = [(e["register_write"][1] & 0xFF, e["status_error"]) for e in expected
               if e["register_write"] and e["register_write"][0] == 6 and e["register_write"][1] >> 24 == 0x0F]
    assert markers == [(index, False) for index in range(5)] + [(0, False)] + [(index, True) for index in range(1, 5)]
    errors = sum(1 for a, b in zip(expected, expected[1:]) if b["status_error"] and not a["status_error"])
    print(f"config_link vectors: {len(stimulus)} cycles, {len(register_changes)} register changes, "
          f"{errors} error rises, {sum(e['swap_request'] for e in expected)} swaps, "
          f"{sum(e['table_write'] is not None for e in expected)} table writes")


if __name__ == "__main__":
    main()
