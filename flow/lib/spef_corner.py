#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file, for a corner of the extraction rules."""

import sys


def scale(source, factor, target):
    section = None
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET" and len(fields) == 3:
                    line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
                section = keyword if keyword in ("*CAP", "*RES", "*CONN", "*END") else section
            elif section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spef_corner.py SOURCE FACTOR TARGET")
    scale(sys.argv[1], float(sys.argv[2]), sys.argv[3])
