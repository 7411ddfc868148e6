"""Time, peak memory and routing figures of each stage of a flow run.

usage: run_stages.py LOG_DIR

LOG_DIR is the flow's log folder of one variant. Each stage log ends with
the time command's line; global routing gives its overflow and detailed
routing its violations after each pass. A stage log without its time line
is reported as unfinished, and the script then fails.
"""
import hashlib
import pathlib
import re
import sys

TIME = re.compile(r"Elapsed time: (\S+)\[h:\]min:sec\. CPU time: user (\S+) sys (\S+) \((\d+)%\)\. Peak memory: (\d+)KB")
OVERFLOW = re.compile(r"^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)")
VIOLATIONS = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)")
MEMORY = re.compile(r"\[INFO DRT-0267\].*peak = ([\d.]+) \(MB\)")
DIGEST = re.compile(r"^(\S+)\s+\d+\s+\d+\s+([0-9a-f]{20})\s*$", re.MULTILINE)
# Own steps that write a stock stage's database
WRITES = {"5_1_grt_shift_hold": "5_1_grt.odb"}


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
    results = pathlib.Path(str(folder.resolve()).replace("/logs/", "/results/", 1))
    print(f"{'stage':24s} {'elapsed':>9s} {'peak GB':>8s} {'of RAM':>7s}  {'odb sha1':20s}  notes")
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
        digest = "-"
        stock = [item for item in DIGEST.findall(text) if item[0] == log.stem]
        database = results / WRITES.get(log.stem, f"{log.stem}.odb")
        if stock:
            digest = stock[-1][1]
        elif database.exists():
            digest = hashlib.sha1(database.read_bytes()).hexdigest()[:20]
        if not match:
            unfinished.append(log.name)
            print(f"{log.stem:24s} {'-':>9s} {'-':>8s} {'-':>7s}  {digest:20s}  unfinished {' '.join(notes)}")
            continue
        elapsed = seconds(match.group(1))
        peak = int(match.group(5)) / 1024
        print(f"{log.stem:24s} {elapsed / 60:8.1f}m {peak / 1024:8.1f} {100 * peak / total_memory:6.1f}%  {digest:20s}  {', '.join(notes)}")
    if unfinished:
        raise SystemExit(f"unfinished: {' '.join(unfinished)}")


if __name__ == "__main__":
    main()
