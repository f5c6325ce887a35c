#!/usr/bin/env python3
# Hand-off Liberty case that the check must fail

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
lines = source.read_text().splitlines(keepends=True)

# Take 0.4 ns off every late clock-to-output arc of the channel outputs
shifted = 0
pin = None
late = False
in_table = False
for number, line in enumerate(lines):
    header = re.match(r'\s*pin\("([^"]+)"\)', line)
    if header:
        pin = header.group(1)
    if re.match(r"\s*timing\(\)\s*\{", line):
        late = True
    if "sdf_cond" in line:
        late = False
    if re.match(r"\s*cell_(rise|fall)\(", line):
        in_table = pin is not None and pin.startswith("chan_") and late
        continue
    if in_table and re.match(r'\s*(values\()?"', line):
        lines[number] = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group(0)) - 0.4:.5f}", line)
        shifted += 1
    if in_table and "}" in line:
        in_table = False

(target / source.name).write_text("".join(lines))
print(f"case: {target / source.name} has {shifted} table rows of chan_* clock-to-output 0.4 ns early")
