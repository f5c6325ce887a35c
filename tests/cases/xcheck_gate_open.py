#!/usr/bin/env python3
# Clock gate with its enable left open, for the four-state check's netlist case

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: xcheck_gate_open.py NETLIST GATE OUT")
    netlist, gate, out = sys.argv[1:]
    text = Path(netlist).read_text()

    # Find the gate cell inside its wrapper
    start = text.find(f" \\{gate}.u_cell ")
    if start < 0:
        sys.exit(f"xcheck_gate_open: {gate}.u_cell is not in {netlist}")
    end = text.index(");", start) + 2

    # Leave its enable unconnected, so that the latch takes an unknown value
    block, count = re.subn(r"\.GATE\([^()]*\)", ".GATE()", text[start:end])
    if count != 1:
        sys.exit(f"xcheck_gate_open: {gate}.u_cell has {count} GATE connections")
    Path(out).write_text(text[:start] + block + text[end:])
    print(f"xcheck_gate_open: {gate}.u_cell/GATE left open in {out}")


if __name__ == "__main__":
    main()
