#!/usr/bin/env python3
# SRAM access power on the workload

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Keep the shared helpers from leaving a bytecode folder in the checkout
sys.dont_write_bytecode = True
from scan_shift_sim import write_cells  # noqa: E402

ENABLES = ("A_MEN", "A_WEN", "A_REN")
GROUPS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM", "A_DLY", "A_BIST_CLK", "A_BIST_EN", "A_BIST_MEN",
          "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM")
PROBE = re.compile(r"SRAM_PROBE (\S+) end_ns=([\d.]+) rises=(\d+) falls=(\d+) glitches=(\d+) races=(\d+) "
                   r"unknown=(\d+),(\d+) state_rises=([\d,]+) state_falls=([\d,]+) high_ns=([\d.]+),([\d.]+),([\d.]+)"
                   + "".join(rf" {name}=(\d+),(\d+),(\d+),(\d+)" for name in GROUPS) + r"$")


def fail(message):
    sys.exit(f"sram_power: FAIL, {message}")


# Liberty reading: groups, simple attributes and complex attributes, comments and continuations removed
def liberty_tree(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]:!&|]*|[-+]?\d[\w.+-]*|[{}();:,\n]|[^\s]', text)
    position = 0

    def group_body():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return items
            if token in (";", "\n"):
                position += 1
                continue
            name = token
            position += 1
            if tokens[position] == ":":
                # A simple attribute ends at its semicolon or, where that is left out, at the line's end
                end = position + 1
                while tokens[end] not in (";", "\n", "}"):
                    end += 1
                items.append(("attribute", name, " ".join(tokens[position + 1:end]).strip('"')))
                position = end + 1 if tokens[end] != "}" else end
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:end] if token not in (",", "\n")]
                position = end + 1
                while position < len(tokens) and tokens[position] == "\n":
                    position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append(("group", name, arguments, group_body()))
                else:
                    items.append(("complex", name, arguments))
            else:
                fail(f"cannot read the Liberty near '{name} {tokens[position]}'")
        return items

    return group_body()


def attribute(items, name):
    found = [item[2] for item in items if item[0] == "attribute" and item[1] == name]
    return found[0] if found else None


def scalar_energy(group):
    for item in group[3]:
        if item[0] == "complex" and item[1] == "values":
            values = [float(value) for argument in item[2] for value in argument.split(",") if value.strip()]
            if len(values) != 1:
                fail(f"internal power table {group[1]} has {len(values)} values, only scalar energies are read")
            return values[0]
        if item[0] == "complex" and item[1].startswith("index"):
            fail(f"internal power table {group[1]} is indexed, only scalar energies are read")
    fail(f"internal power table {group[1]} holds no values")


def read_liberty(path, macro):
    tree = liberty_tree(Path(path).read_text())
    library = next((item for item in tree if item[0] == "group" and item[1] == "library"), None)
    if not library:
        fail(f"{path} holds no library group")

    # Take energies in pJ and leakage in nW only
    units = [item[2] for item in library[3] if item[0] == "complex" and item[1] == "capacitive_load_unit"]
    if units != [["1", "pf"]] or attribute(library[3], "voltage_unit") != "1V":
        fail(f"{path} gives capacitance or voltage in other units, so its energies are not in pJ")
    if attribute(library[3], "leakage_power_unit") != "1nW":
        fail(f"{path} gives leakage in another unit than 1nW")
    cell = next((item for item in library[3] if item[0] == "group" and item[1] == "cell" and item[2] == [macro]), None)
    if not cell:
        fail(f"{path} has no cell {macro}")
    if any(item[0] == "group" and item[1] == "leakage_power" for item in cell[3]):
        fail(f"{macro} has state-dependent leakage, which is not read")
    leakage = attribute(cell[3], "cell_leakage_power")
    if leakage is None:
        fail(f"{macro} has no cell_leakage_power")

    # Collect each pin's internal power, with its condition
    energies = {}

    def visit(items):
        for item in items:
            if item[0] != "group" or item[1] not in ("pin", "bus"):
                continue
            name = re.sub(r"\[.*$", "", item[2][0])
            powers = [entry for entry in item[3] if entry[0] == "group" and entry[1] == "internal_power"]
            for power in powers:
                rise = fall = 0.0
                for table in power[3]:
                    if table[0] == "group" and table[1] == "rise_power":
                        rise = scalar_energy(table)
                    elif table[0] == "group" and table[1] == "fall_power":
                        fall = scalar_energy(table)
                    elif table[0] == "group":
                        fail(f"{macro} pin {name}: internal power holds {table[1]}, which is not read")
                if rise or fall:
                    energies.setdefault(name, []).append((attribute(power[3], "when"), rise, fall))
            visit(item[3])

    visit(cell[3])
    return energies, float(leakage)


def holds(condition, values):
    if condition is None:
        return True
    expression = condition
    if re.search(r"[^\w\s!&|()]", expression):
        fail(f"cannot read the condition '{condition}'")
    for name in re.findall(r"[A-Za-z_]\w*", condition):
        if name not in values:
            raise KeyError(name)
    expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    return bool(eval(expression, {"__builtins__": {}}, values))


def matching(entries, values, what):
    found = [entry for entry in entries if entry[0] is not None and holds(entry[0], values)]
    if len(found) > 1:
        fail(f"{what}: {len(found)} conditions hold at once")
    if not found:
        found = [entry for entry in entries if entry[0] is None]
    return found[0] if found else (None, 0.0, 0.0)


# Probe lines: one per SRAM instance
def read_counts(path):
    if not Path(path).is_file():
        fail(f"the activity file {path} is missing")
    counts = {}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("SRAM_PROBE"):
            continue
        found = PROBE.match(line.strip())
        if not found:
            fail(f"cannot read the probe line '{line[:120]}'")
        values = found.groups()
        name = re.sub(r"^.*?\.dut\.", "", values[0]).replace("\\", "").replace(" ", "")
        name = re.sub(r"\.u_sram_access_probe$", "", name)
        state_rises = [int(value) for value in values[8].split(",")]
        state_falls = [int(value) for value in values[9].split(",")]
        if len(state_rises) != 8 or len(state_falls) != 8:
            fail(f"probe line of {name} does not give eight access states")
        groups = {group: [int(value) for value in values[13 + 4 * index:17 + 4 * index]]
                  for index, group in enumerate(GROUPS)}
        counts[name] = {"end_ns": float(values[1]), "rises": int(values[2]), "falls": int(values[3]),
                        "glitches": int(values[4]), "races": int(values[5]), "unknown": (int(values[6]), int(values[7])),
                        "state_rises": state_rises, "state_falls": state_falls,
                        "high_ns": [float(value) for value in values[10:13]], "groups": groups}
    if not counts:
        fail(f"{path} holds no probe line")
    return counts


def netlist_instances(path, macro):
    text = Path(path).read_text()
    return sorted(name.lstrip("\\") for name in re.findall(rf"^\s*{macro}\s+(\S+)\s*\(", text, re.M))


# Sign-off's figures, read for the comparison and the budget only
def signoff_figures(folder, instances):
    folder = Path(folder)
    for path in (folder / "report.json", folder / "power/instances.tsv", folder / "activity/activity.tcl"):
        if not path.is_file():
            fail(f"{path} is missing")
    figures = json.loads((folder / "report.json").read_text()).get("figures", {})
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"{folder}/report.json gives no {key}")
    rows = {}
    for line in (folder / "power/instances.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"cannot read the instance power line '{line[:120]}'")
        if fields[0] in instances:
            rows[fields[0]] = [float(value) for value in fields[2:]]
    activity = {}
    for line in (folder / "activity/activity.tcl").read_text().splitlines():
        found = re.match(r'set "::so::activity\((.+)\.(A_CLK|A_MEN|A_WEN|A_REN)\)" \{(\S+) (\S+)\}$', line)
        if found and found.group(1).replace("\\", "") in instances:
            activity[(found.group(1).replace("\\", ""), found.group(2))] = (float(found.group(3)), float(found.group(4)))
    for name in instances:
        if name not in rows:
            fail(f"sign-off's instance power has no row for {name}")
        for pin in ("A_CLK",) + ENABLES:
            if (name, pin) not in activity:
                fail(f"sign-off's activity has no entry for {name}/{pin}")
    return figures, rows, activity


def simulate(args, work):
    simulate_command = os.environ.get("SIMULATE", "")
    if not simulate_command:
        fail("SIMULATE names no simulator command")
    design = json.loads(Path(args.design).read_text())
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "ch_clk")
    netlist = Path(args.netlist).read_text()
    write_cells(args.kit, set(re.findall(r"^\s*(sg13g2_\w+)\s", netlist, re.M)), work)
    sram = Path(args.kit) / "sg13g2_sram/verilog"
    files = [str(Path(file).resolve()) for file in design["bench"]["files"]]
    files += [str(Path(args.netlist).resolve()), str(sram / f"{args.macro}.v"),
              str(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), str((work / "cells.v").resolve()),
              str(Path(args.kit) / "sg13g2_stdcell/verilog/sg13g2_udp.v"), str((work / "flops.v").resolve()),
              str(Path(args.clock_gate_model).resolve()), str(Path(__file__).with_name("sram_access_probe.sv"))]
    (work / "files.f").write_text("\n".join(files) + "\n")

    # Run the workload from the project's root, where the bench finds its data
    print(f"sram_power: simulating {args.netlist} on the workload at {period} ns with a probe on each {args.macro}")
    command = shlex.split(simulate_command) + [design["bench"]["top"], "--timescale", design["bench"]["timescale"],
                                               "-DFUNCTIONAL", f"-DSRAM_MACRO={args.macro}", "-f",
                                               str((work / "files.f").resolve()), "+test=workload", "+seed=1",
                                               f"+period_ns={period}"]
    if args.activity:
        template = os.environ.get("SIMULATE_ACTIVITY", "")
        if "@FILE@" not in template or "@SCOPE@" not in template:
            fail("SIMULATE_ACTIVITY names no simulator options with @FILE@ and @SCOPE@ for the activity")
        command += [word.replace("@FILE@", str(Path(args.activity).resolve())).replace("@SCOPE@", f"{design['bench']['top']}.dut")
                    for word in shlex.split(template)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"the workload simulation took over 1800 s")
    (work / "counts.log").write_text(result.stdout)
    passed = [line for line in result.stdout.splitlines() if line.startswith("workload: passed")]
    if result.returncode != 0 or "BENCH PASS" not in result.stdout.splitlines() or not passed:
        print("\n".join(result.stdout.splitlines()[-20:]))
        fail(f"the workload simulation did not pass (exit {result.returncode}), see {work / 'counts.log'}")
    print(f"sram_power: {passed[0]}")
    if args.activity:
        if not Path(args.activity).is_file() or Path(args.activity).stat().st_size == 0:
            fail(f"the simulation wrote no activity to {args.activity}")
        print(f"sram_power: activity of the run in {args.activity}")
    return work / "counts.log"


def main():
    parser = argparse.ArgumentParser(description="Count each SRAM's accesses on the workload and price them from Liberty.")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--macro", required=True, help="SRAM master name")
    parser.add_argument("--liberty", required=True, help="the SRAM's typical Liberty")
    parser.add_argument("--design", required=True, help="design file whose bench runs the workload")
    parser.add_argument("--kit", help="the kit's libs.ref folder")
    parser.add_argument("--clock-gate-model", default="tb/sg13g2_slgcp_1.sv")
    parser.add_argument("--counts", help="probe output of an earlier run, instead of a simulation")
    parser.add_argument("--activity", help="SAIF file for the simulation to write, with the activity of the design")
    parser.add_argument("--signoff", help="sign-off's output folder of the same layout, for the budget")
    parser.add_argument("--estimate-mw", type=float, help="the specification's estimate for comparison")
    parser.add_argument("--name", required=True, help="release name for the figures")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.counts:
        counts_file = Path(args.counts)
    else:
        if not args.kit:
            fail("a simulation needs --kit")
        counts_file = simulate(args, work)
    counts = read_counts(counts_file)
    energies, leakage_nw = read_liberty(args.liberty, args.macro)
    instances = netlist_instances(args.netlist, args.macro)
    if not instances:
        fail(f"{args.netlist} holds no instance of {args.macro}")

    # Every instance must be counted, and nothing else
    for name in instances:
        if name not in counts:
            fail(f"no count for the SRAM instance {name}")
    for name in counts:
        if name not in instances:
            fail(f"a count for {name}, which is not an instance of {args.macro} in the netlist")
    for pin in energies:
        if pin != "A_CLK" and pin not in GROUPS:
            fail(f"{args.macro} pin {pin} has internal power that the probe does not count")

    # Price each instance
    results = {}
    for name in instances:
        count = counts[name]
        if count["glitches"] or count["races"]:
            fail(f"{name}: {count['glitches']} clock glitches and {count['races']} enable races in the zero-delay run")
        if count["rises"] != sum(count["state_rises"]) + count["unknown"][0]:
            fail(f"{name}: clock rises do not add up over the access states")
        window_ns = count["end_ns"]
        access_pj = 0.0
        by_state = {}
        for state in range(8):
            values = {"A_MEN": bool(state & 4), "A_WEN": bool(state & 2), "A_REN": bool(state & 1)}
            _, rise, fall = matching(energies.get("A_CLK", []), values, f"{args.macro} A_CLK")
            energy = count["state_rises"][state] * rise + count["state_falls"][state] * fall
            by_state[state] = (count["state_rises"][state], rise, energy)
            access_pj += energy

        # Price edges of unknown state at the costliest state
        worst_rise = max((entry[1] for entry in energies.get("A_CLK", [])), default=0.0)
        worst_fall = max((entry[2] for entry in energies.get("A_CLK", [])), default=0.0)
        unknown_pj = count["unknown"][0] * worst_rise + count["unknown"][1] * worst_fall
        pin_pj = 0.0
        for group in GROUPS:
            toggles = count["groups"][group]
            if not any(toggles):
                continue
            entries = energies.get(group, [])
            for index, selected in ((0, True), (2, False)):
                try:
                    _, rise, fall = matching(entries, {"A_MEN": selected}, f"{args.macro} {group}")
                except KeyError as missing:
                    fail(f"{name}: {group} toggled, and its condition reads {missing}, which the probe does not give")
                pin_pj += toggles[index] * rise + toggles[index + 1] * fall
        internal_w = (access_pj + unknown_pj + pin_pj) * 1e-12 / (window_ns * 1e-9)
        results[name] = {"window_ns": window_ns, "writes": count["state_rises"][6], "reads": count["state_rises"][5],
                         "both": count["state_rises"][7], "idle": count["state_rises"][0],
                         "access_mw": access_pj * 1e-12 / (window_ns * 1e-9) * 1e3,
                         "unknown_edges": count["unknown"][0] + count["unknown"][1],
                         "unknown_mw": unknown_pj * 1e-12 / (window_ns * 1e-9) * 1e3,
                         "pin_mw": pin_pj * 1e-12 / (window_ns * 1e-9) * 1e3,
                         "leakage_mw": leakage_nw * 1e-6, "internal_w": internal_w,
                         "by_state": by_state, "count": count}

    # Report each instance
    windows = {round(result["window_ns"], 3) for result in results.values()}
    if len(windows) != 1:
        fail(f"the instances end at different times: {sorted(windows)}")
    window_ns = windows.pop()
    print(f"sram_power: {args.name}, {len(instances)} x {args.macro}, window {window_ns:.3f} ns")
    print(f"{'instance':<36} {'writes':>7} {'reads':>7} {'access mW':>10} {'pins mW':>8} {'leak mW':>8} {'total mW':>9}")
    total_mw = 0.0
    for name, result in results.items():
        instance_mw = result["access_mw"] + result["unknown_mw"] + result["pin_mw"] + result["leakage_mw"]
        result["total_mw"] = instance_mw
        total_mw += instance_mw
        print(f"{name:<36} {result['writes']:>7} {result['reads']:>7} {result['access_mw']:>10.3f} "
              f"{result['pin_mw']:>8.3f} {result['leakage_mw']:>8.4f} {instance_mw:>9.3f}")
        if result["both"]:
            print(f"sram_power: note, {name} has {result['both']} edges with write and read enabled together")
        if result["unknown_edges"]:
            print(f"sram_power: note, {name} has {result['unknown_edges']} clock edges of unknown state, "
                  f"priced at the costliest state ({result['unknown_mw'] * 1e3:.3f} uW)")
    print(f"sram_power: counted SRAM power {total_mw:.3f} mW (typical Liberty)")
    figures = {"name": args.name, "macro": args.macro, "instances": len(instances), "window_ns": window_ns,
               "counted_sram_mw": round(total_mw, 4),
               "writes": sum(result["writes"] for result in results.values()),
               "reads": sum(result["reads"] for result in results.values()),
               "access_mw": round(sum(result["access_mw"] for result in results.values()), 4),
               "pin_mw": round(sum(result["pin_mw"] for result in results.values()), 4)}
    if args.estimate_mw:
        difference = (total_mw - args.estimate_mw) / args.estimate_mw * 100
        print(f"sram_power: against the specification's estimate of {args.estimate_mw:.2f} mW: {difference:+.1f}%")
        figures["estimate_difference_pct"] = round(difference, 1)

    # Compare with sign-off on the same window, and give the budget
    if args.signoff:
        signoff, rows, activity = signoff_figures(args.signoff, instances)
        # Allow one channel clock cycle, by which a crossing may resolve differently in another simulator
        period = next(clock["period_ns"] for clock in json.loads(Path(args.design).read_text())["clocks"]
                      if clock["port"] == "ch_clk")
        if abs(signoff["workload_ns"] - window_ns) > period + 0.001:
            fail(f"sign-off's workload ran {signoff['workload_ns']} ns, the count {window_ns} ns")
        if abs(signoff["workload_ns"] - window_ns) > 0.001:
            print(f"sram_power: note, sign-off's workload ran {signoff['workload_ns']} ns and the count "
                  f"{window_ns} ns, {(window_ns - signoff['workload_ns']) / period:+.0f} channel clock cycle")
        for name, result in results.items():
            count = result["count"]
            checks = [("A_CLK", "toggles", (count["rises"] + count["falls"]) / (window_ns * 1e-9),
                       activity[(name, "A_CLK")][0])]
            for index, pin in enumerate(ENABLES):
                checks.append((pin, "duty", count["high_ns"][index] / window_ns, activity[(name, pin)][1]))
            for pin, kind, mine, theirs in checks:
                if abs(mine - theirs) > 0.002 * max(abs(theirs), 1e-9):
                    fail(f"{name}/{pin}: {kind} {mine:.6g} here against {theirs:.6g} in sign-off's activity")
        signoff_internal_leakage = sum(rows[name][0] + rows[name][2] for name in instances) * 1e3
        signoff_macro = sum(sum(rows[name][:3]) for name in instances) * 1e3
        budget = signoff["power_mw"] - signoff_internal_leakage + total_mw
        differences = {name: results[name]["total_mw"] - (rows[name][0] + rows[name][2]) * 1e3 for name in instances}
        largest = max(differences, key=differences.get)
        print(f"sram_power: window within a cycle of sign-off's, toggles and enable duties within 0.2% on every instance")
        print(f"sram_power: sign-off's SRAM instance power {signoff_macro:.3f} mW "
              f"({signoff_internal_leakage:.3f} mW internal and leakage), total {signoff['power_mw']:.2f} mW")
        print(f"sram_power: largest counted less sign-off's instance power {differences[largest]:.3f} mW ({largest})")
        print(f"sram_power: power to budget {budget:.2f} mW (sign-off's {signoff['power_mw']:.2f} mW less its "
              f"{signoff_internal_leakage:.3f} mW of SRAM internal and leakage power, plus {total_mw:.3f} mW counted)")
        figures.update({"signoff_mw": round(signoff["power_mw"], 2), "signoff_sram_mw": round(signoff_macro, 3),
                        "budget_mw": round(budget, 2), "largest_difference_mw": round(differences[largest], 4)})
    (work / "figures.json").write_text(json.dumps(figures, indent=1) + "\n")
    print(f"sram_power: figures in {work / 'figures.json'}")


if __name__ == "__main__":
    main()
