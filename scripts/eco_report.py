#!/usr/bin/env python3
# Cells and nets of an engineering change, from the DEFs before and after it

import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
FILL = re.compile(r"^sg13g2_(fill|decap)_")


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return text[start:end]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {name: (master, int(x) / units, int(y) / units, orient)
             for name, master, x, y, orient in COMPONENT.findall(section(text, "COMPONENTS"))}
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = match.group(2)
    return cells, nets


def kind(name, master):
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "spare tie" if name.endswith("_spare") else "revision tie"
    if re.match(r"^(fanout|load_slew|max_cap|rebuffer|split|hold|clone)\d", name):
        return "repair on the change's nets"
    if master.startswith("sg13g2_sdf"):
        return "register"
    return "logic of the change"


def main():
    parser = argparse.ArgumentParser(description="Report what an engineering change added, removed and moved.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--ties", default=r"g_revision", help="pattern of the kept tie cells")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    cells, nets = read_def(args.changed)
    added = {name: cell for name, cell in cells.items() if name not in start_cells and not FILL.match(cell[0])}
    removed = [name for name, cell in start_cells.items() if name not in cells and not FILL.match(cell[0])]
    moved = [name for name, cell in start_cells.items() if name in cells and not FILL.match(cell[0])
             and cells[name][1:] != cell[1:]]
    resized = [name for name, cell in start_cells.items() if name in cells and cells[name][0] != cell[0]]
    fill_added = sum(1 for name, cell in cells.items() if name not in start_cells and FILL.match(cell[0]))
    fill_removed = sum(1 for name, cell in start_cells.items() if name not in cells and FILL.match(cell[0]))

    print(f"eco_report: {len(added)} cells added, {len(removed)} removed, {len(moved)} moved, {len(resized)} resized")
    print(f"eco_report: fill {fill_removed} removed and {fill_added} put back")
    kinds = Counter(kind(name, cell[0]) for name, cell in added.items())
    print("kind                             cells")
    for name, count in sorted(kinds.items()):
        print(f"{name:32s} {count:5d}")
    masters = Counter(cell[0] for cell in added.values())
    print("masters: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    for name in removed + moved + resized:
        print(f"eco_report: start cell changed: {name}")

    # Nets of the kept ties, and the layers that a change of their value edits
    ties = sorted(name for name in added if re.search(args.ties, name) and not name.endswith("_spare"))
    for tie in ties:
        master, x, y, _ = cells[tie]
        spare = cells.get(tie + "_spare")
        distance = abs(spare[1] - x) + abs(spare[2] - y) if spare else None
        net = next((net for net, body in nets.items() if re.search(rf"\(\s*{re.escape(tie)}\s+L_(HI|LO)\s*\)", body)), None)
        if net is None:
            sys.exit(f"eco_report: no net on {tie}")
        body = nets[net]
        layers = sorted(set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body)))
        vias = sorted(set(re.sub(r"_.*", "", via) for via in re.findall(r"\)\s+(Via\w+|TopVia\w+)", body)))
        spare_text = f", spare {spare[0]} {distance:.1f} um away" if spare else ", no spare"
        print(f"eco_report: {tie} ({master}) at {x:.2f} {y:.2f} drives {net} on {' '.join(layers + vias)}{spare_text}")


if __name__ == "__main__":
    main()
