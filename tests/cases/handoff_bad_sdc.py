#!/usr/bin/env python3
# Hand-off SDC cases that the check must fail

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# Name a port that the block does not have
missing = target / "missing_port"
missing.mkdir(parents=True, exist_ok=True)
(missing / source.name).write_text(text + "set_input_delay 1.0 -clock [get_clocks {fab_clk}] [get_ports {ahb_hmastlock}]\n")
print(f"case: {missing / source.name} names the port ahb_hmastlock")

# Move every input budget 0.5 ns later, so that the worst setup slack disagrees with sign-off
late = target / "late_inputs"
late.mkdir(parents=True, exist_ok=True)
moved = 0


def later(match):
    global moved
    moved += 1
    return f"set_input_delay {float(match.group(1)) + 0.5:.6f}{match.group(2)}"


(late / source.name).write_text(re.sub(r"^set_input_delay (\S+)(.* -max .*)$", later, text, flags=re.M))
print(f"case: {late / source.name} has {moved} input budgets 0.5 ns later")
