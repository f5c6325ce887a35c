#!/usr/bin/env python3
# Failing setup endpoints by unit and path class

USAGE = "usage: endpoint_classes.py LIST [LIST ...]"

# A list holds "slack endpoint startpoint clock" lines (scripts/failing_endpoints.tcl). A class is the end unit,
# the start unit and the end register's name without its indices; SRAM pins and ports stand under their own names.
import re
import sys
from collections import defaultdict


def unit(name):
    """Unit of an instance pin or port: the instance's hierarchy without its cell, down to three levels."""
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    inst = name.rsplit("/", 1)[0]
    parts = [re.sub(r"\[\d+\]", "[*]", p) for p in inst.split(".")]
    if parts[0] == "u_buffer" and len(parts) > 1 and "macro" in parts[1]:
        return "u_buffer.SRAM"
    parts = parts[:-1] or ["top"]
    return ".".join(parts[:3])


def stem(name):
    if "/" not in name:
        return re.sub(r"\[\d+\]$", "", name)
    inst = name.rsplit("/", 1)[0]
    inst = re.sub(r"\$_[A-Z0-9_]+_?$", "", inst)
    inst = re.sub(r"\[\d+\]", "[*]", inst)
    return inst


def main():
    if len(sys.argv) < 2:
        sys.exit(USAGE)
    for path in sys.argv[1:]:
        rows = []
        for number, line in enumerate(open(path), 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: cannot read: {line.strip()}")
            rows.append((float(fields[0]), fields[1], fields[2], fields[3]))
        classes = defaultdict(list)
        for slack, end, start, clock in rows:
            classes[(unit(end), unit(start), stem(end), clock)].append(slack)
        total = sum(s for s, *_ in rows if s < 0)
        print(f"{path}: {len(rows)} endpoints, worst {min((r[0] for r in rows), default=0):.3f} ns, TNS {total:.3f} ns")
        print(f"  {'count':>5} {'worst':>7} {'TNS':>8}  class (end unit <- start unit: end register, clock)")
        for key, slacks in sorted(classes.items(), key=lambda item: min(item[1])):
            end_unit, start_unit, end_stem, clock = key
            print(f"  {len(slacks):5d} {min(slacks):7.3f} {sum(s for s in slacks if s < 0):8.3f}  "
                  f"{end_unit} <- {start_unit}: {end_stem}, {clock}")


if __name__ == "__main__":
    main()
