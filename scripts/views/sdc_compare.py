"""Compares the endpoint slacks of a mode's SDC with those of its standalone copy.

sdc_compare.py ORIGINAL.tsv STANDALONE.tsv LABEL [REPORT.json MODE CORNER]

With sign-off's report, the original's worst setup and hold slack must also
equal sign-off's figures, which shows that the session reads the design as
sign-off did.
"""

import json
import sys

TOLERANCE_PS = 0.001  # the slacks are written to 0.1 fs


def read(path):
    slacks = {}
    with open(path) as table:
        header = table.readline().split("\t")
        if header[0] != "endpoint":
            raise SystemExit(f"FAIL {path}: not an endpoint table")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SystemExit(f"FAIL {path}: unparsed line {line!r}")
            slacks[fields[0]] = [None if value == "-" else float(value) for value in fields[1:]]
    if not slacks:
        raise SystemExit(f"FAIL {path}: no endpoints")
    return slacks


def timed(slacks, side):
    return {name for name, values in slacks.items() if values[side] is not None}


original = read(sys.argv[1])
standalone = read(sys.argv[2])
label = sys.argv[3]
failures = 0

for side, name in enumerate(("setup", "hold")):
    expected = timed(original, side)
    found = timed(standalone, side)
    for endpoint in sorted(expected - found)[:5]:
        print(f"FAIL {label} {name}: {endpoint} is timed by the original SDC only")
    for endpoint in sorted(found - expected)[:5]:
        print(f"FAIL {label} {name}: {endpoint} is timed by the standalone SDC only")
    failures += len(expected ^ found)
    worst = 0.0
    worst_endpoint = ""
    for endpoint in expected & found:
        difference = abs(original[endpoint][side] - standalone[endpoint][side])
        if difference > worst:
            worst, worst_endpoint = difference, endpoint
        if difference > TOLERANCE_PS:
            failures += 1
            if failures <= 10:
                print(f"FAIL {label} {name}: {endpoint} slack {original[endpoint][side]:.4f} ps, standalone {standalone[endpoint][side]:.4f} ps")
    print(f"{label} {name}: {len(expected)} endpoints timed by the original, {len(found)} by the standalone SDC, "
          f"largest slack difference {worst:.4f} ps {worst_endpoint}".rstrip())

if len(sys.argv) > 4:
    mode, corner = sys.argv[5], sys.argv[6]
    figures = json.load(open(sys.argv[4])).get("figures", {})
    for side, name in enumerate(("setup", "hold")):
        key = f"{name}_slack_{mode}_{corner}_ns"
        if key not in figures:
            print(f"FAIL {label}: no figure {key} in {sys.argv[4]}")
            failures += 1
            continue
        worst = min(values[side] for values in original.values() if values[side] is not None)
        figure = figures[key] * 1000
        agree = abs(worst - figure) <= TOLERANCE_PS
        failures += not agree
        print(f"{'' if agree else 'FAIL '}{label} {name}: worst slack {worst:.4f} ps, sign-off's figure {figure:.4f} ps")

if failures:
    print(f"FAIL {label}: {failures} differences, tolerance {TOLERANCE_PS} ps")
    sys.exit(1)
print(f"PASS {label}: same endpoints and slacks within {TOLERANCE_PS} ps")
