#!/usr/bin/env python3
# Wrong updated kits, made from the good one, which the kit check must reject

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

SLOW_LIBRARY = "lib/sg13g2_stdcell_slow_1p08V_125C.lib"
RULES = "rcx_patterns.rules"


def linked_copy(good, bad):
    shutil.copytree(good, bad, symlinks=True,
                    copy_function=lambda source, target: os.symlink(os.path.abspath(source), target))


# The file that a path names inside the copy, past its relative links
def own_file(path):
    while path.is_symlink() and not os.path.isabs(os.readlink(path)):
        path = path.parent / os.readlink(path)
    return path


def replace(path, text):
    path = own_file(path)
    path.unlink()
    path.write_text(text)


def cell_group(text, name):
    start = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", text, re.M).start()
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:start + match.end()]
    sys.exit(f"cell {name} is not closed")


# The slow Liberty with the last banned cell put back before the library's
# closing brace
def kept_cell(kit, bad, banned):
    name = banned[-1]
    group = cell_group((kit / SLOW_LIBRARY).read_text(), name)
    text = (bad / SLOW_LIBRARY).read_text()
    end = text.rstrip().rfind("}")
    replace(bad / SLOW_LIBRARY, text[:end] + group.lstrip("\n") + "\n" + text[end:])
    print(f"kept {name} in {SLOW_LIBRARY}")


# The rules with TopMetal1 (layer 6) raised by 10%, as the lower layers are
def top_metal(kit, bad, banned):
    lines = (bad / RULES).read_text().split("\n")
    layer = None
    capacitance = False
    for number, line in enumerate(lines):
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            layer = int(header.group(1))
            capacitance = header.group(2) != "RESOVER"
        columns = line.split()
        if layer == 6 and capacitance and len(columns) == 4 and re.match(r"[\d.]", columns[0]):
            for column in (1, 2):
                columns[column] = f"{float(columns[column]) * 1.10 / 1.06:.9g}"
            lines[number] = " ".join(columns)
    replace(bad / RULES, "\n".join(lines))
    print("scaled TopMetal1 by 1.10 in the rules")


# The slow corner's rules without sign-off's 1.12, as the nominal ones
def nominal_corner(kit, bad, banned):
    replace(bad / "rcx_patterns_max.rules", (bad / RULES).read_text())
    print("gave the slow corner the nominal rules")


def missing_view(kit, bad, banned):
    own_file(bad / "setRC.tcl").unlink()
    print("left out setRC.tcl")


CASES = {"kept_cell": kept_cell, "top_metal": top_metal, "nominal_corner": nominal_corner,
         "missing_view": missing_view}


def main():
    parser = argparse.ArgumentParser(description="Writes a wrong updated kit.")
    parser.add_argument("--kit", required=True, help="installed platform folder")
    parser.add_argument("--good", required=True, help="folder of the good updated kit")
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--out", help="folder of the wrong kit, beside the good one")
    parser.add_argument("--in-place", action="store_true",
                        help="damage the good kit itself (sign-off's faults, in its copy of the build)")
    options = parser.parse_args()
    good = Path(options.good)
    banned = (good / "banned_cells.txt").read_text().split()
    if options.in_place:
        CASES[options.case](Path(options.kit), good / "platform", banned)
        return
    if not options.out:
        sys.exit("make_bad.py: --out or --in-place is needed")
    out = Path(options.out)

    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    linked_copy(good / "platform", out / "platform")
    shutil.copy(good / "banned_cells.txt", out / "banned_cells.txt")
    CASES[options.case](Path(options.kit), out / "platform", banned)


if __name__ == "__main__":
    main()
