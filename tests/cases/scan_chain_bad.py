#!/usr/bin/env python3
# Broken scan chains for the shift simulation

import re
import sys
from pathlib import Path

BROKEN_CHAIN = 3
SHORT_CHAIN = 8


def chain_names(chains_file, index):
    for line in Path(chains_file).read_text().splitlines():
        fields = line.split(maxsplit=4)
        if len(fields) == 5 and fields[0] == "chain" and int(fields[1]) == index:
            return [re.sub(r"[{}\\]", "", token) for token in re.findall(r"\{[^{}]*\}|\S+", fields[4])]
    sys.exit(f"scan_chain_bad: chain {index} is not in {chains_file}")


def instance_span(text, name):
    start = text.find(f" \\{name} ")
    if start < 0:
        sys.exit(f"scan_chain_bad: instance {name} is not in the netlist")
    return start, text.index(");", start) + 2


def pin_net(block, pin):
    return re.search(rf"\.{pin}\(([^()]*)\)", block).group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    return text[:start] + block + text[end:]


def chain_of(chains_file, prefix):
    for line in Path(chains_file).read_text().splitlines():
        fields = line.split(maxsplit=4)
        if len(fields) == 5 and fields[0] == "chain":
            for name in chain_names(chains_file, int(fields[1])):
                if name.startswith(prefix):
                    return int(fields[1]), name
    sys.exit(f"scan_chain_bad: no register of {chains_file} starts with {prefix}")


def main():
    if len(sys.argv) not in (5, 7) or (len(sys.argv) == 7 and sys.argv[5] != "--cut"):
        sys.exit("usage: scan_chain_bad.py NETLIST CHAINS BAD_NETLIST EXPECTED [--cut REGISTER_PREFIX]")
    netlist, chains_file, bad_netlist, expected = sys.argv[1:5]
    text = Path(netlist).read_text()

    # Break one chain by tying a scan input low, in its middle or at the register given
    if len(sys.argv) == 7:
        broken_chain, cut = chain_of(chains_file, sys.argv[6])
    else:
        broken_chain = BROKEN_CHAIN
        broken = chain_names(chains_file, broken_chain)
        cut = broken[len(broken) // 2]
    text = set_pin(text, cut, "SCD", "1'b0")

    # Shorten another by one register: the next register takes the scan input of the one skipped
    short_chain = SHORT_CHAIN if broken_chain != SHORT_CHAIN else SHORT_CHAIN + 1
    short = chain_names(chains_file, short_chain)
    middle = len(short) // 2
    start, end = instance_span(text, short[middle])
    text = set_pin(text, short[middle + 1], "SCD", pin_net(text[start:end], "SCD"))

    Path(bad_netlist).write_text(text)
    Path(expected).write_text(f"chain {broken_chain}\nchain {short_chain}\n")
    print(f"scan_chain_bad: chain {broken_chain} cut at {cut}, "
          f"chain {short_chain} bypasses {short[middle]}")


if __name__ == "__main__":
    main()
