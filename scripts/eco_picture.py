#!/usr/bin/env python3
# Where an engineering change put its cells

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    for name, master, x, y in COMPONENT.findall(text[start:end]):
        cells[name] = (master, int(x) / units, int(y) / units)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Draw the layout with the cells that a change added and removed.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--changed", required=True, help="DEF after the change")
    parser.add_argument("--layers", required=True, help="KLayout layer properties")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--mark", type=float, default=24.0, help="side of each cell's mark in um")
    args = parser.parse_args()

    # Compare the placed cells, fill aside
    start = read_components(args.start)
    changed = read_components(args.changed)
    fill = re.compile(r"^FILLER_|sg13g2_fill_")
    added = {name: cell for name, cell in changed.items() if name not in start and not fill.search(name + " " + cell[0])}
    removed = {name: cell for name, cell in start.items() if name not in changed and not fill.search(name + " " + cell[0])}
    moved = [name for name, cell in start.items() if name in changed and changed[name][1:] != cell[1:]
             and not fill.search(name + " " + cell[0])]
    print(f"eco_picture: {len(added)} cells added, {len(removed)} removed, {len(moved)} moved")
    if not added:
        sys.exit("eco_picture: the changed layout adds no cell")

    # Mark them on layers of their own over the layout
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"eco_picture: {args.gds} has no cell {args.top}")
    half = args.mark / 2
    marks = {"added": (layout.layer(1000, 0), added), "removed": (layout.layer(1001, 0), removed)}
    for layer, cells in marks.values():
        for master, x, y in cells.values():
            top.shapes(layer).insert(db.DBox(x - half, y - half, x + half, y + half))

    # Outline the SRAMs, so that the marks can be placed by eye
    outline = layout.layer(1002, 0)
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
        props.fill_color = 0xE4E4E4
        props.frame_color = 0xB0B0B0
        props.transparent = False
        props.width = 1
        view.set_layer_properties(iterator, props)
        iterator.next()
    for (number, colour, dither) in ((1002, 0x404040, 1), (1000, 0xE00000, 0), (1001, 0x0040D0, 0)):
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
    print(f"eco_picture: wrote {args.out}, {args.width} x {height} pixels, added cells red, removed cells blue")


if __name__ == "__main__":
    main()
