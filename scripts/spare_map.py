#!/usr/bin/env python3
"""Release 1.2's change on the grade's spare cells"""
import argparse
import itertools
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef  # noqa: E402
from spare_list import read_spares  # noqa: E402

TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")

# Ways to build a change cell's function from spares: steps of (kind, inputs), where an input is a pin of the change
# cell, a constant or the output of an earlier step (s0, s1 ...). The last step drives the output. Each recipe is
# proven against the library's functions before it is used.
RECIPES = {
    "sg13g2_and2_1": [[("and2", {"A": "A", "B": "B"})],
                      [("a21o", {"A1": "A", "A2": "B", "B1": 0})],
                      [("mux2", {"A0": 0, "A1": "A", "S": "B"})]],
    "sg13g2_nand2_1": [[("nand2", {"A": "A", "B": "B"})],
                       [("a21oi", {"A1": "A", "A2": "B", "B1": 0})],
                       [("o21ai", {"A1": "A", "A2": 0, "B1": "B"})]],
    "sg13g2_nor2_1": [[("nor2", {"A": "A", "B": "B"})],
                      [("a21oi", {"A1": "A", "A2": 1, "B1": "B"})],
                      [("o21ai", {"A1": "A", "A2": "B", "B1": 1})]],
    "sg13g2_xor2_1": [[("xor2", {"A": "A", "B": "B"})]],
    "sg13g2_mux2_1": [[("mux2", {"A0": "A0", "A1": "A1", "S": "S"})]],
    "sg13g2_a21o_1": [[("a21o", {"A1": "A1", "A2": "A2", "B1": "B1"})],
                      [("a21oi", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("inv", {"A": "s0"})]],
    "sg13g2_a21oi_1": [[("a21oi", {"A1": "A1", "A2": "A2", "B1": "B1"})],
                       [("a21o", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("inv", {"A": "s0"})]],
    "sg13g2_o21ai_1": [[("o21ai", {"A1": "A1", "A2": "A2", "B1": "B1"})]],
    "sg13g2_inv_1": [[("inv", {"A": "A"})],
                     [("nand2", {"A": "A", "B": 1})],
                     [("nor2", {"A": "A", "B": 0})]],
    "sg13g2_and3_1": [[("and2", {"A": "A", "B": "B"}), ("and2", {"A": "s0", "B": "C"})],
                      [("and2", {"A": "A", "B": "B"}), ("a21o", {"A1": "s0", "A2": "C", "B1": 0})]],
    "sg13g2_nor3_1": [[("a21o", {"A1": "A", "A2": 1, "B1": "B"}), ("nor2", {"A": "s0", "B": "C"})],
                      [("nor2", {"A": "A", "B": "B"}), ("mux2", {"A0": "s0", "A1": 0, "S": "C"})]],
    "sg13g2_nand3b_1": [[("nand2", {"A": "B", "B": "C"}), ("a21o", {"A1": "s0", "A2": 1, "B1": "A_N"})],
                        [("nand2", {"A": "B", "B": "C"}), ("mux2", {"A0": "s0", "A1": 1, "S": "A_N"})]],
}


def read_functions(path):
    """Output function of every single-output cell in a Liberty file."""
    functions, inputs = {}, {}
    cell = pin = direction = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            inputs[cell] = []
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match and cell:
            pin, direction = match.group(1), None
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            direction = match.group(1)
            if direction == "input":
                inputs[cell].append(pin)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
        if match and pin and direction == "output":
            functions[cell] = match.group(1)
    return functions, inputs


def evaluate(function, values):
    """Value of a Liberty function for 0 or 1 on each input."""
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: str(values[match.group(0)]), function)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(expression, {"__builtins__": {}}) & 1


def recipe_holds(master, recipe, functions, inputs, kind_masters):
    """Whether a recipe computes the change cell's function for every input value."""
    names = inputs[master]
    for bits in itertools.product((0, 1), repeat=len(names)):
        values = dict(zip(names, bits))
        outputs = []
        for kind, connections in recipe:
            step = {}
            for pin, source in connections.items():
                if isinstance(source, int):
                    step[pin] = source
                elif re.fullmatch(r"s\d+", source):
                    step[pin] = outputs[int(source[1:])]
                else:
                    step[pin] = values[source]
            spare_master = kind_masters[kind]
            if set(step) != set(inputs[spare_master]):
                return False
            outputs.append(evaluate(functions[spare_master], step))
        if outputs[-1] != evaluate(functions[master], values):
            return False
    return True


def clock_root(instance, components, masters, nets, net_of):
    """Clock gate or port that a register's clock pin traces back to."""
    net = net_of.get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        for other, pin in nets[net]:
            if other == "PIN":
                return pin.replace("\\", "")
        drivers = [(other, pin) for other, pin in nets[net] if other != "PIN"
                   and masters[components[other]["master"]]["pins"].get(pin) == "OUTPUT"]
        if not drivers:
            return None
        other, pin = drivers[0]
        if pin == "GCLK":
            return other.replace("\\", "")
        net = net_of.get((other, "A"))
    return None


def clock_port(root, components, masters, nets, net_of):
    """Port behind a clock root, through its clock gate."""
    if root is None or root.replace("\\", "") not in {name.replace("\\", "") for name in components}:
        return root
    name = next(name for name in components if name.replace("\\", "") == root)
    return clock_root(name, components, masters, nets, net_of)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True, help="release 1.2's change list")
    parser.add_argument("--start", required=True, help="release 1.1's routed DEF")
    parser.add_argument("--changed", required=True, help="release 1.2's routed DEF")
    parser.add_argument("--grade", required=True, help="the grade's routed DEF with its spares")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", required=True, help="Liberty file for the cell functions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    functions, inputs = read_functions(args.lib)

    # Prove the recipes
    spares, _ = read_spares(args.grade, args.lef)
    not_free = [spare["name"] for spare in spares if spare["faults"]]
    if not_free:
        print(f"spare_map: {len(not_free)} spares are not free and are left out, such as {not_free[0]}")
    spares = [spare for spare in spares if not spare["faults"]]
    kind_masters = {}
    for spare in spares:
        kind_masters.setdefault(spare["kind"], spare["master"])
    for master, recipes in RECIPES.items():
        for recipe in recipes:
            if all(kind in kind_masters for kind, _ in recipe) and not recipe_holds(master, recipe, functions, inputs, kind_masters):
                sys.exit(f"spare_map: FAIL, a recipe for {master} from {' '.join(kind for kind, _ in recipe)} is wrong")
    print(f"spare_map: {sum(len(recipes) for recipes in RECIPES.values())} recipes proven against {os.path.basename(args.lib)}")

    # Find the change's cells and where release 1.2 placed them
    listed = {}
    for line in open(args.change):
        match = re.match(r"\{cell \{(\S+)\} \{(\S+)\}", line)
        if match:
            listed[match.group(1).replace("\\", "")] = match.group(2)
    _, _, start, _, _, _ = read_def(args.start)
    _, _, changed, _, changed_nets, _ = read_def(args.changed)
    changed_net_of = {connection: net for net, connections in changed_nets.items() for connection in connections}
    added = {name: component for name, component in changed.items()
             if name not in start and not PHYSICAL.match(component["master"])}
    missing = sorted(set(listed) - {name.replace("\\", "") for name in added})
    if missing:
        sys.exit(f"spare_map: FAIL, {len(missing)} cells of the change list are not in {args.changed}, such as {missing[0]}")
    print(f"spare_map: {len(added)} cells added by release 1.2, {len(listed)} of them on its change list")

    # Classify the change's cells
    def centre(component):
        size = masters[component["master"]]["size"]
        return component["place"][0] + size[0] / 2, component["place"][1] + size[1] / 2

    cells = []
    for name, component in sorted(added.items()):
        master = component["master"]
        pins = masters[master]["pins"]
        if TIE.match(master):
            kind, needs = "tie", [[("tie" + TIE.match(master).group(1), {})]]
        elif "CLK" in pins and "D" in pins:
            kind, needs = "flop", [[("flop", {})]]
        elif BUFFER.match(master):
            kind, needs = "repeater", [[("buf", {})]]
        else:
            kind, needs = "gate", RECIPES.get(master, [])
        clock = None
        if kind == "flop":
            root = clock_root(name, changed, masters, changed_nets, changed_net_of)
            clock = (root, clock_port(root, changed, masters, changed_nets, changed_net_of))
        cells.append({"name": name.replace("\\", ""), "master": master, "kind": kind, "needs": needs,
                      "place": centre(component), "clock": clock})
    print("spare_map: " + ", ".join(f"{kind} {count}" for kind, count in sorted(Counter(cell["kind"] for cell in cells).items())))

    # Trace the spare flops' clocks
    _, _, grade, _, grade_nets, _ = read_def(args.grade)
    grade_net_of = {connection: net for net, connections in grade_nets.items() for connection in connections}
    by_plain = {name.replace("\\", ""): name for name in grade}
    for spare in spares:
        spare["place"] = centre(grade[by_plain[spare["name"]]])
        if spare["kind"] == "flop":
            root = clock_root(by_plain[spare["name"]], grade, masters, grade_nets, grade_net_of)
            spare["clock"] = (root, clock_port(root, grade, masters, grade_nets, grade_net_of))

    def distance(cell, spare):
        return abs(cell["place"][0] - spare["place"][0]) + abs(cell["place"][1] - spare["place"][1])

    # Choose the spares, nearest change cell first
    # A flop takes a spare flop on the same clock root, else on the same clock port. A cell that needs several spares
    # takes the nearest free spare of each kind, and its distance is that of the farthest.
    free = list(spares)
    mapping = {}
    while len(mapping) < len(cells):
        best = None
        for cell in cells:
            if cell["name"] in mapping:
                continue
            for recipe in cell["needs"]:
                taken, worst = [], 0.0
                for kind, _ in recipe:
                    candidates = [spare for spare in free if spare["kind"] == kind and spare not in taken]
                    if kind == "flop":
                        same_root = [spare for spare in candidates if spare["clock"][0] == cell["clock"][0]]
                        same_port = [spare for spare in candidates if spare["clock"][1] == cell["clock"][1]]
                        candidates = same_root or same_port
                    if not candidates:
                        break
                    nearest = min(candidates, key=lambda spare: distance(cell, spare))
                    taken.append(nearest)
                    worst = max(worst, distance(cell, nearest))
                else:
                    if best is None or worst < best[0]:
                        best = (worst, cell, recipe, taken)
        if best is None:
            unmapped = [cell["name"] for cell in cells if cell["name"] not in mapping]
            for name in unmapped:
                print(f"FAIL  {name}: no free spare can take it")
            sys.exit(f"spare_map: FAIL, {len(unmapped)} change cells find no spare")
        worst, cell, recipe, taken = best
        mapping[cell["name"]] = (worst, recipe, taken)
        for spare in taken:
            free.remove(spare)

    # Report each cell, then the totals
    lines = [f"Release 1.2's change on the spares of {args.grade}, written by scripts/spare_map.py",
             f"change list {args.change}, placed in {args.changed}",
             "",
             f"{'kind':<9}{'change cell':<52}{'master':<18}{'release 1.2 x, y (um)':>22}  {'spares':<60}{'um':>8}"]
    order = {"flop": 0, "gate": 1, "tie": 2, "repeater": 3}
    for cell in sorted(cells, key=lambda cell: (order[cell["kind"]], cell["name"])):
        worst, recipe, taken = mapping[cell["name"]]
        names = " + ".join(spare["name"] for spare in taken)
        note = f" ({cell['clock'][0]} on {taken[0]['clock'][0]})" if cell["kind"] == "flop" else ""
        lines.append(f"{cell['kind']:<9}{cell['name']:<52}{cell['master']:<18}{cell['place'][0]:>11.1f},{cell['place'][1]:>9.1f}"
                     f"  {names + note:<60}{worst:>8.1f}")
    used = sum(len(taken) for _, _, taken in mapping.values())
    distances = [worst for worst, _, _ in mapping.values()]
    worst_cell = max(mapping, key=lambda name: mapping[name][0])
    counts = Counter(cell["kind"] for cell in cells)
    lines += ["",
              f"change cells {len(cells)} ({', '.join(f'{kind} {counts[kind]}' for kind in order if counts[kind])}), "
              f"spares used {used} of {len(spares)}",
              f"distance mean {sum(distances) / len(distances):.1f} um, worst {max(distances):.1f} um ({worst_cell})"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))
    print(f"spare_map: wrote {args.out}")


if __name__ == "__main__":
    main()
