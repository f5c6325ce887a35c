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
    text, moved = re.subn(r"(- chan_valid \+ NET .*?\+ (?:PLACED|FIXED) \( )(\d+) ", r"\g<1>0 ", text, count=1, flags=re.S)
    count += moved
    faults.append("pin chan_valid is on the east edge, found west")

    # Add a register left out of scan, and a spare register with scan
    planted = ["- u_sequencer.plain_q sg13g2_dfrbpq_1 + PLACED ( 200000 200000 ) N ;",
               "- spare_west_1_flop_9 sg13g2_sdfrbpq_1 + PLACED ( 220000 200000 ) N ;"]
    text, added = re.subn(r"^COMPONENTS (\d+) ;\n", lambda match: f"COMPONENTS {int(match.group(1)) + len(planted)} ;\n"
                          + "".join(f"    {line}\n" for line in planted), text, count=1, flags=re.M)
    count += added
    faults.append("every register without scan is a spare (1 are not, such as u_sequencer.plain_q)")
    faults.append("no spare register has scan (1 have it, such as spare_west_1_flop_9)")

    if count != 3:
        sys.exit("floorplan_bad: the placed DEF does not have the expected macro, pin and components")
    open(target, "w").write(text)
    open(expected, "w").write("\n".join(faults) + "\n")
    print(f"floorplan_bad: wrote {target} with {len(faults)} faults")


if __name__ == "__main__":
    main()
