#!/usr/bin/env python3
"""Floorplan and scan check"""
import argparse
import fnmatch
import re
import sys

TOLERANCE = 0.01
ORIENTATION = {"upper": "N", "lower": "FS"}
# Trunk buffers, bank clock cells, bank gates and the repeaters of the lines that cross the macro block
CORRIDOR_CELLS = ["clock_trunk_*", "clock_east_*", "clock_west_*", "clock_bank*", "u_cg_bank*", "crossing_*"]
PIN_SIDES = [
    ("ch_clk", "west"), ("fab_clk", "west"), ("ch_rst_n", "west"), ("fab_rst_n", "west"), ("irq", "west"),
    ("ahb_*", "west"), ("s_axis_*", "west"), ("chan_*", "east"), ("scan_*", "south"), ("test_mode", "south"),
]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print(("  ok    " if ok else "  FAIL  ") + text)
        if not ok:
            self.items.append(text)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
                masters[name]["spacer"] = len(words) > 2 and words[2] == "SPACER"
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
    return masters


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit(f"check_floorplan: the DEF has no {name} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        x, y = float(match.group(2)) / units, float(match.group(3)) / units
        count_x, step_x = int(match.group(4)), float(match.group(6)) / units
        rows.append((x, y, x + count_x * step_x))
    components = {}
    for words in section(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5])
        components[name] = {"master": master, "place": place}
    pins = {}
    for words in section(text, "PINS"):
        name = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) / units, float(words[at + 3]) / units)
        pins[name] = {"layer": layer, "place": place, "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None}
    nets = {}
    for words in section(text, "NETS"):
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = connections
    blockages = []
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for statement in match.group(1).split(";"):
            if "PLACEMENT" in statement:
                numbers = [float(value) / units for value in re.findall(r"-?\d+(?:\.\d+)?", statement.split("RECT", 1)[1])]
                blockages.append(numbers[:4])
    return die, rows, components, pins, nets, blockages


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def cell_box(component, masters):
    x, y, _ = component["place"]
    size = masters[component["master"]]["size"]
    return (x, y, x + size[0], y + size[1])


def check_bank_rows(args, settings, summary, masters, components, blockages, die, core, boxes, sram, failures):
    """Macro rows, middle band, corridor, keep-outs, area and spares of a layout whose banks are one row each."""
    slot = float(settings["macro_slot"])
    corridor = float(settings["macro_corridor"])
    halo = float(settings["macro_halo"])
    per_bank = int(settings["macro_count"]) // 2
    rows = {bank: sorted((box for name, box in boxes.items() if f"u_bank{bank}_macro" in name), key=lambda box: box[0])
            for bank in (0, 1)}
    if any(len(rows[bank]) != per_bank for bank in (0, 1)):
        failures.check(False, f"each bank has a row of {per_bank} macros, found {len(rows[0])} and {len(rows[1])}")
        return
    north, south = rows[0], rows[1]
    failures.check(all(abs(box[3] - core[3]) < TOLERANCE for box in north), "bank 0's row is flush with the core's north edge")
    failures.check(all(abs(box[1] - core[1]) < TOLERANCE for box in south), "bank 1's row is flush with the core's south edge")
    failures.check(all(abs(row[index + 1][0] - row[index][2] - slot) < TOLERANCE for row in (north, south) for index in range(per_bank - 1)),
                   f"the macros of a row are {slot:.0f} um apart")
    failures.check(all(abs(north[index][0] - south[index][0]) < TOLERANCE for index in range(per_bank)), "columns are aligned")

    # Middle band: two pin channels and the corridor on the die's centre line
    band = (south[0][3], north[0][1])
    corridor_box = (north[0][0], summary["corridor_y0_um"], north[-1][2], summary["corridor_y1_um"])
    channels = [band[1] - corridor_box[3], corridor_box[1] - band[0]]
    failures.check(abs(corridor_box[3] - corridor_box[1] - corridor) < TOLERANCE,
                   f"corridor is {corridor_box[3] - corridor_box[1]:.2f} um, planned {corridor:.0f}")
    centre = (die[1] + die[3]) / 2
    failures.check(abs((corridor_box[1] + corridor_box[3]) / 2 - centre) < 1.0,
                   f"corridor y {corridor_box[1]:.2f} to {corridor_box[3]:.2f} lies on the die's centre line ({centre:.2f})")
    failures.check(all(channel > 4 * halo for channel in channels) and abs(channels[0] - channels[1]) < 1.0,
                   f"pin channels are {channels[0]:.2f} and {channels[1]:.2f} um")
    strips = (north[0][0] - core[0], core[2] - north[-1][2])
    print(f"  note  strips are {strips[0]:.2f} um west and {strips[1]:.2f} um east of the macro rows")

    # Keep-outs: the corridor and the slots hold no cell before the tree is built
    print("keep-outs")
    slot_boxes = [(row[index][2], row[index][1], row[index + 1][0], row[index][3]) for row in (north, south) for index in range(per_bank - 1)]
    allowed = [pattern.strip().replace("\\", "") for pattern in args.corridor_cells.split(",") if pattern.strip()]
    for region, label in [(corridor_box, "corridor")] + [(slot_box, "slot") for slot_box in slot_boxes]:
        if args.routed:
            intruders = sorted(f"{name.replace(chr(92), '')} ({component['master']})" for name, component in components.items()
                               if masters[component["master"]]["class"] == "CORE" and component["place"] is not None
                               and not masters[component["master"]].get("spacer")
                               and overlaps(cell_box(component, masters), region)
                               and not (label == "corridor" and any(fnmatch.fnmatchcase(name.replace(chr(92), ""), pattern) for pattern in allowed)))
            failures.check(not intruders, f"{label} holds only " + ("the trunk, the bank gates and crossing repeaters" if label == "corridor" else "fill")
                           + (f" ({len(intruders)} other cells, such as {intruders[0]})" if intruders else ""))
            continue
        covered = any(all(abs(blockage[side] - region[side]) < TOLERANCE for side in range(4)) for blockage in blockages)
        failures.check(covered, f"{label} {region[0]:.1f},{region[1]:.1f} to {region[2]:.1f},{region[3]:.1f} has a placement blockage")
        intruders = [name for name, component in components.items() if masters[component["master"]]["class"] == "CORE"
                     and component["place"] is not None and overlaps(cell_box(component, masters), region)]
        failures.check(not intruders, f"{label} holds no cell" + (f" ({len(intruders)}, such as {intruders[0]})" if intruders else ""))

    # Area: the placed cells stay under the routed ceiling
    if "area_budget" in settings:
        budget = float(settings["area_budget"])
        placed = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                     for component in components.values()
                     if masters[component["master"]]["class"] == "CORE" and "fill" not in component["master"])
        failures.check(placed <= budget, f"placed standard cells take {placed:.0f} um2, within the routed ceiling of {budget:.0f} um2")

    # Spares: groups in both strips and both channels
    print("spares")
    regions = {"west strip": (core[0], core[1], north[0][0], core[3]), "bank 0 channel": (north[0][0], corridor_box[3], north[-1][2], band[1]),
               "bank 1 channel": (north[0][0], band[0], north[-1][2], corridor_box[1]), "east strip": (north[-1][2], core[1], core[2], core[3])}
    spares = [component for name, component in components.items()
              if name.replace("\\", "").startswith(args.spare_prefix) and component["place"] is not None]
    for label, region in regions.items():
        count = sum(1 for component in spares if overlaps(cell_box(component, masters), region))
        failures.check(count > 0, f"the {label} holds {count} spare cells")


def check_pin_order(path, pins, die, failures):
    """Each pin stays on the side that an earlier release's pin script gives it, in the same order along the edge."""
    print("pin order")
    earlier = {}
    for line in open(path):
        match = re.match(r"place_pin -pin_name \{(\S+)\} -layer \S+ -location \{(\S+) (\S+)\}", line)
        if match:
            earlier[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not earlier:
        failures.check(False, f"{path} places pins")
        return
    width, height = max(x for x, _ in earlier.values()), max(y for _, y in earlier.values())

    def side(x, y, right, top):
        return "west" if x <= 1 else "east" if x >= right - 1 else "south" if y <= 1 else "north" if y >= top - 1 else "inside"

    sides = {}
    for name, (x, y) in earlier.items():
        sides.setdefault(side(x, y, width, height), []).append(name)
    for edge, names in sorted(sides.items()):
        along = 1 if edge in ("west", "east") else 0
        missing = [name for name in names if name not in pins or pins[name]["place"] is None]
        if missing:
            failures.check(False, f"the {edge} edge keeps its {len(names)} pins ({len(missing)} missing, such as {missing[0]})")
            continue
        moved = [name for name in names if side(*pins[name]["place"], die[2], die[3]) != edge]
        failures.check(not moved, f"the {edge} edge keeps its {len(names)} pins" + (f" ({len(moved)} moved, such as {moved[0]})" if moved else ""))
        before = sorted(names, key=lambda name: earlier[name][along])
        now = sorted(names, key=lambda name: pins[name]["place"][along])
        out = [name for name, other in zip(before, now) if name != other]
        failures.check(not out, f"the {edge} edge keeps the earlier order" + (f" ({len(out)} out of place, such as {out[0]})" if out else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="layout settings; given again, a later file's values override an earlier one's")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start", help="routed DEF that a change started from: the keep-outs then judge only the cells that it added")
    parser.add_argument("--routed", action="store_true",
                        help="routed DEF: the corridor may hold the trunk, the bank gates and crossing repeaters")
    parser.add_argument("--corridor-cells", default=",".join(CORRIDOR_CELLS),
                        help="name patterns of the cells that the corridor may hold in a routed layout")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of spare cells, which stay off the chains")
    parser.add_argument("--bank-rows", action="store_true",
                        help="each bank is one macro row, bank 0 flush with the core's north edge and bank 1 with its south edge")
    parser.add_argument("--pin-order", help="pin script of an earlier release whose sides and order the pins keep")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    summary = {line.split()[0]: float(line.split()[1]) for line in open(args.summary) if line.strip()}
    masters = read_lef(args.lef)
    die, rows, components, pins, nets, blockages = read_def(args.def_file)
    failures = Failures()
    print(f"check_floorplan: {args.def_file}, {len(components)} instances")

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    site_height = min(masters[component["master"]]["size"][1] for component in components.values()
                      if masters[component["master"]]["class"] == "CORE")
    core = [min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows),
            max(row[1] for row in rows) + site_height]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    aspect = float(settings["die_aspect"])
    print("outline")
    failures.check(abs(width / height - aspect) < 0.005 * aspect, f"die {width:.2f} x {height:.2f} um is {aspect}:1")
    ring = float(settings["ring_offset"]) + 2 * float(settings["ring_width"]) + float(settings["ring_spacing"])
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    failures.check(min(margins) >= ring, f"core margin {min(margins):.2f} um holds the {ring:.2f} um ring")

    # Utilization
    sram = [name for name, component in components.items() if masters[component["master"]]["class"] == "BLOCK"]
    macro_area = sum(masters[components[name]["master"]]["size"][0] * masters[components[name]["master"]]["size"][1] for name in sram)
    target = float(settings["target_utilization"])
    sized = (summary["cell_area_um2"] + macro_area) / core_area
    placed_cells = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                       for component in components.values()
                       if masters[component["master"]]["class"] == "CORE" and "fill" not in component["master"])
    placed = (placed_cells + macro_area) / core_area
    print("utilization")
    failures.check(abs(sized - target) < 0.005, f"synthesized cells and macros fill {100 * sized:.1f}% of the core, target {100 * target:.0f}%")
    print(f"  note  placed cells and macros fill {100 * placed:.1f}% of the core")

    # Macros
    print("macros")
    failures.check(len(sram) == int(settings["macro_count"]), f"{len(sram)} macros of {settings['macro_count']}")
    boxes = {}
    for name in sram:
        component = components[name]
        size = masters[component["master"]]["size"]
        if component["place"] is None:
            failures.check(False, f"{name} is placed")
            continue
        x, y, orientation = component["place"]
        boxes[name] = (x, y, x + size[0], y + size[1], orientation)
        match = re.search(r"u_bank([01])_macro([0-3])", name)
        if not match:
            failures.check(False, f"{name} is named as a bank macro")
            continue
        bank, index = int(match.group(1)), int(match.group(2))
        if args.bank_rows:
            row = f"bank {bank}"
            wanted = ORIENTATION["upper" if bank == 0 else "lower"]
        else:
            row = "upper" if index < 2 else "lower"
            wanted = ORIENTATION[row]
        failures.check(orientation == wanted, f"{name} faces its channel ({orientation}, {row} row)")
        inside = core[0] - TOLERANCE <= x and x + size[0] <= core[2] + TOLERANCE and core[1] - TOLERANCE <= y and y + size[1] <= core[3] + TOLERANCE
        failures.check(inside, f"{name} lies inside the core")
        on_grid = abs(x * 200 - round(x * 200)) < 1e-6 and abs(y * 200 - round(y * 200)) < 1e-6
        failures.check(on_grid, f"{name} is on the manufacturing grid")
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if overlaps(boxes[names[first]], boxes[names[second]]):
                failures.check(False, f"{names[first]} and {names[second]} do not overlap")

    # Macro block shape
    def box(bank, index):
        found = [value for key, value in boxes.items() if f"u_bank{bank}_macro{index}" in key]
        return found[0] if found else None

    if len(boxes) == 8:
        slot = float(settings["macro_slot"])
        corridor = float(settings["macro_corridor"])
        failures.check(abs(box(0, 0)[3] - core[3]) < TOLERANCE and abs(box(0, 1)[3] - core[3]) < TOLERANCE,
                       "bank0's upper row is flush with the core's north edge")
        failures.check(abs(box(1, 2)[1] - core[1]) < TOLERANCE and abs(box(1, 3)[1] - core[1]) < TOLERANCE,
                       "bank1's lower row is flush with the core's south edge")
        failures.check(all(abs(box(bank, index + 1)[0] - box(bank, index)[2] - slot) < TOLERANCE for bank in (0, 1) for index in (0, 2)),
                       f"columns are {slot:.0f} um apart")
        failures.check(all(abs(box(bank, index)[0] - box(0, index % 2)[0]) < TOLERANCE for bank in (0, 1) for index in range(4)),
                       "columns are aligned")
        gap = box(0, 2)[1] - box(1, 0)[3]
        failures.check(abs(gap - corridor) < TOLERANCE, f"corridor between the banks is {gap:.2f} um, planned {corridor:.0f}")
        channels = [box(bank, 0)[1] - box(bank, 2)[3] for bank in (0, 1)]
        failures.check(all(channel > 4 * float(settings["macro_halo"]) for channel in channels),
                       f"pin channels are {channels[0]:.2f} and {channels[1]:.2f} um")

        # Keep-outs
        print("keep-outs")
        corridor_box = (box(0, 0)[0], box(1, 0)[3], box(0, 1)[2], box(0, 2)[1])
        slot_boxes = [(box(bank, index)[2], box(bank, index)[1], box(bank, index + 1)[0], box(bank, index)[3])
                      for bank in (0, 1) for index in (0, 2)]
        start_components = read_def(args.start)[2] if args.start else None
        for region, label in [(corridor_box, "corridor")] + [(slot_box, "slot") for slot_box in slot_boxes]:
            if start_components is not None:
                intruders = [name for name, component in components.items() if name not in start_components
                             and masters[component["master"]]["class"] == "CORE" and component["place"] is not None
                             and overlaps((component["place"][0], component["place"][1],
                                           component["place"][0] + masters[component["master"]]["size"][0],
                                           component["place"][1] + masters[component["master"]]["size"][1]), region)]
                failures.check(not intruders, f"{label} holds no cell that the change added"
                               + (f" ({len(intruders)}, such as {intruders[0]})" if intruders else ""))
                continue
            if args.routed and label == "corridor":
                allowed = [pattern.strip().replace("\\", "") for pattern in args.corridor_cells.split(",") if pattern.strip()]
                intruders = []
                for name, component in components.items():
                    master = masters[component["master"]]
                    if master["class"] != "CORE" or component["place"] is None or master.get("spacer"):
                        continue
                    x, y, _ = component["place"]
                    plain = name.replace("\\", "")
                    if overlaps((x, y, x + master["size"][0], y + master["size"][1]), region) \
                            and not any(fnmatch.fnmatchcase(plain, pattern) for pattern in allowed):
                        intruders.append(f"{plain} ({component['master']})")
                failures.check(not intruders, f"{label} holds only the trunk, the bank gates and crossing repeaters"
                               + (f" ({len(intruders)} other cells: {', '.join(sorted(intruders))})" if intruders else ""))
                continue
            covered = any(abs(blockage[0] - region[0]) < TOLERANCE and abs(blockage[1] - region[1]) < TOLERANCE and
                          abs(blockage[2] - region[2]) < TOLERANCE and abs(blockage[3] - region[3]) < TOLERANCE for blockage in blockages)
            failures.check(covered, f"{label} {region[0]:.1f},{region[1]:.1f} to {region[2]:.1f},{region[3]:.1f} has a placement blockage")
            intruders = []
            for name, component in components.items():
                master = masters[component["master"]]
                if master["class"] != "CORE" or component["place"] is None:
                    continue
                x, y, _ = component["place"]
                if overlaps((x, y, x + master["size"][0], y + master["size"][1]), region):
                    intruders.append(name)
            failures.check(not intruders, f"{label} holds no cell" + (f" ({len(intruders)}, such as {intruders[0]})" if intruders else ""))

    if args.bank_rows:
        check_bank_rows(args, settings, summary, masters, components, blockages, die, core, boxes, sram, failures)

    # Pins
    print("pins")
    top_layer = int(settings["signal_layers"].split("-")[1].replace("Metal", ""))
    for name, pin in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            continue
        side = None
        for pattern, wanted in PIN_SIDES:
            if re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\\", "", name)):
                side = wanted
                break
        if side is None or pin["place"] is None:
            failures.check(False, f"pin {name} has a planned side and a place")
            continue
        x, y = pin["place"]
        found = "west" if x <= die[0] + 1 else "east" if x >= die[2] - 1 else "south" if y <= die[1] + 1 else "north" if y >= die[3] - 1 else "inside"
        if found != side:
            failures.check(False, f"pin {name} is on the {side} edge, found {found}")
        layer = int(pin["layer"].replace("Metal", "")) if pin["layer"] and pin["layer"].startswith("Metal") else 99
        if layer > top_layer:
            failures.check(False, f"pin {name} is on a signal layer, found {pin['layer']}")
    third = height / 3
    plain = {re.sub(r"\\", "", name): pin for name, pin in pins.items()}
    failures.check(abs(plain["ch_clk"]["place"][1] - height / 2) < 5, "ch_clk is at the middle of the west edge")
    failures.check(all(pin["place"][1] >= 2 * third for name, pin in plain.items() if name.startswith("ahb_")), "AHB pins are in the west's upper third")
    failures.check(all(pin["place"][1] <= third for name, pin in plain.items() if name.startswith("s_axis_")), "stream pins are in the west's lower third")
    failures.check(all(third <= pin["place"][1] <= 2 * third for name, pin in plain.items() if name.startswith("chan_")), "channel pins are in the east's middle third")

    if args.pin_order:
        check_pin_order(args.pin_order, plain, die, failures)

    # Routing layers
    print("routing layers")
    failures.check(settings["signal_layers"] == "Metal1-Metal5", f"signal layers are {settings['signal_layers']}")
    clock_low, clock_high = settings["clock_layers"].split("-")
    failures.check(int(clock_high.replace("Metal", "")) <= top_layer, f"clock layers {settings['clock_layers']} stay within the signal layers")

    # Scan chains, traced through the netlist
    print("scan chains")
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    scan_registers = {name for name, component in components.items() if "SCD" in masters[component["master"]]["pins"]}

    def forward(net):
        """Scan data pins that a net reaches, through buffers and the inverter pairs of routed repair."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets.get(current, []):
                if instance == "PIN":
                    continue
                master = components[instance]["master"]
                if pin == "SCD":
                    found.append(instance)
                elif re.match(r"sg13g2_(buf|dlygate|inv)", master) and masters[master]["pins"].get(pin) == "INPUT":
                    for output in ("X", "Y"):
                        if (instance, output) in net_of:
                            pending.append(net_of[(instance, output)])
        return found

    def reaches_port(net, port):
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets.get(current, []):
                if instance == "PIN" and re.sub(r"\\", "", pin) == port:
                    return True
                if instance != "PIN" and re.match(r"sg13g2_(buf|dlygate|inv)", components[instance]["master"]) and pin == "A":
                    for output in ("X", "Y"):
                        if (instance, output) in net_of:
                            pending.append(net_of[(instance, output)])
        return False

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for other, pin in nets[net]:
                if other == "PIN":
                    return re.sub(r"\\", "", pin)
            drivers = [(other, pin) for other, pin in nets[net] if other != "PIN" and masters[components[other]["master"]]["pins"].get(pin) == "OUTPUT"]
            if not drivers:
                return None
            other = drivers[0][0]
            pins_in = masters[components[other]["master"]]["pins"]
            net = net_of.get((other, "A")) if "A" in pins_in else net_of.get((other, "CLK"))
        return None

    expected = {index: "ch_clk" for index in range(int(settings["scan_chains_ch"]))}
    expected.update({index: "fab_clk" for index in range(len(expected), len(expected) + int(settings["scan_chains_fab"]))})
    first_stage = settings["synchronizer_first_stage"].strip("{}").replace("*", ".*")
    stitched = set()
    lengths = []
    for index, domain in expected.items():
        start = [net for (instance, pin), net in net_of.items() if instance == "PIN" and re.sub(r"\\", "", pin) == f"scan_in[{index}]"]
        chain = []
        current = start[0] if start else None
        while current is not None:
            following = [instance for instance in forward(current) if instance not in chain]
            if len(following) != 1:
                break
            chain.append(following[0])
            current = net_of.get((following[0], "Q"))
        ends = bool(chain) and reaches_port(net_of.get((chain[-1], "Q")), f"scan_out[{index}]")
        failures.check(ends, f"chain {index} runs from scan_in[{index}] through {len(chain)} registers to scan_out[{index}]")
        domains = {clock_root(instance) for instance in chain}
        failures.check(domains == {domain}, f"chain {index} is clocked by {domain} alone, found {sorted(str(d) for d in domains)}")
        if chain:
            failures.check(not re.fullmatch(first_stage, re.sub(r"\\", "", chain[-1])), f"chain {index} ends on {chain[-1]}, not a synchronizer's first stage")
        stitched.update(chain)
        lengths.append(len(chain))
    missing = scan_registers - stitched
    failures.check(not missing, f"every scan register is on a chain" + (f" ({len(missing)} are not, such as {sorted(missing)[0]})" if missing else ""))
    flops = {name for name, component in components.items()
             if "CLK" in masters[component["master"]]["pins"] and "D" in masters[component["master"]]["pins"]}
    spares = {name for name in components if name.replace("\\", "").startswith(args.spare_prefix)}
    plain = sorted(flops - scan_registers - spares)
    failures.check(not plain, "every register without scan is a spare"
                   + (f" ({len(plain)} are not, such as {plain[0]})" if plain else ""))
    spare_flops = sorted(flops & spares)
    scan_spares = sorted(spares & scan_registers)
    failures.check(not scan_spares, "no spare register has scan"
                   + (f" ({len(scan_spares)} have it, such as {scan_spares[0]})" if scan_spares else f" ({len(spare_flops)} spare registers)"))
    chained = sorted(spares & stitched)
    failures.check(not chained, "no spare is on a chain" + (f" ({len(chained)} are, such as {chained[0]})" if chained else ""))
    listed = sum(1 for line in open(args.chains) if line.startswith("chain "))
    failures.check(listed == len(expected), f"the stitching lists {listed} chains")

    if failures.items:
        print(f"check_floorplan: FAIL, {len(failures.items)} faults")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
