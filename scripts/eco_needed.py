"""Whether a failed sign-off can be mended by the hold swap ECO.

usage: eco_needed.py REPORT PROJECT_DIR

REPORT is the signoff command's report.json and PROJECT_DIR the folder of
the project's own checks (scripts/signoff_all.sh), one NAME.rc a check.
Prints the constraint mode (shift or func) and exits 0 only when sign-off
failed on hold slack alone, in one mode, and every project check other than
the signoff run passed. Anything else, an unreadable report included, exits 1
with the reason.
"""
import json
import pathlib
import re
import sys

HOLD = re.compile(r"^hold/(\w+)/(\w+)$")


def refuse(reason):
    print(f"no hold ECO: {reason}")
    raise SystemExit(1)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    report_path = pathlib.Path(sys.argv[1])
    project = pathlib.Path(sys.argv[2])
    try:
        report = json.loads(report_path.read_text())
        verdict = report["verdict"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        refuse(f"{report_path} unreadable ({error})")
    if verdict != "FAIL":
        refuse(f"verdict is {verdict}")

    failed = sorted(name for name, check in checks.items() if check.get("status") != "pass" and check.get("status") != "n/a")
    if failed != ["slack"]:
        refuse(f"failed checks {failed}")
    modes = set()
    for item in checks["slack"].get("items", []):
        if item.get("status") == "pass":
            continue
        match = HOLD.match(item.get("name", ""))
        if not match:
            refuse(f"slack item {item.get('name')} is not a hold item")
        modes.add(match.group(1))
    if len(modes) != 1:
        refuse(f"hold fails in modes {sorted(modes)}")

    results = sorted(project.glob("*.rc"))
    if not results:
        refuse(f"no project check results in {project}")
    for result in results:
        if result.stem == "signoff":
            continue
        if result.read_text().strip() != "0":
            refuse(f"project check {result.stem} failed")
    print(modes.pop())


if __name__ == "__main__":
    main()
