"""Writes the timing model's port arcs from the measured port timing.

model_merge.py RAW.lib PORT_TIMING.tsv MODEL.sdc LATE.lib EARLY.lib

write_timing_model gives the cell, its pins and their capacitances, but its
arcs leave out the SDC's derates and every port of a divided clock. Its
setup, hold and clock-to-output arcs are therefore replaced by the measured
ones, and its other arcs are kept. An output's table follows its driver's
Liberty table from the measured value at the SDC's load.

A Liberty arc has one delay, so the late clock-to-output goes into one model
and the early one into another, which a parent reads with read_liberty -max
and -min. Setup and hold arcs are the same in both.
"""

import gzip
import re
import sys

DIVIDED = {"clk_h": 2, "clk_q": 4}
REPLACED = ("setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path")

raw_path, timing_path, sdc_path, late_path, early_path = sys.argv[1:6]
raw = open(raw_path).read()
failures = []

# MEASURED PORT TIMING
insertion = {}
inputs = {}
outputs = {}
libraries = []
for line in open(timing_path):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "insertion" and len(fields) == 5:
        insertion[fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]))
    elif fields[0] == "input" and len(fields) == 7:
        values = [None if value == "-" else float(value) for value in fields[3:]]
        inputs.setdefault(fields[1], {})[fields[2]] = dict(zip(("setup_rise", "setup_fall", "hold_rise", "hold_fall"), values))
    elif fields[0] == "output" and len(fields) == 18:
        numbers = [float(value) for value in fields[3:11] + fields[14:18]]
        outputs[fields[1]] = {
            "clock": fields[2],
            "cell": fields[11], "from": fields[12], "to": fields[13],
            "late": {"delay": {"rise": numbers[0], "fall": numbers[1]}, "slew": {"rise": numbers[4], "fall": numbers[5]},
                     "input_slew": {"rise": numbers[8], "fall": numbers[9]}},
            "early": {"delay": {"rise": numbers[2], "fall": numbers[3]}, "slew": {"rise": numbers[6], "fall": numbers[7]},
                      "input_slew": {"rise": numbers[10], "fall": numbers[11]}},
        }
    elif fields[0] == "liberty" and len(fields) == 2:
        libraries.append(fields[1])
    else:
        sys.exit(f"FAIL {timing_path}: unparsed line {line!r}")
for clock in ("clk_s", *DIVIDED):
    if clock not in insertion:
        sys.exit(f"FAIL no insertion of {clock} in {timing_path}")

sdc = open(sdc_path).read()
derates = {side: re.search(rf"^set_timing_derate -{side} (\S+) -cell_delay\s*$", sdc, re.M) for side in ("late", "early")}
load = re.search(r"^set_load (\S+) \[all_outputs\]\s*$", sdc, re.M)
if not all(derates.values()) or not load:
    sys.exit(f"FAIL {sdc_path}: no design-wide cell derates or output load")
derates = {side: float(match.group(1)) for side, match in derates.items()}
sdc_load = float(load.group(1))


# DRIVER TABLES
def group_end(source, start):
    depth = 0
    for position in range(source.index("{", start), len(source)):
        depth += {"{": 1, "}": -1}.get(source[position], 0)
        if depth == 0:
            return position + 1
    raise ValueError("unbalanced group")


def numbers(values):
    return [float(value) for value in re.sub(r'[\s"\\]', "", values).split(",") if value]


def driver_arc(cell, from_pin, to_pin):
    for path in libraries:
        source = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        match = re.search(rf"\bcell \({re.escape(cell)}\) \{{", source)
        if not match:
            continue
        templates = {name: (first, second) for name, first, second in re.findall(
            r"lu_table_template \((\w+)\) \{\s*variable_1 : (\w+);\s*variable_2 : (\w+);", source)}
        body = source[match.start():group_end(source, match.start())]
        pin = re.search(rf"\bpin \({re.escape(to_pin)}\) \{{", body)
        pin_body = body[pin.start():group_end(body, pin.start())]
        for timing in re.finditer(r"\btiming \(\) \{", pin_body):
            group = pin_body[timing.start():group_end(pin_body, timing.start())]
            if f'related_pin : "{from_pin}";' not in group or "cell_rise" not in group:
                continue
            arc = {"sense": re.search(r"timing_sense : (\w+);", group).group(1)}
            for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                table = re.search(rf"\b{name} \((\w+)\) \{{\s*index_1 \(([^)]*)\);\s*index_2 \(([^)]*)\);\s*values \((.*?)\);", group, re.S)
                if templates.get(table.group(1)) != ("input_net_transition", "total_output_net_capacitance"):
                    sys.exit(f"FAIL {cell} {name}: template {table.group(1)} is not slew by load")
                arc[name] = (numbers(table.group(2)), numbers(table.group(3)), numbers(table.group(4)))
            return arc
    sys.exit(f"FAIL no arc {from_pin} to {to_pin} of {cell} in the corner's Liberty")


def lookup(table, slew, load):
    slews, loads, values = table
    rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]

    def bracket(axis, value):
        lower = max(0, min(len(axis) - 2, sum(point <= value for point in axis) - 1))
        return lower, (value - axis[lower]) / (axis[lower + 1] - axis[lower])

    row, row_weight = bracket(slews, slew)
    column, column_weight = bracket(loads, load)
    near = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * column_weight
    far = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * column_weight
    return near + (far - near) * row_weight


arcs_of = {}
for entry in outputs.values():
    key = (entry["cell"], entry["from"], entry["to"])
    if key not in arcs_of:
        arcs_of[key] = driver_arc(*key)


# LIBERTY EDITING
def pin_span(source, name):
    match = re.search(rf'^(\s*)pin\("{re.escape(name)}"\) \{{\n', source, re.M)
    if not match:
        sys.exit(f"FAIL {raw_path}: no pin {name}")
    return match.start(), group_end(source, match.start()), match.group(1)


def timing_groups(body):
    groups = []
    for match in re.finditer(r"^\s*timing\(\) \{", body, re.M):
        groups.append((match.start(), group_end(body, match.start())))
    return groups


def block(indent, kind, tables):
    lines = [f"{indent}  timing() {{"]
    if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
        lines.append(f'{indent}    related_pin : "clk_s";')
    else:
        lines.append(f"{indent}    timing_sense : positive_unate;")
    lines.append(f"{indent}    timing_type : {kind};")
    for name, index, values in tables:
        if index is None:
            lines += [f"{indent}    {name}(scalar) {{", f'{indent}      values("{values:.5f}");', f"{indent}    }}"]
        else:
            lines += [f"{indent}    {name}(template_1) {{",
                      f'{indent}      index_1("{",  ".join(f"{value:.5f}" for value in index)}");',
                      f'{indent}      values("{",".join(f"{value:.5f}" for value in values)}");', f"{indent}    }}"]
    return lines + [f"{indent}  }}"]


def stock_value(group, name, at_load=None):
    match = re.search(rf"{name}\((scalar|template_\d)\) \{{(.*?)\}}", group, re.S)
    if not match:
        return None
    index = re.search(r'index_1\("([^"]+)"\)', match.group(2))
    values = numbers(re.search(r'values\("([^"]+)"\)', match.group(2)).group(1))
    if not index or at_load is None:
        return values[0]
    return lookup(([0.0, 1.0], numbers(index.group(1)), values + values), 0.0, at_load)


def build(side):
    text = raw
    stock = []
    counts = {"setup_rising": 0, "hold_rising": 0, "rising_edge": 0}
    names = set(inputs) | set(outputs) | {"clk_s"}
    for name in sorted(names, key=lambda name: pin_span(text, name)[0], reverse=True):
        start, end, indent = pin_span(text, name)
        pin = text[start:end]
        kept = pin
        for group_start, group_end_at in reversed(timing_groups(pin)):
            group = pin[group_start:group_end_at]
            kind = re.search(r"timing_type : (\w+);", group).group(1)
            if kind in REPLACED:
                stock.append((name, kind, group))
                if kept[group_end_at:group_end_at + 1] == "\n":
                    group_end_at += 1
                kept = kept[:group_start] + kept[group_end_at:]
        lines = []
        if name in inputs:
            if len(inputs[name]) > 1:
                failures.append(f"{name} is captured by {sorted(inputs[name])}; one related clock pin can't say so")
                continue
            clock, values = next(iter(inputs[name].items()))
            for check in ("setup", "hold"):
                rise, fall = values[f"{check}_rise"], values[f"{check}_fall"]
                if rise is None and fall is None:
                    continue
                if rise is None or fall is None:
                    failures.append(f"{name}: {check} for one data edge only")
                    continue
                lines += block(indent, f"{check}_rising", (("rise_constraint", None, rise), ("fall_constraint", None, fall)))
                counts[f"{check}_rising"] += 1
        if name in outputs:
            entry = outputs[name]
            timing = entry[side]
            arc = arcs_of[(entry["cell"], entry["from"], entry["to"])]
            index = arc["cell_rise"][1]
            tables = []
            for edge in ("rise", "fall"):
                source_edge = edge if arc["sense"] == "positive_unate" else {"rise": "fall", "fall": "rise"}[edge]
                if arc["sense"] not in ("positive_unate", "negative_unate"):
                    failures.append(f"{name}: driver arc is {arc['sense']}")
                slew = timing["input_slew"][source_edge]
                delay = arc[f"cell_{edge}"]
                transition = arc[f"{edge}_transition"]
                tables.append((f"cell_{edge}", index, [timing["delay"][edge] + derates[side] * (lookup(delay, slew, value) - lookup(delay, slew, sdc_load))
                                                       for value in index]))
                tables.append((f"{edge}_transition", index, [max(0.0, timing["slew"][edge] + lookup(transition, slew, value) - lookup(transition, slew, sdc_load))
                                                             for value in index]))
            lines += block(indent, "rising_edge", tables)
            counts["rising_edge"] += 1
        if name == "clk_s":
            lines += block(indent, "min_clock_tree_path", (("cell_rise", None, insertion["clk_s"][1]),))
            lines += block(indent, "max_clock_tree_path", (("cell_rise", None, insertion["clk_s"][2]),))
        if name in outputs:
            # The tables count from the port, with the block's own net inside
            # them, so the pin adds no capacitance of its own.
            kept, capacitances = re.subn(r"(\n\s*capacitance : )[\d.]+;", r"\g<1>0.0;", kept, count=1)
            if capacitances != 1:
                failures.append(f"{name}: no capacitance to set")
        closing = kept.rindex("}")
        kept = kept[:closing].rstrip(" ") + "\n".join(lines) + ("\n" if lines else "") + indent + kept[closing:]
        text = text[:start] + kept + text[end:]

    # DIVIDED CLOCKS
    # Internal clock pins carry each divided clock's insertion from the clk_s
    # pin, with its division as a generated clock.
    start, end, indent = pin_span(text, "clk_s")
    lines = []
    for clock, division in DIVIDED.items():
        sinks, early, late = insertion[clock]
        lines += [f'{indent}pin("{clock}") {{', f"{indent}  direction : internal;", f"{indent}  clock : true;"]
        lines += block(indent, "min_clock_tree_path", (("cell_rise", None, early),))
        lines += block(indent, "max_clock_tree_path", (("cell_rise", None, late),))
        lines += [f"{indent}}}", f'{indent}generated_clock("{clock}") {{', f'{indent}  clock_pin : "{clock}";',
                  f'{indent}  master_pin : "clk_s";', f"{indent}  divided_by : {division};", f"{indent}}}"]
    text = text[:end] + "\n" + "\n".join(lines) + text[end:]
    note = (f"Functional mode, derates included, no uncertainty, {side} clock-to-output (read_liberty "
            f"{'-max' if side == 'late' else '-min'}). Arcs of ports on clk_h and clk_q count from the clk_s edge "
            "that starts their cycle.")
    text, noted = re.subn(r'comment(\s*): "";', rf'comment\1: "{note}";', text, count=1)
    if not noted:
        failures.append("no library comment to fill")

    return text, stock, counts


late_text, stock, counts = build("late")
early_text = re.sub(r"^library \((\w+)\)", r"library (\1_early)", build("early")[0], count=1, flags=re.M)

# WRITE_TIMING_MODEL'S OWN ARCS
# Reported only: they are timed without the derates.
differences = []
for name, kind, group in stock:
    if kind in ("setup_rising", "hold_rising") and name in inputs and "clk_s" in inputs[name]:
        check = kind.split("_")[0]
        for edge in ("rise", "fall"):
            theirs = stock_value(group, f"{edge}_constraint")
            mine = inputs[name]["clk_s"][f"{check}_{edge}"]
            if theirs is not None and mine is not None:
                differences.append((mine - theirs, f"{name} {check} {edge}"))
    elif kind == "rising_edge" and name in outputs:
        for edge in ("rise", "fall"):
            theirs = stock_value(group, f"cell_{edge}", sdc_load)
            if theirs is not None:
                differences.append((outputs[name]["late"]["delay"][edge] - theirs, f"{name} clock-to-output {edge}"))
if differences:
    worst = max(differences, key=lambda item: abs(item[0]))
    print(f"write_timing_model's own {len(differences)} clk_s values differ from the measured ones by up to {worst[0]:+.2f} ps ({worst[1]})")
for clock, (sinks, early, late) in insertion.items():
    print(f"{clock}: {sinks} clock pins, insertion {early:.1f} to {late:.1f} ps from the clk_s pin")
by_clock = {}
for name, values in inputs.items():
    for clock in values:
        by_clock[clock] = by_clock.get(clock, 0) + 1
for entry in outputs.values():
    by_clock[entry["clock"]] = by_clock.get(entry["clock"], 0) + 1
print(f"arcs written: {counts['setup_rising']} setup, {counts['hold_rising']} hold, {counts['rising_edge']} clock-to-output; "
      f"ports by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(by_clock.items())))
for failure in dict.fromkeys(failures):
    print("FAIL " + failure)
if failures:
    sys.exit(1)
open(late_path, "w").write(late_text)
open(early_path, "w").write(early_text)
