"""Runs scripts/eco_needed.py on each case of tests/cases/eco_decision.

Each case holds report.json, a project folder and expect.txt, whose line is
the exit status and the start of the first line printed.
"""
import pathlib
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parents[3]
cases = sorted(path for path in (root / "tests/cases/eco_decision").iterdir() if path.is_dir())
if not cases:
    raise SystemExit("no cases")

failures = 0
for case in cases:
    status, expected = (case / "expect.txt").read_text().rstrip("\n").split(" ", 1)
    relative = case.relative_to(root)
    run = subprocess.run([sys.executable, "scripts/eco_needed.py", str(relative / "report.json"), str(relative / "project")],
                         cwd=root, capture_output=True, text=True, timeout=60)
    lines = run.stdout.splitlines()
    printed = lines[0] if lines else ""
    good = run.returncode == int(status) and printed.startswith(expected)
    print(f"case {case.name}: {'pass' if good else 'FAIL'} (exit {run.returncode}, {printed!r})")
    failures += not good

print("BENCH PASS" if failures == 0 else f"BENCH FAIL: {failures} of {len(cases)} cases")
sys.exit(1 if failures else 0)
