#!/usr/bin/env python3
# Change list with a cell kind that no spare has

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_kind_bad.py DERIVED_LIST OUT_LIST")
    text = Path(sys.argv[1]).read_text()

    # Turn the first NAND2 patch cell into a three-input NOR, with a third input on the same net
    match = re.search(r"^\{cell \{(eco_patch_\d+)\} \{sg13g2_nand2_1\}", text, re.M)
    if not match:
        sys.exit("spare_kind_bad: the list has no NAND2 patch cell to change")
    name = match.group(1)
    text = text.replace(match.group(0), "{cell {" + name + "} {sg13g2_nor3_1}", 1)
    first_input = re.search(r"^\{connect \{" + re.escape(name) + r"\} \{A\} \{([^}]*)\}\}$", text, re.M)
    text = text.replace(first_input.group(0), first_input.group(0) + "\n{connect {" + name + "} {C} {"
                        + first_input.group(1) + "}}", 1)
    Path(sys.argv[2]).write_text(text)
    print(f"spare_kind_bad: {name} made a sg13g2_nor3_1 in {sys.argv[2]}")


if __name__ == "__main__":
    main()
