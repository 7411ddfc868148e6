"""Draws the cells of a placed or routed database as a PNG, coloured by unit, with a legend.

Run inside OpenROAD: openroad -exit -no_init -python scripts/layout_picture.py DB OUTPUT.png [WIDTH]
"""

import collections
import struct
import sys
import zlib

import klayout.db as kdb
import odb

# Units by the first part of a hierarchical instance name, east to west
UNITS = [
    ("halfband1", "decimator, mixer and halfband 1", ("u_mixer_halfband1",), (230, 85, 13)),
    ("halfband2", "decimator, halfband 2", ("u_halfband2",), (253, 141, 60)),
    ("halfband3", "decimator, halfband 3", ("u_halfband3",), (253, 190, 133)),
    ("overlap", "overlap buffer", ("u_overlap_buffer",), (117, 107, 177)),
    ("fft", "FFT", ("u_fft",), (49, 130, 189)),
    ("extractor", "pilot extractor", ("u_pilot_extractor",), (49, 163, 84)),
    ("tracker", "tracker", ("u_tracker",), (222, 45, 38)),
    ("output", "output unit", ("u_output_unit",), (252, 146, 114)),
    ("config", "configuration link", ("u_config_link",), (161, 217, 155)),
    ("clocking", "divider, clock muxes, resets, phase registers",
     ("u_divider", "u_mux_", "u_reset_", "phase_", "q_toggle", "q_seen_"), (255, 215, 0)),
]
UNIT_ORDER = {key: index for index, (key, _, _, _) in enumerate(UNITS)}
CLOCK_TREE = ("clock_tree", "clock tree buffers serving several units", (120, 60, 20))
FILL = ("fill", "fill/tap: filler, decap and tap cells", (228, 228, 222))
NO_UNIT = ("none", "no unit", (0, 0, 0))
MACRO_SHADE = 0.55
BIN = 10000  # database units

BACKGROUND = (255, 255, 255)
CORE = (244, 244, 244)
OUTLINE = (40, 40, 40)
TEXT = (20, 20, 20)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def unit_by_name(name):
    head = name.split(".")[0]
    for key, _, prefixes, _ in UNITS:
        if head.startswith(prefixes):
            return key
    return None


def is_fill(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or master.isFiller()


def majority(labels):
    votes = collections.Counter(label for label in labels if label is not None)
    if not votes:
        return None
    return min(votes, key=lambda label: (-votes[label], UNIT_ORDER.get(label, len(UNIT_ORDER))))


class Netlist:
    def __init__(self, block):
        self.insts = []
        self.fill = []
        self.inputs = []
        self.outputs = []
        self.drivers = {}
        self.sinks = {}
        self.clock_nets = set()
        index = {}
        for inst in block.getInsts():
            if not inst.isPlaced():
                continue
            if is_fill(inst.getMaster()):
                self.fill.append(inst)
                continue
            index[inst.getId()] = len(self.insts)
            self.insts.append(inst)
            self.inputs.append([])
            self.outputs.append([])
        for net in block.getNets():
            if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                continue
            key = net.getId()
            drivers = []
            sinks = []
            for iterm in net.getITerms():
                node = index.get(iterm.getInst().getId())
                if node is None:
                    continue
                if iterm.isOutputSignal():
                    drivers.append(node)
                    self.outputs[node].append(key)
                elif iterm.isInputSignal():
                    sinks.append(node)
                    self.inputs[node].append(key)
            self.drivers[key] = drivers
            self.sinks[key] = sinks
            if net.getSigType() == "CLOCK":
                self.clock_nets.add(key)

    def fan_out(self, node, clock):
        return [sink for net in self.outputs[node] if (net in self.clock_nets) == clock for sink in self.sinks[net]]

    def fan_in(self, node):
        return [driver for net in self.inputs[node] if net not in self.clock_nets for driver in self.drivers[net]]


def assign_units(netlist):
    count = len(netlist.insts)
    label = [unit_by_name(inst.getName()) for inst in netlist.insts]
    method = ["name" if unit else None for unit in label]
    clock_drivers = {node for node in range(count)
                     if label[node] is None and any(net in netlist.clock_nets for net in netlist.outputs[node])}

    # CLOCK TREE, FROM THE LEAVES UP
    # A buffer that clocks registers or macros takes their majority unit. A
    # buffer higher up keeps a unit only while all of its branches agree.
    # Dummy clock loads drive nothing and get no vote.
    pending = set(clock_drivers)
    while pending:
        resolved = []
        for node in pending:
            sinks = [sink for sink in netlist.fan_out(node, clock=True) if netlist.outputs[sink]]
            if any(sink in pending for sink in sinks):
                continue
            leaves = [label[sink] for sink in sinks if sink not in clock_drivers]
            branches = {label[sink] for sink in sinks if sink in clock_drivers}
            if leaves:
                unit = majority(leaves)
            elif len(branches) == 1:
                unit = branches.pop()
            else:
                unit = CLOCK_TREE[0]
            resolved.append((node, unit or CLOCK_TREE[0]))
        if not resolved:
            break
        for node, unit in resolved:
            label[node] = unit
            method[node] = "clock"
            pending.discard(node)

    # LOGIC, NEAREST REGISTERS IN THE FAN-OUT
    # Each level takes the majority unit of the sinks labelled before it, so a
    # gate belongs to the registers that it computes for.
    frontier = [node for node in range(count) if label[node] is not None]
    while frontier:
        candidates = {driver for node in frontier for driver in netlist.fan_in(node)
                      if label[driver] is None and driver not in clock_drivers}
        found = []
        for node in candidates:
            unit = majority(label[sink] for sink in netlist.fan_out(node, clock=False))
            if unit is not None:
                found.append((node, unit))
        for node, unit in found:
            label[node] = unit
            method[node] = "fan-out"
        frontier = [node for node, _ in found]

    # LOGIC THAT DRIVES ONLY PORTS OR LOADS, NEAREST IN THE FAN-IN
    frontier = [node for node in range(count) if label[node] is not None]
    while frontier:
        candidates = {sink for node in frontier for sink in netlist.fan_out(node, clock=False) + netlist.fan_out(node, clock=True)
                      if label[sink] is None}
        found = []
        for node in candidates:
            drivers = netlist.fan_in(node) + [driver for net in netlist.inputs[node] if net in netlist.clock_nets
                                              for driver in netlist.drivers[net]]
            unit = majority(label[driver] for driver in drivers)
            if unit is not None:
                found.append((node, unit))
        for node, unit in found:
            label[node] = unit
            method[node] = "fan-in"
        frontier = [node for node, _ in found]

    # UNCONNECTED CELLS, NEAREST PLACED NEIGHBOUR
    # Tie cells left dangling by scan insertion have no net to follow.
    bins = collections.defaultdict(list)
    for node, inst in enumerate(netlist.insts):
        if label[node] is not None:
            x, y = inst.getLocation()
            bins[(x // BIN, y // BIN)].append((x, y, label[node]))
    for node, inst in enumerate(netlist.insts):
        if label[node] is not None or not bins:
            continue
        x, y = inst.getLocation()
        ring = 0
        while label[node] is None:
            near = [entry for bx in range(x // BIN - ring, x // BIN + ring + 1)
                    for by in range(y // BIN - ring, y // BIN + ring + 1) for entry in bins.get((bx, by), ())]
            if near:
                label[node] = min(near, key=lambda entry: (entry[0] - x) ** 2 + (entry[1] - y) ** 2)[2]
                method[node] = "nearest"
            ring += 1

    return label, method


def text_mask(text, scale):
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text, 0.001)
    step = int(100 / scale)
    box = region.bbox()
    columns = (box.right + step - 1) // step + 1
    rows = (900 + step - 1) // step
    areas = region.rasterize(kdb.Point(0, -100), kdb.Vector(step, step), columns, rows)
    return [[area / (step * step) for area in row] for row in reversed(areas)]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: openroad -exit -no_init -python scripts/layout_picture.py DB OUTPUT.png [WIDTH]")
    database, output = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    netlist = Netlist(block)
    label, method = assign_units(netlist)

    colours = {key: colour for key, _, _, colour in UNITS}
    colours[CLOCK_TREE[0]] = CLOCK_TREE[2]

    entries = [(name, colour) for _, name, _, colour in UNITS]
    entries += [(CLOCK_TREE[1], CLOCK_TREE[2]), ("macro, in a dark shade of its unit", (60, 60, 60)),
                (FILL[1], FILL[2]), (NO_UNIT[1], NO_UNIT[2]), ("north up, east to the right", None)]

    # LAYOUT
    die = block.getDieArea()
    scale = width / die.dx()
    layout_height = max(1, int(die.dy() * scale))
    legend_rows = (len(entries) + 2) // 3
    line = 20
    height = layout_height + 12 + legend_rows * line + 8
    pixels = bytearray(BACKGROUND * (width * height))

    def fill_pixels(x0, y0, x1, y1, colour):
        for row in range(max(0, y0), min(height, y1)):
            start = (row * width + max(0, x0)) * 3
            stop = (row * width + min(width, x1)) * 3
            if stop > start:
                pixels[start:stop] = bytes(colour) * ((stop - start) // 3)

    def fill_box(box, colour):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        fill_pixels(x0, y0, x1, y1, colour)
        return x0, y0, x1, y1

    fill_box(block.getCoreArea(), CORE)
    for inst in netlist.fill:
        fill_box(inst.getBBox(), FILL[2])
    macros = []
    for node, inst in enumerate(netlist.insts):
        if inst.getMaster().isBlock():
            macros.append(node)
            continue
        fill_box(inst.getBBox(), colours.get(label[node], NO_UNIT[2]))
    for node in macros:
        colour = colours.get(label[node], NO_UNIT[2])
        x0, y0, x1, y1 = fill_box(netlist.insts[node].getBBox(), OUTLINE)
        fill_pixels(x0 + 1, y0 + 1, x1 - 1, y1 - 1, tuple(int(value * MACRO_SHADE) for value in colour))

    # LEGEND
    def draw_text(x, y, text):
        for row, values in enumerate(text_mask(text, 1.6)):
            for column, value in enumerate(values):
                if value <= 0.05 or not (0 <= x + column < width and 0 <= y + row < height):
                    continue
                offset = ((y + row) * width + x + column) * 3
                for channel in range(3):
                    old = pixels[offset + channel]
                    pixels[offset + channel] = int(old + (TEXT[channel] - old) * min(1.0, value))

    column_width = width // 3
    for number, (name, colour) in enumerate(entries):
        x = 10 + (number // legend_rows) * column_width
        y = layout_height + 12 + (number % legend_rows) * line
        if colour is not None:
            fill_pixels(x, y, x + 26, y + 14, OUTLINE)
            fill_pixels(x + 1, y + 1, x + 25, y + 13, colour)
        draw_text(x + 34, y, name)
    write_png(output, width, height, pixels)

    # UNIT COVERAGE
    cells = collections.Counter(label)
    methods = collections.Counter(method)
    total = len(netlist.insts)
    names = {key: name for key, name, _, _ in UNITS}
    names[CLOCK_TREE[0]] = CLOCK_TREE[1]
    for key, number in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"layout_picture_cells {names.get(key, NO_UNIT[1])}: {number}")
    for way in ("name", "clock", "fan-out", "fan-in", "nearest"):
        print(f"layout_picture_assigned_by {way}: {methods[way]}")
    print(f"layout_picture_fill_tap_cells {len(netlist.fill)}")
    print(f"layout_picture_no_unit {cells[None]} of {total} cells ({100.0 * cells[None] / total:.2f}%)")
    print(f"layout picture: {output}, {width} x {height} pixels, {len(macros)} macros")


main()
