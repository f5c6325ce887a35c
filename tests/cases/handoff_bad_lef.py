#!/usr/bin/env python3
# LEF with one pin moved and two pins swapped in order

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_bad_lef.py LEF OUT")
    text = open(sys.argv[1]).read()
    pins = list(re.finditer(r"^\s*PIN (\S+)\n.*?^\s*END \1\s*$\n", text, re.M | re.S))
    signal = [pin for pin in pins if not re.search(r"USE (POWER|GROUND)", pin.group(0))]
    if len(signal) < 3:
        sys.exit("handoff_bad_lef: fewer than three signal pins")

    # Move the first signal pin's shapes 1 um north
    moved = re.sub(r"(RECT\s+)([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)",
                   lambda m: f"{m.group(1)}{m.group(2)} {float(m.group(3)) + 1:.3f} {m.group(4)} {float(m.group(5)) + 1:.3f}",
                   signal[0].group(0))

    # Swap the second and third signal pins
    second, third = signal[1], signal[2]
    pieces = []
    cursor = 0
    for pin, replacement in ((signal[0], moved), (second, third.group(0)), (third, second.group(0))):
        pieces.append(text[cursor:pin.start()])
        pieces.append(replacement)
        cursor = pin.end()
    pieces.append(text[cursor:])
    open(sys.argv[2], "w").write("".join(pieces))
    print(f"handoff_bad_lef: {signal[0].group(1)} moved 1 um, {second.group(1)} and {third.group(1)} swapped")


if __name__ == "__main__":
    main()
