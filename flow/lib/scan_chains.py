#!/usr/bin/env python3
"""Scan chains of a routed netlist in shift order, for the hand-off."""

import argparse
import csv
import fnmatch
import hashlib
import io
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks" / "scan_shift"))
from chains import bit_index, cell_pins, expand, parse  # noqa: E402

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
SCRIPT = "flow/lib/scan_chains.py"


class Chain:
    def __init__(self, scan_in, scan_out):
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []
        self.own = 0
        self.inverted = False
        self.inverting_links = 0
        self.buffers = 0
        self.clock = None
        self.nodes = []


class Netlist:
    """Drivers and instances of one module, with the chains of its partitions."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.instances = {}
        self.drivers = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            if cell in blocks:
                block = blocks[cell].module
                for pin, expression in pins.items():
                    if block.direction.get(pin) != "output":
                        continue
                    port_bits = expand(block, ("name", pin))
                    for net, port_bit in zip(expand(module, expression), port_bits):
                        self.drivers[net] = (name, port_bit)
                continue
            if cell not in cells:
                raise SystemExit(f"scan chains: FAIL: no model of cell {cell} ({name})")
            outputs = cells[cell][0]
            for pin, expression in pins.items():
                if pin in outputs:
                    for net in expand(module, expression):
                        self.drivers[net] = (name, pin)

    def pin_net(self, name, pin):
        """The single net on an instance pin, or a constant or None."""
        cell, pins = self.instances[name]
        if "[" in pin and cell in self.blocks:
            port = pin.split("[")[0]
            position = expand(self.blocks[cell].module, ("name", port)).index(pin)
            bits = expand(self.module, pins.get(port))[position:position + 1]
        else:
            bits = expand(self.module, pins.get(pin))
        if len(bits) != 1:
            return None
        return bits[0]

    def source(self, net, clock=False):
        """Walk back through buffers and inverters (and clock gates on a
        clock) to what drives a net: a port, a flop, a partition pin or
        anything else. Returns the source, the inversions and the cells passed."""
        inversions = 0
        passed = 0
        while True:
            if net is None:
                return ("open",), inversions, passed
            if isinstance(net, tuple):
                return ("const", net[1]), inversions, passed
            if self.module.direction.get(net.split("[")[0]) == "input":
                return ("port", net), inversions, passed
            if net not in self.drivers:
                return ("undriven", net), inversions, passed
            name, pin = self.drivers[net]
            cell, pins = self.instances[name]
            if cell in self.blocks:
                return ("block", name, pin), inversions, passed
            if "SCD" in pins and pin in ("Q", "Q_N"):
                return ("flop", name), inversions + (pin == "Q_N"), passed
            if BUFFER.match(cell):
                next_pin = "A"
            elif INVERTER.match(cell):
                next_pin = "A"
                inversions += 1
            elif clock and CLOCK_GATE.match(cell):
                next_pin = "CLK"
            else:
                return ("cell", cell, name, pin), inversions, passed
            passed += 1
            net = self.pin_net(name, next_pin)


def plain(name):
    return name.lstrip("\\")


def show(node):
    kind = node[0]
    if kind == "flop":
        return f"flop {plain(node[1])}"
    if kind == "block":
        return f"partition {node[1]} ({node[2]} side)"
    if kind in ("in", "out", "port"):
        return f"port {node[1]}"
    if kind == "const":
        return f"the constant {node[1]}"
    if kind == "undriven":
        return f"the undriven net {plain(node[1])}"
    if kind == "open":
        return "an open pin"
    return f"{node[1]} {plain(node[2])} pin {node[3]}"


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def summary(names, limit=5):
    shown = ", ".join(plain(name) for name in names[:limit])
    return shown + (", ..." if len(names) > limit else "")


class Description:
    """Every chain of one module, in shift order, and the faults found on the way."""

    def __init__(self, module, cells, blocks, enable, unscanned=()):
        self.module = module
        self.errors = []
        self.chains = []
        netlist = Netlist(module, cells, blocks)
        # Flops named by an unscanned pattern (the spare cells) stay off the
        # chains. Each is unused while its clock, reset and D pins are all
        # tied, and in use otherwise.
        off = [name for cell, name, pins in module.instances if "SCD" in pins
               and any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in unscanned)]
        self.off_chain = []
        for name in off:
            tied = True
            for pin in ("CLK", "RESET_B", "D"):
                source, _, _ = netlist.source(netlist.pin_net(name, pin))
                tied &= source[0] == "const" or (source[0] == "cell" and source[1].startswith("sg13g2_tie"))
            self.off_chain.append((plain(name), netlist.instances[name][0], "unused" if tied else "in use"))
        self.own_flops = [name for cell, name, pins in module.instances if "SCD" in pins and name not in off]

        # Flops without scan
        unscanned = [name for cell, name, pins in module.instances
                     if cell in cells and "CLK" in pins and {"Q", "Q_N"} & cells[cell][0] and "SCD" not in pins]
        if unscanned:
            self.fail(f"{count(len(unscanned), 'flop')} without scan ({summary(unscanned)})")

        # Chain links: each flop, partition chain and scan-out bit and what feeds it
        in_bits = [bit for port in module.ports if port.startswith("scan_in") for bit in expand(module, ("name", port))]
        out_bits = [bit for port in module.ports if port.startswith("scan_out")
                    for bit in expand(module, ("name", port))]
        if not in_bits or not out_bits:
            self.fail("has no scan_in or no scan_out port")
        inputs = {("flop", name): netlist.pin_net(name, "SCD") for name in self.own_flops}
        block_chains = {}
        for cell, name, pins in module.instances:
            if cell in blocks:
                for chain in blocks[cell].chains:
                    node = ("block", name, chain.scan_out)
                    block_chains[node] = chain
                    inputs[node] = netlist.pin_net(name, chain.scan_in)
        for bit in out_bits:
            inputs[("out", bit)] = bit
        feeds = {}
        for node, net in inputs.items():
            source, inversions, passed = netlist.source(net)
            if source[0] == "port" and source[1] in in_bits:
                source = ("in", source[1])
            elif source[0] == "block" and ("block", source[1], source[2]) not in block_chains:
                source = ("cell", "partition", source[1], source[2])
            elif source[0] not in ("flop", "block"):
                feeds[node] = (None, show(source))
                continue
            feeds[node] = (source, inversions, passed)
        followers = {}
        for node, (source, *_) in feeds.items():
            if source is not None:
                followers.setdefault(source, []).append(node)

        # Forward from every scan-in bit
        reached = set()
        for in_bit in sorted(in_bits, key=bit_index):
            chain = Chain(in_bit, None)
            node = ("in", in_bit)
            nodes = []
            while True:
                after = followers.get(node, [])
                if len(after) > 1:
                    self.fail(f"{show(node)} feeds more than one scan input ({', '.join(show(n) for n in after)})")
                    break
                if not after:
                    self.fail(f"chain from {in_bit} does not reach a scan-out port, it ends at {show(node)}")
                    break
                node = after[0]
                link = feeds[node]
                chain.inverted ^= bool(link[1] % 2)
                chain.inverting_links += link[1] % 2
                chain.buffers += link[2]
                if node[0] == "out":
                    chain.scan_out = node[1]
                    break
                if node in reached:
                    self.fail(f"{show(node)} is met twice, on the chain from {in_bit}")
                    break
                reached.add(node)
                nodes.append(node)
            if chain.scan_out is None:
                continue
            if chain.scan_out != in_bit.replace("scan_in", "scan_out"):
                self.fail(f"chain from {in_bit} ends at {chain.scan_out}")
            chain.nodes = nodes
            self.chains.append(chain)

        # Back from every scan-out bit, to find loops and chains fed from elsewhere
        for out_bit in out_bits:
            node = ("out", out_bit)
            seen = set()
            while True:
                link = feeds[node]
                if link[0] is None:
                    self.fail(f"{out_bit} is not reached from a scan-in port, "
                              f"the scan input of {show(node)} comes from {link[1]}")
                    break
                node = link[0]
                if node[0] == "in":
                    break
                if node in seen:
                    self.fail(f"{show(node)} is met twice, on the chain to {out_bit}")
                    break
                seen.add(node)
                reached.add(node)

        # Flops and partition chains on no chain
        lost = [name for name in self.own_flops if ("flop", name) not in reached]
        if lost:
            self.fail(f"{count(len(lost), 'scan flop')} on no chain ({summary(lost)})")
        for node in block_chains:
            if node not in reached:
                self.fail(f"{show(node)} is on no chain")

        # Scan enable of every flop and partition
        enable_sources = [(node[1], netlist.pin_net(node[1], "SCE")) for node in inputs if node[0] == "flop"]
        enable_sources += [(name, netlist.pin_net(name, enable)) for cell, name, pins in module.instances
                           if cell in blocks and enable in blocks[cell].module.direction]
        wrong = []
        for name, net in enable_sources:
            source, inversions, _ = netlist.source(net)
            if source != ("port", enable) or inversions % 2:
                wrong.append((name, source))
        if wrong:
            self.fail(f"{count(len(wrong), 'instance')} without {enable} as scan enable "
                      f"({summary([name for name, _ in wrong])}), the first takes it from {show(wrong[0][1])}")

        # Shift order and clock of every flop
        clocks = {}
        for chain in self.chains:
            for node in chain.nodes:
                if node[0] == "flop":
                    clock = self.clock(netlist, node[1], "CLK", clocks)
                    chain.flops.append((plain(node[1]), clock))
                    chain.own += 1
                    continue
                block_chain = block_chains[node]
                chain.inverted ^= block_chain.inverted
                chain.inverting_links += block_chain.inverting_links
                chain.buffers += block_chain.buffers
                pin_clock = {}
                for name, clock in block_chain.flops:
                    if clock not in pin_clock:
                        port, inverted = clock
                        top_port, top_inverted = self.clock(netlist, node[1], port, clocks)
                        pin_clock[clock] = (top_port, top_inverted ^ inverted)
                    chain.flops.append((f"{node[1]}/{name}", pin_clock[clock]))
            self.check_clocks(chain)

        names = [name for chain in self.chains for name, _ in chain.flops]
        if len(names) != len(set(names)):
            self.fail("a flop appears twice in the shift order")

    def clock(self, netlist, name, pin, cache):
        net = netlist.pin_net(name, pin)
        if net not in cache:
            source, inversions, _ = netlist.source(net, clock=True)
            if source[0] != "port":
                self.fail(f"the clock of {plain(name)} comes from {show(source)}, not from a clock port")
                cache[net] = ("none", False)
            else:
                cache[net] = (source[1], bool(inversions % 2))
        return cache[net]

    def check_clocks(self, chain):
        counts = {}
        for name, clock in chain.flops:
            counts.setdefault(clock, []).append(name)
        if len(counts) > 1:
            ranked = sorted(counts.items(), key=lambda item: -len(item[1]))
            listed = ", ".join(f"{clock_name(clock)} ({count(len(names), 'flop')})" for clock, names in ranked)
            self.fail(f"chain from {chain.scan_in} mixes clock domains: {listed}, "
                      f"the first flop off {clock_name(ranked[0][0])} is {ranked[1][1][0]}")
        chain.clock = clock_name(chain.flops[0][1]) if chain.flops else "none"

    def fail(self, message):
        self.errors.append(f"{self.module.name}: {message}")


def clock_name(clock):
    port, inverted = clock
    return f"{port} (inverted)" if inverted else port


def shift_mode(path):
    """Test pins held by case analysis and clocks of the shift SDC."""
    text = open(path).read()
    ports = r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\s*\]"
    pins = []
    for value, names in re.findall(r"^\s*set_case_analysis\s+(\S+)\s+" + ports, text, re.M):
        pins += [(name, value) for name in names.strip("{}").split()]
    clocks = []
    for line in re.findall(r"^\s*create_clock\b.*$", text, re.M):
        period = re.search(r"-period\s+([\d.]+)", line)
        port = re.search(ports, line)
        if not period or not port:
            raise SystemExit(f"scan chains: FAIL: {path}: cannot read the clock in: {line.strip()}")
        clocks += [(name, float(period.group(1))) for name in port.group(1).strip("{}").split()]
    if not pins or not clocks:
        raise SystemExit(f"scan chains: FAIL: {path} holds no test pins or no clocks")
    return pins, clocks


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()[:16]


def header(arguments, pins, clocks, chains):
    longest = max(len(chain.flops) for chain in chains)
    period = max(period for _, period in clocks)
    lines = [
        f"Scan chains of {arguments.top} in shift order",
        f"Generated by {SCRIPT} from the routed database {arguments.database},",
        f"read through its netlist {arguments.netlist} (sha256 {digest(arguments.netlist)}...).",
    ]
    for block in arguments.block:
        lines.append(f"Partition chains from {block} (sha256 {digest(block)}...).")
    lines.append(f"Shift mode, from {arguments.sdc}:")
    lines += [f"  {name} = {value}" for name, value in pins]
    lines += [f"  {name} at {1000.0 / period:g} MHz ({period:g} ns)" for name, period in clocks]
    lines.append(f"The longest chain holds {longest} flops, so a load takes {longest} shift clocks "
                 f"({longest * period / 1000.0:g} us at {1000.0 / period:g} MHz).")
    if arguments.block:
        lines.append("A partition flop is named by its instance, a slash and its name in the partition.")
    lines.append("Inverting says whether scan_out gives the inverse of what entered at scan_in. Inverting links")
    lines.append("have an odd count of inverters, and link buffers are the buffers, delay cells and inverters")
    lines.append("between flops.")
    return lines


def partition_instances(description, blocks):
    return [(name, cell) for cell, name, pins in description.module.instances if cell in blocks]


def unscanned_list(description, blocks):
    """Every flop off the chains: (name, cell, use), the partitions' by instance."""
    found = list(description.off_chain)
    for instance, cell in partition_instances(description, blocks):
        found += [(f"{instance}/{name}", master, use) for name, master, use in blocks[cell].off_chain]
    return found


def unscanned_lines(arguments, description, blocks):
    if not arguments.unscanned:
        return []
    found = unscanned_list(description, blocks)
    scanned = sum(len(chain.flops) for chain in description.chains)
    used = [name for name, _, use in found if use == "in use"]
    lines = [f"Unscanned flops: {len(found)} flops named {' or '.join(arguments.unscanned)} stay off every chain "
             f"by design, {len(found) - len(used)} unused with their inputs tied and {len(used)} in use."]
    if used:
        lines.append(f"Coverage lost: scan neither loads nor observes the {len(used)} flops in use, "
                     f"{100.0 * len(used) / (scanned + len(used)):.2f}% of the {scanned + len(used)} flops in use "
                     f"at this level, nor the")
        lines.append("logic that only they feed or only they observe; that logic is tested by function only.")
    return lines


def table_rows(chains):
    rows = []
    for chain in chains:
        first = chain.flops[0][0] if chain.flops else ""
        last = chain.flops[-1][0] if chain.flops else ""
        rows.append([str(bit_index(chain.scan_in)), chain.scan_in, chain.scan_out, chain.clock,
                     str(len(chain.flops)), str(chain.own), str(len(chain.flops) - chain.own),
                     first, last, "yes" if chain.inverted else "no", str(chain.inverting_links), str(chain.buffers)])
    return rows


COLUMNS = ["chain", "scan_in", "scan_out", "clock", "length", "own_flops", "partition_flops",
           "first_flop", "last_flop", "inverting", "inverting_links", "link_buffers"]


def write_outputs(arguments, lines, chains, off_chain=()):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = table_rows(chains)

    # Table
    text = io.StringIO()
    for line in lines:
        text.write(f"# {line}\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(rows)
    files = {"scan_chains.csv": text.getvalue()}

    # Flops in shift order
    text = io.StringIO()
    for line in lines:
        text.write(f"# {line}\n")
    for chain, row in zip(chains, rows):
        text.write(f"\n# chain {row[0]}: {chain.scan_in} to {chain.scan_out}, {chain.clock}, "
                   f"{len(chain.flops)} flops, scan-in side first\n")
        for name, _ in chain.flops:
            text.write(name + "\n")
    if arguments.unscanned:
        text.write(f"\n# unscanned: {len(off_chain)} flops off every chain, name, cell and use\n")
        for name, cell, use in off_chain:
            text.write(f"# {name} {cell} {use}\n")
    files["scan_chains.txt"] = text.getvalue()

    # The table for the documents
    text = io.StringIO()
    text.write("..\n")
    for line in lines:
        text.write(f"   {line}\n")
    titles = ["Chain", "Scan in", "Scan out", "Clock", "Length", "Own", "Partition", "First flop",
              "Last flop", "Inverting", "Inverting links", "Buffers"]
    rows = [row[:7] + [f"``{name}``" if name else "" for name in row[7:9]] + row[9:] for row in rows]
    widths = [max(len(titles[i]), *(len(row[i]) for row in rows)) for i in range(len(titles))]
    rule = "   " + "  ".join("=" * width for width in widths)
    text.write(f"\n.. table:: Scan chains of {arguments.top}\n\n")
    text.write(rule + "\n")
    text.write("   " + "  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip() + "\n")
    text.write(rule + "\n")
    for row in rows:
        text.write("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    text.write(rule + "\n")
    files["scan_chains.rst"] = text.getvalue()

    for name, content in files.items():
        temporary = out / f".{name}.new"
        temporary.write_text(content)
        os.replace(temporary, out / name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="name pattern of flops that stay off the chains by design")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.database, arguments.netlist, arguments.sdc, *arguments.block, *arguments.cells]:
        if not os.path.isfile(path):
            raise SystemExit(f"scan chains: FAIL: missing file {path}")
    if not arguments.cells:
        raise SystemExit("scan chains: FAIL: no cell models given")
    pins, clocks = shift_mode(arguments.sdc)
    cells = cell_pins(arguments.cells)

    # Partitions first, then the level that holds them
    blocks = {}
    errors = []
    for path in arguments.block:
        for name, module in parse(path).items():
            description = Description(module, cells, {}, arguments.enable, arguments.unscanned)
            errors += description.errors
            blocks[name] = description
    modules = parse(arguments.netlist)
    arguments.top = list(modules)[0]
    description = Description(modules[arguments.top], cells, blocks, arguments.enable, arguments.unscanned)
    errors += description.errors
    chains = description.chains

    clock_ports = {name for name, _ in clocks}
    for chain in chains:
        if chain.flops and chain.clock.split()[0] not in clock_ports:
            errors.append(f"{arguments.top}: chain from {chain.scan_in} runs on {chain.clock}, "
                          f"which {arguments.sdc} does not clock")
    if not any(name == arguments.enable and value == "1" for name, value in pins):
        errors.append(f"{arguments.sdc} does not hold {arguments.enable} at 1")

    if errors:
        for error in errors:
            print(f"scan chains: FAIL: {error}", file=sys.stderr)
        raise SystemExit(f"scan chains: FAIL: {count(len(errors), 'fault')} in the chains of {arguments.netlist}")

    lines = header(arguments, pins, clocks, chains)
    lines += unscanned_lines(arguments, description, blocks)
    write_outputs(arguments, lines, chains, unscanned_list(description, blocks))
    for row in table_rows(chains):
        print(f"scan chains: {arguments.top} chain {row[0]}: {row[1]} to {row[2]} on {row[3]}, "
              f"{row[4]} flops ({row[5]} own, {row[6]} in partitions), {row[7]} to {row[8]}")
    print(f"scan chains: {arguments.top} written to {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
