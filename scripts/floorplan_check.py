"""Holds a placed or routed database and the flow settings to the floorplan and scan targets.

Run inside OpenROAD: openroad -exit -no_init -python scripts/floorplan_check.py DB CONFIG
"""

import fnmatch
import re
import sys

import odb

ASPECT = 4.5
ASPECT_TOLERANCE = 0.01
UTILIZATION = 54.0
UTILIZATION_WINDOW = 6.0  # taps, tree and repair still move it after placement
SLVT_SHARE_MAX = 28.0
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_ONLY_LAYERS = ("M8", "M9")
CHAINS = 8
MACRO_KEEPOUT_UM = 1.0
UNSCANNED = ("u_divider.*",)

# Edge and the span along it as fractions of the die's edge, west or south first
PIN_SIDES = [
    ("clk_s", "north", 0.40, 0.60),
    ("phase_north*", "north", 0.40, 0.60),
    ("out_*", "north", 0.0, 0.5),
    ("adc_sample*", "south", 0.66, 1.0),
    ("cfg_*", "west", 0.0, 1.0),
    ("phase_west*", "west", 0.0, 1.0),
    ("rst_*", "west", 0.0, 1.0),
    ("scan_*", "west", 0.0, 1.0),
    ("test_mode", "west", 0.0, 1.0),
]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def check_outline(block):
    die = block.getDieArea()
    width = um(die.dx(), block)
    height = um(die.dy(), block)
    aspect = width / height
    print(f"outline {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    if width <= height:
        fail("the long edges must run east-west")
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        fail(f"outline aspect {aspect:.3f}, target {ASPECT}")


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(
        ("FILLER", "DECAP", "TAPCELL")
    )


def check_utilization(block):
    core = block.getCoreArea()
    core_area = um(core.dx(), block) * um(core.dy(), block)
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += um(master.getWidth(), block) * um(master.getHeight(), block)
    utilization = 100.0 * used / core_area
    print(f"utilization {utilization:.1f}% of {core_area:.0f} um2")
    if abs(utilization - UTILIZATION) > UTILIZATION_WINDOW:
        fail(f"utilization {utilization:.1f}%, target {UTILIZATION}% +- {UTILIZATION_WINDOW}")


def check_slvt(block):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    share = 100.0 * slvt / max(cells, 1)
    print(f"SLVT {slvt} of {cells} cells, {share:.1f}%")
    if share > SLVT_SHARE_MAX:
        fail(f"SLVT share {share:.1f}% above {SLVT_SHARE_MAX}%")


def pin_position(bterm, block):
    die = block.getDieArea()
    for pin in bterm.getBPins():
        box = pin.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        if box.yMax() >= die.yMax():
            return "north", (x - die.xMin()) / die.dx()
        if box.yMin() <= die.yMin():
            return "south", (x - die.xMin()) / die.dx()
        if box.xMin() <= die.xMin():
            return "west", (y - die.yMin()) / die.dy()
        if box.xMax() >= die.xMax():
            return "east", (y - die.yMin()) / die.dy()
        return "inside", 0.0
    return "unplaced", 0.0


def check_pins(block, tech):
    top = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in PIN_SIDES if fnmatch.fnmatchcase(name, rule[0])), None)
        side, place = pin_position(bterm, block)
        if rule is None:
            fail(f"pin {name} has no side in the plan")
            continue
        _, edge, start, end = rule
        if side != edge or not start <= place <= end:
            fail(f"pin {name} on {side} at {place:.2f}, planned {edge} {start:.2f} to {end:.2f}")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    fail(f"pin {name} on {box.getTechLayer().getName()}, above {SIGNAL_LAYERS[1]}")


def check_macros(block):
    core = block.getCoreArea()
    keepout = int(MACRO_KEEPOUT_UM * block.getDbUnitsPerMicron())
    # place_macro puts the pins on tracks, which can leave less than a row to the edge
    row = block.getRows()[0].getSite().getHeight()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    print(f"macros {len(macros)}")
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        if not inst.isPlaced():
            fail(f"macro {name} is not placed")
        if inst.getOrient() not in ("R0", "MY"):
            fail(f"macro {name} is {inst.getOrient()}, planned R0 or MY")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()):
            fail(f"macro {name} leaves the core")
        if box.yMin() - core.yMin() > row and core.yMax() - box.yMax() > row:
            fail(f"macro {name} is not flush with the north or south core edge")
        for other in macros:
            other_box = other.getBBox()
            if other.getName() > name and (
                box.xMax() > other_box.xMin()
                and box.xMin() < other_box.xMax()
                and box.yMax() > other_box.yMin()
                and box.yMin() < other_box.yMax()
            ):
                fail(f"macros {name} and {other.getName()} overlap")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for macro in macros:
            box = macro.getBBox()
            inside = (
                cell.xMax() > box.xMin() - keepout
                and cell.xMin() < box.xMax() + keepout
                and cell.yMax() > box.yMin() - keepout
                and cell.yMin() < box.yMax() + keepout
            )
            if inside:
                fail(f"cell {inst.getName()} inside the keep-out of {macro.getName()}")


def check_layers(block, tech, values):
    if values.get("MIN_ROUTING_LAYER") != SIGNAL_LAYERS[0] or values.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[1]:
        fail(f"flow routes signals on {values.get('MIN_ROUTING_LAYER')} to {values.get('MAX_ROUTING_LAYER')}")
    top = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            supply_layers = set()
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        supply_layers.add(wire.getTechLayer().getName())
            for layer in SUPPLY_ONLY_LAYERS:
                if layer not in supply_layers:
                    fail(f"supply {net.getName()} has no straps on {layer}")
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                fail(f"net {net.getName()} is routed on {layer.getName()}")
                break


def clock_root(net):
    while net is not None:
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return net.getName()
        inst = driver.getInst()
        if inst.getMaster().getName().startswith(("ICG", "BUF", "INV", "CKINV", "HB")):
            clock_pin = inst.findITerm("CLK") or inst.findITerm("A")
            net = clock_pin.getNet()
        else:
            return inst.getName()
    return ""


def scan_loads(net):
    """Scan inputs that a net reaches through buffers and inverters, and the net that reaches the port."""
    found = []
    port_net = net
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None:
            continue
        if current.getBTerms():
            port_net = current
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(iterm)
            elif master.startswith(("BUF", "INV", "HB")):
                output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
                pending.append(output.getNet())
    return found, port_net


def check_scan(block):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [
        inst.getName()
        for inst in block.getInsts()
        if inst.getMaster().getName().startswith("DFF")
        and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in UNSCANNED)
        and not inst.getMaster().getName().startswith("DFFASR")
    ]
    if plain:
        fail(f"{len(plain)} flip-flops are not scan flops, for example {plain[0]}")
    seen = set()
    for chain in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None:
            fail(f"chain {chain} has no scan ports")
            continue
        net = scan_in.getNet()
        roots = set()
        length = 0
        while True:
            following, net = scan_loads(net)
            if len(following) != 1:
                break
            inst = following[0].getInst()
            if inst.getName() in seen:
                fail(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            roots.add(clock_root(inst.findITerm("CLK").getNet()))
            length += 1
            net = inst.findITerm("QN").getNet()
        ends = net is not None and any(bterm.getName() == scan_out.getName() for bterm in net.getBTerms())
        print(f"chain {chain}: {length} flops, clocks {sorted(roots)}")
        if length == 0 or not ends:
            fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        if len(roots) > 1:
            fail(f"chain {chain} mixes clocks {sorted(roots)}")
    missing = flops - seen
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")


def main():
    database_path, config_path = sys.argv[1], sys.argv[2]
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    values = settings(config_path)

    check_outline(block)
    check_utilization(block)
    check_slvt(block)
    check_pins(block, tech)
    check_macros(block)
    check_layers(block, tech, values)
    check_scan(block)

    if failures:
        print(f"floorplan check: {len(failures)} failed")
        sys.exit(1)
    print("floorplan check: passed")


main()
