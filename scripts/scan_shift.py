#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", FLOW_HOME / "platforms" / "asap7"))
TOP = "beacon_cru"
CHAIN_COUNT = 8
THREADS = 4
SEED = 0x5CA9
MARGIN = 64


class CheckError(Exception):
    pass


# LIBERTY FUNCTIONS
# Liberty writes AND as '*', '&' or a space, OR as '+' or '|', and negation
# as a leading '!' or a trailing quote.
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token == "(" or token == "!" or token not in "'*&+|^)")

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise CheckError(f"cannot read function '{text}'")
    return tree


def to_verilog(node, rename):
    kind = node[0]
    if kind == "var":
        return rename(node[1])
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1], rename)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1], rename)} {operator} {to_verilog(node[2], rename)})"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values.get(node[1], 0)
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# LIBERTY
LIBERTY_ITEM = re.compile(
    r"^[ \t]*(?:(cell|pin|pg_pin|bus|ff|latch|statetable)[ \t]*\(([^)]*)\)"
    r"|(direction|function|state_function|three_state|next_state|clocked_on|clear|preset|clear_preset_var1"
    r"|data_in|enable|clock_gating_integrated_cell|clock_gate_clock_pin|clock_gate_enable_pin"
    r"|clock_gate_test_pin|clock_gate_out_pin)[ \t]*:[ \t]*([^;]*);)",
    re.M)


def liberty_files():
    folder = PLATFORM / "lib" / "NLDM"
    files = sorted(path for path in folder.glob("asap7sc7p5t_*_TT_*.lib*") if path.suffix in (".lib", ".gz"))
    if not files:
        raise CheckError(f"no TT Liberty files under {folder}")
    return files


def read_liberty(wanted):
    cells = {}
    for path in liberty_files():
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        group = None
        for match in LIBERTY_ITEM.finditer(text):
            header, argument, attribute, value = match.groups()
            if header == "cell":
                name = argument.strip().strip('"')
                cell = {"name": name, "pins": {}, "sequential": [], "gating": None, "statetable": False}
                if name in wanted:
                    cells[name] = cell
                group = None
                continue
            if cell is None:
                continue
            if header == "pin":
                group = {"direction": None}
                cell["pins"][argument.strip().strip('"')] = group
            elif header in ("ff", "latch"):
                names = [part.strip().strip('"') for part in argument.split(",")]
                group = {"kind": header, "variables": names}
                cell["sequential"].append(group)
            elif header == "statetable":
                cell["statetable"] = True
                group = None
            elif header in ("pg_pin", "bus"):
                if header == "bus":
                    cell["bus"] = True
                group = None
            elif attribute == "clock_gating_integrated_cell":
                cell["gating"] = value.strip().strip('"')
            elif group is not None:
                group[attribute] = value.strip().strip('"')
    return cells


# CELL MODELS
def pin_lists(cell):
    inputs = []
    outputs = []
    for name, pin in cell["pins"].items():
        direction = pin.get("direction")
        if direction == "input":
            inputs.append(name)
        elif direction == "output":
            outputs.append(name)
        elif direction != "internal":
            raise CheckError(f"{cell['name']}: pin {name} has direction {direction}")
    return inputs, outputs


def clock_event(expression, rename):
    tree = parse_function(expression)
    if tree[0] == "var":
        return f"posedge {rename(tree[1])}", None
    if tree[0] == "not" and tree[1][0] == "var":
        return f"negedge {rename(tree[1][1])}", None
    return "posedge clocked", f"  wire clocked = {to_verilog(tree, rename)};"


def cell_model(cell):
    name = cell["name"]
    if cell.get("bus"):
        raise CheckError(f"{name}: bus pins are not modelled")
    inputs, outputs = pin_lists(cell)
    internal = set()
    for group in cell["sequential"]:
        internal.update(group["variables"])
    for pin_name, pin in cell["pins"].items():
        if pin.get("direction") == "internal":
            internal.add(pin_name)

    def rename(variable):
        return f"state_{variable}" if variable in internal else variable

    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell["gating"]:
        roles = {}
        for pin_name, pin in cell["pins"].items():
            for role in ("clock", "enable", "test", "out"):
                if pin.get(f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin_name
        latch_input = roles.get("enable")
        if cell["gating"] == "latch_posedge_precontrol":
            latch_input = f"{roles['enable']} | {roles['test']}"
        elif cell["gating"] != "latch_posedge":
            raise CheckError(f"{name}: clock gate type {cell['gating']} is not modelled")
        nodes = [pin_name for pin_name, pin in cell["pins"].items() if pin.get("direction") == "internal"]
        if len(nodes) != 1 or "clock" not in roles or "out" not in roles:
            raise CheckError(f"{name}: clock gate pins not recognized")
        lines.append(f"  reg state_{nodes[0]};")
        lines.append(f"  always_latch if (!{roles['clock']}) state_{nodes[0]} = {latch_input};")
    elif cell["statetable"]:
        raise CheckError(f"{name}: statetable cells are not modelled")

    for group in cell["sequential"]:
        state, complement = group["variables"]
        lines.append(f"  reg state_{state};")
        lines.append(f"  wire state_{complement} = ~state_{state};")
        conditions = []
        for key, value in (("clear", 0), ("preset", 1)):
            if key in group:
                lines.append(f"  wire {key}_active = {to_verilog(parse_function(group[key]), rename)};")
                conditions.append((f"{key}_active", value))
        both = {"L": "1'b0", "H": "1'b1"}.get(group.get("clear_preset_var1"), "1'b0")
        steps = []
        if len(conditions) == 2:
            steps.append(f"if (clear_active && preset_active) state_{state} {{op}} {both};")
        for condition, value in conditions:
            steps.append(f"if ({condition}) state_{state} {{op}} 1'b{value};")
        if group["kind"] == "ff":
            event, helper = clock_event(group["clocked_on"], rename)
            if helper:
                lines.append(helper)
            events = [event] + [f"posedge {condition}" for condition, _ in conditions]
            update = f"state_{state} <= {to_verilog(parse_function(group['next_state']), rename)};"
            body = " else ".join([step.format(op="<=") for step in steps] + [update])
            lines.append(f"  always @({' or '.join(events)}) {body}")
        else:
            enable = to_verilog(parse_function(group["enable"]), rename)
            data = to_verilog(parse_function(group["data_in"]), rename)
            update = f"if ({enable}) state_{state} = {data};"
            body = " else ".join([step.format(op="=") for step in steps] + [update])
            lines.append(f"  always_latch {body}")

    for pin_name in outputs:
        pin = cell["pins"][pin_name]
        if "three_state" in pin:
            raise CheckError(f"{name}: three-state output {pin_name} is not modelled")
        expression = pin.get("function") or pin.get("state_function")
        if expression is None:
            raise CheckError(f"{name}: output {pin_name} has no function")
        lines.append(f"  assign {pin_name} = {to_verilog(parse_function(expression), rename)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def empty_model(name):
    return f"module {name} ();\nendmodule\n"


# NETLIST
NETLIST_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
    re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


def read_netlist(path):
    tokens = [token for token in NETLIST_TOKEN.findall(path.read_text())
              if not token.startswith(("//", "/*", "(*"))]
    position = 0
    modules = {}
    while position < len(tokens):
        if tokens[position] != "module":
            raise CheckError(f"{path}: expected 'module', found '{tokens[position]}'")
        end = tokens.index("endmodule", position)
        modules[tokens[position + 1]] = tokens[position + 2:end]
        position = end + 1
    if TOP not in modules:
        raise CheckError(f"{path}: no module {TOP}")
    if len(modules) > 1:
        raise CheckError(f"{path}: only a flat netlist is read ({len(modules)} modules)")
    return parse_module(modules[TOP], path)


def constant_bits(token):
    size, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if re.search("[xXzZ]", digits):
        raise CheckError(f"constant {token} has x or z bits")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(size) if size else 32
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]


def parse_module(tokens, path):
    netlist = {"ports": {}, "vectors": {}, "instances": [], "aliases": []}
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise CheckError(f"{path}: expected '{token}', found '{tokens[position]}'")
        position += 1

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def bits_of(name):
        if name in netlist["vectors"]:
            high, low = netlist["vectors"][name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += expression()
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        position += 1
        name = name_of(token)
        if tokens[position] != "[":
            return bits_of(name)
        position += 1
        first = int(tokens[position])
        position += 1
        if tokens[position] == ":":
            last = int(tokens[position + 1])
            position += 2
            expect("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        expect("]")
        return [f"{name}[{first}]"]

    if tokens[0] == "(":
        position = tokens.index(")") + 1
    expect(";")
    while position < len(tokens):
        keyword = tokens[position]
        if keyword in DECLARATIONS:
            position += 1
            while tokens[position] in ("wire", "reg", "logic", "signed"):
                position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = name_of(tokens[position])
                position += 1
                if span:
                    netlist["vectors"][name] = span
                if keyword in ("input", "output", "inout"):
                    netlist["ports"][name] = keyword
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif keyword == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths")
            netlist["aliases"] += list(zip(left, right))
        else:
            cell = keyword
            position += 1
            if tokens[position] == "#":
                raise CheckError(f"{path}: parameterized instance of {cell}")
            instance = name_of(tokens[position])
            position += 1
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                pins[pin] = expression() if tokens[position] != ")" else []
                expect(")")
                if tokens[position] == ",":
                    position += 1
            position += 1
            expect(";")
            netlist["instances"].append((cell, instance, pins))
    return netlist


# CONNECTIVITY
class Design:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.port_loads = {}
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in netlist["aliases"]:
            parent[find(left)] = find(right)
        self.net = find

        for name, direction in netlist["ports"].items():
            bits = [name]
            if name in netlist["vectors"]:
                high, low = netlist["vectors"][name]
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                if direction == "input":
                    self.drivers[find(bit)] = ("port", bit)
                else:
                    self.port_loads.setdefault(find(bit), []).append(bit)

        for cell, instance, pins in netlist["instances"]:
            self.instances[instance] = (cell, {pin: [find(bit) for bit in bits] for pin, bits in pins.items()})
            library = cells.get(cell)
            for pin, bits in pins.items():
                direction = library["pins"].get(pin, {}).get("direction") if library else "macro"
                for bit in bits:
                    bit = find(bit)
                    if direction == "output":
                        self.drivers[bit] = (instance, pin)
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin))

        self.kind = {name: classify(cell) for name, cell in cells.items()}

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin) or []
        return bits[0] if len(bits) == 1 else None

    def kind_of(self, instance):
        return self.kind.get(self.instances[instance][0], ("other",))


def classify(cell):
    inputs, outputs = pin_lists(cell)
    if len(cell["sequential"]) == 1 and cell["sequential"][0]["kind"] == "ff" \
            and "SI" in inputs and "SE" in inputs:
        group = cell["sequential"][0]
        state, complement = group["variables"]
        next_state = parse_function(group["next_state"])
        polarity = {}
        for output in outputs:
            function = parse_function(cell["pins"][output]["function"])
            seen = set()
            for data in (0, 1):
                for shifted in (0, 1):
                    value = evaluate(next_state, {"SE": 1, "SI": shifted, "D": data})
                    seen.add((shifted, evaluate(function, {state: value, complement: 1 - value})))
            if seen == {(0, 0), (1, 1)}:
                polarity[output] = 0
            elif seen == {(0, 1), (1, 0)}:
                polarity[output] = 1
            else:
                raise CheckError(f"{cell['name']}: shift through {output} is not a plain copy")
        return ("scan", polarity)
    if cell["gating"]:
        clock = [name for name, pin in cell["pins"].items() if pin.get("clock_gate_clock_pin") == "true"]
        return ("gate", clock[0], outputs[0])
    if len(inputs) == 1 and len(outputs) == 1 and not cell["sequential"]:
        function = parse_function(cell["pins"][outputs[0]]["function"])
        table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
        if table == [0, 1]:
            return ("buffer", inputs[0], outputs[0], 0)
        if table == [1, 0]:
            return ("buffer", inputs[0], outputs[0], 1)
    return ("other",)


# CHAINS
def reach(design, start):
    endpoints = []
    pending = [(start, 0)]
    seen = {start}
    while pending:
        net, parity = pending.pop()
        for port in design.port_loads.get(net, []):
            if port.startswith("scan_out["):
                endpoints.append(("port", port, parity))
        for instance, pin in design.loads.get(net, []):
            kind = design.kind_of(instance)
            if kind[0] == "buffer" and pin == kind[1]:
                output = design.pin_net(instance, kind[2])
                if output is not None and output not in seen:
                    seen.add(output)
                    pending.append((output, parity ^ kind[3]))
            elif kind[0] == "scan" and pin == "SI":
                endpoints.append(("flop", instance, parity))
    return endpoints


def clock_root(design, net, cache):
    path = []
    while net not in cache:
        path.append(net)
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "port":
            cache[net] = net
            break
        kind = design.kind_of(driver[0])
        if kind[0] == "buffer":
            upstream = design.pin_net(driver[0], kind[1])
        elif kind[0] == "gate":
            upstream = design.pin_net(driver[0], kind[1])
        else:
            cache[net] = net
            break
        if upstream is None or upstream in path:
            cache[net] = net
            break
        net = upstream
    root = cache[net]
    for step in path:
        cache[step] = root
    return root


def trace_chain(design, index, roots):
    chain = {"index": index, "members": [], "parity": 0, "error": None, "roots": set()}
    net = design.net(f"scan_in[{index}]")
    on_chain = set()
    parity = 0
    while True:
        endpoints = reach(design, net)
        last = chain["members"][-1] if chain["members"] else f"scan_in[{index}]"
        if not endpoints:
            chain["error"] = f"broken after {last}"
            return chain
        if len(endpoints) > 1:
            names = ", ".join(endpoint[1] for endpoint in endpoints[:3])
            chain["error"] = f"forks after {last} into {names}"
            return chain
        kind, name, step = endpoints[0]
        parity ^= step
        if kind == "port":
            if name != f"scan_out[{index}]":
                chain["error"] = f"ends at {name}"
            chain["parity"] = parity
            return chain
        if name in on_chain:
            chain["error"] = f"loops back to {name}"
            return chain
        on_chain.add(name)
        chain["members"].append(name)
        chain["roots"].add(clock_root(design, design.pin_net(name, "CLK"), roots))
        polarity = design.kind_of(name)[1]
        outputs = [(pin, flip) for pin, flip in polarity.items() if design.pin_net(name, pin) is not None]
        if len(outputs) != 1:
            chain["error"] = f"{name} drives {len(outputs)} outputs"
            return chain
        pin, flip = outputs[0]
        parity ^= flip
        net = design.pin_net(name, pin)


# SIMULATION
def run(command, deadline, log, environment=None):
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        raise CheckError(f"time-out before {command[0]}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=remaining,
                                    env=environment)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out (log {log})")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed with code {result.returncode} (log {log})\n" + "\n".join(tail))


def macro_models():
    names = ["ram_model.sv", "regfile_model.sv"] + sorted(path.name for path in (ROOT / "sim").glob("fake*.sv"))
    return [ROOT / "sim" / name for name in names]


def build_simulator(build, netlist_path, models_path, deadline):
    sources = [ROOT / "tests" / "scan" / "scan_shift_tb.sv", netlist_path, models_path] + macro_models()
    digest = hashlib.sha256()
    for source in sources:
        digest.update(source.read_bytes())
    stamp = digest.hexdigest()
    folder = build / "verilator"
    binary = folder / "scan_shift_sim"
    stamp_file = folder / "sources.sha256"
    if binary.exists() and stamp_file.exists() and stamp_file.read_text() == stamp:
        print("scan_shift: simulator is current, not rebuilt")
        return binary
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # The C++ is compiled at -O0. Optimizing the flat netlist's evaluation
    # code takes minutes, and the shift itself runs in about a second.
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "--x-assign", "fast", "--x-initial", "fast", "--output-split", "20000",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-TIMESCALEMOD",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "scan_shift_tb", "--Mdir", str(folder), "-o", binary.name,
               *[str(source) for source in sources]]
    run(command, deadline, build / "verilator.log")
    stamp_file.write_text(stamp)
    return binary


# MAIN
def netlist_from(source, build, deadline):
    if not source.exists():
        raise CheckError(f"{source} not found")
    if source.suffix == ".v":
        return source
    if source.suffix != ".odb":
        raise CheckError(f"{source}: expected an .odb or .v file")
    netlist = build / f"{source.stem}.v"
    environment = dict(os.environ, SCAN_DATABASE=str(source), SCAN_NETLIST=str(netlist))
    script = ROOT / "tests" / "scan" / "write_netlist.tcl"
    run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)],
        deadline, build / "write_netlist.log", environment)
    if not netlist.exists():
        raise CheckError(f"openroad wrote no {netlist}")
    return netlist


def check(arguments):
    started = time.monotonic()
    deadline = started + arguments.timeout
    build = pathlib.Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    netlist_path = netlist_from(pathlib.Path(arguments.source).resolve(), build, deadline)
    netlist = read_netlist(netlist_path)
    used = {cell for cell, _, _ in netlist["instances"]}
    cells = read_liberty(used)

    # Cells without Liberty are taken as physical only, and must then be unconnected
    models = []
    macros = {path.stem for path in macro_models()}
    for cell in sorted(used):
        if cell in cells:
            models.append(cell_model(cells[cell]))
        elif cell not in macros:
            connected = any(pins for name, instance, pins in netlist["instances"] if name == cell)
            if connected:
                raise CheckError(f"cell {cell} has no Liberty model")
            models.append(empty_model(cell))
    models_path = build / "cells.v"
    models_path.write_text("".join(models))

    design = Design(netlist, cells)
    for index in range(CHAIN_COUNT):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if netlist["ports"].get(port.split("[")[0]) is None:
                raise CheckError(f"no port {port}")
    roots = {}
    chains = [trace_chain(design, index, roots) for index in range(CHAIN_COUNT)]
    scan_flops = {name for name in design.instances if design.kind_of(name)[0] == "scan"}
    stitched = set().union(*(set(chain["members"]) for chain in chains))
    print(f"scan_shift: {netlist_path.name}, {len(design.instances)} instances, "
          f"{len(scan_flops)} scan flip-flops, {len(stitched)} on chains")

    # PATTERNS
    longest = max(len(chain["members"]) for chain in chains)
    cycles = 2 * longest + MARGIN
    generators = [random.Random(SEED + index) for index in range(CHAIN_COUNT)]
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for generator in generators]
    pattern_path = build / "patterns.hex"
    pattern_path.write_text("".join(
        f"{sum(patterns[index][cycle] << index for index in range(CHAIN_COUNT)):02x}\n" for cycle in range(cycles)))

    # SHIFT
    response_path = build / "responses.hex"
    if response_path.exists():
        response_path.unlink()
    binary = build_simulator(build, netlist_path, models_path, deadline)
    built = time.monotonic()
    run([str(binary), f"+patterns={pattern_path}", f"+responses={response_path}", f"+cycles={cycles}"],
        deadline, build / "simulation.log")
    if not response_path.exists():
        raise CheckError("the simulation wrote no responses")
    responses = response_path.read_text().split()
    if len(responses) != cycles:
        raise CheckError(f"{len(responses)} responses for {cycles} cycles")

    # COMPARE
    passed = 0
    for chain in chains:
        index = chain["index"]
        length = len(chain["members"])
        outputs = [int(word, 16) >> index & 1 if re.fullmatch("[0-9a-f]{2}", word) else None for word in responses]
        roots_text = ",".join(sorted(chain["roots"])) or "none"
        label = f"chain {index}: length {length}, clock {roots_text}, {'inverting' if chain['parity'] else 'non-inverting'}"
        if chain["error"]:
            print(f"{label}: FAIL ({chain['error']})")
            continue
        if len(chain["roots"]) > 1:
            print(f"{label}: FAIL (mixes clocks)")
            continue
        misses = [cycle for cycle in range(length, cycles)
                  if outputs[cycle] != patterns[index][cycle - length] ^ chain["parity"]]
        if misses:
            delays = [delay for delay in range(cycles - MARGIN) for parity in (0, 1)
                      if all(outputs[cycle] == patterns[index][cycle - delay] ^ parity
                             for cycle in range(delay, cycles))]
            seen = f"pattern seen after {delays[0]} cycles" if delays else "pattern not seen at any delay"
            print(f"{label}: FAIL ({len(misses)} of {cycles - length} bits wrong from cycle {misses[0]}, {seen})")
            continue
        print(f"{label}: PASS ({cycles - length} bits)")
        passed += 1

    unstitched = sorted(scan_flops - stitched)
    if unstitched:
        print(f"scan_shift: {len(unstitched)} scan flip-flops on no chain, e.g. {unstitched[0]}")
    print(f"scan_shift: {cycles} shift cycles, simulator ready after {built - started:.0f} s, "
          f"total {time.monotonic() - started:.0f} s")
    print(f"beacon_cru_scan_chains_ok {passed}")
    return passed == CHAIN_COUNT and not unstitched


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("source", help="placed or routed database (.odb) or flat netlist (.v)")
    parser.add_argument("--build", default=str(ROOT / "build" / "scan"), help="build folder")
    parser.add_argument("--timeout", type=float, default=600, help="seconds for the whole check")
    arguments = parser.parse_args()
    try:
        passed = check(arguments)
    except CheckError as error:
        print(f"scan_shift: {error}")
        print("beacon_cru_scan_chains_ok 0")
        passed = False
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_shift: {type(error).__name__}: {error}")
        print("beacon_cru_scan_chains_ok 0")
        passed = False
    print(f"scan_shift: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
