#!/usr/bin/env python3
# Hand-off views as a chip team reads them

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
PORT_GROUPS = [
    ("s_axis_*", re.compile(r"^s_axis_")),
    ("ahb_*", re.compile(r"^ahb_")),
    ("irq", re.compile(r"^irq$")),
    ("fab_rst_n", re.compile(r"^fab_rst_n$")),
    ("ch_rst_n", re.compile(r"^ch_rst_n$")),
    ("chan_*", re.compile(r"^chan_")),
    ("scan_*", re.compile(r"^scan_(in|out)")),
]
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPES = (2, 16)
LABEL_DATATYPE = 25

failures = []


def report(passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {text}", flush=True)
    if not passed:
        failures.append(text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Provenance beside the views
def check_provenance(handoff):
    path = handoff / "PROVENANCE.txt"
    if not path.exists():
        report(False, f"provenance: no {path}")
        return
    text = path.read_text()
    for key in ("commit", "dirty", "written", "layout", "record"):
        report(re.search(rf"^{key} \S", text, re.M) is not None, f"provenance: {key} line")
    listed = dict((name, digest) for digest, name in re.findall(r"^([0-9a-f]{64})\s+(\S+)$", text, re.M))
    views = [item.name for item in handoff.iterdir() if item.suffix in (".gds", ".lef", ".lib", ".v", ".spef", ".sdc")]
    missing = sorted(set(views) - set(listed))
    report(not missing, f"provenance: every view listed{'' if not missing else ', missing ' + ', '.join(missing)}")
    changed = sorted(name for name, digest in listed.items() if not (handoff / name).exists() or sha256(handoff / name) != digest)
    report(not changed, f"provenance: {len(listed)} sha256 sums match{'' if not changed else ', changed ' + ', '.join(changed)}")


# Netlist against the routed netlist that passed LVS
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*(\.|$)")


def instances(path):
    found = Counter()
    for line in Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            found[(match.group(2), match.group(1))] += 1
    return found


def check_netlist(netlist, reference):
    if sha256(netlist) == sha256(reference):
        report(True, f"netlist: {netlist.name} is {reference} byte for byte")
    ours = instances(netlist)
    theirs = instances(reference)
    report(len(ours) > 0, f"netlist: {len(ours)} instances read")
    extra = ours - theirs
    lacking = theirs - ours
    report(not extra and not lacking,
           f"netlist: cell for cell with {reference} ({len(extra)} extra, {len(lacking)} missing)")
    for (name, cell) in list(extra)[:5] + list(lacking)[:5]:
        print(f"      {name} {cell}")


# Constraints read back with the netlist and parasitics
def check_timing(args, handoff, work, mode, corner, signoff_figures):
    sdc = (args.sdc_dir or handoff) / f"percale_enc_{mode}_{corner}.sdc"
    libs = [f"{args.kit}/sg13g2_stdcell/lib/sg13g2_stdcell_{CORNER_NAMES[corner]}.lib",
            f"{args.kit}/sg13g2_sram/lib/{args.sram}_{SRAM_CORNER_NAMES[corner]}.lib"]
    if args.cell_liberty_dir:
        libs[0] = f"{args.cell_liberty_dir}/sg13g2_stdcell_{CORNER_NAMES[corner]}.lib"
    for item in libs + [str(sdc), str(handoff / f"percale_enc_{corner}.spef")]:
        if not Path(item).exists():
            report(False, f"timing {mode} {corner}: no {item}")
            return
    stem = work / f"{mode}_{corner}"
    env = dict(os.environ, CHECK_LIBS=" ".join(libs), CHECK_NETLIST=str(handoff / "percale_enc.v"), CHECK_TOP="percale_enc",
               CHECK_SPEF=str(handoff / f"percale_enc_{corner}.spef"), CHECK_SDC=str(sdc), CHECK_REPORT=str(stem))
    command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(args.sta_script)]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        report(False, f"timing {mode} {corner}: {error}")
        return
    log = result.stdout + result.stderr
    Path(f"{stem}.log").write_text(log)
    warnings = [line for line in log.splitlines() if re.search(r"warning|error|not found|unmatched|unresolved", line, re.I)]
    report(result.returncode == 0 and not warnings,
           f"timing {mode} {corner}: read and linked with every constraint matched ({len(warnings)} warnings)")
    for line in warnings[:10]:
        print(f"      {line}")
    slacks = dict(re.findall(r"^slack: (setup|hold) (-?[\d.]+)$", log, re.M))
    periods = [float(value) for value in re.findall(r"create_clock .*-period (\S+)", sdc.read_text())]
    if len(slacks) != 2 or not periods:
        report(False, f"timing {mode} {corner}: no slack or no clock period in the session")
        return
    tolerance = max(0.010, args.tolerance_share * min(periods))
    for check in ("setup", "hold"):
        key = f"{check}_slack_{mode}_{CORNER_NAMES[corner]}_ns"
        if key not in signoff_figures:
            report(False, f"timing {mode} {corner} {check}: sign-off gives no {key}")
            continue
        ours = float(slacks[check])
        theirs = signoff_figures[key]
        report(abs(ours - theirs) <= tolerance,
               f"timing {mode} {corner} {check}: {ours:+.3f} ns against sign-off {theirs:+.3f} ns, "
               f"difference {1000 * (ours - theirs):+.0f} ps, tolerance {1000 * tolerance:.0f} ps")


# LEF pins and blockages against the GDS
def lef_macro(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            rect_match = re.match(r"\s*RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", line)
            if layer_match:
                layer = layer_match.group(1)
            elif rect_match and layer:
                shapes.append((layer, tuple(float(value) for value in rect_match.groups())))
        pins[match.group(1)] = shapes
    obstructions = {}
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            rect_match = re.match(r"\s*RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", line)
            if layer_match:
                layer = layer_match.group(1)
            elif rect_match and layer:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in rect_match.groups()))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions


def edge(box, width, height):
    x1, y1, x2, y2 = box
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(gaps, key=gaps.get)


def check_lef_gds(lef, gds):
    try:
        import klayout.db as kdb
    except ImportError:
        report(False, "lef: klayout's Python module is missing")
        return
    size, pins, obstructions = lef_macro(lef)
    report(size is not None and len(pins) > 0, f"lef: outline {size} and {len(pins)} signal pins read")
    if size is None:
        return
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    dbu = layout.dbu
    report(abs(top.bbox().width() * dbu - size[0]) < 0.01 and abs(top.bbox().height() * dbu - size[1]) < 0.01,
           f"lef: outline {size[0]} x {size[1]} um against the GDS {top.bbox().width() * dbu:.3f} x {top.bbox().height() * dbu:.3f} um")

    # Pin shapes and labels of the top cell
    gds_pins = {}
    for name, number in LAYERS.items():
        boxes = []
        for datatype in PIN_DATATYPES:
            index = layout.find_layer(number, datatype)
            if index is not None:
                boxes += [shape.box for shape in top.shapes(index).each() if shape.is_box()]
        labels = {}
        for datatype in (LABEL_DATATYPE,) + PIN_DATATYPES:
            index = layout.find_layer(number, datatype)
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_text():
                        labels.setdefault(shape.text.string, []).append(shape.text.trans.disp)
        gds_pins[name] = (boxes, labels)

    mismatched = []
    for pin, shapes in sorted(pins.items()):
        for layer, rect in shapes:
            box = kdb.Box(*(round(value / dbu) for value in rect))
            boxes, labels = gds_pins.get(layer, ([], {}))
            shape_found = any(abs(other.left - box.left) <= 5 and abs(other.bottom - box.bottom) <= 5
                              and abs(other.right - box.right) <= 5 and abs(other.top - box.top) <= 5 for other in boxes)
            label_found = any(box.enlarged(5, 5).contains(point) for point in labels.get(pin, []))
            if not shape_found or not label_found:
                mismatched.append(f"{pin} {layer} {rect} {edge(rect, *size)}: "
                                  f"{'no pin shape' if not shape_found else ''}{' ' if not shape_found and not label_found else ''}"
                                  f"{'no label' if not label_found else ''}")
    edges = Counter(edge(rect, *size) for shapes in pins.values() for _, rect in shapes)
    report(not mismatched, f"lef: {len(pins)} pins match the GDS pin shapes and labels by layer and position "
                           f"({', '.join(f'{count} {side}' for side, count in sorted(edges.items()))})")
    for line in mismatched[:10]:
        print(f"      {line}")

    # Every routing shape of the GDS lies under a blockage or a pin of its layer
    for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        index = layout.find_layer(LAYERS[name], 0)
        if index is None:
            continue
        drawn = kdb.Region(top.begin_shapes_rec(index))
        cover = kdb.Region()
        for rect in obstructions.get(name, []):
            cover.insert(kdb.Box(*(round(value / dbu) for value in rect)))
        for shapes in pins.values():
            for layer, rect in shapes:
                if layer == name:
                    cover.insert(kdb.Box(*(round(value / dbu) for value in rect)))
        outside = drawn - cover
        report(outside.is_empty(), f"lef: {name} drawn shapes all under the LEF blockage or pins "
                                   f"({outside.count()} outside, {len(obstructions.get(name, []))} blockage rectangles)")


# Liberty figures against sign-off's
def liberty_arcs(path):
    arcs = []
    capacitance = {}
    owner = []
    depth = 0
    timing = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r'\s*(pin|bus)\("?([^")]+)"?\)\s*\{', line)
        if header:
            owner.append((header.group(2), depth))
        if re.match(r"\s*timing\(\)\s*\{", line):
            timing = {"pin": owner[-1][0] if owner else None, "values": [], "depth": depth}
        if timing is not None:
            table = re.match(r"\s*(\w+)\((?:template_\w+|scalar)\)\s*\{", line)
            if table:
                timing["table"] = table.group(1)
            related = re.search(r'related_pin : "([^"]+)"', line)
            kind = re.search(r"timing_type : (\w+)", line)
            if related:
                timing["related"] = related.group(1)
            if kind:
                timing["type"] = kind.group(1)
            wanted = timing.get("table") in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
            if wanted and ("values(" in line or re.match(r'\s*"[\d.,-]', line)):
                timing["values"] += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line.split("values(")[-1])]
        cap = re.match(r"\s*capacitance : ([\d.]+);", line)
        if cap and owner and owner[-1][0] not in capacitance:
            capacitance[owner[-1][0]] = float(cap.group(1))
        depth += line.count("{") - line.count("}")
        if timing is not None and depth <= timing["depth"]:
            arcs.append(timing)
            timing = None
        while owner and depth <= owner[-1][1]:
            owner.pop()
    return arcs, capacitance


def check_liberty(handoff, corner, signoff_figures):
    path = handoff / f"percale_enc_{corner}.lib"
    if not path.exists():
        report(False, f"liberty {corner}: no {path}")
        return []
    arcs, capacitance = liberty_arcs(path)
    rows = []
    for clock in ("ch_clk", "fab_clk"):
        tree = {arc["type"]: arc["values"] for arc in arcs if arc["pin"] == clock and arc.get("type", "").endswith("clock_tree_path")}
        key = f"clock_arrival_{clock}_func_{CORNER_NAMES[corner]}_ns"
        have = clock in capacitance and "min_clock_tree_path" in tree and "max_clock_tree_path" in tree and key in signoff_figures
        report(have, f"liberty {corner} {clock}: pin capacitance, clock tree latency and sign-off's mean arrival found")
        if have:
            low = min(tree["min_clock_tree_path"])
            high = max(tree["max_clock_tree_path"])
            mean = signoff_figures[key]
            rows.append((corner, clock, f"{1000 * capacitance[clock]:.1f} fF", f"{low:.3f} to {high:.3f}", f"{mean:.3f}"))
            print(f"      {corner} {clock}: {1000 * capacitance[clock]:.1f} fF, latency {low:.3f} to {high:.3f} ns, "
                  f"sign-off mean arrival {mean:.3f} ns")
    for group, pattern in PORT_GROUPS:
        found = {}
        for arc in arcs:
            if arc["pin"] and pattern.match(arc["pin"]) and arc.get("type") in ("setup_rising", "hold_rising", "rising_edge") and arc["values"]:
                found.setdefault(arc["type"], []).extend(arc["values"])
        text = ", ".join(f"{kind} {min(values):.3f} to {max(values):.3f}" for kind, values in sorted(found.items()))
        report(bool(found), f"liberty {corner} {group}: {text or 'no arcs'}")
        rows.append((corner, group, found))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="a sign-off run's out folder")
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--sram", required=True)
    parser.add_argument("--reference-netlist", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--sta-script", type=Path, default=Path(__file__).with_name("check_handoff_timing.tcl"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sdc-dir", type=Path, help="read the SDC from here instead of the hand-off folder")
    parser.add_argument("--cell-liberty-dir", help="read the standard cells' Liberty from here instead of the kit")
    parser.add_argument("--tolerance-share", type=float, default=0.02, help="share of the shortest clock period")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--skip", nargs="*", default=[], choices=["provenance", "netlist", "lef", "liberty"])
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    record = args.signoff / "report.json"
    if not record.exists():
        report(False, f"sign-off: no {record}")
        return 1
    figures = json.loads(record.read_text()).get("figures", {})

    print("check_handoff: provenance", flush=True)
    if "provenance" not in args.skip:
        check_provenance(args.handoff)
    print("check_handoff: netlist", flush=True)
    if "netlist" not in args.skip:
        check_netlist(args.handoff / "percale_enc.v", args.reference_netlist)
    print("check_handoff: constraints and slack", flush=True)
    for mode in args.modes:
        for corner in args.corners:
            check_timing(args, args.handoff, args.work, mode, corner, figures)
    if "lef" not in args.skip:
        print("check_handoff: LEF against GDS", flush=True)
        check_lef_gds(args.handoff / "percale_enc.lef", args.handoff / "percale_enc.gds")
    if "liberty" not in args.skip:
        print("check_handoff: Liberty", flush=True)
        for corner in args.corners:
            check_liberty(args.handoff, corner, figures)

    if failures:
        print(f"check_handoff: FAIL, {len(failures)} checks missed")
        return 1
    print("check_handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
