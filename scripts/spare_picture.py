#!/usr/bin/env python3
# Where the spare cells stand, by kind

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_list import INPUT_TIE, SPARE  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)

# Colour of each class of kinds, on a layer of its own
CLASSES = [
    ("flops", ("flop",), 0xE00000),
    ("ties", ("tiehi", "tielo"), 0xF08000),
    ("buffers and inverters", ("buf", "inv"), 0x00A000),
    ("two-input gates", ("nand2", "nor2", "and2", "xor2"), 0x0040D0),
    ("AOI, OAI, A21O and MUX2", ("a21oi", "o21ai", "a21o", "mux2"), 0xA000C0),
]


def main():
    parser = argparse.ArgumentParser(description="Draw the layout with its spare cells marked by kind.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the spares")
    parser.add_argument("--layers", required=True, help="KLayout layer properties")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--mark", type=float, default=10.0, help="side of each cell's mark in um")
    args = parser.parse_args()

    # Find the spares, the ties that hold their inputs aside
    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    spares = []
    for name, master, x, y in COMPONENT.findall(text[start:end]):
        match = SPARE.match(name.replace("\\", ""))
        if match and not INPUT_TIE.match(name.replace("\\", "")):
            spares.append((match.group("kind"), int(x) / units, int(y) / units))
    if not spares:
        sys.exit(f"spare_picture: {args.def_file} has no spare cells")

    # Mark them on one layer for each class over the layout
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"spare_picture: {args.gds} has no cell {args.top}")
    half = args.mark / 2
    counts = {}
    for number, (label, kinds, colour) in enumerate(CLASSES):
        layer = layout.layer(1000 + number, 0)
        for kind, x, y in spares:
            if kind in kinds:
                top.shapes(layer).insert(db.DBox(x - half, y - half, x + half, y + half))
                counts[label] = counts.get(label, 0) + 1
    unknown = sorted({kind for kind, _, _ in spares} - {kind for _, kinds, _ in CLASSES for kind in kinds})
    if unknown:
        sys.exit(f"spare_picture: no colour for the kinds {' '.join(unknown)}")

    # Outline the SRAMs and the die
    outline = layout.layer(1100, 0)
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_"):
            top.shapes(outline).insert(instance.dbbox())
    top.shapes(outline).insert(top.dbbox())

    # Draw the layout in grey and the marks on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.load_layer_props(args.layers)
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current().dup()
        props.fill_color = 0xE8E8E8
        props.frame_color = 0xC0C0C0
        props.transparent = False
        props.width = 1
        view.set_layer_properties(iterator, props)
        iterator.next()
    marks = [(1100, 0x404040, 1)] + [(1000 + number, colour, 0) for number, (_, _, colour) in enumerate(CLASSES)]
    for number, colour, dither in marks:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        props.width = 2
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    for label, kinds, colour in CLASSES:
        print(f"spare_picture: {label} #{colour:06x}, {counts.get(label, 0)} cells")
    print(f"spare_picture: wrote {args.out}, {args.width} x {height} pixels, {len(spares)} spares")


if __name__ == "__main__":
    main()
