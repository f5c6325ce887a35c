#!/usr/bin/env python3
# Point a copied design.json at the copy's own files

import json
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: relocate_design.py DESIGN_JSON COPY_DIR FOLDER...")
    path, copy_dir, folders = sys.argv[1], sys.argv[2].rstrip("/"), set(sys.argv[3:])

    def relocate(name):
        return f"{copy_dir}/{name}" if name.split("/")[0] in folders else name

    with open(path) as source:
        design = json.load(source)
    design["files"] = [relocate(name) for name in design["files"]]
    design["bench"]["files"] = [relocate(name) for name in design["bench"]["files"]]
    design["model"] = relocate(design["model"])
    with open(path, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    print(f"relocate_design: {path} names the files under {copy_dir}")


if __name__ == "__main__":
    main()
