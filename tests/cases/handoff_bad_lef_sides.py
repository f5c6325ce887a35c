#!/usr/bin/env python3
# LEF with one west pin put on the east edge and two west pins swapped in place

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_bad_lef_sides.py LEF OUT")
    text = open(sys.argv[1]).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    width = float(size.group(1))
    pins = [pin for pin in re.finditer(r"^\s*PIN (\S+)\n.*?^\s*END \1\s*$\n", text, re.M | re.S)
            if not re.search(r"USE (POWER|GROUND)", pin.group(0))]
    rect = r"(RECT\s+)([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)"

    # Find the west pins, nearest the west edge
    west = []
    for pin in pins:
        first = re.search(rect, pin.group(0))
        if first and float(first.group(2)) < 1.0:
            west.append(pin)
    if len(west) < 3:
        sys.exit("handoff_bad_lef_sides: fewer than three pins on the west edge")

    # Mirror the first west pin onto the east edge
    mirrored = re.sub(rect, lambda m: f"{m.group(1)}{width - float(m.group(4)):.3f} {m.group(3)} "
                      f"{width - float(m.group(2)):.3f} {m.group(5)}", west[0].group(0))

    # Swap the shapes of the second and last west pins
    def shapes(pin):
        return re.findall(r"^\s*RECT .*$", pin.group(0), re.M)
    second, last = west[1], west[-1]
    swapped = {}
    for pin, other in ((second, last), (last, second)):
        own_rects, other_rects = shapes(pin), shapes(other)
        if len(own_rects) != len(other_rects):
            sys.exit("handoff_bad_lef_sides: the two pins have different shape counts")
        body = pin.group(0)
        for own_rect, other_rect in zip(own_rects, other_rects):
            body = body.replace(own_rect, "\0" + other_rect.strip(), 1)
        swapped[pin.start()] = body.replace("\0", "      ")

    pieces = []
    cursor = 0
    for pin in sorted([west[0], second, last], key=lambda pin: pin.start()):
        pieces.append(text[cursor:pin.start()])
        pieces.append(mirrored if pin is west[0] else swapped[pin.start()])
        cursor = pin.end()
    pieces.append(text[cursor:])
    open(sys.argv[2], "w").write("".join(pieces))
    print(f"handoff_bad_lef_sides: {west[0].group(1)} put on the east edge, "
          f"{second.group(1)} and {last.group(1)} swapped in place")


if __name__ == "__main__":
    main()
