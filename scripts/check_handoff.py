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


# LEF pins against another release's LEF
def check_lef_pins(lef, reference):
    if not Path(reference).is_file():
        report(False, f"lef: no reference LEF {reference}")
        return
    size, pins, _ = lef_macro(lef)
    reference_size, reference_pins, _ = lef_macro(reference)
    report(len(reference_pins) > 0, f"lef: {len(reference_pins)} signal pins read from the reference {reference}")
    report(size == reference_size, f"lef: outline {size} equals the reference's {reference_size}")
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    report(not missing and not extra, f"lef: pin names equal the reference's"
           + (f" (missing {', '.join(missing[:5])}; extra {', '.join(extra[:5])})" if missing or extra else ""))
    report(list(pins) == list(reference_pins), "lef: pins stand in the reference's order")
    moved = [name for name in reference_pins if name in pins and sorted(pins[name]) != sorted(reference_pins[name])]
    report(not moved, f"lef: {len(reference_pins) - len(moved)} of {len(reference_pins)} pins on the reference's layers "
           "and shapes" + (f" (differ: {', '.join(moved[:5])})" if moved else ""))


# LEF pins against another release's LEF on another outline: the same sides, layers and order along each side
def check_lef_sides(lef, reference):
    if not Path(reference).is_file():
        report(False, f"lef: no reference LEF {reference}")
        return
    size, pins, _ = lef_macro(lef)
    reference_size, reference_pins, _ = lef_macro(reference)
    report(len(reference_pins) > 0 and size is not None and reference_size is not None,
           f"lef: {len(reference_pins)} signal pins and the outline read from the reference {reference}")
    if size is None or reference_size is None:
        return
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    report(not missing and not extra, f"lef: pin names equal the reference's"
           + (f" (missing {', '.join(missing[:5])}; extra {', '.join(extra[:5])})" if missing or extra else ""))

    # Side, layer and place along the side of each pin's first shape
    def places(pin_shapes, width, height):
        found = {}
        for name, shapes in pin_shapes.items():
            if not shapes:
                continue
            layer, box = shapes[0]
            side = edge(box, width, height)
            along = (box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
            found[name] = (side, layer, along)
        return found

    own = places(pins, *size)
    theirs = places(reference_pins, *reference_size)
    common = [name for name in theirs if name in own]
    differ = [name for name in common if own[name][:2] != theirs[name][:2]]
    report(len(common) == len(reference_pins) and not differ,
           f"lef: {len(common) - len(differ)} of {len(reference_pins)} pins on the reference's sides and layers"
           + (f" (differ: {', '.join(differ[:5])})" if differ else ""))
    out_of_order = []
    for side in ("west", "east", "south", "north"):
        own_order = sorted((own[name][2], name) for name in common if own[name][0] == side)
        their_order = sorted((theirs[name][2], name) for name in common if theirs[name][0] == side)
        if [name for _, name in own_order] != [name for _, name in their_order]:
            out_of_order.append(side)
    report(not out_of_order, "lef: pins stand in the reference's order along each side"
           + (f" (differ on {', '.join(out_of_order)})" if out_of_order else ""))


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
def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def liberty_view(path):
    templates = {}
    groups = []
    capacitance = {}
    owner = []
    depth = 0
    template = None
    timing = None
    table = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r'\s*(pin|bus)\("?([^")]+)"?\)\s*\{', line)
        if header:
            owner.append((header.group(1), header.group(2), depth))
        started = re.match(r"\s*lu_table_template\((\w+)\)\s*\{", line)
        if started:
            template = {"name": started.group(1), "variables": [], "indices": [], "depth": depth}
        elif template is not None:
            variable = re.match(r"\s*variable_\d : (\w+);", line)
            index = re.match(r'\s*index_\d\("([^"]*)"\)', line)
            if variable:
                template["variables"].append(variable.group(1))
            if index:
                template["indices"].append(numbers(index.group(1)))
        if re.match(r"\s*timing\(\)\s*\{", line):
            timing = {"pin": owner[-1][1] if owner else None, "tables": {}, "early": False, "depth": depth}
        elif timing is not None:
            related = re.search(r'related_pin : "([^"]+)"', line)
            kind = re.search(r"timing_type : (\w+)", line)
            if related:
                timing["related"] = related.group(1)
            if kind:
                timing["type"] = kind.group(1)
            if "sdf_cond" in line:
                timing["early"] = True
            opened = re.match(r"\s*(\w+)\((\w+)\)\s*\{", line)
            if opened:
                table = {"name": opened.group(1), "template": opened.group(2), "text": ""}
            elif table is not None:
                table["text"] += line.split("values(")[-1]
        capacitance_match = re.match(r"\s*capacitance : ([\d.]+);", line)
        if capacitance_match and owner and owner[-1][0] == "pin" and owner[-1][1] not in capacitance:
            capacitance[owner[-1][1]] = float(capacitance_match.group(1))
        depth += line.count("{") - line.count("}")
        if template is not None and depth <= template["depth"]:
            templates[template["name"]] = template
            template = None
        if table is not None and timing is not None and depth <= timing["depth"] + 1:
            timing["tables"][table["name"]] = (table["template"], numbers(table["text"]))
            table = None
        if timing is not None and depth <= timing["depth"]:
            groups.append(timing)
            timing = None
        while owner and depth <= owner[-1][2]:
            owner.pop()
    return templates, groups, capacitance


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    for index in range(len(axis) - 2):
        if value < axis[index + 1]:
            break
    else:
        index = len(axis) - 2
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def table_value(templates, table, point):
    """Read a table at a point given by variable name, between its entries and along its edges"""
    name, values = table
    if name == "scalar":
        return values[0]
    template = templates[name]
    axes = template["indices"]
    at = [point[variable] for variable in template["variables"]]
    if len(axes) == 1:
        low, high, share = interpolate(axes[0], at[0])
        return values[low] + share * (values[high] - values[low])
    row_low, row_high, row_share = interpolate(axes[0], at[0])
    column_low, column_high, column_share = interpolate(axes[1], at[1])
    width = len(axes[1])

    def entry(row, column):
        return values[row * width + column]

    low = entry(row_low, column_low) + column_share * (entry(row_low, column_high) - entry(row_low, column_low))
    high = entry(row_high, column_low) + column_share * (entry(row_high, column_high) - entry(row_high, column_low))
    return low + row_share * (high - low)


def signoff_facts(path):
    """The constraints, reference arrivals and port slacks that sign-off's timing session wrote"""
    facts = {"period": {}, "uncertainty": {}, "reference": {}, "derate": {"early": 1.0, "late": 1.0}, "budget": {}, "load": {}, "clock_of": {}, "rows": []}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "sdc" and fields[1] == "create_clock":
                facts["period"][fields[3]] = float(fields[5])
            elif kind == "sdc" and fields[1] == "set_clock_uncertainty":
                facts["uncertainty"][(fields[4], fields[2].lstrip("-"))] = float(fields[3])
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                clock = fields[4].split(":", 1)[1]
                side = "max" if "-max" in fields else "min"
                port = fields[-1].split(":", 1)[1]
                facts["budget"][(port, side)] = (clock, float(fields[2]))
            elif kind == "sdc" and fields[1] == "set_load":
                facts["load"][fields[-1].split(":", 1)[1]] = float(fields[3]) / 1000
            elif kind == "sdc" and fields[1] == "set_timing_derate" and len(fields) == 4:
                facts["derate"][fields[2].lstrip("-")] = float(fields[3])
            elif kind == "reference":
                facts["reference"][fields[1]] = float(fields[3])
            elif kind == "sink":
                facts["clock_of"][fields[2].rsplit("/", 1)[0]] = fields[1]
            elif kind == "slack" and len(fields) == 7:
                facts["rows"].append((fields[2], float(fields[4]), fields[5], fields[6]))
    return facts


def report_slews(paths):
    """Slew at each port that a path in sign-off's reports starts from"""
    slews = {}
    for path in paths:
        if not path.exists():
            continue
        for match in re.finditer(r"^\s+\d+\s+[\d.]+\s+([\d.]+)\s+[\d.-]+\s+[\d.-]+ [v^] (\S+) \(in\)$", path.read_text(), re.M):
            slews.setdefault(match.group(2), []).append(float(match.group(1)))
    return {port: max(values) for port, values in slews.items()}


def signoff_port_figures(facts):
    """Each port's figure as the Liberty view states it, from sign-off's slack and budgets

    Setup at an input is period - setup uncertainty - budget - reference arrival - slack, hold is
    reference arrival + budget - hold uncertainty - slack, and a clock-to-output time is
    period + reference arrival - budget - setup uncertainty - slack at a setup check, or
    reference arrival + hold uncertainty - budget + slack at a hold check. The reference arrival
    is the late one where the budget launches data (inputs at setup, outputs at hold) and the
    early one where it captures, so the pin's arrival is scaled by the SDC's derates.
    """
    late = facts["derate"]["late"]
    early = facts["derate"]["early"]
    figures = {}
    for check, slack, endpoint, startpoint in facts["rows"]:
        if check in ("setup", "recovery", "hold", "removal") and "/" not in startpoint:
            port, kind = startpoint, "setup" if check in ("setup", "recovery") else "hold"
            side = "max" if kind == "setup" else "min"
            if (port, side) not in facts["budget"]:
                continue
            clock, budget = facts["budget"][(port, side)]
            if facts["clock_of"].get(endpoint.rsplit("/", 1)[0]) != clock:
                continue
            reference = facts["reference"][clock] * (late if kind == "setup" else early)
            if kind == "setup":
                value = facts["period"][clock] - facts["uncertainty"][(clock, "setup")] - budget - reference - slack
            else:
                value = reference + budget - facts["uncertainty"][(clock, "hold")] - slack
        elif check in ("output setup", "output hold"):
            port = endpoint
            kind = "output_late" if check == "output setup" else "output_early"
            side = "max" if check == "output setup" else "min"
            if (port, side) not in facts["budget"]:
                continue
            clock, budget = facts["budget"][(port, side)]
            reference = facts["reference"][clock] * (early if kind == "output_late" else late)
            if kind == "output_late":
                value = facts["period"][clock] + reference - budget - facts["uncertainty"][(clock, "setup")] - slack
            else:
                value = reference + facts["uncertainty"][(clock, "hold")] - budget + slack
        else:
            continue
        key = (port, kind, clock)
        keep = min if kind == "output_early" else max
        figures[key] = keep(figures[key], value) if key in figures else value
    return figures


def liberty_port_figure(templates, groups, capacitance, port, kind, clock, clock_slew, data_slew, load):
    types = {"setup": "setup_rising", "hold": "hold_rising", "output_late": "rising_edge", "output_early": "rising_edge"}
    values = []
    for group in groups:
        if group["pin"] != port or group.get("related") != clock or group.get("type") != types[kind]:
            continue
        if kind.startswith("output") and group["early"] != (kind == "output_early"):
            continue
        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
                 "input_net_transition": clock_slew, "total_output_net_capacitance": load}
        names = ("rise_constraint", "fall_constraint") if kind in ("setup", "hold") else ("cell_rise", "cell_fall")
        values += [table_value(templates, group["tables"][name], point) for name in names if name in group["tables"]]
    if not values:
        return None
    return min(values) if kind == "output_early" else max(values)


def check_liberty(args, handoff, corner, signoff_figures):
    path = (args.liberty_dir or handoff) / f"percale_enc_{corner}.lib"
    if not path.exists():
        report(False, f"liberty {corner}: no {path}")
        return []
    templates, groups, capacitance = liberty_view(path)
    rows = []

    # Clock pins
    for clock in ("ch_clk", "fab_clk"):
        tree = {}
        for group in groups:
            if group["pin"] == clock and group.get("type", "").endswith("clock_tree_path"):
                tree.setdefault(group["type"], []).extend(value for _, table in group["tables"].values() for value in table)
        key = f"clock_arrival_{clock}_func_{CORNER_NAMES[corner]}_ns"
        have = clock in capacitance and "min_clock_tree_path" in tree and "max_clock_tree_path" in tree and key in signoff_figures
        report(have, f"liberty {corner} {clock}: pin capacitance, clock tree latency and sign-off's arrival at the port registers found")
        if have:
            low = min(tree["min_clock_tree_path"])
            high = max(tree["max_clock_tree_path"])
            mean = signoff_figures[key]
            report(low <= mean <= high, f"liberty {corner} {clock}: {1000 * capacitance[clock]:.1f} fF, latency "
                                        f"{low:.3f} to {high:.3f} ns, holding sign-off's arrival at the port registers, {mean:.3f} ns")
            rows.append(("clock", corner, clock, f"{1000 * capacitance[clock]:.1f} fF", f"{low:.3f} to {high:.3f}", f"{mean:.3f}"))

    # Port arcs at the slews and loads that sign-off timed with
    timing = args.signoff / "timing" / "func" / CORNER_NAMES[corner]
    tsv = timing / "sta.tsv"
    if not tsv.exists():
        report(False, f"liberty {corner}: no {tsv}, so sign-off's port figures can't be derived")
        return rows
    facts = signoff_facts(tsv)
    derived = signoff_port_figures(facts)
    slews = report_slews([timing / "setup.rpt", timing / "hold.rpt"])
    clock_slews = {clock: slews.get(clock) for clock in ("ch_clk", "fab_clk")}
    data_slews = [value for port, value in slews.items() if port not in clock_slews]
    have = all(clock_slews.values()) and data_slews and all(clock in facts["reference"] for clock in clock_slews)
    report(bool(have), f"liberty {corner}: sign-off's clock and input slews and reference arrivals read "
                       f"({len(derived)} port figures from {len(facts['rows'])} slack rows)")
    if not have:
        return rows
    typical_slew = sum(data_slews) / len(data_slews)
    tolerance = args.liberty_tolerance
    kinds = (("setup", "setup"), ("hold", "hold"), ("output_late", "clock to output"), ("output_early", "clock to output, early"))
    for group_name, pattern in PORT_GROUPS:
        for kind, label in kinds:
            ports = sorted({port for (port, figure_kind, _) in derived if figure_kind == kind and pattern.match(port)})
            pairs = []
            missing = []
            for port in ports:
                clock = next(clock for (other, figure_kind, clock) in derived if other == port and figure_kind == kind)
                load = capacitance.get(port, 0.0) + facts["load"].get(port, 0.0)
                ours = liberty_port_figure(templates, groups, capacitance, port, kind, clock, clock_slews[clock],
                                           slews.get(port, typical_slew), load)
                if ours is None:
                    missing.append(port)
                else:
                    pairs.append((port, ours, derived[(port, kind, clock)]))
            wanted = {"setup": "setup_rising", "hold": "hold_rising"}.get(kind, "rising_edge")
            arc_ports = {group["pin"] for group in groups if group["pin"] and pattern.match(group["pin"])
                         and group.get("type") == wanted and group.get("related") in clock_slews}
            if not ports:
                if arc_ports:
                    side = "min" if kind in ("hold", "output_early") else "max"
                    budgeted = [port for port in arc_ports if (port, side) in facts["budget"]]
                    reason = ("no sign-off path from or to them is the worst at its endpoint" if budgeted
                              else "they have no port budget, only a maximum delay")
                    print(f"NOTE  liberty {corner} {group_name} {label}: {len(arc_ports)} ports with an arc, but {reason}, "
                          f"so sign-off gives no figure to compare", flush=True)
                continue
            report(not missing, f"liberty {corner} {group_name} {label}: an arc for each of {len(ports)} ports"
                                f"{'' if not missing else ', none for ' + ' '.join(missing[:5])}")
            if not pairs:
                continue
            # A port's sign-off figure covers only the endpoints where its path is the worst, so
            # per port only a view more optimistic than sign-off is a mismatch.
            pick = min if kind == "output_early" else max
            sign = -1 if kind == "output_early" else 1
            ours = pick(value for _, value, _ in pairs)
            theirs = pick(value for _, _, value in pairs)
            optimistic = max(pairs, key=lambda pair: sign * (pair[2] - pair[1]))
            pessimistic = max(pairs, key=lambda pair: sign * (pair[1] - pair[2]))
            report(abs(ours - theirs) <= tolerance and sign * (optimistic[2] - optimistic[1]) <= tolerance,
                   f"liberty {corner} {group_name} {label}: {ours:.3f} ns against sign-off {theirs:.3f} ns "
                   f"({1000 * (ours - theirs):+.0f} ps) over {len(pairs)} of {len(arc_ports)} ports, most optimistic port "
                   f"{optimistic[0]} {1000 * (optimistic[1] - optimistic[2]):+.0f} ps, most pessimistic "
                   f"{pessimistic[0]} {1000 * (pessimistic[1] - pessimistic[2]):+.0f} ps, tolerance {1000 * tolerance:.0f} ps")
            worst = optimistic
            rows.append(("port", corner, group_name, label, ours, theirs, len(pairs), worst))
    return rows


def signoff_slacks(signoff, modes, corners):
    """Worst slacks from report.json, or else from the timing check's own files"""
    record = signoff / "report.json"
    figures = {}
    if record.exists():
        figures = json.loads(record.read_text()).get("figures", {})
    sources = {}
    for mode in modes:
        for corner in corners:
            name = CORNER_NAMES[corner]
            keys = {check: f"{check}_slack_{mode}_{name}_ns" for check in ("setup", "hold")}
            if all(key in figures for key in keys.values()):
                sources[(mode, corner)] = "report.json"
                continue
            timing = signoff / "timing" / mode / name
            tsv = timing / "sta.tsv"
            worst = {}
            if tsv.exists():
                for line in tsv.read_text().splitlines():
                    fields = line.split("\t")
                    if fields[0] == "worst" and len(fields) == 3:
                        worst["setup" if fields[1] == "max" else "hold"] = float(fields[2])
            if len(worst) == 2:
                sources[(mode, corner)] = str(tsv)
            else:
                worst = {}
                for check in ("setup", "hold"):
                    path = timing / f"{check}.rpt"
                    if path.exists():
                        found = [float(value) for value in re.findall(r"^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", path.read_text(), re.M)]
                        if found:
                            worst[check] = min(found)
                if len(worst) == 2:
                    sources[(mode, corner)] = f"{timing}/{{setup,hold}}.rpt"
            for check, value in worst.items():
                figures[keys[check]] = value
            if (mode, corner) in sources:
                continue
            report(False, f"sign-off {mode} {corner}: no slack in {record}, {tsv} or the reports beside it")
    for (mode, corner), source in sorted(sources.items()):
        print(f"      sign-off slack {mode} {corner} from {source}", flush=True)

    # Mean clock arrivals, else the reference pin's arrival
    for clock in ("ch_clk", "fab_clk"):
        for corner in corners:
            key = f"clock_arrival_{clock}_func_{CORNER_NAMES[corner]}_ns"
            tsv = signoff / "timing" / "func" / CORNER_NAMES[corner] / "sta.tsv"
            if key not in figures and tsv.exists():
                for line in tsv.read_text().splitlines():
                    fields = line.split("\t")
                    if fields[0] == "reference" and fields[1] == clock:
                        figures[key] = float(fields[3])
    return figures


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
    parser.add_argument("--liberty-dir", type=Path, help="read the block's Liberty views from here instead of the hand-off folder")
    parser.add_argument("--cell-liberty-dir", help="read the standard cells' Liberty from here instead of the kit")
    parser.add_argument("--tolerance-share", type=float, default=0.02, help="share of the shortest clock period")
    parser.add_argument("--liberty-tolerance", type=float, default=0.15, help="ns between a Liberty arc and sign-off's figure")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--skip", nargs="*", default=[], choices=["provenance", "netlist", "timing", "lef", "liberty"])
    parser.add_argument("--reference-lef", type=Path, help="another release's LEF, whose outline, pins and pin order must be equal")
    parser.add_argument("--reference-sides", action="store_true",
                        help="hold the pins only to the reference LEF's sides, layers and order along each side, for a new outline")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    print(f"check_handoff: sign-off figures in {args.signoff}", flush=True)
    if not args.signoff.is_dir():
        report(False, f"sign-off: no folder {args.signoff}")
        return 1
    figures = signoff_slacks(args.signoff, args.modes, args.corners)

    print("check_handoff: provenance", flush=True)
    if "provenance" not in args.skip:
        check_provenance(args.handoff)
    print("check_handoff: netlist", flush=True)
    if "netlist" not in args.skip:
        check_netlist(args.handoff / "percale_enc.v", args.reference_netlist)
    print("check_handoff: constraints and slack", flush=True)
    for mode in args.modes if "timing" not in args.skip else []:
        for corner in args.corners:
            check_timing(args, args.handoff, args.work, mode, corner, figures)
    if "lef" not in args.skip:
        print("check_handoff: LEF against GDS", flush=True)
        check_lef_gds(args.handoff / "percale_enc.lef", args.handoff / "percale_enc.gds")
        if args.reference_lef:
            print("check_handoff: LEF pins against the reference", flush=True)
            if args.reference_sides:
                check_lef_sides(args.handoff / "percale_enc.lef", args.reference_lef)
            else:
                check_lef_pins(args.handoff / "percale_enc.lef", args.reference_lef)
    if "liberty" not in args.skip:
        print("check_handoff: Liberty", flush=True)
        for corner in args.corners:
            check_liberty(args, args.handoff, corner, figures)

    if failures:
        print(f"check_handoff: FAIL, {len(failures)} checks missed")
        return 1
    print("check_handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
