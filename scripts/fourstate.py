#!/usr/bin/env python3
"""Runs the four-state Icarus check of the control outputs after reset."""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "fourstate"


def main():
    design = json.loads((ROOT / "design.json").read_text())
    models = sorted(str(path) for path in (ROOT / "sim").glob("*.sv"))
    sources = [str(ROOT / name) for name in design["files"]] + models
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / "fourstate.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "fourstate_tb",
                       str(ROOT / "tests" / "fourstate" / "fourstate_tb.sv"), *sources]
    built = subprocess.run(compile_command, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout + built.stderr)
        print("fourstate: FAIL (the design did not compile in Icarus)")
        return 1
    ran = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=600)
    print(ran.stdout[-4000:])
    lines = [line.strip() for line in ran.stdout.splitlines()]
    if ran.returncode != 0 or "FOURSTATE PASS" not in lines or any(line.startswith("FOURSTATE FAIL") for line in lines):
        print("fourstate: FAIL")
        return 1
    print("fourstate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
