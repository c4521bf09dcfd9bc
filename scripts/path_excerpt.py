#!/usr/bin/env python3
"""Short excerpt of the worst setup and hold paths of a sign-off run.

Usage: scripts/path_excerpt.py SIGNOFF_OUT [COUNT] > runs/LEVEL_signoff_paths.txt

Reads SIGNOFF_OUT/timing/MODE/CORNER/{setup,hold}.rpt, the path reports that
the sign-off run leaves, and prints the COUNT (default 3) worst paths of each
check, mode and corner as slack, path group, start and end. A report that is
missing or holds no path is an error.
"""
import re
import sys
from pathlib import Path


def paths(report):
    """(slack, group, start, end) of each path in a report_checks report."""
    found = []
    start = end = group = None
    for line in report.read_text().splitlines():
        match = re.match(r"Startpoint: (\S+)", line)
        if match:
            start, end, group = match.group(1), None, None
            continue
        match = re.match(r"Endpoint: (\S+)", line)
        if match:
            end = match.group(1)
            continue
        match = re.match(r"Path Group: (\S+)", line)
        if match:
            group = match.group(1)
            continue
        match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if None in (start, end, group):
                sys.exit(f"{report}: a slack line without its path header")
            found.append((float(match.group(1)), group, start, end))
            start = end = group = None
    return found


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    root = Path(sys.argv[1]) / "timing"
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 3
    corners = sorted(path.parent for path in root.glob("*/*/setup.rpt"))
    if not corners:
        sys.exit(f"{root}: no path reports")
    print(f"Worst paths of the sign-off run of {Path(sys.argv[1]).name}, per check, mode and corner;")
    print("written by scripts/path_excerpt.py from the run's path reports.")
    print()
    for corner in corners:
        for check in ("setup", "hold"):
            report = corner / f"{check}.rpt"
            if not report.exists():
                sys.exit(f"{report}: missing")
            found = sorted(paths(report))
            if not found:
                sys.exit(f"{report}: no path")
            print(f"{check}, {corner.parent.name}, {corner.name}")
            for slack, group, start, end in found[:count]:
                print(f"  {slack:+.3f}  {group:<12} {start} -> {end}")
            print()


if __name__ == "__main__":
    main()
