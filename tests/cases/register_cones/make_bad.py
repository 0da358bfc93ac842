#!/usr/bin/env python3
"""Writes a copy of a netlist with one inverter in a register's D cone made a buffer.

usage: make_bad.py NETLIST REGISTER OUT
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks"))
import register_cones  # noqa: E402


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    path, register, out = sys.argv[1:]
    text = Path(path).read_text()
    cells, drivers = register_cones.load_netlist(path)
    name = [cell for cell in cells if cell.lstrip("\\").startswith(register)][0]
    stack, seen = [cells[name][1]["D"]], set()
    while stack:
        net = stack.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver, pin = drivers[net]
        cell, connections = cells[driver]
        if register_cones.LEAF.match(cell):
            continue
        if cell.startswith("sg13g2_inv_"):
            pattern = re.compile(r"(\n\s*)" + re.escape(cell) + r"(\s+" + re.escape(driver) + r"\s*\(.*?)\.Y\(", re.S)
            changed, count = pattern.subn(lambda match: match.group(1) + cell.replace("inv", "buf") + match.group(2) + ".X(", text, 1)
            if count != 1:
                sys.exit(f"make_bad.py: could not rewrite {driver}")
            Path(out).write_text(changed)
            print(f"make_bad.py: {driver} ({cell}) made a buffer in the cone of {register}")
            return
        stack.extend(net for pin, net in connections.items() if pin not in register_cones.OUTPUTS)
    sys.exit(f"make_bad.py: no inverter in the cone of {register}")


if __name__ == "__main__":
    main()
