#!/usr/bin/env python3
"""Copy a design description with its RTL files moved under another folder.

usage: move_design.py DESIGN.json FOLDER OUT.json

Each RTL file rtl/NAME becomes FOLDER/rtl/NAME, which must exist; the
bench's files stay where they are.
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    source, folder, target = sys.argv[1:]
    with open(source) as f:
        design = json.load(f)
    moved = []
    for name in design["files"]:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            sys.exit(f"move_design: missing file {path}")
        moved.append(path)
    design["files"] = moved
    with open(target, "w") as f:
        json.dump(design, f, indent=2)
        f.write("\n")


if __name__ == "__main__":
    main()
