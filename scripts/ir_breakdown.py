"""Split a static IR drop by layer and via along the supply path.

usage: ir_breakdown.py NETWORK.sp SETUP.tcl VOLTAGE.csv X Y [X Y ...]

NETWORK.sp is the grid's resistor network, written by OpenROAD's
write_pg_spice on the database that sign-off analysed. SETUP.tcl and
VOLTAGE.csv are sign-off's ir/NET.tcl (its instance powers and supply) and
ir/NET.voltage.csv (each supply pin). The network is solved again here, with
each instance drawing its power over the supply and the feed points held at
the supply, and the solution is checked against sign-off's worst pin. From
the worst pin within 3 um of each point, the path is followed up to a feed
point, always to the neighbour nearest the supply, and each resistor's drop
on it is summed by layer (M1, M2, ...) and by via (V4 joins M4 and M5).
"""
import collections
import csv
import re
import sys

import numpy

NODE = re.compile(r"(ITerm|BPin)?Node_(M\d+)_(-?\d+)_(-?\d+)")


def main():
    if len(sys.argv) < 6 or len(sys.argv) % 2 == 1:
        raise SystemExit(__doc__)
    network, setup, voltages = sys.argv[1:4]
    points = [(float(sys.argv[i]), float(sys.argv[i + 1])) for i in range(4, len(sys.argv), 2)]

    # SIGN-OFF SETUP
    text = open(setup).read()
    net = re.search(r'set ::so::net "([^"]+)"', text)
    volts = re.search(r'set ::so::volts "([^"]+)"', text)
    watts = re.search(r"set ::so::watts \[list (.*?)\]\n", text)
    if not (net and volts and watts):
        raise SystemExit(f"net, volts or watts missing in {setup}")
    net = net.group(1)
    supply = float(volts.group(1))
    values = re.findall(r'"([^"]*)"', watts.group(1))
    if len(values) % 2:
        raise SystemExit(f"unparsed watts list in {setup}")
    # Tcl drops the backslashes of escaped names
    power = {values[i].replace("\\", ""): float(values[i + 1]) for i in range(0, len(values), 2)}
    ground = net.upper().startswith("VSS")

    # NETWORK
    index = {}
    names = []
    kinds = []

    def node(name):
        if name not in index:
            match = NODE.fullmatch(name)
            if not match:
                raise SystemExit(f"unparsed node {name}")
            index[name] = len(names)
            names.append((match.group(2), int(match.group(3)), int(match.group(4))))
            kinds.append(match.group(1) or "")
        return index[name]

    first, second, ohms = [], [], []
    with open(network) as stream:
        for line in stream:
            if not line.startswith("R"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[3].startswith("R="):
                raise SystemExit(f"unparsed resistor: {line.strip()}")
            first.append(node(fields[1]))
            second.append(node(fields[2]))
            ohms.append(float(fields[3][2:]))
    if not ohms:
        raise SystemExit("no resistors read")
    first = numpy.array(first)
    second = numpy.array(second)
    ohms = numpy.array(ohms)
    count = len(names)

    # Links of a milliohm or less (pins, feed points) join their nodes
    parent = numpy.arange(count)

    def find(item):
        root = item
        while parent[root] != root:
            root = parent[root]
        while parent[item] != root:
            parent[item], item = root, parent[item]
        return root

    for a, b in zip(first[ohms <= 1e-3], second[ohms <= 1e-3]):
        ra, rb = find(a), find(b)
        if ra != rb:
            parent[max(ra, rb)] = min(ra, rb)
    roots = numpy.array([find(item) for item in range(count)])
    keep = ohms > 1e-3
    a = roots[first[keep]]
    b = roots[second[keep]]
    conductance = 1.0 / ohms[keep]
    layer_a = [names[item][0] for item in first[keep]]
    layer_b = [names[item][0] for item in second[keep]]

    # SINKS AND SOURCES
    pins = {}
    with open(voltages) as stream:
        for row in csv.DictReader(stream):
            name = f"ITermNode_{row['Layer']}_{round(float(row['X location']) * 1000)}_{round(float(row['Y location']) * 1000)}"
            if name not in index:
                raise SystemExit(f"pin of {row['Instance']} not in the network: {name}")
            pins.setdefault(row["Instance"].replace("\\", ""), (index[name], float(row["Voltage"]), row))
    if not pins:
        raise SystemExit(f"no pins in {voltages}")
    current = numpy.zeros(count)
    unmatched = 0
    for instance, watt in power.items():
        if instance in pins:
            current[roots[pins[instance][0]]] += watt / supply
        else:
            unmatched += 1
    fixed = numpy.zeros(count, dtype=bool)
    for item, kind in enumerate(kinds):
        if kind == "BPin":
            fixed[roots[item]] = True
    if not fixed.any():
        raise SystemExit("no feed point in the network")

    # SOLVE
    # The drop d from the supply: G d = I, with d = 0 at the feed points.
    diagonal = numpy.bincount(a, conductance, count) + numpy.bincount(b, conductance, count)
    free = (diagonal > 0) & ~fixed

    def apply(vector):
        flow = conductance * (vector[a] - vector[b])
        result = numpy.bincount(a, flow, count) - numpy.bincount(b, flow, count)
        result[~free] = 0.0
        return result

    inverse = numpy.zeros(count)
    inverse[free] = 1.0 / diagonal[free]
    drop = numpy.zeros(count)
    residual = numpy.where(free, current, 0.0)
    direction = inverse * residual
    rho = residual @ direction
    norm = numpy.linalg.norm(residual)
    for iteration in range(20000):
        product = apply(direction)
        alpha = rho / (direction @ product)
        drop += alpha * direction
        residual -= alpha * product
        if numpy.linalg.norm(residual) < 1e-10 * norm:
            break
        step = inverse * residual
        rho, rho_old = residual @ step, rho
        direction = step + (rho / rho_old) * direction
    else:
        raise SystemExit("solver did not converge")

    worst_pin = max(pins.values(), key=lambda pin: abs(pin[1] - (0.0 if ground else supply)))
    solved = drop[roots[worst_pin[0]]]
    reported = abs(worst_pin[1] - (0.0 if ground else supply))
    print(f"{net}: {count} nodes, {len(conductance)} resistors, {iteration + 1} iterations, "
          f"{unmatched} powered instances without a pin")
    print(f"{net}: worst pin {worst_pin[2]['Instance']}: solved {solved * 1000:.2f} mV, "
          f"sign-off {reported * 1000:.2f} mV ({100 * (solved - reported) / reported:+.1f}%)")
    # The breakdown apportions the drop, so a few percent off sign-off's
    # solver is accepted and printed
    if abs(solved - reported) > 0.1 * reported + 1e-4:
        raise SystemExit("the solution disagrees with sign-off's worst pin")

    # PATHS
    neighbours = collections.defaultdict(list)
    for position in range(len(conductance)):
        neighbours[a[position]].append((b[position], layer_a[position], layer_b[position]))
        neighbours[b[position]].append((a[position], layer_b[position], layer_a[position]))
    for x, y in points:
        near = [pin for pin in pins.values()
                if abs(float(pin[2]["X location"]) - x) <= 3 and abs(float(pin[2]["Y location"]) - y) <= 3]
        if not near:
            raise SystemExit(f"no pin within 3 um of ({x}, {y})")
        start = max(near, key=lambda pin: drop[roots[pin[0]]])
        here = roots[start[0]]
        parts = collections.Counter()
        while not fixed[here]:
            best = min(neighbours[here], key=lambda item: drop[item[0]])
            if drop[best[0]] >= drop[here]:
                raise SystemExit(f"path from {start[2]['Instance']} ends short of a feed point")
            here_layer, there_layer = best[1], best[2]
            if here_layer == there_layer:
                part = here_layer
            else:
                low, high = sorted((int(here_layer[1:]), int(there_layer[1:])))
                part = f"V{low}" if high == low + 1 else f"V{low}-V{high - 1}"
            parts[part] += drop[here] - drop[best[0]]
            here = best[0]
        total = drop[roots[start[0]]]
        print(f"{net} at ({x}, {y}): {start[2]['Instance']} ({start[2]['X location']}, {start[2]['Y location']}) "
              f"{total * 1000:.2f} mV, {100 * total / supply:.2f}%")
        for part in sorted(parts, key=lambda p: (int(re.match(r"\D(\d+)", p).group(1)), p[0] == "V")):
            print(f"  {part:7s} {parts[part] * 1000:7.2f} mV {100 * parts[part] / total:6.1f}%")


if __name__ == "__main__":
    main()
