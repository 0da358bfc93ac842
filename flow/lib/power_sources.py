#!/usr/bin/env python3
"""Write the top's [power] feed points from the TopMetal2 supply straps of a DEF.

usage: power_sources.py DEF TOML

The chip grid meets each TopMetal2 strap of VDD and VSS at both ends, a set
distance inside the die. The feed points end the [power] table at the end of
TOML and replace the ones there; the table's other keys stand above them.
"""

import re
import sys

LAYER = "TopMetal2"
INSET_UM = 10.0
MARKER = "# Static IR drop"


def straps(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = {"VDD": set(), "VSS": set()}
    for entry in re.split(r"\n\s*- ", special)[1:]:
        net = entry.split()[0]
        if net not in found:
            continue
        for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) \d+ [^()]*\( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (\S+) (\S+) (?:-?\d+ )?\)", entry):
            layer, x0, y0, x1, y1 = wire.groups()
            if layer != LAYER or y1 not in ("*", y0) or x1 == "*":
                continue
            west, east = sorted((float(x0) / units, float(x1) / units))
            if west <= die[0] + INSET_UM and east >= die[2] - INSET_UM:
                found[net].add(float(y0) / units)
    if not found["VDD"] or not found["VSS"]:
        sys.exit(f"power_sources.py: no {LAYER} straps of VDD and VSS in {def_path}")
    return die, found


def table(die, found, def_path):
    west = die[0] + INSET_UM
    east = die[2] - INSET_UM
    lines = [
        MARKER + ": the chip grid meets every TopMetal2 strap at the west and",
        f"# east edges of the die, {INSET_UM:g} um inside it. Written by flow/lib/power_sources.py",
        f"# from {def_path}.",
    ]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for y in sorted(found[net]):
            lines.append(f'  ["{LAYER}", {west:.2f}, {y:.2f}], ["{LAYER}", {east:.2f}, {y:.2f}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    def_path, toml_path = sys.argv[1:]
    die, found = straps(def_path)
    text = open(toml_path).read()
    if MARKER not in text:
        sys.exit(f"power_sources.py: no '{MARKER}' section in {toml_path}")
    head = text[:text.index(MARKER)]
    if "\n[power]\n" not in head or re.search(r"\n\[[^\]]+\]\n", head[head.rindex("\n[power]\n") + 1:]):
        sys.exit(f"power_sources.py: the last table ahead of '{MARKER}' in {toml_path} must be [power]")
    text = head + table(die, found, def_path)
    open(toml_path, "w").write(text)
    print(f"power_sources.py: {len(found['VDD'])} VDD and {len(found['VSS'])} VSS straps, die {die[2]:.2f} um wide")


if __name__ == "__main__":
    main()
