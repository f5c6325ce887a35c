#!/usr/bin/env python3
"""Bad floorplan case of the compact derivative for the floorplan check"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: floorplan_compact_bad.py PLACED_DEF BAD_DEF EXPECTED")
    source, target, expected = sys.argv[1:]
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    faults = []
    count = 0

    # Turn a bank 1 macro so that its pins face the core's south edge
    text, turned = re.subn(r"(- u_buffer\.u_bank1_macro1\.u_macro \S+ \+ (?:FIXED|PLACED) \( \S+ \S+ \)) FS", r"\1 N", text)
    count += turned
    faults.append("u_buffer.u_bank1_macro1.u_macro faces its channel (N, bank 1 row)")

    # Lower a bank 0 macro by 10 um, off the core's north edge
    def lower(match):
        return f"{match.group(1)}{int(match.group(2)) - 10 * units} )"
    text, lowered = re.subn(r"(- u_buffer\.u_bank0_macro1\.u_macro \S+ \+ (?:FIXED|PLACED) \( \S+ )(\d+) \)", lower, text)
    count += lowered
    faults.append("bank 0's row is flush with the core's north edge")

    # Swap two AHB pins on the west edge
    places = {}
    for name in ("ahb_hwdata[0]", "ahb_hwdata[31]"):
        match = re.search(r"- %s \+ NET .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)" % re.escape(name), text, re.S)
        places[name] = match.groups() if match else None
    if all(places.values()):
        first, second = places["ahb_hwdata[0]"], places["ahb_hwdata[31]"]
        for name, (x, y) in (("ahb_hwdata[0]", second), ("ahb_hwdata[31]", first)):
            text = re.sub(r"(- %s \+ NET .*?\+ (?:PLACED|FIXED) \( )\d+ \d+ \)" % re.escape(name), rf"\g<1>{x} {y} )", text, count=1, flags=re.S)
        count += 1
    faults.append("the west edge keeps the earlier order")

    # Put a buffer into the corridor
    text, moved = re.subn(r"(- (?:input|load_slew)\S* sg13g2_buf_\S+ (?:\+ SOURCE \S+ )?\+ PLACED \( )\S+ \S+( \))", rf"\g<1>{1200 * units} {650 * units}\2", text, count=1)
    count += moved
    faults.append("corridor holds no cell")

    if count != 4:
        sys.exit("floorplan_compact_bad: the placed DEF does not have the expected macros, pins and buffers")
    open(target, "w").write(text)
    open(expected, "w").write("\n".join(faults) + "\n")
    print(f"floorplan_compact_bad: wrote {target} with {len(faults)} faults")


if __name__ == "__main__":
    main()
