#!/usr/bin/env python3
# Wires of the routed nets, from the scratch session's DEF

import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(\s+-?\d+)?\s*\)")


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


def net_entries(text):
    entries = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        entries[match.group(1)] = match.group(2)
    return entries


def pins(body):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0]))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: metal_wires.py BASE_DEF ROUTED_DEF NET_LIST OUT_WIRES")
    base_path, routed_path, list_path, out_path = sys.argv[1:]
    base_text = Path(base_path).read_text()
    routed_text = Path(routed_path).read_text()
    names = Path(list_path).read_text().split()

    # The router must have defined no via that the layout lacks
    base_vias = set(re.findall(r"^\s*- (\S+)", section(base_text, "VIAS"), re.M))
    new_vias = set(re.findall(r"^\s*- (\S+)", section(routed_text, "VIAS"), re.M)) - base_vias
    if new_vias:
        sys.exit(f"metal_wires: FAIL, the route defines vias that the layout lacks: {sorted(new_vias)}")

    # One line a step: net, path (layer), point, via, rect (relative to the last point)
    base = net_entries(base_text)
    routed = net_entries(routed_text)
    lines = []
    for name in names:
        if name not in base or name not in routed:
            sys.exit(f"metal_wires: FAIL, net {name} is missing from one of the layouts")
        if pins(base[name]) != pins(routed[name]):
            sys.exit(f"metal_wires: FAIL, net {name} connects other pins in the routed layout")
        body = routed[name]
        if "+ ROUTED" not in body:
            if len(pins(body)) > 1:
                sys.exit(f"metal_wires: FAIL, net {name} was not routed")
            continue
        lines.append(f"net {name}")
        for statement in re.split(r"\+ ROUTED|\bNEW\b", body[body.index("+ ROUTED"):])[1:]:
            tokens = re.findall(r"\([^)]*\)|RECT|\S+", statement)
            lines.append(f"path {tokens[0]}")
            last = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "RECT":
                    lines.append("rect " + " ".join(tokens[index + 1].strip("() ").split()))
                    index += 2
                    continue
                point = POINT.fullmatch(token)
                if point:
                    x = last[0] if point.group(1) == "*" else int(point.group(1))
                    y = last[1] if point.group(2) == "*" else int(point.group(2))
                    if point.group(3):
                        sys.exit(f"metal_wires: FAIL, net {name} has a wire extension, which this script does not take")
                    lines.append(f"point {x} {y}")
                    last = (x, y)
                elif token.startswith("("):
                    sys.exit(f"metal_wires: FAIL, net {name} has a step '{token}' that this script does not take")
                else:
                    lines.append(f"via {token}")
                index += 1
    Path(out_path).write_text("\n".join(lines) + "\n")
    print(f"metal_wires: {len(names)} nets of {routed_path} written to {out_path}, {len(lines)} steps")


if __name__ == "__main__":
    main()
