#!/usr/bin/env python3
# Worst slack of each mode and corner, from sign-off runs side by side

import argparse
import json
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold", "output_setup", "output_hold", "recovery", "removal")


def read_slacks(run):
    report = Path(run) / "report.json"
    if not report.is_file():
        sys.exit(f"slack_table: FAIL, {report} is missing")
    items = json.loads(report.read_text())["checks"].get("slack", {}).get("items", [])
    if not items:
        sys.exit(f"slack_table: FAIL, {report} has no slack items")
    slacks = {}
    for item in items:
        check, mode, corner = item["name"].split("/")
        found = re.match(r"(-?[\d.]+) ns", item["text"])
        if check in CHECKS and found:
            slacks[(check, mode, corner)] = float(found.group(1))
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Print the worst slacks of sign-off runs side by side.")
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run")
    args = parser.parse_args()
    labels, tables = [], []
    for entry in args.runs:
        label, _, folder = entry.partition("=")
        labels.append(label)
        tables.append(read_slacks(folder))
    keys = sorted(set().union(*tables), key=lambda key: (key[1], CHECKS.index(key[0]), key[2]))
    print("  ".join([f"{'check':14s}", f"{'mode':6s}", f"{'corner':16s}"] + [f"{label:>12s}" for label in labels]))
    for key in keys:
        values = [f"{table[key]:+12.3f}" if key in table else f"{'n/a':>12s}" for table in tables]
        print("  ".join([f"{key[0]:14s}", f"{key[1]:6s}", f"{key[2]:16s}"] + values))


if __name__ == "__main__":
    main()
