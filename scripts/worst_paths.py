#!/usr/bin/env python3
# Worst setup and hold path of each mode and corner from a sign-off run

import argparse
import re
import sys
from pathlib import Path

STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?[\d.-]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?")


def read_paths(report):
    # Split the report into paths at each startpoint
    paths = []
    current = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "lines": []}
            paths.append(current)
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
            current["slack"] = float(line.split()[0])
        else:
            current["lines"].append(line)
    return paths


def largest_stage(path):
    # Take the data path only, up to its arrival time, and skip the clock network
    best = None
    previous_time = None
    in_data = False
    for line in path["lines"]:
        if "data arrival time" in line:
            break
        match = STAGE.match(line)
        if not match:
            continue
        delay, time, pin, cell = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
        if pin.endswith("/CLK") or pin.endswith("/GATE"):
            in_data = True
        if in_data and cell and previous_time is not None:
            if best is None or delay > best[0]:
                best = (delay, pin.rsplit("/", 1)[0], cell)
        previous_time = time
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir", help="a sign-off run's out folder")
    args = parser.parse_args()

    timing = Path(args.out_dir) / "timing"
    reports = sorted(timing.glob("*/*/setup.rpt")) + sorted(timing.glob("*/*/hold.rpt"))
    if not reports:
        print(f"worst_paths: FAIL, no timing reports under {timing}")
        return 1

    # One row for each check, mode and corner
    rows = []
    for report in sorted(reports, key=lambda item: (item.name, item.parent.parent.name, item.parent.name)):
        paths = [path for path in read_paths(report) if "slack" in path]
        if not paths:
            print(f"worst_paths: FAIL, no path with a slack in {report}")
            return 1
        worst = min(paths, key=lambda path: path["slack"])
        stage = largest_stage(worst)
        stage_text = f"{stage[1]} ({stage[2]}) {stage[0]:.3f}" if stage else "none"
        rows.append((report.stem, report.parent.parent.name, report.parent.name, f"{worst['slack']:+.3f}",
                     worst.get("group", "?"), worst["start"], worst["end"], stage_text))

    # Print as a table
    header = ("check", "mode", "corner", "slack ns", "group", "startpoint", "endpoint", "largest stage ns")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
