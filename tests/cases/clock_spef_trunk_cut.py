#!/usr/bin/env python3
"""Clock trunk nets cut from a SPEF"""

import re
import sys

source, target, expected = sys.argv[1:4]
with open(source) as file:
    text = file.read()

# Map the SPEF's name indices back to names
names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.MULTILINE))
if not names:
    sys.exit(f"case: {source} has no name map")

# Drop each net that a trunk buffer drives
kept = []
cut = 0
for block in re.split(r"(?m)^(?=\*D_NET )", text):
    drivers = re.findall(r"^\*I \*(\d+):\S+ O ", block, re.MULTILINE)
    if block.startswith("*D_NET ") and any(names.get(index, "").startswith("clock_trunk_") for index in drivers):
        cut += 1
        continue
    kept.append(block)
if cut == 0:
    sys.exit(f"case: no trunk buffer drives a net in {source}")

with open(target, "w") as file:
    file.write("".join(kept))
with open(expected, "w") as file:
    file.write(f"{cut}\n")
print(f"case: {cut} trunk nets cut from {source}")
