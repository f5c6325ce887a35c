#!/usr/bin/env python3
# Load gate pulses against the specification's table

import argparse
import re
import sys

TITLE = "Load gate pulses per cluster"
HEADER = ["load gate", "clock", "pulses per cluster"]

CHANNEL_LINE = re.compile(
    r"^LOAD_GATE (\S+) clock (ch_clk) region (\S+) pulses (\d+) clusters (\d+) per_cluster [\d.]+ early (\d+) between (\d+)"
    r" open (\d+) regional_edges (\d+) duty_regional ([\d.]+) duty_free ([\d.]+) off_edge (\d+)$")
FABRIC_LINE = re.compile(
    r"^LOAD_GATE (\S+) clock (fab_clk) pulses (\d+) tready_edges (\d+) duty_free ([\d.]+) off_edge (\d+)$")
CLUSTER_LINE = re.compile(r"^LOAD_CLUSTER (\S+) cluster (\d+) pulses (\d+)$")
EDGES_LINE = re.compile(r"^LOAD_EDGES ch_clk (\d+) fab_clk (\d+) ")
END_LINE = re.compile(r"^LOAD_END gates (\d+)$")


class CheckError(Exception):
    pass


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    # Find the section, then the first simple table before the next heading
    def heading(index):
        underline = lines[index + 1].strip() if index + 1 < len(lines) else ""
        return (lines[index].strip() and underline and len(set(underline)) == 1 and underline[0] in "=-~^\"'`#*+"
                and len(underline) >= len(lines[index].strip()))

    start = next((index + 2 for index in range(len(lines) - 1) if lines[index].strip() == TITLE and heading(index)), None)
    if start is None:
        raise CheckError(f"{path} has no section titled '{TITLE}'")
    end = next((index for index in range(start, len(lines) - 1) if heading(index)), len(lines))
    border = re.compile(r"^(=+)( +=+)+\s*$")
    borders = [index for index in range(start, end) if border.match(lines[index])]
    if len(borders) < 3:
        raise CheckError(f"{path}: no simple table under '{TITLE}'")
    top, separator, bottom = borders[0], borders[1], borders[2]
    columns = [match.start() for match in re.finditer(r"=+", lines[top])]
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[top])]
    if len(columns) != 3:
        raise CheckError(f"{path}: the table under '{TITLE}' has {len(columns)} columns, expected 3")

    def cells(number, line):
        # Text in the gap between two columns would be lost, so it is an error
        for left, right in zip(spans, spans[1:]):
            if line[left[1]:right[0]].strip():
                raise CheckError(f"{path}:{number}: text between columns: {line.rstrip()}")
        return [line[spans[0][0]:columns[1]].strip(), line[columns[1]:columns[2]].strip(), line[columns[2]:].strip()]

    header = cells(top + 2, lines[top + 1])
    if [cell.lower() for cell in header] != HEADER or separator != top + 2:
        raise CheckError(f"{path}:{top + 2}: header {header}, expected {HEADER}")

    rows = []
    for index in range(separator + 1, bottom):
        if not lines[index].strip():
            continue
        row = cells(index + 1, lines[index])
        if not row[0]:
            if not rows:
                raise CheckError(f"{path}:{index + 1}: continuation line without a row")
            rows[-1]["cells"] = [f"{old} {new}".strip() for old, new in zip(rows[-1]["cells"], row)]
            continue
        rows.append({"line": index + 1, "cells": row})
    if not rows:
        raise CheckError(f"{path}: the table under '{TITLE}' has no rows")

    table = []
    for row in rows:
        glob, clock, count = (cell.replace("``", "") for cell in row["cells"])
        pattern = re.compile("^" + ".*".join(re.escape(part) for part in glob.split("*")) + "$")
        clock_words = re.match(r"^(\w+)\s*(?:\((.*)\))?$", clock)
        if not clock_words:
            raise CheckError(f"{path}:{row['line']}: unreadable clock '{clock}'")
        number = count.replace(",", "")
        if clock_words.group(1) == "fab_clk":
            if "tready" not in count.lower():
                raise CheckError(f"{path}:{row['line']}: a fab_clk gate's count must name tready, not '{count}'")
            expected = None
        elif number.isdigit():
            expected = int(number)
        else:
            raise CheckError(f"{path}:{row['line']}: unreadable pulses per cluster '{count}'")
        table.append({"glob": glob, "pattern": pattern, "clock": clock_words.group(1),
                      "regions": clock_words.group(2) or "", "expected": expected, "line": row["line"], "gates": []})
    return table


def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    gates = {}
    clusters = {}
    edges = None
    printed = None
    passed = False
    for number, line in enumerate(lines, 1):
        if line.strip() == "BENCH PASS":
            passed = True
        if not line.startswith("LOAD_"):
            continue
        channel = CHANNEL_LINE.match(line)
        fabric = FABRIC_LINE.match(line)
        cluster = CLUSTER_LINE.match(line)
        found = EDGES_LINE.match(line)
        end = END_LINE.match(line)
        if channel:
            name = channel.group(1)
            values = [int(value) for value in channel.groups()[3:9]]
            gates[name] = dict(zip(["pulses", "clusters", "early", "between", "open", "regional_edges"], values),
                               clock="ch_clk", region=channel.group(3),
                               duty_regional=float(channel.group(10)), duty_free=float(channel.group(11)),
                               off_edge=int(channel.group(12)))
        elif fabric:
            gates[fabric.group(1)] = {"clock": "fab_clk", "pulses": int(fabric.group(3)),
                                      "tready_edges": int(fabric.group(4)), "duty_free": float(fabric.group(5)),
                                      "off_edge": int(fabric.group(6))}
        elif cluster:
            clusters.setdefault(cluster.group(1), []).append((int(cluster.group(2)), int(cluster.group(3))))
        elif found:
            edges = (int(found.group(1)), int(found.group(2)))
        elif end:
            printed = int(end.group(1))
        else:
            raise CheckError(f"{path}:{number}: unreadable probe line: {line}")
    if not passed:
        raise CheckError(f"{path}: the testbench did not pass")
    if edges is None or printed is None or not gates:
        raise CheckError(f"{path}: the probe's summary is missing or cut short")
    if len(gates) != printed:
        raise CheckError(f"{path}: {len(gates)} gate lines, the probe printed {printed}")
    return gates, clusters, edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--log", required=True)
    options = parser.parse_args()

    try:
        table = read_table(options.table)
        gates, clusters, edges = read_log(options.log)
    except CheckError as error:
        print(f"load-pulses: FAIL {error}")
        return 1
    print(f"load-pulses: {len(table)} rows in {options.table}, {len(gates)} gates in {options.log}, "
          f"{edges[0]} ch_clk and {edges[1]} fab_clk edges")

    failures = []

    # Match every gate to exactly one row
    for name, gate in gates.items():
        rows = [row for row in table if row["pattern"].match(name)]
        if len(rows) != 1:
            failures.append(f"{name}: matches {len(rows)} rows of the table")
            continue
        row = rows[0]
        row["gates"].append(name)
        if row["clock"] != gate["clock"]:
            failures.append(f"{name}: the table gives {row['clock']}, the gate runs on {gate['clock']}")
        if row["regions"] and gate["clock"] == "ch_clk" and gate["region"] not in row["regions"]:
            failures.append(f"{name}: the table gives {row['regions']}, the gate hangs below {gate['region']}")
    for row in table:
        if not row["gates"]:
            failures.append(f"{options.table}:{row['line']}: no gate matches {row['glob']}")

    # Compare each cluster, and require silence between clusters
    for name, gate in gates.items():
        rows = [row for row in table if name in row["gates"]]
        if not rows:
            continue
        expected = rows[0]["expected"]
        if gate["off_edge"]:
            failures.append(f"{name}: {gate['off_edge']} pulses rose while {gate['clock']} was low")
        if gate["clock"] == "fab_clk":
            if gate["pulses"] != gate["tready_edges"] or gate["pulses"] == 0:
                failures.append(f"{name}: {gate['pulses']} pulses, {gate['tready_edges']} fab_clk edges with tready "
                                f"high and the write pointer on the entry")
            continue
        counts = clusters.get(name, [])
        if gate["clusters"] == 0 or len(counts) != gate["clusters"]:
            failures.append(f"{name}: {len(counts)} cluster lines for {gate['clusters']} clusters")
        for cluster, pulses in counts:
            if pulses != expected:
                failures.append(f"{name}: cluster {cluster} has {pulses} pulses, expected {expected}")
        if gate["between"] or gate["open"]:
            failures.append(f"{name}: {gate['between']} pulses between clusters and {gate['open']} in an unfinished one")

    # Summarize by row
    for row in table:
        members = [gates[name] for name in row["gates"]]
        if not members:
            continue
        pulses = sum(gate["pulses"] for gate in members)
        duty_free = sum(gate["duty_free"] for gate in members) / len(members)
        if row["clock"] == "fab_clk":
            print(f"load-pulses: {row['glob']}: {len(members)} gate{'s' if len(members) > 1 else ''}, {pulses} pulses, "
                  f"duty {duty_free:.4f} of fab_clk edges (largest {max(gate['duty_free'] for gate in members):.4f})")
            continue
        measured = sorted({count for name in row["gates"] for _, count in clusters.get(name, [])})
        duty_regional = sum(gate["duty_regional"] for gate in members) / len(members)
        print(f"load-pulses: {row['glob']}: {len(members)} gate{'s' if len(members) > 1 else ''}, {row['expected']} pulses a cluster expected, "
              f"{'/'.join(str(count) for count in measured) or 'none'} measured over "
              f"{sum(gate['clusters'] for gate in members)} gate clusters, duty {duty_regional:.4f} of the regional "
              f"and {duty_free:.4f} of ch_clk edges, {sum(gate['early'] for gate in members)} pulses before the first")

    for failure in failures:
        print(f"load-pulses: FAIL {failure}")
    if failures:
        return 1
    print("load-pulses: every load gate pulsed as its table row states")
    return 0


if __name__ == "__main__":
    sys.exit(main())
