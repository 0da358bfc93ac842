#!/usr/bin/env python3
"""Find the nets of a routed netlist that compute given functions."""

import argparse
import itertools
import re
import sys


def read_liberty(paths):
    """Output functions of each cell: {cell: {pin: function or None}}."""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = 0
        pin_depth = None
        for line in open(path, errors="replace"):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells.setdefault(cell, {})
            match = re.match(r'\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                pin_depth = depth
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin and match.group(1) == "output":
                cells[cell].setdefault(pin, None)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                cells[cell][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
    return cells


def python_expression(function):
    """Liberty function to a Python expression on integers used as bit sets."""
    text = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)
    text = re.sub(r"\b1\b", "ALL", text)
    text = re.sub(r"(?<!\w)0(?!\w)", "0", text)
    # Adjacent terms mean AND in Liberty
    text = re.sub(r"(\]|\))\s+(pins|\(|~)", r"\1 & \2", text)
    return text


def read_netlist(path):
    """Instances of a flat netlist: {name: (cell, {pin: net})}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


class Evaluator:
    def __init__(self, cells, instances):
        self.cells = cells
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in cells.get(cell, {}):
                    self.driver[net] = (name, cell, pin, pins)

    def source(self, net):
        """The driving instance and its function, or None for a cone input."""
        if net not in self.driver:
            return None
        name, cell, pin, pins = self.driver[net]
        function = self.cells[cell][pin]
        if function is None or not re.search(r"[A-Za-z]", function) and function not in ("0", "1"):
            return None
        if "IQ" in function or cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df"):
            return None
        return name, cell, pin, pins, function

    def input_name(self, net):
        if net not in self.driver:
            return net
        name, cell, pin, pins = self.driver[net]
        return f"{name}/{pin}"

    def support(self, net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        found = self.source(net)
        if found is None:
            return {self.input_name(net)}
        name, cell, pin, pins, function = found
        result = set()
        for input_pin in re.findall(r"\b([A-Za-z_]\w*)\b", function):
            result |= self.support(pins[input_pin], seen)
        return result

    def cone_size(self, net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return 0
        seen.add(net)
        found = self.source(net)
        if found is None:
            return 0
        name, cell, pin, pins, function = found
        return 1 + sum(self.cone_size(pins[p], seen)
                       for p in set(re.findall(r"\b([A-Za-z_]\w*)\b", function)))

    def value(self, net, values, width, memo):
        if net in memo:
            return memo[net]
        found = self.source(net)
        if found is None:
            result = values[self.input_name(net)]
        else:
            name, cell, pin, pins, function = found
            inputs = {p: self.value(pins[p], values, width, memo)
                      for p in set(re.findall(r"\b([A-Za-z_]\w*)\b", function))}
            result = eval(python_expression(function), {"pins": inputs, "ALL": (1 << width) - 1}) & ((1 << width) - 1)
        memo[net] = result
        return result

    def truth_table(self, net, variables):
        """Exhaustive truth table over the ordered variables, as a bit string."""
        width = 1 << len(variables)
        values = {}
        for index, variable in enumerate(variables):
            bits = 0
            for row in range(width):
                if row >> index & 1:
                    bits |= 1 << row
            values[variable] = bits
        return self.value(net, values, width, {})


def expected_table(expression, variables):
    width = 1 << len(variables)
    bits = 0
    for row in range(width):
        env = {f"v{index}": row >> index & 1 for index in range(len(variables))}
        env["word"] = row
        if eval(expression, {}, env):
            bits |= 1 << row
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", nargs="+", required=True, help="only nets whose name starts with one of these")
    parser.add_argument("--target", nargs=3, action="append", default=[],
                        metavar=("NAME", "VARIABLES", "EXPRESSION"),
                        help="comma-separated cone inputs and a Python expression on v0, v1, ... "
                        "or on word, the inputs read as a number with v0 lowest")
    parser.add_argument("--show", nargs="*", default=[], help="print support and table of these nets")
    parser.add_argument("--out", help="Tcl file of 'set NAME NET' lines")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    evaluator = Evaluator(cells, instances)
    nets = sorted({net for _, pins in instances.values() for net in pins.values()
                   if net.startswith(tuple(args.prefix)) and net in evaluator.driver})

    for net in args.show:
        variables = sorted(evaluator.support(net))
        table = evaluator.truth_table(net, variables) if len(variables) <= 16 else None
        print(f"{net}: {len(variables)} inputs {variables}")
        if table is not None:
            rows = [row for row in range(1 << len(variables)) if table >> row & 1]
            print(f"  true in {len(rows)} of {1 << len(variables)} rows: {rows[:20]}")

    status = 0
    lines = []
    for name, variable_list, expression in args.target:
        variables = variable_list.split(",")
        wanted = expected_table(expression, variables)
        matches = []
        for net in nets:
            found = evaluator.source(net)
            if found is None:
                continue
            support = evaluator.support(net)
            if not support <= set(variables):
                continue
            if evaluator.truth_table(net, variables) == wanted:
                matches.append(net)
        # The net nearest the cone's inputs, ahead of buffered copies
        matches.sort(key=lambda net: (evaluator.cone_size(net), net))
        print(f"{name}: {len(matches)} nets {matches[:8]}")
        if not matches:
            print(f"{name}: no net computes {expression}", file=sys.stderr)
            status = 1
            continue
        lines.append(f"set {name} {{{matches[0]}}}")
    if args.out and status == 0:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
