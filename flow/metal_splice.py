#!/usr/bin/env python3
# Splice routed nets into a DEF

import sys
from pathlib import Path


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(i for i, line in enumerate(lines) if line.startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            current = line.split()[1]
            found[current] = []
            order.append(current)
        found[current].append(line)
    return found, order


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: metal_splice.py BASE_DEF ROUTED_DEF NET_LIST OUT_DEF")
    base_path, routed_path, list_path, out_path = sys.argv[1:]
    base = Path(base_path).read_text().splitlines()
    routed = Path(routed_path).read_text().splitlines()
    names = [n for n in Path(list_path).read_text().split() if n]

    # Take over the vias that the router defined for the new wires
    base_vias_at = section(base, "VIAS")
    routed_vias_at = section(routed, "VIAS")
    base_vias, _ = entries(base, *base_vias_at)
    routed_vias, routed_via_order = entries(routed, *routed_vias_at)
    added_vias = []
    for name in routed_via_order:
        if name in base_vias:
            if base_vias[name] != routed_vias[name]:
                sys.exit(f"metal_splice: FAIL, via {name} differs between the two layouts")
            continue
        added_vias.append(name)

    # Swap in each routed net whole
    nets_at = section(base, "NETS")
    base_nets, net_order = entries(base, *nets_at)
    routed_nets, _ = entries(routed, *section(routed, "NETS"))
    for name in names:
        if name not in base_nets or name not in routed_nets:
            sys.exit(f"metal_splice: FAIL, net {name} is missing from one of the layouts")
        head = lambda lines: " ".join(" ".join(lines).split("+")[0].split())
        if head(base_nets[name]) != head(routed_nets[name]):
            sys.exit(f"metal_splice: FAIL, net {name} connects other pins in the routed layout")
        if not any("ROUTED" in line for line in routed_nets[name]) and len(routed_nets[name]) > 1:
            sys.exit(f"metal_splice: FAIL, net {name} was not routed")
        base_nets[name] = routed_nets[name]

    out = base[:base_vias_at[0]]
    out.append(f"VIAS {len(base_vias) + len(added_vias)} ;")
    for name in list(entries(base, *base_vias_at)[1]):
        out += base_vias[name]
    for name in added_vias:
        out += routed_vias[name]
    out += base[base_vias_at[1]:nets_at[0] + 1]
    for name in net_order:
        out += base_nets[name]
    out += base[nets_at[1]:]
    Path(out_path).write_text("\n".join(out) + "\n")
    print(f"metal_splice: {len(names)} nets and {len(added_vias)} vias of {routed_path} put into {out_path}")


if __name__ == "__main__":
    main()
