#!/usr/bin/env python3
# A changed layout with one used spare flop made a scan flop

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spare_scan_bad.py CHANGED_DEF SPARE BAD_DEF")
    changed_def, spare, bad_def = sys.argv[1:]
    text = Path(changed_def).read_text()

    # Swap the spare's master for its scan twin, in place
    pattern = re.compile(rf"^(\s*-\s+{re.escape(spare)}\s+)sg13g2_dfrbpq_1(\s)", re.M)
    text, count = pattern.subn(r"\1sg13g2_sdfrbpq_1\2", text, count=1)
    if count != 1:
        sys.exit(f"spare_scan_bad: {spare} is not a sg13g2_dfrbpq_1 in {changed_def}")
    Path(bad_def).write_text(text)
    print(f"spare_scan_bad: {spare} made a sg13g2_sdfrbpq_1 in {bad_def}")


if __name__ == "__main__":
    main()
