"""Finishes the LEF abstract: the M8 and M9 supply straps become pins, and the
obstructions stay on M1 to M7 only.

Run inside OpenROAD: openroad -exit -no_init -python scripts/views/abstract_supply.py DB RAW_LEF LEF
"""

import re
import sys

import odb

STRAP_LAYERS = ("M8", "M9")
OBSTRUCTED_LAYERS = tuple(f"M{number}" for number in range(1, 8))

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
microns = block.getDbUnitsPerMicron()
failures = []


def rect(box):
    return tuple(round(value / microns, 4) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# STRAPS IN THE DATABASE
# Signals end on M7, so on M8 and M9 there are only the supply straps and
# the vias inside them.
straps = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in STRAP_LAYERS:
                continue
            straps.setdefault(net.getName(), set()).add((box.getTechLayer().getName(), rect(box)))
for name in ("VDD", "VSS"):
    layers = {layer for layer, _ in straps.get(name, ())}
    if layers != set(STRAP_LAYERS):
        failures.append(f"{name} has straps on {sorted(layers)}, expected {list(STRAP_LAYERS)}")

# PARSE
text = open(sys.argv[2]).read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
if not macro:
    sys.exit(f"FAIL {sys.argv[2]}: no MACRO")


def pin_shapes(body):
    shapes = set()
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.add((layer, tuple(round(float(value), 4) for value in words[1:5])))
    return shapes


def pin_block(name, lef):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", lef, re.S | re.M)
    return match


# SUPPLY PINS
result = text
added = {}
for name, shapes in sorted(straps.items()):
    match = pin_block(name, result)
    if not match:
        failures.append(f"no PIN {name} in the abstract")
        continue
    missing = sorted(shapes - pin_shapes(match.group(0)))
    added[name] = len(missing)
    if not missing:
        continue
    port = ["    PORT"]
    for layer in STRAP_LAYERS:
        rects = [shape for shape_layer, shape in missing if shape_layer == layer]
        if rects:
            port.append(f"      LAYER {layer} ;")
            port += [f"        RECT  {' '.join(f'{value:g}' for value in shape)} ;" for shape in rects]
    port.append("    END")
    pin = match.group(0)
    closing = pin.rindex(f"  END {name}")
    result = result[:match.start()] + pin[:closing] + "\n".join(port) + "\n" + pin[closing:] + result[match.end():]

# OBSTRUCTIONS
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", result, re.S | re.M)
if not obstruction:
    sys.exit(f"FAIL {sys.argv[2]}: no OBS")
kept = []
dropped = []
keep = True
for line in obstruction.group(1).splitlines():
    words = line.split()
    if words[:1] == ["LAYER"]:
        keep = words[1] not in STRAP_LAYERS
        if not keep:
            dropped.append(words[1])
    if keep:
        kept.append(line)
result = result[:obstruction.start()] + "  OBS\n" + "\n".join(kept) + "\n  END\n" + result[obstruction.end():]

# CHECK THE RESULT
final = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", result, re.S | re.M).group(2)
size = re.search(r"SIZE (\S+) BY (\S+) ;", final)
die = block.getDieArea()
if not size or (float(size.group(1)), float(size.group(2))) != (die.dx() / microns, die.dy() / microns):
    failures.append(f"SIZE {size.groups() if size else None} is not the die {die.dx() / microns} x {die.dy() / microns}")
for name, shapes in straps.items():
    match = pin_block(name, result)
    if match and shapes - pin_shapes(match.group(0)):
        failures.append(f"{name}: {len(shapes - pin_shapes(match.group(0)))} straps still without a pin shape")
obstructed = set(re.findall(r"^    LAYER (\S+) ;", re.search(r"^  OBS\n(.*?)^  END\n", result, re.S | re.M).group(1), re.M))
for layer in OBSTRUCTED_LAYERS:
    if layer not in obstructed:
        failures.append(f"no obstruction on {layer}")
for layer in STRAP_LAYERS:
    if layer in obstructed:
        failures.append(f"obstruction left on {layer}")
signals = 0
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    signals += 1
    match = pin_block(term.getName(), result)
    if not match or not re.search(r"LAYER M\d ;\s*RECT", match.group(0)):
        failures.append(f"signal {term.getName()} has no pin shape")

for failure in failures:
    print("FAIL " + failure)
if failures:
    sys.exit(1)
open(sys.argv[3], "w").write(result)
strap_counts = ", ".join(f"{name} {len(shapes)} straps ({added.get(name, 0)} added as pins)" for name, shapes in sorted(straps.items()))
print(f"{signals} signal pins; {strap_counts}; obstructions on {', '.join(sorted(obstructed))}, "
      f"removed on {', '.join(dropped)}")
