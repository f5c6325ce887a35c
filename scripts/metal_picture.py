#!/usr/bin/env python3
# Spares that a metal-only change used, and the route of its longest net

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = {name: (master, int(x) / units, int(y) / units)
             for name, master, x, y in COMPONENT.findall(text[start:end])}
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    return units, cells, nets


def net_segments(nets, pattern, units):
    # Each ROUTED or NEW statement is a layer, then points; a '*' repeats the coordinate before it
    segments = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.M | re.S):
        if not pattern.fullmatch(match.group(1).replace("\\", "")):
            continue
        for statement in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
            statement = re.sub(r"RECT \([^)]*\)", "", statement)
            points = []
            for x, y in POINT.findall(statement):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for first, second in zip(points, points[1:]):
                segments.append(((first[0] / units, first[1] / units), (second[0] / units, second[1] / units)))
    return segments


def main():
    parser = argparse.ArgumentParser(description="Draw a changed layout with its used spares and one route")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="DEF after the change")
    parser.add_argument("--usage", required=True, help="spare usage list")
    parser.add_argument("--route", required=True, help="regular expression of the nets to draw")
    parser.add_argument("--layers", required=True, help="KLayout layer properties")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--mark", type=float, default=24.0, help="side of each spare's mark in um")
    parser.add_argument("--line", type=float, default=8.0, help="width of the drawn route in um")
    args = parser.parse_args()

    units, cells, nets = read_def(args.layout)
    used = [line.split()[1] for line in open(args.usage) if line.startswith("used ")]
    missing = [name for name in used if name not in cells]
    if not used or missing:
        sys.exit(f"metal_picture: {len(used)} used spares, {len(missing)} not in the layout")
    segments = net_segments(nets, re.compile(args.route), units)
    if not segments:
        sys.exit(f"metal_picture: no routed net matches {args.route}")
    length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in segments)
    print(f"metal_picture: {len(used)} used spares, {len(segments)} wire segments, {length:.0f} um of route")

    # Marks and the route on layers of their own
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"metal_picture: {args.gds} has no cell {args.top}")
    marks = layout.layer(1000, 0)
    half = args.mark / 2
    for name in used:
        master, x, y = cells[name]
        top.shapes(marks).insert(db.DBox(x - half, y - half, x + half, y + half))
    for first, second in segments:
        top.shapes(marks).insert(db.DPath([db.DPoint(*first), db.DPoint(*second)], args.line, args.line / 2,
                                          args.line / 2))
    outline = layout.layer(1002, 0)
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_"):
            top.shapes(outline).insert(instance.dbbox())
    top.shapes(outline).insert(top.dbbox())

    # The layout in grey, the change in red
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
    for number, colour, dither in ((1002, 0x404040, 1), (1000, 0xE00000, 0)):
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
    print(f"metal_picture: wrote {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
