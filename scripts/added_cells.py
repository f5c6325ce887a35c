#!/usr/bin/env python3
# Cells added after synthesis

import argparse
import re
import sys
from collections import Counter

# Kinds of added cells, by the name that the flow gives them
KINDS = [
    ("clock tree", re.compile(r"^(clkbuf_|clock_)")),
    ("SRAM input delays", re.compile(r"^macro_delay\d")),
    ("reset delays", re.compile(r"^reset_sync_delay\d")),
    ("hold repair", re.compile(r"^hold\d")),
    ("setup repair", re.compile(r"^(rebuffer|split|gate_clone|clone|remap)\d")),
    ("slew repair", re.compile(r"^load_slew\d")),
    ("capacitance repair", re.compile(r"^max_cap\d")),
    ("fanout repair", re.compile(r"^fanout\d")),
    ("port buffers", re.compile(r"^(input|output)\d|^port_buffer_|^port_sync_buffer_|^scan_out_buffer_")),
    ("spare cells", re.compile(r"^spare_")),
    ("antenna diodes", re.compile(r"^ANTENNA_")),
    ("fill", re.compile(r"^FILLER_")),
]
TIE_CELL = re.compile(r"^sg13g2_tie(hi|lo)$")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_netlist(path):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def read_def(path):
    cells = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                cells[words[1].replace("\\", "")] = words[2]
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    # Read both netlists
    synthesized = read_netlist(args.synth)
    final = read_def(args.layout)
    sizes = read_lef_sizes(args.lef)
    if not synthesized or not final:
        print("added_cells: FAIL, no cells read from %s" % (args.synth if not synthesized else args.layout))
        return 1
    print(f"added_cells: {len(synthesized)} synthesized cells, {len(final)} cells in the layout")

    # Classify the new cells
    counts = Counter()
    areas = Counter()
    unknown = []
    for name, master in final.items():
        if name in synthesized:
            continue
        kind = next((label for label, pattern in KINDS if pattern.search(name)), None)
        if kind is None and TIE_CELL.match(master):
            kind = "tie cells"
        if kind is None:
            unknown.append(name)
            kind = "other"
        counts[kind] += 1
        areas[kind] += sizes.get(master, 0.0)

    # Count resized and removed cells
    resized = sum(1 for name, master in synthesized.items() if name in final and final[name] != master)
    removed = sum(1 for name in synthesized if name not in final)
    missing_sizes = sorted({master for master in final.values() if master not in sizes})

    # Report
    print(f"{'kind':<20} {'cells':>7} {'area um2':>11}")
    for label in [kind for kind, _ in KINDS] + ["tie cells", "other"]:
        if counts[label]:
            print(f"{label:<20} {counts[label]:>7} {areas[label]:>11.1f}")
    print(f"{'resized':<20} {resized:>7}")
    print(f"{'removed':<20} {removed:>7}")
    if missing_sizes and args.lef:
        print("added_cells: FAIL, no LEF size for " + " ".join(missing_sizes[:5]))
        return 1
    if unknown:
        print("added_cells: FAIL, %d added cells of no known kind, such as %s" % (len(unknown), " ".join(unknown[:5])))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
