#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and count their flops."""

import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return iter(TOKEN.findall(text))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []


def read_range(stream, token):
    """An optional [msb:lsb] and the token after it."""
    if token != "[":
        return None, token
    msb = int(next(stream))
    next(stream)
    lsb = int(next(stream))
    next(stream)
    return (msb, lsb), next(stream)


def read_expression(stream, token):
    """One connection: a name, a bit, a constant or a concatenation."""
    if token == "{":
        items = []
        token = next(stream)
        while token != "}":
            if token == ",":
                token = next(stream)
                continue
            item, token = read_expression(stream, token)
            items.append(item)
        return ("concat", items), next(stream)
    if token[0].isdigit():
        return ("const", token), next(stream)
    name = token
    token = next(stream)
    if token == "[":
        bit = int(next(stream))
        next(stream)
        return ("bit", name, bit), next(stream)
    return ("name", name), token


def parse(path):
    modules = {}
    stream = tokens(open(path).read())
    for token in stream:
        if token != "module":
            continue
        module = Module(next(stream))
        modules[module.name] = module
        token = next(stream)
        while token != ";":
            token = next(stream)
        token = next(stream)
        while token != "endmodule":
            if token in ("input", "output", "inout", "wire"):
                kind = token
                bits, token = read_range(stream, next(stream))
                while True:
                    if kind != "wire":
                        module.ports.append(token)
                        module.direction[token] = kind
                    module.width[token] = bits
                    token = next(stream)
                    if token == ";":
                        break
                    token = next(stream)
                token = next(stream)
                continue
            if token == "assign":
                raise SystemExit(f"chains: {path} has an assign statement, which this tracer does not follow")
            cell = token
            name = next(stream)
            token = next(stream)
            pins = {}
            token = next(stream)
            while token != ")":
                if token == ",":
                    token = next(stream)
                    continue
                pin = next(stream)
                next(stream)
                token = next(stream)
                if token == ")":
                    pins[pin] = None
                else:
                    pins[pin], token = read_expression(stream, token)
                token = next(stream)
            next(stream)
            module.instances.append((cell, name, pins))
            token = next(stream)
    return modules


def cell_pins(paths):
    """Output and input pin names of every cell, from the cells' models."""
    pins = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            outputs = set()
            inputs = set()
            for kind, names in re.findall(r"\b(input|output)\b(?:\s+(?:wire|reg))?\s*(?:\[[^\]]*\])?\s*([^;]*);",
                                          match.group(3)):
                for name in re.split(r"\s*,\s*", names.strip()):
                    (outputs if kind == "output" else inputs).add(name)
            pins[match.group(1)] = (outputs, inputs)
    return pins


def expand(module, expression):
    """Bits of a connection, most significant first."""
    if expression is None:
        return []
    kind = expression[0]
    if kind == "concat":
        bits = []
        for item in expression[1]:
            bits.extend(expand(module, item))
        return bits
    if kind == "const":
        width = int(expression[1].split("'")[0]) if "'" in expression[1] else 32
        return [("const", expression[1])] * width
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    name = expression[1]
    bits = module.width.get(name)
    if bits is None:
        return [name]
    step = -1 if bits[0] >= bits[1] else 1
    return [f"{name}[{i}]" for i in range(bits[0], bits[1] + step, step)]


class Tracer:
    def __init__(self, modules, cells, unscanned=()):
        self.modules = modules
        self.cells = cells
        self.blocks = {}
        # Flops that stay off the chains by design (the spare cells), by name
        self.unscanned = list(unscanned)
        self.off_chain = {}

    def is_unscanned(self, name):
        return any(fnmatch.fnmatchcase(name.lstrip("\\"), pattern) for pattern in self.unscanned)

    def outputs(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {p for p in module.ports if module.direction[p] == "output"}
        if cell not in self.cells:
            raise SystemExit(f"chains: no model or netlist for cell {cell}")
        return self.cells[cell][0]

    def block_chains(self, name):
        """Output port to (input port, flops, inversions) for a block netlist."""
        if name not in self.blocks:
            module = self.modules[name]
            ports = [p for p in module.ports if p.startswith("scan_out")]
            chains, _ = self.trace(module, ports)
            self.blocks[name] = chains
        return self.blocks[name]

    def trace(self, module, out_ports):
        drivers = {}
        connections = {}
        flops = set()
        for cell, name, pins in module.instances:
            outputs = self.outputs(cell)
            connections[name] = (cell, pins)
            if cell not in self.modules and "SCD" in pins and self.is_unscanned(name):
                self.off_chain.setdefault(module.name, []).append(name)
            elif cell not in self.modules and "SCD" in pins:
                flops.add(name)
            elif cell not in self.modules and "CLK" in pins and ({"Q", "Q_N"} & outputs):
                raise SystemExit(f"chains: {module.name}: flop {name} ({cell}) is not a scan flop")
            for pin, expression in pins.items():
                if pin not in outputs:
                    continue
                for index, net in enumerate(expand(module, expression)):
                    drivers[net] = (name, pin, index)

        chains = {}
        visited = set()
        for out_port in out_ports:
            bits = [out_port] if module.width.get(out_port) is None else expand(module, ("name", out_port))
            for out_bit in bits:
                net = out_bit
                count = 0
                inversions = 0
                while True:
                    if module.direction.get(net.split("[")[0]) == "input":
                        break
                    if net not in drivers:
                        raise SystemExit(f"chains: {module.name}: {out_bit} runs into an undriven net {net}")
                    name, pin, _ = drivers[net]
                    cell, pins = connections[name]
                    if name in flops and pin in ("Q", "Q_N"):
                        if name in visited:
                            raise SystemExit(f"chains: {module.name}: flop {name} is on a chain twice")
                        visited.add(name)
                        count += 1
                        inversions += pin == "Q_N"
                        next_pin = "SCD"
                    elif cell in self.modules:
                        block = self.modules[cell]
                        port_bit = expand(block, ("name", pin))[drivers[net][2]]
                        if port_bit not in self.block_chains(cell):
                            raise SystemExit(f"chains: {module.name}: {out_bit} runs into {name} pin {port_bit}")
                        source, length, inverted = self.block_chains(cell)[port_bit]
                        count += length
                        inversions += inverted
                        next_pin = source
                    elif re.match(r"sg13g2_(buf|dlygate)", cell):
                        next_pin = "A"
                    elif re.match(r"sg13g2_inv", cell):
                        inversions += 1
                        next_pin = "A"
                    else:
                        raise SystemExit(f"chains: {module.name}: {out_bit} runs into {cell} {name}")
                    if "[" in next_pin:
                        port, bit = next_pin[:-1].split("[")
                        block = self.modules[cell]
                        position = expand(block, ("name", port)).index(next_pin)
                        bits_in = expand(module, pins.get(port))[position:position + 1]
                    else:
                        bits_in = expand(module, pins.get(next_pin))
                    if len(bits_in) != 1 or isinstance(bits_in[0], tuple):
                        raise SystemExit(f"chains: {module.name}: {out_bit} is tied off at {name} pin {next_pin}")
                    net = bits_in[0]
                chains[out_bit] = (net, count, inversions % 2)

        lost = sorted(flops - visited)
        if lost:
            shown = ", ".join(lost[:5])
            raise SystemExit(f"chains: {module.name}: {len(lost)} scan flops are on no chain ({shown})")
        return chains, len(flops)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--unscanned", action="append", default=[],
                        help="name pattern of flops that stay off the chains by design")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.block:
        modules.update(parse(path))
    top_modules = parse(arguments.netlist)
    modules.update(top_modules)
    top = list(top_modules)[0]
    tracer = Tracer(modules, cell_pins(arguments.cells), arguments.unscanned)
    module = modules[top]
    out_ports = [p for p in module.ports if p.startswith("scan_out")]
    in_ports = [p for p in module.ports if p.startswith("scan_in")]
    chains, own_flops = tracer.trace(module, out_ports)

    if len(chains) != arguments.chains:
        raise SystemExit(f"chains: {top} has {len(chains)} scan outputs, expected {arguments.chains} chains")
    in_bits = len(expand(module, ("name", in_ports[0]))) if in_ports else 0
    if in_bits != arguments.chains:
        raise SystemExit(f"chains: {top} has {in_bits} scan inputs, expected {arguments.chains} chains")

    lines = [f"+top={top}", f"+chains={len(chains)}"]
    for out_bit, (in_bit, count, inverted) in sorted(chains.items(), key=lambda item: bit_index(item[0])):
        index = bit_index(out_bit)
        expected_in = out_bit.replace("scan_out", "scan_in")
        if in_bit != expected_in:
            raise SystemExit(f"chains: {top}: {out_bit} is fed from {in_bit}, not {expected_in}")
        if inverted:
            raise SystemExit(f"chains: {top}: chain {in_bit} to {out_bit} inverts")
        print(f"chains: {top} chain {index}: {in_bit} to {out_bit}, {count} flops")
        lines.append(f"+length{index}={count}")
    print(f"chains: {top} holds {own_flops} scan flops of its own, all on chains")
    for name, flops in sorted(tracer.off_chain.items()):
        print(f"chains: {name} holds {len(flops)} flops off the chains by design "
              f"({', '.join(arguments.unscanned)})")
    with open(arguments.plusargs, "w") as plusargs:
        plusargs.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
