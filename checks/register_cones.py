#!/usr/bin/env python3
"""Proves registers' next-state logic equal in two gate-level netlists.

usage: register_cones.py --frozen V --eco V --liberty LIB [--points FILE] [REGISTER...]

Each register's D cone is traced back to registers, latches and ports, and
the two cones are proved equal by SAT in Yosys, with their leaves matched
by the instance and pin that drives them. The reset, scan and clock pins
must come from the same sources through buffers and inverters; where the
two netlists name those sources differently (two syntheses name their
gates differently), the pin's cone is proved equal in the same way. With
--points, the registers are those that a sign-off points file lists as
'differs' or 'undecided'. Exit status 1 when a register differs, 2 when
the check can't run.
"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "lib"))
import kit_update  # noqa: E402

OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK")
LEAF = re.compile(r"sg13g2_(sdf|df|dl(?!ygate))")
FOLLOWED = re.compile(r"sg13g2_(buf|inv)_")
SIDE_PINS = ("RESET_B", "SET_B", "SCE", "SCD", "CLK")


class CheckError(Exception):
    pass


def load_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    cells, drivers = {}, {}
    for cell, name, pins in re.findall(r"\n\s*(sg13g2_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.S):
        name = name.strip()
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    if not cells:
        raise CheckError(f"no cells in {path}")
    return cells, drivers


def load_functions(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    functions = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        end = text.find("\n  cell", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
            functions.setdefault(match.group(1), {})[pin.group(1)] = kit_update.parse_function(pin.group(2))
    return functions


def leaf_key(netlist, net):
    cells, drivers = netlist
    if net not in drivers:
        return f"port {net}"
    name, pin = drivers[net]
    return f"{name}/{pin}"


def source(netlist, net):
    """The first driver that is not a buffer or inverter, and the inversions on the way."""
    cells, drivers = netlist
    inverted = 0
    while net in drivers:
        name, pin = drivers[net]
        cell, connections = cells[name]
        if not FOLLOWED.match(cell):
            return f"{name}/{pin}", inverted
        inverted ^= cell.startswith("sg13g2_inv_")
        net = connections["A"]
    return f"port {net}", inverted


def verilog(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"(~{verilog(node[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(" + operator.join(verilog(operand, names) for operand in node[1]) + ")"


def cone_lines(netlist, functions, net, tag, wires, leaves, lines):
    cells, drivers = netlist
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        wire = wires.setdefault((tag, net), f"w{len(wires)}")
        driver = drivers.get(net)
        if driver is None or LEAF.match(cells[driver[0]][0]):
            key = leaf_key(netlist, net)
            leaves.setdefault(key, f"l{len(leaves)}")
            lines.append(f"assign {wire} = {leaves[key]};")
            continue
        name, pin = driver
        cell, connections = cells[name]
        if cell not in functions or pin not in functions[cell]:
            raise CheckError(f"no function for {cell} pin {pin} ({name})")
        function = functions[cell][pin]
        names = {}
        for variable in kit_update.variables(function):
            names[variable] = wires.setdefault((tag, connections[variable]), f"w{len(wires)}")
            stack.append(connections[variable])
        lines.append(f"assign {wire} = {verilog(function, names)};")


def cones_equal(frozen, eco, functions, nets, work):
    """Proves the cones of two nets equal; returns the verdict and the leaves."""
    wires, leaves, lines = {}, {}, []
    outputs = []
    for tag, netlist, net in (("frozen", frozen, nets[0]), ("eco", eco, nets[1])):
        cone_lines(netlist, functions, net, tag, wires, leaves, lines)
        outputs.append(wires[(tag, net)])
    module = Path(work) / "cone.v"
    with open(module, "w") as out:
        out.write(f"module cone({', '.join(f'input {leaf}' for leaf in leaves.values())}, output frozen, output eco);\n")
        for wire in sorted(set(wires.values())):
            out.write(f"wire {wire};\n")
        out.write("\n".join(lines) + "\n")
        out.write(f"assign frozen = {outputs[0]};\nassign eco = {outputs[1]};\nendmodule\n")
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {module}; prep -top cone; sat -prove frozen eco -verify"],
                            capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    if result.returncode != 0:
        if "proof did fail" in log:
            return False, len(leaves)
        raise CheckError(f"the prover stopped: {log.strip().splitlines()[-1] if log.strip() else 'no output'}")
    return True, len(leaves)


def prove(frozen, eco, functions, register, work):
    ends = []
    for netlist in (frozen, eco):
        found = [name for name in netlist[0] if name.lstrip("\\").startswith(register)]
        if len(found) != 1:
            raise CheckError(f"{register}: {len(found)} matching registers")
        ends.append(netlist[0][found[0]][1])
    faults, by_cone = [], []
    for pin in SIDE_PINS:
        present = [pin in pins for pins in ends]
        if present[0] != present[1]:
            faults.append(f"{pin} on one register only")
            continue
        if not present[0]:
            continue
        sides = [source(netlist, pins[pin]) for netlist, pins in zip((frozen, eco), ends)]
        if sides[0] == sides[1]:
            continue
        try:
            equal, _ = cones_equal(frozen, eco, functions, (ends[0][pin], ends[1][pin]), work)
        except CheckError as error:
            faults.append(f"{pin} from {sides[0]} and {sides[1]}, and its cone can't be proved ({error})")
            continue
        if equal:
            by_cone.append(pin)
        else:
            faults.append(f"{pin} differs")
    try:
        equal, leaves = cones_equal(frozen, eco, functions, (ends[0]["D"], ends[1]["D"]), work)
    except CheckError as error:
        raise CheckError(f"{register}: {error}")
    if not equal:
        faults.append("next state differs")
    return faults, leaves, by_cone


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--points")
    parser.add_argument("registers", nargs="*")
    options = parser.parse_args()
    registers = list(options.registers)
    if options.points:
        try:
            text = Path(options.points).read_text()
        except OSError as error:
            raise CheckError(f"cannot read {options.points}: {error.strerror}")
        registers += [line.split()[2] for line in text.splitlines()
                      if line.startswith(("differs registers ", "undecided registers "))]
    if not registers:
        raise CheckError("no register to prove")
    functions = load_functions(options.liberty)
    frozen = load_netlist(options.frozen)
    eco = load_netlist(options.eco)
    failed = 0
    with tempfile.TemporaryDirectory() as work:
        for register in registers:
            faults, leaves, by_cone = prove(frozen, eco, functions, register, work)
            verdict = "PASS" if not faults else "FAIL"
            cones = f" ({', '.join(by_cone)} by cone)" if by_cone else ""
            print(f"{verdict} {register}: {leaves} leaves{': ' + '; '.join(faults) if faults else ', next state, reset, scan and clock pins equal' + cones}")
            failed += bool(faults)
    print(f"register cones: {len(registers) - failed} of {len(registers)} equal")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, kit_update.KitError, subprocess.TimeoutExpired, ValueError) as error:
        print(f"register cones: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
