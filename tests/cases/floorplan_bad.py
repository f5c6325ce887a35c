#!/usr/bin/env python3
"""Bad floorplan case for the floorplan check"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: floorplan_bad.py PLACED_DEF BAD_DEF EXPECTED")
    source, target, expected = sys.argv[1:]
    text = open(source).read()
    faults = []

    # Turn a lower-row macro so that its pins face away from its channel
    text, count = re.subn(r"(- u_buffer\.u_bank0_macro2\.u_macro \S+ \+ (?:FIXED|PLACED) \( \S+ \S+ \)) FS", r"\1 N", text)
    faults.append("u_buffer.u_bank0_macro2.u_macro faces its channel (N, lower row)")

    # Move a channel output to the west edge
    text, moved = re.subn(r"(- chan_valid \+ NET .*?\+ PLACED \( )(\d+) ", r"\g<1>0 ", text, count=1, flags=re.S)
    count += moved
    faults.append("pin chan_valid is on the east edge, found west")

    if count != 2:
        sys.exit("floorplan_bad: the placed DEF does not have the expected macro and pin")
    open(target, "w").write(text)
    open(expected, "w").write("\n".join(faults) + "\n")
    print(f"floorplan_bad: wrote {target} with {len(faults)} faults")


if __name__ == "__main__":
    main()
