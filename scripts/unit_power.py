#!/usr/bin/env python3
# Power to budget by unit and by kind: sign-off's power of each cell, with the counted SRAM power in place of
# sign-off's SRAM internal and leakage power (typical corner, an estimate)

import argparse
import json
import re
import sys
from pathlib import Path

PROGRAM = "unit_power"
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
KINDS = ["clock network", "register internal", "combinational", "SRAM access", "leakage"]
KIND_LABELS = ["clock network", "reg. internal", "combinational", "SRAM access", "leakage"]
ROWS = [
    ("input and LDC", {"stream input", "LDC encoder"}),
    ("BIS encoder", {"BIS encoder"}),
    ("bank 0 logic", {"bank 0"}),
    ("bank 0 SRAMs", set()),
    ("bank 1 logic", {"bank 1"}),
    ("bank 1 SRAMs", set()),
    ("frame builder", {"frame builder"}),
    ("modulator", {"modulator"}),
    ("register file, sequencer", {"register file", "sequencer, resets"}),
    ("clock network", set()),
    ("spare cells", set()),
]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
SRAM_LINE = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)$")
TOLERANCE_MW = 0.01
GROUPS_SHOWN = 16


def fail(message):
    sys.exit(f"{PROGRAM}: FAIL, {message}")


def read_table(path, columns):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} does not start with the header {' '.join(columns)}")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"cannot read the line '{line[:120]}' of {path}")
        rows.append(fields)
    return rows


def read_sram_log(path):
    """Per-instance counted SRAM power from the count's report: access and pins, leakage, in mW."""
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.split()[:2] == ["instance", "writes"])
    except StopIteration:
        fail(f"{path} holds no instance table")
    counted = {}
    for line in lines[start + 1:]:
        if line.startswith("sram_power: counted SRAM power"):
            break
        if line.startswith("sram_power: note"):
            continue
        found = SRAM_LINE.match(line)
        if not found:
            fail(f"cannot read the SRAM line '{line[:120]}' of {path}")
        access, pins, leakage, total = (float(found.group(index)) for index in range(4, 8))
        counted[found.group(1)] = {"access_mw": access + pins, "leakage_mw": leakage, "total_mw": total}
    else:
        fail(f"{path} has no total after its instance table")
    if not counted:
        fail(f"{path} lists no SRAM instance")
    return counted


def read_activity(path):
    """Sign-off's annotated activity: toggles per second and duty of each pin or port."""
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    activity = {}
    for line in path.read_text().splitlines():
        if not line.startswith("set "):
            continue
        found = ACTIVITY_LINE.match(line)
        if not found:
            fail(f"cannot read the activity line '{line[:120]}' of {path}")
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def register_group(name):
    """A register's name without indices and the suffix that synthesis adds: u_regs.word_address[3]$_DFF_ -> u_regs.word_address"""
    return re.sub(r"\$.*$", "", re.sub(r"\[[0-9]+\]", "", name))


def clock_rate(activity, clock, clock_of):
    """Toggles per second of the clock at a gate's output or a port. A gate, regional or load, is a wrapper whose
    cell the layout lists with its own clock; a port is listed with none."""
    key = f"{clock}.u_cell.GCLK" if f"{clock}.u_cell" in clock_of else clock
    if key not in activity:
        fail(f"sign-off's activity has no entry for the clock {key}")
    return activity[key][0]


def main():
    parser = argparse.ArgumentParser(description="Power to budget by unit and by kind.")
    parser.add_argument("--units", required=True, help="unit of each cell (unit_power.tcl)")
    parser.add_argument("--instances", required=True, help="sign-off's per-instance power")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--sram-log", required=True, help="the SRAM count's report of the same run")
    parser.add_argument("--figures", required=True, help="the SRAM count's figures.json with the power to budget")
    parser.add_argument("--activity", required=True, help="sign-off's annotated activity of the same run")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True, help="JSON of the table")
    args = parser.parse_args()

    # The layout escapes brackets in names; sign-off's list does not
    units = {name.replace("\\", ""): (master, row, unit) for name, master, row, unit, _ in
             read_table(args.units, ["instance", "master", "row", "unit", "clock"])}
    clock_of = {name.replace("\\", ""): clock.replace("\\", "") for name, _, _, _, clock in
                read_table(args.units, ["instance", "master", "row", "unit", "clock"])}
    activity = read_activity(args.activity)
    power = read_table(args.instances, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    counted = read_sram_log(args.sram_log)
    report = json.loads(Path(args.report).read_text()).get("figures", {}) if Path(args.report).is_file() else None
    if report is None or "power_mw" not in report:
        fail(f"{args.report} is missing or gives no power_mw")
    figures = json.loads(Path(args.figures).read_text()) if Path(args.figures).is_file() else None
    if figures is None or "budget_mw" not in figures:
        fail(f"{args.figures} is missing or gives no budget_mw")

    row_of_unit = {unit: row for row, members in ROWS for unit in members}
    table = {row: {kind: 0.0 for kind in KINDS} for row, _ in ROWS}
    cells = {row: 0 for row, _ in ROWS}
    registers = {row: 0 for row, _ in ROWS}
    # Each clock (a gate's output or a port): its registers, their internal power, their output changes and the
    # clock network that it feeds
    by_clock = {}
    groups = {}

    def clock_entry(clock):
        return by_clock.setdefault(clock, {"registers": 0, "register_mw": 0.0, "rises": 0.0, "changes": 0.0,
                                           "tree_mw": 0.0, "tree_internal_mw": 0.0})
    clock_parts = {"trunk and bank roots (clock_*)": 0.0, "clock gates (u_cg_*)": 0.0, "tree buffers (clkbuf_*)": 0.0}
    signoff_mw = 0.0
    seen = set()
    for name, cell, internal, switching, leakage, _ in power:
        internal, switching, leakage = (float(value) * 1e3 for value in (internal, switching, leakage))
        signoff_mw += internal + switching + leakage
        if name not in units:
            if cell.startswith("sg13g2_fill") and internal + switching + leakage == 0.0:
                continue
            fail(f"sign-off's power lists {name} ({cell}), which the layout's cell list does not hold")
        seen.add(name)
        master, kind_row, unit = units[name]
        if master != cell:
            fail(f"{name} is {cell} in sign-off's power and {master} in the layout")
        if kind_row == "macro":
            if name not in counted:
                fail(f"the SRAM {name} has no counted power")
            if unit not in ("bank 0", "bank 1"):
                fail(f"the SRAM {name} is in no bank")
            row = f"{unit} SRAMs"
            table[row]["SRAM access"] += counted[name]["access_mw"]
            table[row]["leakage"] += counted[name]["leakage_mw"]
            table[row]["combinational"] += switching
        elif kind_row == "clock tree":
            row = "clock network"
            table[row]["clock network"] += internal + switching
            table[row]["leakage"] += leakage
            if name.endswith(".u_load_gate.u_cell"):
                part = "load gates (*.u_load_gate)"
                clock_parts.setdefault(part, 0.0)
            else:
                part = next((part for part, prefix in zip(clock_parts, ("clock_", "u_cg_", "clkbuf_"))
                             if name.startswith(prefix)), None)
            if part is None:
                fail(f"{name} is in the clock network, but in none of its parts")
            clock_parts[part] += internal + switching + leakage
            entry = clock_entry(clock_of[name])
            entry["tree_mw"] += internal + switching + leakage
            entry["tree_internal_mw"] += internal
        elif kind_row == "spare cells":
            row = "spare cells"
            table[row]["combinational"] += internal + switching
            table[row]["leakage"] += leakage
        else:
            if unit not in row_of_unit:
                fail(f"{name} ({kind_row}) has no unit")
            row = row_of_unit[unit]
            if REGISTER.match(cell):
                table[row]["register internal"] += internal
                registers[row] += 1
                if f"{name}.Q" not in activity:
                    fail(f"sign-off's activity has no entry for {name}.Q")
                entry = clock_entry(clock_of[name])
                entry["registers"] += 1
                entry["register_mw"] += internal
                entry["rises"] += clock_rate(activity, clock_of[name], clock_of) / 2
                entry["changes"] += activity[f"{name}.Q"][0]
                group = groups.setdefault((register_group(name), clock_of[name]), [0, 0.0, 0.0, 0.0])
                group[0] += 1
                group[1] += internal
                group[2] += clock_rate(activity, clock_of[name], clock_of) / 2
                group[3] += activity[f"{name}.Q"][0]
            else:
                table[row]["combinational"] += internal
            table[row]["combinational"] += switching
            table[row]["leakage"] += leakage
        cells[row] += 1
    missing = [name for name, (master, row, _) in units.items() if name not in seen]
    if missing:
        fail(f"{len(missing)} cells of the layout have no power in sign-off's list, such as {missing[:5]}")
    if set(counted) - seen:
        fail(f"counted SRAMs that sign-off's power does not list: {sorted(set(counted) - seen)}")

    # The rows must add up to sign-off's total less its SRAM share plus the count: the power to budget
    if abs(signoff_mw - report["power_mw"]) > TOLERANCE_MW:
        fail(f"the cells add up to {signoff_mw:.3f} mW, sign-off reports {report['power_mw']:.3f} mW")
    total = sum(sum(kinds.values()) for kinds in table.values())
    if abs(total - figures["budget_mw"]) > TOLERANCE_MW:
        fail(f"the table adds up to {total:.3f} mW, the power to budget is {figures['budget_mw']:.2f} mW")

    print(f"{PROGRAM}: {args.name}, power to budget by unit and kind, mW (typical corner, an estimate)")
    header = f"{'unit':<26} {'cells':>6} {'regs':>5} " + " ".join(f"{label:>13}" for label in KIND_LABELS) + f" {'total':>8}"
    print(header)
    for row, _ in ROWS:
        figures_row = table[row]
        print(f"{row:<26} {cells[row]:>6} {registers[row]:>5} "
              + " ".join(f"{figures_row[kind]:>13.2f}" for kind in KINDS) + f" {sum(figures_row.values()):>8.2f}")
    sums = {kind: sum(table[row][kind] for row, _ in ROWS) for kind in KINDS}
    print(f"{'total':<26} {sum(cells.values()):>6} {sum(registers.values()):>5} "
          + " ".join(f"{sums[kind]:>13.2f}" for kind in KINDS) + f" {total:>8.2f}")
    for part, value in clock_parts.items():
        print(f"{PROGRAM}: clock network, {part}: {value:.2f} mW")
    tree_internal = sum(entry["tree_internal_mw"] for entry in by_clock.values())
    print(f"{PROGRAM}: clock network, cells' internal power {tree_internal:.2f} mW, "
          f"the rest switching of the clock nets and leakage")
    print(f"{PROGRAM}: by clock: share of its source's rises that pass the gate, registers, their internal power, "
          f"share of their clock rises at which the output changes, clock network fed")
    # A load gate's share is of its clock port's rises, like a regional gate's
    sources = {}
    for clock in sorted(by_clock):
        entry = by_clock[clock]
        if f"{clock}.u_cell" in clock_of:
            if f"{clock}.u_cell.GATE" not in activity:
                fail(f"sign-off's activity has no entry for {clock}.u_cell.GATE")
            root = clock_of[f"{clock}.u_cell"]
            while f"{root}.u_cell" in clock_of:
                root = clock_of[f"{root}.u_cell"]
            entry["clocked"] = clock_rate(activity, clock, clock_of) / clock_rate(activity, root, clock_of)
            entry["gate_duty"] = activity[f"{clock}.u_cell.GATE"][1]
            if clock_of[f"{clock}.u_cell"] != root:
                sources[clock] = clock_of[f"{clock}.u_cell"]
        else:
            entry["clocked"] = 1.0
        changed = entry["changes"] / entry["rises"] if entry["rises"] else 0.0
        entry["changed"] = changed
        behind = f", behind {sources[clock]}" if clock in sources else ""
        print(f"{PROGRAM}:   {clock:<11} clocked {entry['clocked'] * 100:5.1f}%, {entry['registers']:>5} registers "
              f"{entry['register_mw']:6.2f} mW, output changes {changed * 100:5.1f}%, clock network {entry['tree_mw']:5.2f} mW"
              f"{behind}")
    print(f"{PROGRAM}: largest register groups by internal power: registers, clock, internal power, output changes")
    for (group, clock), (count, internal, rises, changes) in sorted(groups.items(), key=lambda item: -item[1][1])[:GROUPS_SHOWN]:
        print(f"{PROGRAM}:   {group:<44} {count:>5} {clock:<11} {internal:6.2f} mW, output changes {changes / rises * 100:5.1f}%")
    print(f"{PROGRAM}: total {total:.2f} mW matches the power to budget {figures['budget_mw']:.2f} mW; "
          f"cells add up to sign-off's {report['power_mw']:.2f} mW")
    result = {"name": args.name, "budget_mw": round(total, 3), "signoff_mw": round(signoff_mw, 3),
              "rows": {row: {"cells": cells[row], "registers": registers[row],
                             **{kind: round(table[row][kind], 4) for kind in KINDS}} for row, _ in ROWS},
              "kinds": {kind: round(value, 4) for kind, value in sums.items()},
              "by_clock": {clock: {**{key: round(value, 4) for key, value in entry.items() if key not in ("rises", "changes")},
                                   **({"behind": sources[clock]} if clock in sources else {})}
                           for clock, entry in sorted(by_clock.items())},
              "register_groups": [{"group": group, "clock": clock, "registers": count, "internal_mw": round(internal, 4),
                                   "changed": round(changes / rises, 4)}
                                  for (group, clock), (count, internal, rises, changes)
                                  in sorted(groups.items(), key=lambda item: -item[1][1])],
              "clock_parts": {part: round(value, 4) for part, value in clock_parts.items()}}
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"{PROGRAM}: table in {args.out}")


if __name__ == "__main__":
    main()
