#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import sys
import time

import klayout.db as db

# TopMetal2 drawing, pin and fill
TOPMETAL2 = [(134, 0), (134, 2), (134, 22)]
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def read_layout(path, lef_files, map_file):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.lower().endswith(".def"):
        config = options.lefdef_config
        config.lef_files = lef_files
        config.map_file = map_file
        config.read_lef_with_def = False
    layout.read(path, options)
    return layout


def topmetal2(layout):
    top = layout.top_cell()
    region = db.Region()
    found = False
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if (info.layer, info.datatype) in TOPMETAL2:
            region += db.Region(top.begin_shapes_rec(layer_index))
            found = True
    return region.merged(), found


def check(path, region, dbu):
    # Keep the parts wider than 5 um, since an opening by just over half that width removes the rest
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = region.sized(-half).sized(half) & region

    # Spacings under 5 um with a parallel run over 50 um, between any two TopMetal2 edges
    run = int(round(RUN_UM / dbu)) + 1
    pairs = region.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None, run)
    flagged = [pair for pair in pairs.each() if not db.Region(pair.polygon(0)).sized(1).interacting(wide).is_empty()]

    print(f"tm2: {path}: {region.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE_UM:g} um")
    for pair in flagged[:20]:
        box = pair.bbox()
        print(f"FAIL  {pair.distance() * dbu:.3f} um next to a wide line over a {pair.first.length() * dbu:.1f} um run at "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
    count = len(flagged)
    closest = f", closest {min(pair.distance() for pair in flagged) * dbu:.3f} um" if flagged else ""
    print(f"tm2: {path}: {count} wide-line spacings under {SPACE_UM:g} um with a run over {RUN_UM:g} um{closest}")
    return count


def main():
    parser = argparse.ArgumentParser(description="Check the TopMetal2 spacing of wide lines in a GDS or DEF.")
    parser.add_argument("layouts", nargs="+", help="GDS or DEF files")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, for a DEF")
    parser.add_argument("--map", help="the kit's layer map, for a DEF")
    args = parser.parse_args()

    total = 0
    for path in args.layouts:
        started = time.time()
        print(f"tm2: reading {path}", flush=True)
        try:
            layout = read_layout(path, args.lef, args.map)
        except Exception as error:
            print(f"tm2: FAIL, cannot read {path}: {error}")
            return 1
        region, found = topmetal2(layout)
        if not found or region.is_empty():
            print(f"tm2: FAIL, {path} has no TopMetal2 shapes")
            return 1
        total += check(path, region, layout.dbu)
        print(f"tm2: {path} checked in {time.time() - started:.0f} s", flush=True)

    if total:
        print(f"tm2: FAIL, {total} wide-line spacings under {SPACE_UM:g} um")
        return 1
    print(f"tm2: PASS, every TopMetal2 line wider than {WIDE_UM:g} um keeps {SPACE_UM:g} um to its neighbours")
    return 0


if __name__ == "__main__":
    sys.exit(main())
