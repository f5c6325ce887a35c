#!/usr/bin/env python3
# Spare cell assignment of a metal-only change

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# The helper module is imported from this folder; no bytecode is written into the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_derive import read_eco_list, write_eco_list  # noqa: E402

PROGRAM = "spare_assign"
CLOCK_REPEATERS = re.compile(r"sg13g2_(buf|inv)_\d+")


def fail(message):
    sys.exit(f"{PROGRAM}: FAIL, {message}")


def say(message):
    print(f"{PROGRAM}: {message}", flush=True)


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# Layout reading

def read_lef(paths):
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def read_def(path, sizes):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if not place:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        cells[name] = (master, (int(place.group(1)) / units + width / 2, int(place.group(2)) / units + height / 2))
    ports = {}
    pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", pins, re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            ports[match.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", section, re.M):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return cells, ports, nets


class Layout:
    def __init__(self, def_path, lef_paths):
        self.sizes, self.directions = read_lef(lef_paths)
        self.cells, self.ports, self.nets = read_def(def_path, self.sizes)
        self.pin_net = {}
        for net, members in self.nets.items():
            for instance, pin in members:
                self.pin_net[(instance, pin)] = net

    def position(self, instance):
        if instance == "PIN":
            return None
        return self.cells[instance][1]

    def direction(self, instance, pin):
        return self.directions[self.cells[instance][0]].get(pin, "INPUT")

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN" or self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def loads(self, net):
        return [(i, p) for i, p in self.nets.get(net, []) if i != "PIN" and self.direction(i, p) != "OUTPUT"]

    def clock_root(self, net):
        # Follow the tree's buffers and inverters up to a gate or a port
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return f"port {pin}"
            master = self.cells[instance][0]
            if not CLOCK_REPEATERS.fullmatch(master):
                return f"{master} {plain(instance)}"
            net = self.pin_net.get((instance, "A"))
            if net is None:
                return None
        return None


# Spare list

def read_spares(path):
    spares = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        kind, name, master, x, y, group = line.split()
        spares.append({"kind": kind, "name": name, "master": master, "at": (float(x), float(y)), "group": group})
    return spares


# Assignment

class Assignment:
    def __init__(self, options, layout, spares, records):
        self.options = options
        self.layout = layout
        self.spares = {s["name"]: s for s in spares}
        self.kind_of_master = {s["master"]: s["kind"] for s in spares}
        self.records = records
        self.cells = {}
        self.connects = defaultdict(dict)
        self.new_nets = {}
        self.rewires = []
        self.kept = set()
        self.used = {}
        self.reserved = {}
        self.extra = []
        self.notes = []
        for record in records:
            kind = record[0]
            if kind == "cell":
                self.cells[record[1]] = {"master": record[2], "estimate": (float(record[3]), float(record[4])),
                                         "reason": record[5]}
            elif kind == "net":
                self.new_nets[record[1]] = record[2]
            elif kind == "connect":
                self.connects[record[1]][record[2]] = record[3]
            elif kind == "rewire":
                self.rewires.append(list(record[1:]))
            elif kind == "keep":
                self.kept.add(record[1])
            elif kind == "remove":
                fail(f"the change removes {record[1]}, which a metal-only change cannot")

    # Where each net's fixed pins lie, and what the change connects to it
    def net_members(self, net):
        members = []
        for cell, pins in self.connects.items():
            for pin, name in pins.items():
                if name == net:
                    members.append(("new", cell, pin))
        if net not in self.new_nets:
            moved = {(r[0], r[1]) for r in self.rewires if r[2] == net}
            for instance, pin in self.layout.nets.get(net, []):
                if (instance, pin) not in moved and not self.is_spare(instance):
                    members.append(("start", instance, pin))
        for instance, pin, old, new, reason in self.rewires:
            if new == net:
                members.append(("start", instance, pin))
        return members

    def is_spare(self, instance):
        return instance.startswith("spare_")

    def member_position(self, member):
        source, instance, pin = member
        if source == "new":
            spare = self.used.get(instance)
            return self.spares[spare]["at"] if spare else None
        if instance == "PIN":
            return self.layout.ports.get(pin)
        if instance == "port":
            return self.layout.ports.get(pin)
        return self.layout.position(instance)

    def anchor_nets(self, cell):
        nets = []
        for pin, net in self.connects[cell].items():
            # A load of a repeated net is drawn to its last repeater, not to its driver
            if net in self.options.repeat and self.direction(cell, pin) != "OUTPUT":
                group = self.options.repeat[net][-1]
                nets.append([s["at"] for s in self.spares.values() if s["group"] == group and s["kind"] == "buf"][:1])
                continue
            points = []
            for member in self.net_members(net):
                if member[1] == cell:
                    continue
                where = self.member_position(member)
                if where is not None:
                    points.append(where)
            if points:
                nets.append(points)
        return [points for points in nets if points]

    def anchors(self, cell):
        return [point for points in self.anchor_nets(cell) for point in points]

    def direction(self, cell, pin):
        return self.layout.directions[self.cells[cell]["master"]].get(pin, "INPUT")

    def kind(self, cell):
        master = self.cells[cell]["master"]
        kind = self.kind_of_master.get(master)
        if kind is None:
            fail(f"{plain(cell)} is a {master}, a kind that no spare cell has")
        return kind

    def free(self, kind):
        return [s for s in self.spares.values()
                if s["kind"] == kind and s["name"] not in self.used.values() and s["name"] not in self.reserved]

    def take(self, cell, spare, why):
        if spare["name"] in self.used.values() or spare["name"] in self.reserved:
            fail(f"spare {spare['name']} is taken twice")
        self.used[cell] = spare["name"]
        self.cells[cell]["why"] = why

    def cost(self, cell, spare):
        return sum(min(distance(spare["at"], p) for p in points) for points in self.anchor_nets(cell))

    def register_clock(self, cell):
        net = self.connects[cell].get("CLK")
        root = self.layout.clock_root(net) if net else None
        if root is None:
            fail(f"the clock of new register {plain(cell)} ({net}) does not trace to a gate or a port")
        return root

    def spare_clock(self, spare):
        net = self.layout.pin_net.get((spare["name"], "CLK"))
        return self.layout.clock_root(net) if net else None

    def assign_register(self, cell):
        root = self.register_clock(cell)
        forced = self.options.assign.get(plain(cell))
        if forced:
            spare = self.spares.get(forced)
            if spare is None or spare["kind"] != self.kind(cell):
                fail(f"{forced} is not a spare {self.kind(cell)} for {plain(cell)}")
            if self.spare_clock(spare) != root:
                fail(f"new register {plain(cell)} is clocked from {root}, but spare {forced} from {self.spare_clock(spare)}")
            self.take(cell, spare, f"given, on {root}")
            return
        candidates = [s for s in self.free(self.kind(cell)) if self.spare_clock(s) == root]
        if not candidates:
            fail(f"no free spare {self.kind(cell)} is clocked from {root}, as new register {plain(cell)} is")
        self.take(cell, self.nearest(cell, candidates), f"on {root}")

    def nearest(self, cell, candidates):
        # Each net costs the distance to its nearest pin, where its new branch would join it
        nets = self.anchor_nets(cell) or [[self.cells[cell]["estimate"]]]
        return min(candidates, key=lambda s: (sum(min(distance(s["at"], p) for p in points) for points in nets),
                                              s["name"]))

    def assign_tie(self, cell):
        # A revision bit takes a tie with a spare of the other value beside it, kept free for a later edit
        kind = self.kind(cell)
        other = "tielo" if kind == "tiehi" else "tiehi"
        candidates = []
        for spare in self.free(kind):
            partners = self.free(other)
            if not partners:
                continue
            partner = min(partners, key=lambda s: (distance(s["at"], spare["at"]), s["name"]))
            if distance(partner["at"], spare["at"]) <= self.options.tie_pair_um:
                candidates.append((spare, partner))
        if not candidates:
            fail(f"no free spare {kind} has a spare {other} within {self.options.tie_pair_um} um for {plain(cell)}")
        spare = self.nearest(cell, [c[0] for c in candidates])
        partner = dict((c[0]["name"], c[1]) for c in candidates)[spare["name"]]
        self.take(cell, spare, f"revision bit, spare {partner['name']} beside it")
        self.reserved[partner["name"]] = cell

    def assign(self):
        registers = sorted(c for c in self.cells if self.kind(c) == "flop")
        for cell in registers:
            self.assign_register(cell)
        for cell in sorted(c for c in self.cells if c in self.kept):
            self.assign_tie(cell)

        # Logic: the cells with the most fixed neighbours first
        pending = sorted(c for c in self.cells if c not in self.used)
        while pending:
            ranked = sorted(pending, key=lambda c: (-len(self.anchors(c)), c))
            cell = ranked[0]
            forced = self.options.assign.get(plain(cell))
            if forced:
                spare = self.spares.get(forced)
                if spare is None or spare["kind"] != self.kind(cell):
                    fail(f"{forced} is not a spare {self.kind(cell)} for {plain(cell)}")
                self.take(cell, spare, "given")
            else:
                candidates = self.free(self.kind(cell))
                if not candidates:
                    fail(f"no spare {self.kind(cell)} is left for {plain(cell)}")
                self.take(cell, self.nearest(cell, candidates), "nearest to its pins")
            pending.remove(cell)

    # Repeaters and fanout, from spare buffers
    def add_buffer(self, spare, input_net, output_net, reason):
        cell = f"{output_net}_buffer"
        self.cells[cell] = {"master": spare["master"], "estimate": spare["at"], "reason": reason}
        self.new_nets[output_net] = reason
        self.connects[cell] = {"A": input_net, "X": output_net}
        self.used[cell] = spare["name"]
        self.cells[cell]["why"] = reason
        return cell

    def move_loads(self, net, loads, target):
        for member in loads:
            source, instance, pin = member
            if source == "new":
                self.connects[instance][pin] = target
            else:
                for rewire in self.rewires:
                    if rewire[0] == instance and rewire[1] == pin and rewire[3] == net:
                        rewire[3] = target

    def new_loads(self, net):
        loads = []
        for member in self.net_members(net):
            source, instance, pin = member
            if source == "new":
                master = self.cells[instance]["master"]
                if self.layout.directions[master].get(pin, "INPUT") == "OUTPUT":
                    continue
                loads.append(member)
            elif net in self.new_nets or any(r[0] == instance and r[1] == pin and r[3] == net for r in self.rewires):
                loads.append(member)
        return loads

    def repeat(self):
        for net, groups in self.options.repeat.items():
            if net not in self.new_nets and net not in self.layout.nets:
                fail(f"--repeat names net {net}, which the change does not have")
            loads = self.new_loads(net)
            if not loads:
                fail(f"--repeat names net {net}, which has no loads in the change")
            previous = net
            for index, group in enumerate(groups, 1):
                buffers = [s for s in self.free("buf") if s["group"] == group]
                if not buffers:
                    fail(f"group {group} has no free spare buffer for the repeaters of {plain(net)}")
                spare = min(buffers, key=lambda s: s["name"])
                output = f"{net}_repeat_{index}"
                self.add_buffer(spare, previous, output, f"repeater {index} of {plain(net)} in group {group}")
                previous = output
            self.move_loads(net, loads, previous)
            say(f"{plain(net)} repeated through {len(groups)} spare buffers: {', '.join(groups)}")

    def split_crowded(self):
        for net in sorted({n for pins in self.connects.values() for n in pins.values()} - set(self.new_nets)):
            start_loads = [(i, p) for i, p in self.layout.loads(net) if not self.is_spare(i)
                           and not any(r[0] == i and r[1] == p and r[2] == net for r in self.rewires)]
            added = self.new_loads(net)
            if len(start_loads) + len(added) <= self.options.max_fanout:
                continue
            points = [self.member_position(m) for m in added]
            where = centroid([p for p in points if p is not None])
            buffers = self.free("buf")
            if not buffers:
                fail(f"net {plain(net)} needs a spare buffer for its {len(added)} new loads, and none is left")
            spare = min(buffers, key=lambda s: (distance(s["at"], where), s["name"]))
            output = f"{net}_fanout"
            self.add_buffer(spare, net, output, f"fanout of {plain(net)}")
            self.move_loads(net, added, output)

            # The buffer is a load too, so the start loads nearest to it follow the new ones behind it
            moved = sorted(start_loads, key=lambda m: (distance(spare["at"], self.layout.position(m[0])), m))
            moved = moved[:len(start_loads) + 1 - self.options.max_fanout]
            for instance, pin in moved:
                self.rewires.append([instance, pin, net, output, f"behind the fanout buffer of {plain(net)}"])
            say(f"{plain(net)}: {len(start_loads)} loads and {len(added)} new ones, the new ones and "
                f"{len(moved)} of the others behind {spare['name']}")

    # Checks of the result
    def spans(self):
        longest = []
        nets = {n for pins in self.connects.values() for n in pins.values()} | {r[3] for r in self.rewires}
        for net in sorted(nets):
            members = self.net_members(net)
            driver = None
            for member in members:
                source, instance, pin = member
                if source == "new":
                    if self.layout.directions[self.cells[instance]["master"]].get(pin, "INPUT") == "OUTPUT":
                        driver = member
                elif instance == "PIN":
                    driver = member
                elif self.layout.direction(instance, pin) == "OUTPUT":
                    driver = member
            if driver is None:
                fail(f"net {plain(net)} has no driver")
            # A new net is measured from its driver, a start net from its nearest start pin to each new load
            if net in self.new_nets:
                origins = [self.member_position(driver)]
                loads = [m for m in members if m is not driver]
            else:
                loads = self.new_loads(net)
                origins = [self.member_position(m) for m in members if m not in loads]
            origins = [o for o in origins if o is not None]
            far = max((min(distance(o, self.member_position(m)) for o in origins) for m in loads
                       if self.member_position(m) is not None), default=0.0)
            longest.append((far, net))
            if far > self.options.max_span:
                fail(f"net {plain(net)} reaches a load {far:.0f} um away, above {self.options.max_span:.0f} um: "
                     "give it repeaters")
        return sorted(longest, reverse=True)

    def check_clocks(self):
        for cell, spare in self.used.items():
            if self.kind(cell) == "flop" and self.spare_clock(self.spares[spare]) != self.register_clock(cell):
                fail(f"new register {plain(cell)} sits on {spare}, which another clock drives")

    # Output
    def write(self, path, report_path, source):
        for cell, spare in self.used.items():
            self.cells[cell]["distance"] = self.cost(cell, self.spares[spare])
        records = []
        for net in sorted(self.new_nets):
            records.append(["net", net, self.new_nets[net]])
        for cell in sorted(self.used, key=lambda c: self.used[c]):
            spare = self.spares[self.used[cell]]
            records.append(["use", spare["name"], spare["kind"], plain(cell), f"{self.cells[cell]['distance']:.1f}",
                            self.cells[cell]["why"]])
        for cell in sorted(self.used, key=lambda c: self.used[c]):
            spare = self.used[cell]
            master = self.cells[cell]["master"]
            clock_kept = self.kind(cell) == "flop"
            for pin in sorted(self.connects[cell]):
                if clock_kept and pin == "CLK":
                    continue
                records.append(["connect", spare, pin, self.connects[cell][pin]])
            if master != self.spares[spare]["master"] and self.kind(cell) != "buf":
                fail(f"{plain(cell)} is a {master}, spare {spare} a {self.spares[spare]['master']}")
        for instance, pin, old, new, reason in self.rewires:
            records.append(["rewire", instance, pin, old, new, reason])
        header = [f"Metal-only change from {source} onto the spare cells of {self.options.spares}",
                  f"{len(self.used)} spares used, {len(self.new_nets)} new nets, {len(self.rewires)} rewires"]
        lines = [f"# {text}" for text in header]
        for record in records:
            lines.append("{" + record[0] + " " + " ".join("{" + field + "}" for field in record[1:]) + "}")
        Path(path).write_text("\n".join(lines) + "\n")

        # The committed report: each cell of the change, its spare and its distance
        rows = [f"# Generated by scripts/spare_assign.py from {source} and {self.options.spares}: do not edit.",
                "# distance_um adds, over the cell's nets, the distance from the spare to the nearest other pin",
                "# cell kind spare group x_um y_um distance_um"]
        for cell in sorted(self.used, key=lambda c: (self.spares[self.used[c]]["group"], self.used[c])):
            spare = self.spares[self.used[cell]]
            rows.append(f"{plain(cell)} {spare['kind']} {spare['name']} {spare['group']} {spare['at'][0]:.2f} "
                        f"{spare['at'][1]:.2f} {self.cells[cell]['distance']:.1f}")
        for partner, cell in sorted(self.reserved.items()):
            spare = self.spares[partner]
            rows.append(f"# {partner} ({spare['kind']}) is kept beside {plain(cell)} for a later revision")
        Path(report_path).write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Assign the cells of a derived change to spare cells")
    parser.add_argument("--change", required=True, help="change list from the derivation")
    parser.add_argument("--spares", required=True, help="spare cell list of the start layout")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the start layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--assign", action="append", default=[], help="CELL=SPARE, a given assignment")
    parser.add_argument("--repeat", action="append", default=[], help="NET=GROUP,GROUP,... repeaters in order")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--max-span", type=float, default=820.0, help="longest driver-to-load distance, um")
    parser.add_argument("--tie-pair-um", type=float, default=20.0)
    parser.add_argument("--out", required=True, help="metal-only change list to write")
    parser.add_argument("--report", required=True, help="report of each cell, its spare and its distance")
    options = parser.parse_args()
    options.assign = dict(item.split("=", 1) for item in options.assign)
    options.repeat = {item.split("=", 1)[0]: item.split("=", 1)[1].split(",") for item in options.repeat}

    for path in [options.change, options.spares, options.layout, *options.lef]:
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    say(f"reading {options.layout}")
    layout = Layout(options.layout, options.lef)
    spares = read_spares(options.spares)
    missing = [s["name"] for s in spares if s["name"] not in layout.cells]
    if missing:
        fail(f"{len(missing)} spares of the list are not in the layout, first {missing[0]}")
    records = read_eco_list(options.change)
    assignment = Assignment(options, layout, spares, records)
    say(f"{len(assignment.cells)} cells, {len(assignment.new_nets)} new nets, {len(assignment.rewires)} rewires, "
        f"{len(spares)} spares")

    assignment.assign()
    assignment.repeat()
    assignment.split_crowded()
    assignment.check_clocks()
    longest = assignment.spans()
    for far, net in longest[:3]:
        say(f"  longest span {far:.0f} um on {plain(net)}")
    kinds = defaultdict(int)
    for spare in assignment.used.values():
        kinds[assignment.spares[spare]["kind"]] += 1
    say(f"{len(assignment.used)} spares used: " + ", ".join(f"{k} {n}" for k, n in sorted(kinds.items())))
    assignment.write(options.out, options.report, options.change)
    say(f"wrote {options.out} and {options.report}")


if __name__ == "__main__":
    main()
