"""Writes the two contexts in which model_compare.py times the ports: the flat
netlist under the model's SDC, and the timing model inside a wrapper.

model_context.py MODEL.lib MODEL.sdc PORT_TIMING.tsv OUT_DIR

Every port with a clocked arc gets a budget of 0 from the clk_s edge that
starts its register clock's cycle, so that its slack is the arc itself. In
the wrapper the clock is clk_s, and a port on a divided clock gets its cycle
as a multicycle.
"""

import re
import sys

CYCLES = {"clk_s": 1, "clk_h": 2, "clk_q": 4}  # clk_s periods in one period of the clock
# Asynchronous, and bounded by set_max_delay rather than by a clock
RESET_PORTS = ("rst_s_n", "rst_h_n", "rst_q_n")

model_path, sdc_path, timing_path, out_dir = sys.argv[1:5]

clocks = {}
for line in open(timing_path):
    fields = line.rstrip("\n").split("\t")
    if fields[0] in ("input", "output") and fields[1] not in RESET_PORTS:
        direction = fields[0]
        known = clocks.setdefault(fields[1], (direction, fields[2]))
        if known != (direction, fields[2]):
            sys.exit(f"FAIL {fields[1]}: clocked by {known[1]} and {fields[2]}")
if not clocks:
    sys.exit(f"FAIL {timing_path}: no clocked ports")

# PORTS OF THE MODEL
library = open(model_path).read()
cell = re.search(r'cell \("(\w+)"\)', library).group(1)
ports = []
for match in re.finditer(r'^\s*pin\("([^"]+)"\) \{\n\s*direction : (\w+);', library, re.M):
    if match.group(2) in ("input", "output"):
        ports.append((match.group(1), match.group(2)))
buses = {}
for name, direction in ports:
    bus = re.match(r"(\w+)\[(\d+)\]$", name)
    if bus:
        buses.setdefault(bus.group(1), [direction, []])[1].append(int(bus.group(2)))
    else:
        buses[name] = [direction, None]

with open(f"{out_dir}/wrapper.v", "w") as wrapper:
    declarations = []
    for name, (direction, bits) in buses.items():
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        declarations.append(f"  {direction}{width} {name}")
    connections = ",\n".join(f"    .{name}({name})" for name in buses)
    wrapper.write(f"module {cell}_context (\n" + ",\n".join(declarations) + "\n);\n")
    wrapper.write(f"  {cell} u_block (\n{connections}\n  );\nendmodule\n")


def port_list(names):
    return "[get_ports {" + " ".join(names) + "}]"


def budgets(clock_of):
    lines = []
    for (direction, clock), names in sorted(group_ports(clock_of).items()):
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        for side in ("-max", "-min"):
            lines.append(f"{command} 0 -clock {clock} {side} {port_list(names)}")
    return lines


def group_ports(clock_of):
    groups = {}
    for name, (direction, clock) in sorted(clocks.items()):
        groups.setdefault((direction, clock_of(clock)), []).append(name)
    return groups


# FLAT CONTEXT
# The model's own SDC with its port budgets and uncertainties taken out. The
# budgets count from virtual clocks with the edges of the clk_s pin, as a
# parent's registers see them: a budget on a generated clock would add its
# latency up to the clock's source, and credit its common path.
constraints = open(sdc_path).read()
period = float(re.search(r"create_clock -name clk_s -period (\S+)", constraints).group(1))
load = re.search(r"^set_load (\S+) \[all_outputs\]", constraints, re.M).group(1)
flat = []
for line in constraints.splitlines():
    if re.match(r"(set_input_delay|set_output_delay|set_clock_uncertainty)\s", line):
        continue
    flat.append(line)
flat += ["", "# PORT BUDGETS OF THE COMPARISON"]
flat += [f"create_clock -name port_{clock} -period {period * cycles:.4f}" for clock, cycles in CYCLES.items()]
flat += budgets(lambda clock: f"port_{clock}")
with open(f"{out_dir}/flat.sdc", "w") as sdc:
    sdc.write("\n".join(flat) + "\n")

# MODEL CONTEXT
wrapped = [f"create_clock -name clk_s -period {period} [get_ports clk_s]", "set_propagated_clock [all_clocks]",
           f"set_load {load} [all_outputs]"]
wrapped += budgets(lambda clock: "clk_s")
for name, (direction, clock) in sorted(clocks.items()):
    cycles = CYCLES[clock]
    if cycles > 1:
        side = "-from" if direction == "input" else "-to"
        wrapped.append(f"set_multicycle_path -setup {cycles} {side} [get_ports {{{name}}}]")
        wrapped.append(f"set_multicycle_path -hold {cycles - 1} {side} [get_ports {{{name}}}]")
with open(f"{out_dir}/model.sdc", "w") as sdc:
    sdc.write("\n".join(wrapped) + "\n")

with open(f"{out_dir}/ports.tsv", "w") as table:
    for name, (direction, clock) in sorted(clocks.items()):
        table.write(f"{name}\t{direction}\t{clock}\n")
print(f"{len(clocks)} clocked ports in the contexts")
