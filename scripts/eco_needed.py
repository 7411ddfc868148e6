"""Whether a failed sign-off can be mended by the hold swap ECO.

usage: eco_needed.py REPORT PROJECT_DIR

REPORT is the signoff command's report.json and PROJECT_DIR the folder of
the project's own checks (scripts/signoff_all.sh), one NAME.rc a check.
Prints the constraint mode (shift or func) and exits 0 only when sign-off
failed on hold slack alone and every project check other than the signoff
run passed, and the hold misses lie in one mode, or in both modes with every
shift-mode miss at the same corner and endpoint as a functional one. In that
last case the mode is func: functional mode times the same paths, and with
the platform's Liberty the ECO's timer passes no clock edge through a clock
gate held open by the test enable, so in shift mode it does not see a launch
behind such a gate (run r17: both modes missed on one scan input, and the
ECO saw it only in functional mode). Anything else, an unreadable report
included, exits 1 with the reason.
"""
import json
import pathlib
import re
import sys

HOLD = re.compile(r"^hold/(\w+)/(\w+)$")
# an item's text: "SLACK ns (at least 0), STARTPOINT to ENDPOINT; ..."
ENDPOINT = re.compile(r"^-?[0-9.]+ ns \(at least [-0-9.]+\), \S+ to (\S+?)(;|$)")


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
    misses = {}
    for item in checks["slack"].get("items", []):
        if item.get("status") == "pass":
            continue
        match = HOLD.match(item.get("name", ""))
        if not match:
            refuse(f"slack item {item.get('name')} is not a hold item")
        misses.setdefault(match.group(1), []).append((match.group(2), item))
    modes = sorted(misses)
    if not modes:
        refuse("no failed slack item")
    if modes == ["func", "shift"]:
        ends = {}
        for mode in modes:
            ends[mode] = set()
            for corner, item in misses[mode]:
                text = ENDPOINT.match(item.get("text", ""))
                if not text:
                    refuse(f"slack item {item.get('name')} names no endpoint: {item.get('text')!r}")
                ends[mode].add((corner, text.group(1)))
        others = sorted(ends["shift"] - ends["func"])
        if others:
            refuse(f"hold fails in modes {modes}, in shift mode at {others} also")
        mode = "func"
    elif len(modes) == 1:
        mode = modes[0]
    else:
        refuse(f"hold fails in modes {modes}")

    results = sorted(project.glob("*.rc"))
    if not results:
        refuse(f"no project check results in {project}")
    for result in results:
        if result.stem == "signoff":
            continue
        if result.read_text().strip() != "0":
            refuse(f"project check {result.stem} failed")
    print(mode)


if __name__ == "__main__":
    main()
