#!/usr/bin/env python3
# A changed layout with one of the change's cells in the clock corridor

import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^(\s*-\s+(\S+)\s+\S+\s+.*?\+\s+PLACED\s+\()\s*-?\d+\s+-?\d+\s*(\).*)$", re.M)


def names(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    return start, end, {match.group(2) for match in COMPONENT.finditer(text[start:end])}


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: floorplan_eco_bad.py START_DEF CHANGED_DEF BAD_DEF CORRIDOR_X,Y")
    start_def, changed_def, bad_def, where = sys.argv[1:]
    x, y = (round(float(value) * 1000) for value in where.split(","))
    started = names(Path(start_def).read_text())[2]
    text = Path(changed_def).read_text()
    start, end, placed = names(text)

    # Move the first cell that the change added, fill aside, into the corridor
    added = sorted(name for name in placed - started if not name.startswith("FILLER"))
    if not added:
        sys.exit("floorplan_eco_bad: the changed layout adds no cell")
    moved = added[0]
    pattern = re.compile(rf"^(\s*-\s+{re.escape(moved)}\s+\S+\s+.*?\+\s+PLACED\s+\()\s*-?\d+\s+-?\d+\s*(\).*)$", re.M)
    body = pattern.sub(lambda match: f"{match.group(1)} {x} {y} {match.group(2)}", text[start:end], count=1)
    Path(bad_def).write_text(text[:start] + body + text[end:])
    print(f"floorplan_eco_bad: {moved} moved to {where} um")


if __name__ == "__main__":
    main()
