#!/usr/bin/env python3
"""Writes a copy of a netlist with one gate in a register pin's cone changed.

usage: make_bad.py NETLIST REGISTER OUT [PIN]

The first inverter found in the cone of PIN (D unless given) becomes a
buffer; in a cone without an inverter, the first two-input multiplexer gets
its data inputs swapped.
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks"))
import register_cones  # noqa: E402


def rewrite(text, cell, driver, old, new):
    pattern = re.compile(r"(\n\s*)" + re.escape(cell) + r"(\s+" + re.escape(driver) + r"\s*\()(.*?)\);", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"make_bad.py: could not find {driver}")
    return text[:match.start()] + match.group(1) + new(cell) + match.group(2) + old(match.group(3)) + ");" + text[match.end():]


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__.strip().splitlines()[2])
    path, register, out = sys.argv[1:4]
    start_pin = sys.argv[4] if len(sys.argv) == 5 else "D"
    text = Path(path).read_text()
    cells, drivers = register_cones.load_netlist(path)
    name = [cell for cell in cells if cell.lstrip("\\").startswith(register)][0]
    stack, seen, muxes = [cells[name][1][start_pin]], set(), []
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
            changed = rewrite(text, cell, driver, lambda pins: pins.replace(".Y(", ".X("),
                              lambda cell: cell.replace("inv", "buf"))
            Path(out).write_text(changed)
            print(f"make_bad.py: {driver} ({cell}) made a buffer in the {start_pin} cone of {register}")
            return
        if cell.startswith("sg13g2_mux2_"):
            muxes.append((cell, driver))
        stack.extend(net for pin, net in connections.items() if pin not in register_cones.OUTPUTS)
    if muxes:
        cell, driver = muxes[0]
        swap = lambda pins: pins.replace(".A0(", ".SWAP(").replace(".A1(", ".A0(").replace(".SWAP(", ".A1(")
        Path(out).write_text(rewrite(text, cell, driver, swap, lambda cell: cell))
        print(f"make_bad.py: {driver} ({cell}) got its data inputs swapped in the {start_pin} cone of {register}")
        return
    sys.exit(f"make_bad.py: no inverter or multiplexer in the {start_pin} cone of {register}")


if __name__ == "__main__":
    main()
