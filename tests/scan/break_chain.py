#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent.parent / "scripts"))
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one scan flip-flop held in capture.")
    parser.add_argument("netlist", help="flat netlist with stitched chains")
    parser.add_argument("output", help="netlist to write")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500, help="flip-flop index along the chain")
    arguments = parser.parse_args()

    source = pathlib.Path(arguments.netlist)
    netlist = scan_shift.read_netlist(source)
    cells = scan_shift.read_liberty({cell for cell, _, _ in netlist["instances"]})
    design = scan_shift.Design(netlist, cells)
    chain = scan_shift.trace_chain(design, arguments.chain, {})
    victim = chain["members"][arguments.position]
    tie = next(instance for cell, instance, pins in netlist["instances"]
               if cell.startswith("TIELO") and pins.get("L"))
    tie_net = design.pin_net(tie, "L")

    # The victim's SE moves from scan_en to a tie-low net, so it captures D
    # during shift while the chain still traces through it.
    text = source.read_text()
    escaped = "\\" + victim + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", victim) else victim
    start = text.index(f" {escaped} (")
    end = text.index(";", start)
    statement = text[start:end]
    tie_text = "\\" + tie_net + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$\[\]]*", tie_net) else tie_net
    changed, count = re.subn(r"\.SE\([^)]*\)", f".SE({tie_text})", statement)
    if count != 1:
        raise SystemExit(f"break_chain: no SE pin on {victim}")
    pathlib.Path(arguments.output).write_text(text[:start] + changed + text[end:])
    print(f"break_chain: chain {arguments.chain} flip-flop {arguments.position} ({victim}) has SE tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
