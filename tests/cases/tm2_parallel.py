#!/usr/bin/env python3
# TopMetal2 spacing case

import sys

import klayout.db as db

# Pairs of vertical TopMetal2 lines: widths, gap and length in um, and whether the rule is broken
PAIRS = [
    (6.0, 6.0, 3.0, 100.0, True),
    (6.0, 2.0, 3.0, 100.0, True),
    (6.0, 6.0, 6.0, 100.0, False),
    (6.0, 6.0, 3.0, 40.0, False),
    (4.8, 4.8, 3.0, 100.0, False),
    (5.0, 5.0, 3.0, 100.0, False),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tm2_parallel.py OUT.gds EXPECTED")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_parallel")
    layer = layout.layer(134, 0)

    # Draw each pair 50 um to the right of the last
    x = 0.0
    for left, right, gap, length, broken in PAIRS:
        top.shapes(layer).insert(db.DBox(x, 0.0, x + left, length))
        top.shapes(layer).insert(db.DBox(x + left + gap, 0.0, x + left + gap + right, length))
        x += left + gap + right + 50.0

    layout.write(sys.argv[1])
    with open(sys.argv[2], "w") as expected:
        expected.write(f"{sum(pair[-1] for pair in PAIRS)}\n")


if __name__ == "__main__":
    main()
