import argparse
import gzip
import hashlib
import json
import re
import sys

# Yosys ends a register's name with its cell type ($_SDFFE_PN0P_), which
# can change with its cone, so registers are matched without it.
TYPE_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
LIBERTY_CLOCK = re.compile(r"^\s*clock\s*:\s*true\b")
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;")
FLIP_FLOP = re.compile(r"^\$_?(\w*dff\w*|\w*dlatch\w*|sr|ff|SR_\w*|FF_)$", re.IGNORECASE)
AUTOMATIC_NAME = re.compile(r"^(_\d+_|\$.*)$")


class EcoError(Exception):
    pass


def register_name(cell):
    return TYPE_SUFFIX.sub("", cell)


def read_liberty(paths):
    """Cells with a clock pin (flip-flops, latches, clock gates and macros),
    and buffers, whose one output is their one input."""
    clocked = set()
    pins = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                    pins[cell] = {}
                    continue
                if cell is None:
                    continue
                match = LIBERTY_PIN.match(line)
                if match:
                    pin = match.group(1)
                    pins[cell][pin] = {}
                elif LIBERTY_CLOCK.match(line):
                    clocked.add(cell)
                elif pin is not None:
                    match = LIBERTY_ATTRIBUTE.match(line)
                    if match:
                        pins[cell][pin][match.group(1)] = match.group(2)
    buffers = set()
    for cell, attributes in pins.items():
        inputs = [pin for pin, values in attributes.items() if values.get("direction") == "input"]
        outputs = [values for values in attributes.values() if values.get("direction") == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and outputs[0].get("function") == inputs[0]:
            buffers.add(cell)
    return clocked, buffers


class Netlist:
    def __init__(self, path, top, clocked, buffers=frozenset()):
        with open(path) as source:
            data = json.load(source)
        module = data["modules"][top]
        self.clocked = clocked
        self.buffers = buffers
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise EcoError(f"{path}: cell {name} of unknown type {cell['type']}")
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, pin, index)
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    for bit in bits:
                        self.loads.setdefault(bit, []).append(name)
        self.names = {}
        self.registers = {}
        for name, cell in self.cells.items():
            if cell["type"] in clocked:
                key = self.register_key(name)
                if key in self.registers:
                    raise EcoError(f"{path}: registers {self.registers[key]} and {name} share the name {key}")
                self.registers[key] = name

    def register_key(self, name):
        """The register's name, or for a clock gate that synthesis named
        itself, the first register name that it clocks."""
        if name in self.names:
            return self.names[name]
        if not AUTOMATIC_NAME.match(name):
            key = register_name(name)
        else:
            clocked = set()
            for pin, bits in self.cells[name]["connections"].items():
                if self.cells[name]["port_directions"][pin] == "output":
                    for bit in bits:
                        clocked.update(self.register_key(load) for load in self.loads.get(bit, [])
                                       if not self.is_gate(load))
            if not clocked:
                raise EcoError(f"clocked cell {name} has no name and clocks nothing")
            key = "clock gate of " + min(clocked)
        self.names[name] = key
        return key

    def is_gate(self, name):
        return self.cells[name]["type"] not in self.clocked

    def inputs(self, name):
        cell = self.cells[name]
        for pin in sorted(cell["connections"]):
            if cell["port_directions"][pin] == "input":
                for index, bit in enumerate(cell["connections"][pin]):
                    yield pin, index, bit

    def leaf(self, bit):
        """What stands at a cone's edge, or None inside the logic."""
        if isinstance(bit, str):
            return ("constant", bit)
        driver = self.driver.get(bit)
        if driver is None:
            return ("undriven",)
        if driver[0] == "port":
            return driver
        _, name, pin, index = driver
        if self.is_gate(name):
            return None
        return ("register", self.register_key(name), pin, index)

    def through_buffers(self, bit):
        """The bit that a chain of buffers repeats. The database has its own
        buffering, so buffers are not copied."""
        while isinstance(bit, int) and self.leaf(bit) is None:
            name = self.driver[bit][1]
            if self.cells[name]["type"] not in self.buffers:
                break
            bit = next(source for _, _, source in self.inputs(name))
        return bit

    def cone(self, bits):
        """Gates of the fan-in cone of bits, and the leaves where it stops."""
        gates = []
        leaves = {}
        seen = set()
        stack = [self.through_buffers(bit) for bit in bits]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            leaf = self.leaf(bit)
            if leaf is not None:
                leaves[bit] = leaf
                continue
            name = self.driver[bit][1]
            if name not in gates:
                gates.append(name)
                stack.extend(self.through_buffers(source) for _, _, source in self.inputs(name))
        return gates, leaves


class Design:
    """The RTL as the flow's front end reads it, flattened but not mapped,
    where logic that the patch leaves alone keeps its structure."""

    def __init__(self, path, top, register_names):
        with open(path) as source:
            data = json.load(source)
        module = data["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.register_names = register_names
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, index)
        self.names = {}
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            for index, bit in enumerate(net["bits"]):
                self.names.setdefault(bit, []).append(f"{name}[{index}]" if len(net["bits"]) > 1 else name)
        self.memo = {}

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if not cell_type.startswith("$"):
            return "box"
        if cell_type in ("$memrd", "$memrd_v2"):
            return "read"
        if cell_type in ("$memwr", "$memwr_v2", "$meminit", "$meminit_v2"):
            return "write"
        if cell_type in ("$mem", "$mem_v2"):
            raise EcoError(f"memory {name} has its ports collected, which is not handled")
        if FLIP_FLOP.match(cell_type):
            return "register"
        return "logic"

    def register_name(self, bit):
        names = self.names.get(bit, [])
        known = sorted(name for name in names if name in self.register_names)
        if known:
            return known[0]
        if not names:
            raise EcoError(f"a register bit without a name, driven by {self.driver[bit][0]}")
        return min(names)

    def inputs(self, name):
        cell = self.cells[name]
        for pin in sorted(cell["connections"]):
            if cell["port_directions"].get(pin) == "input":
                yield pin, cell["connections"][pin]

    def cell_text(self, name):
        # port numbers follow the order of the memory's ports, which the
        # patch can change without changing the memory
        cell = self.cells[name]
        parameters = " ".join(f"{key}={value}" for key, value in sorted(cell["parameters"].items())
                              if key not in ("WIDTH", "PORTID", "PRIORITY_MASK", "TRANSPARENCY_MASK", "COLLISION_X_MASK"))
        return cell["type"] + " " + parameters

    def signature(self, start):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in self.memo:
                stack.pop()
                continue
            if isinstance(bit, str):
                self.memo[bit] = "constant " + bit
                stack.pop()
                continue
            driver = self.driver.get(bit)
            if driver is None:
                self.memo[bit] = "undriven"
            elif driver[0] == "port":
                self.memo[bit] = f"port {driver[1]} {driver[2]}"
            else:
                name, pin, index = driver
                kind = self.kind(name)
                if kind == "register":
                    self.memo[bit] = "register " + self.register_name(bit)
                elif kind == "box":
                    self.memo[bit] = f"box {name} {pin} {index}"
                else:
                    sources = [b for _, bits in self.inputs(name) for b in bits]
                    pending = [b for b in sources if b not in self.memo]
                    if pending:
                        if len(stack) > 10 * len(self.cells):
                            raise EcoError(f"combinational loop through {name}")
                        stack.extend(pending)
                        continue
                    text = " ".join([self.cell_text(name), pin, str(index)] + [f"{p}={','.join(self.memo[b] for b in bits)}"
                                                                            for p, bits in self.inputs(name)])
                    self.memo[bit] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[start]

    def endpoints(self):
        """Each register bit's data and clock, each memory's write side,
        each box input and output port, with the digest of its cone."""
        result = {}
        writes = {}
        for name, cell in self.cells.items():
            kind = self.kind(name)
            if kind == "register":
                for index, bit in enumerate(cell["connections"]["Q"]):
                    data = []
                    for pin, bits in self.inputs(name):
                        if pin == "CLK":
                            continue
                        chosen = [bits[index]] if len(bits) == len(cell["connections"]["Q"]) and len(bits) > 1 else bits
                        data.append(pin + "=" + ",".join(self.signature(b) for b in chosen))
                    clock = ",".join(self.signature(b) for b in cell["connections"].get("CLK", []))
                    result[("register", self.register_name(bit))] = (self.cell_text(name) + " " + " ".join(data), clock)
            elif kind == "write":
                memory = cell["parameters"]["MEMID"].lstrip("\\")
                port = " ".join([self.cell_text(name)] + [pin + "=" + ",".join(self.signature(b) for b in bits)
                                                          for pin, bits in self.inputs(name)])
                writes.setdefault(("memory", memory), []).append(hashlib.sha1(port.encode()).hexdigest())
            elif kind == "box":
                for pin, bits in self.inputs(name):
                    for index, bit in enumerate(bits):
                        result[("box", name, pin, index)] = (self.signature(bit), "")
        for key, ports in writes.items():
            result[key] = (" ".join(sorted(ports)), "")
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    result[("port", name, index)] = (self.signature(bit), "")
        return result


def tcl_word(text):
    text = str(text)
    if re.fullmatch(r"[\w.:/-]+", text):
        return text
    if re.search(r"[{}\\\s]", text):
        raise EcoError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def pin_name(pin, index, width):
    return f"{pin}[{index}]" if width > 1 else pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-rtl", required=True, help="frozen RTL as yosys JSON, flattened")
    parser.add_argument("--synth-rtl", required=True, help="patched RTL as yosys JSON, flattened")
    parser.add_argument("--start", required=True, help="netlist of the start database as yosys JSON")
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL as yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="edit list for the database")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    # REGISTERS OF BOTH NETLISTS
    clocked, buffers = read_liberty(arguments.liberty)
    start = Netlist(arguments.start, arguments.top, clocked)
    start_registers = dict(start.registers)
    del start
    synth = Netlist(arguments.synth, arguments.top, clocked, buffers)
    removed = sorted(set(start_registers) - set(synth.registers))
    added = sorted(set(synth.registers) - set(start_registers))
    if added:
        raise EcoError(f"registers added by the patch need scan stitching, not done here: {', '.join(added)}")

    # CHANGED ENDPOINTS
    # Synthesis maps the whole flat design at once, so the two netlists
    # differ far beyond the patch. The RTL before mapping does not.
    start_rtl = Design(arguments.start_rtl, arguments.top, start_registers).endpoints()
    synth_rtl = Design(arguments.synth_rtl, arguments.top, synth.registers).endpoints()
    changed = []
    for key, (data, clock) in sorted(synth_rtl.items()):
        if key in start_rtl and start_rtl[key] == (data, clock):
            continue
        if key in start_rtl and start_rtl[key][1] != clock:
            raise EcoError(f"the clock of {key[1]} changed, which is not handled")
        if key[0] == "register":
            if key[1] in synth.registers:
                changed.append((key[1], "D", 0))
            else:
                raise EcoError(f"register {key[1]} changed in the RTL but is not in the patched netlist")
        elif key[0] == "memory":
            words = [name for name in synth.registers if name.startswith(key[1] + "[")]
            if not words:
                raise EcoError(f"no registers of memory {key[1]} in the patched netlist")
            changed += [(name, "D", 0) for name in sorted(words)]
        elif key[0] == "box":
            if key[1] not in synth.cells:
                raise EcoError(f"no cell {key[1]} in the patched netlist")
            changed.append(key[1:])
        else:
            raise EcoError(f"output port {key[1]}[{key[2]}] has a changed cone, which is not handled")
    for key in sorted(set(start_rtl) - set(synth_rtl)):
        if key[0] != "register" or (key[1] in synth.registers):
            raise EcoError(f"{' '.join(str(item) for item in key)} is gone from the patched RTL, which is not handled")

    # SUMMARY
    print(f"eco_cones: {len(start_rtl)} endpoints in the frozen RTL, {len(synth_rtl)} in the patched one")
    for register, pin, index in changed:
        print(f"eco_cones: changed cone at {register}/{pin}[{index}]")
    for register in removed:
        print(f"eco_cones: register {register} is not in the patched netlist")

    # CONES FROM THE PATCHED NETLIST
    bits = []
    lines = []
    for register, pin, index in changed:
        cell = synth.cells[synth.registers.get(register, register)]
        bit = synth.through_buffers(cell["connections"][pin][index])
        bits.append(bit)
        width = len(cell["connections"][pin])
        lines.append(f"endpoint {tcl_word(register)} {tcl_word(pin_name(pin, index, width))} n{bit}")
    gates, leaves = synth.cone(bits)
    for name in gates:
        cell = synth.cells[name]
        pins = []
        for pin, connection in sorted(cell["connections"].items()):
            if len(connection) != 1:
                raise EcoError(f"gate {name} has a bus pin {pin}")
            source = connection[0]
            if cell["port_directions"][pin] == "input":
                source = synth.through_buffers(source)
            pins += [pin, f"n{source}"]
        lines.append(f"gate {tcl_word(name)} {cell['type']} {{{' '.join(pins)}}}")
    for bit, leaf in sorted(leaves.items()):
        if leaf[0] == "register":
            _, register, pin, index = leaf
            connection = synth.cells[synth.registers[register]]["connections"][pin]
            lines.append(f"leaf n{bit} register {tcl_word(register)} {tcl_word(pin_name(pin, index, len(connection)))}")
        elif leaf[0] == "port":
            _, port, index = leaf
            width = len(synth.ports[port]["bits"])
            lines.append(f"leaf n{bit} port {tcl_word(pin_name(port, index, width))}")
        else:
            raise EcoError(f"a changed cone reaches a {' '.join(leaf)} bit")
    for register in removed:
        lines.append(f"removed {tcl_word(register)} {tcl_word(start_registers[register])}")
    with open(arguments.out, "w") as edits:
        edits.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(gates)} gates and {len(leaves)} leaves to copy")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_cones: ERROR {error}", file=sys.stderr)
        sys.exit(1)
