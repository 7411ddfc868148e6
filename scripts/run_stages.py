"""Time, peak memory and routing figures of each stage of a flow run.

usage: run_stages.py LOG_DIR

LOG_DIR is the flow's log folder of one variant. Each stage log ends with
the time command's line; global routing gives its overflow and detailed
routing its violations after each pass. A stage log without its time line
is reported as unfinished, and the script then fails.
"""
import pathlib
import re
import sys

TIME = re.compile(r"Elapsed time: (\S+)\[h:\]min:sec\. CPU time: user (\S+) sys (\S+) \((\d+)%\)\. Peak memory: (\d+)KB")
OVERFLOW = re.compile(r"^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)")
VIOLATIONS = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)")
MEMORY = re.compile(r"\[INFO DRT-0267\].*peak = ([\d.]+) \(MB\)")


def seconds(text):
    value = 0.0
    for part in text.split(":"):
        value = value * 60 + float(part)
    return value


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    folder = pathlib.Path(sys.argv[1])
    logs = sorted(folder.glob("[0-9]_*.log"))
    if not logs:
        raise SystemExit(f"no stage logs in {folder}")
    total_memory = 48327.7
    meminfo = pathlib.Path("/proc/meminfo")
    if meminfo.exists():
        total_memory = int(meminfo.read_text().split()[1]) / 1024
    unfinished = []
    print(f"{'stage':24s} {'elapsed':>9s} {'peak GB':>8s} {'of RAM':>7s}  notes")
    for log in logs:
        text = log.read_text(errors="replace")
        match = None
        for match in TIME.finditer(text):
            pass
        notes = []
        overflow = [OVERFLOW.match(line) for line in text.splitlines()]
        overflow = [item for item in overflow if item]
        if overflow:
            notes.append(f"overflow {overflow[-1].group(3)}")
        passes = VIOLATIONS.findall(text)
        if passes:
            notes.append(f"violations first pass {passes[0]}, last {passes[-1]} after {len(passes)} passes")
            peaks = [float(value) for value in MEMORY.findall(text)]
            if peaks:
                notes.append(f"router peak {max(peaks) / 1024:.1f} GB")
        if not match:
            unfinished.append(log.name)
            print(f"{log.stem:24s} {'-':>9s} {'-':>8s} {'-':>7s}  unfinished {' '.join(notes)}")
            continue
        elapsed = seconds(match.group(1))
        peak = int(match.group(5)) / 1024
        print(f"{log.stem:24s} {elapsed / 60:8.1f}m {peak / 1024:8.1f} {100 * peak / total_memory:6.1f}%  {', '.join(notes)}")
    if unfinished:
        raise SystemExit(f"unfinished: {' '.join(unfinished)}")


if __name__ == "__main__":
    main()
