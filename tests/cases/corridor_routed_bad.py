#!/usr/bin/env python3
# A routed layout with one repair buffer in the clock corridor

import re
import sys
from pathlib import Path

REPAIR = re.compile(r"^(rebuffer|load_slew|max_cap|fanout|split|hold)\d+$")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: corridor_routed_bad.py ROUTED_DEF BAD_DEF EXPECTED CORRIDOR_X,Y")
    routed_def, bad_def, expected, where = sys.argv[1:]
    x, y = (round(float(value) * 1000) for value in where.split(","))
    text = Path(routed_def).read_text()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    body = text[start:end]

    # Move the first repair buffer by name into the corridor
    buffers = sorted(match.group(1) for match in re.finditer(r"^\s*-\s+(\S+)\s+sg13g2_buf_\d+\s", body, re.M)
                     if REPAIR.match(match.group(1)))
    if not buffers:
        sys.exit("corridor_routed_bad: the routed layout has no repair buffer")
    moved = buffers[0]
    pattern = re.compile(rf"^(\s*-\s+{re.escape(moved)}\s+\S+\s+.*?\+\s+PLACED\s+\()\s*-?\d+\s+-?\d+\s*(\).*)$", re.M)
    body, count = pattern.subn(lambda match: f"{match.group(1)} {x} {y} {match.group(2)}", body, count=1)
    if count != 1:
        sys.exit(f"corridor_routed_bad: {moved} is not placed")
    Path(bad_def).write_text(text[:start] + body + text[end:])
    Path(expected).write_text(moved + "\n")
    print(f"corridor_routed_bad: {moved} moved to {where} um")


if __name__ == "__main__":
    main()
