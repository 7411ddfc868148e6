"""Compares the port timing of the timing model with flat timing of the
routed design at one corner.

model_compare.py FLAT.tsv MODEL.tsv LABEL

Setup and hold slack at every clocked port must agree within the tolerance,
with the late model read for setup and the early one for hold.
"""

import sys

TOLERANCE_PS = 0.1  # arcs are written to 10 fs, and the tables are linear between their loads


def read(path):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            raise SystemExit(f"FAIL {path}: unparsed line {line!r}")
        name, direction, side, edge, slack = fields
        slacks[(name, direction, side, edge)] = None if slack == "-" else float(slack)
    if not slacks:
        raise SystemExit(f"FAIL {path}: no ports")
    return slacks


flat = read(sys.argv[1])
model = read(sys.argv[2])
label = sys.argv[3]
if flat.keys() != model.keys():
    raise SystemExit(f"FAIL {label}: the two tables list different ports")

failures = 0
groups = {}
for key in sorted(flat):
    name, direction, side, edge = key
    group = f"{direction} {'setup' if side == 'max' else 'hold'}"
    entry = groups.setdefault(group, {"count": 0, "worst": 0.0, "where": ""})
    if flat[key] is None and model[key] is None:
        continue
    if flat[key] is None or model[key] is None:
        failures += 1
        print(f"FAIL {label} {group} {name} {edge}: flat {flat[key]}, model {model[key]}")
        continue
    difference = model[key] - flat[key]
    entry["count"] += 1
    if abs(difference) > abs(entry["worst"]):
        entry["worst"], entry["where"] = difference, f"{name} {edge}"
    if abs(difference) > TOLERANCE_PS:
        failures += 1
        if failures <= 10:
            print(f"FAIL {label} {group} {name} {edge}: flat slack {flat[key]:.3f} ps, model {model[key]:.3f} ps")

for group, entry in groups.items():
    print(f"{label} {group}: {entry['count']} port edges, largest model minus flat {entry['worst']:+.3f} ps at {entry['where']}")
if failures:
    print(f"FAIL {label}: {failures} port edges beyond {TOLERANCE_PS} ps or timed on one side only")
    sys.exit(1)
print(f"PASS {label}: model and flat port timing agree within {TOLERANCE_PS} ps")
