import argparse
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "unit_decimator"
SOURCES = ["rtl/mixer_halfband1.sv", "rtl/halfband2.sv", "rtl/halfband3.sv", "tests/unit/decimator/decimator_tb.sv"]


def build():
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wall", "-Wno-UNUSEDSIGNAL",
               "--timescale", "1ps/100fs", "--top-module", "decimator_tb", "-Mdir", str(BUILD / "obj"), "-o", "decimator_tb"]
    subprocess.run(command + SOURCES, cwd=ROOT, check=True)
    return BUILD / "obj" / "decimator_tb"


def run(binary, case):
    result = subprocess.run([str(binary), f"+case={case}"], cwd=ROOT, capture_output=True, text=True, timeout=60)
    lines = result.stdout.strip().splitlines()
    print("\n".join(lines))
    failed = any(line.startswith("BENCH FAIL") or "%Error" in line for line in lines)
    return result.returncode == 0 and "BENCH PASS" in lines and not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--generate", action="store_true", help="rewrite the vectors from the model first")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    start = time.time()
    if arguments.generate:
        subprocess.run([sys.executable, "model/decimator.py", "--cases", "tests/cases/decimator"], cwd=ROOT, check=True)
    binary = build()
    cases = arguments.cases or sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tests/cases/decimator").glob("*.txt"))
    passed = sum(run(binary, case) for case in cases)
    failed = len(cases) - passed
    print(f"decimator unit test in {time.time() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not cases else 0


if __name__ == "__main__":
    sys.exit(main())
