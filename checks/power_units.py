#!/usr/bin/env python3
"""Flops, enable loads, clock gating and power per unit of signed-off levels.

usage: power_units.py --liberty LIB [--out FILE] [--candidates N] [--group LABEL=PATTERN]...
                      RUN [RUN...]

RUN is a sign-off output folder (build/signoff/mvc_top), whose netlist,
power table, workload activity and report are read. The tables are written
as reStructuredText. Exit status 1 when the power table does not add up to
the report's figures, 2 when the script can't run.
"""

import argparse
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "lib"))
import kit_update  # noqa: E402

CONE_CELLS = 3
CONE_LEAVES = 16
ROUNDING_MW = 0.005
PHYSICAL = re.compile(r"sg13g2_(fill|decap)")
FOLLOWED = re.compile(r"sg13g2_(buf|inv)_")
GATE = re.compile(r"sg13g2_slgcp")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class CheckError(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"missing file {path}: {error.strerror}")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


class Kit:
    def __init__(self, path):
        library = kit_update.parse_liberty(kit_update.read_text(path), path)
        self.outputs, self.functions, self.sequential = {}, {}, set()
        for cell in library.children("cell"):
            name = cell.args[0]
            self.outputs[name] = {pin.args[0] for pin in kit_update.cell_outputs(cell)}
            if cell.children("ff") or cell.children("latch"):
                self.sequential.add(name)
                continue
            for pin in kit_update.cell_outputs(cell):
                if pin.attribute("function"):
                    self.functions[(name, pin.args[0])] = kit_update.parse_function(pin.attribute("function"))


class Netlist:
    def __init__(self, path, kit):
        text = read(path)
        self.cells, self.drivers, self.loads, self.ports = {}, {}, defaultdict(list), set()
        for kind, name, body in INSTANCE.findall(text):
            if kind in KEYWORDS:
                continue
            name = plain(name)
            pins = {}
            for pin, net in PIN.findall(body):
                nets = [plain(part) for part in net.strip("{}").split(",")]
                pins[pin] = [net for net in nets if net and not re.match(r"\d+'[bh]", net)]
            self.cells[name] = (kind, {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1})
            for pin, nets in pins.items():
                for net in nets:
                    if pin in kit.outputs.get(kind, ()):
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for high, low, names in PORT.findall(text):
            for port in names.split(","):
                if high:
                    first, last = sorted((int(high), int(low)))
                    self.ports.update(f"{plain(port)}[{bit}]" for bit in range(first, last + 1))
                else:
                    self.ports.add(plain(port))
        if not self.cells or not self.ports:
            raise CheckError(f"{path}: no cells or no ports")

    def source(self, net):
        """The net behind buffers and inverters, and the inversions on the way."""
        inverted = 0
        while net in self.drivers:
            name, _ = self.drivers[net]
            kind, pins = self.cells[name]
            if not FOLLOWED.match(kind):
                break
            inverted ^= kind.startswith("sg13g2_inv_")
            net = pins["A"]
        return net, inverted

    def clock_root(self, net):
        """Port behind a clock pin, and the clock gate on the way if any."""
        gate = None
        while net in self.drivers:
            name, _ = self.drivers[net]
            kind, pins = self.cells[name]
            if GATE.match(kind):
                gate = gate or name
                net = pins["CLK"]
            elif FOLLOWED.match(kind):
                net = pins["A"]
            else:
                break
        return net, gate


def load_power(path):
    lines = read(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path}: unexpected header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise CheckError(f"{path}: cannot parse line {number}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise CheckError(f"{path}: line {number} does not add up to its total")
        rows[fields[0]] = (fields[1], total * 1e3)
    return rows


def load_activity(path):
    activity = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        try:
            if not match:
                raise ValueError
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise CheckError(f"{path}: cannot parse line {number}")
    if not activity:
        raise CheckError(f"{path}: no activity")
    return activity


# Hold condition: one or two nets in the D cone whose values force D equal
# to Q. The cone is evaluated as truth tables over its leaves, held in
# integers, one bit for each assignment of the leaves.

def cone(netlist, kit, flop, net, depth_limit):
    nodes, leaves, order, distance = {}, [], [], {}

    def visit(net, depth):
        net, _ = netlist.source(net)
        if net in distance:
            return
        distance[net] = depth
        driver = netlist.drivers.get(net)
        function = None
        if driver and depth < depth_limit and driver[0] != flop:
            function = kit.functions.get((netlist.cells[driver[0]][0], driver[1]))
        if function is None:
            leaves.append(net)
            return
        pins = netlist.cells[driver[0]][1]
        inputs = {variable: netlist.source(pins[variable]) for variable in kit_update.variables(function)}
        for variable in sorted(inputs):
            visit(pins[variable], depth + 1)
        nodes[net] = (function, inputs)
        order.append(net)

    visit(net, 0)
    return nodes, leaves, order, sorted(distance, key=distance.get)


def evaluate(node, values, inputs, full):
    kind = node[0]
    if kind == "var":
        net, inverted = inputs[node[1]]
        return values[net] ^ (full if inverted else 0)
    if kind == "const":
        return full if node[1] == "1" else 0
    if kind == "not":
        return evaluate(node[1], values, inputs, full) ^ full
    parts = [evaluate(operand, values, inputs, full) for operand in node[1]]
    result = parts[0]
    for part in parts[1:]:
        result = result & part if kind == "and" else result | part if kind == "or" else result ^ part
    return result


def hold_condition(netlist, kit, flop, rate_of):
    """The hold condition that the workload meets most often, and the share
    of cycles in which it is not met, or None when there is none."""
    pins = netlist.cells[flop][1]
    own = pins.get("Q")
    d_net, d_inverted = netlist.source(pins["D"])

    # A cone with too many leaves is cut one cell nearer to D
    for depth in range(CONE_CELLS, 0, -1):
        nodes, leaves, order, nearest = cone(netlist, kit, flop, pins["D"], depth)
        if len(leaves) <= CONE_LEAVES:
            break
    if own not in leaves or len(leaves) > CONE_LEAVES:
        return None, None

    size = 1 << len(leaves)
    full = (1 << size) - 1
    values = {}
    for index, leaf in enumerate(leaves):
        block = 1 << index
        pattern, span = ((1 << block) - 1) << block, 2 * block
        while span < size:
            pattern |= pattern << span
            span *= 2
        values[leaf] = pattern
    for net in order:
        values[net] = evaluate(nodes[net][0], values, nodes[net][1], full)
    differs = values[d_net] ^ (full if d_inverted else 0) ^ values[own]

    terms = []
    for net in nearest:
        if net not in (own, d_net):
            terms += [((net, 1), values[net]), ((net, 0), values[net] ^ full)]
    found = [[term] for term, mask in terms if mask and not differs & mask]
    for first in range(len(terms)):
        for second in range(first + 1, len(terms)):
            mask = terms[first][1] & terms[second][1]
            if terms[first][0][0] != terms[second][0][0] and mask and not differs & mask:
                found.append([terms[first][0], terms[second][0]])
    best = (None, None)
    for condition in found:
        rate = rate_of(condition)
        if best[1] is None or rate < best[1]:
            best = (condition, rate)
    return best


def clock_network(netlist, kit):
    """Buffers, inverters and gates between the clock ports and the clock
    pins, the ports being those that the flops' clock pins reach."""
    roots = set()
    for name, (kind, pins) in netlist.cells.items():
        if kind in kit.sequential and not GATE.match(kind):
            root, _ = netlist.clock_root(pins.get("CLK"))
            if root in netlist.ports:
                roots.add(root)
    cells, nets, stack = set(), set(roots), list(roots)
    while stack:
        for name, pin in netlist.loads.get(stack.pop(), []):
            kind, pins = netlist.cells[name]
            if (FOLLOWED.match(kind) and pin == "A") or (GATE.match(kind) and pin == "CLK"):
                cells.add(name)
                for output in kit.outputs[kind]:
                    if pins.get(output) and pins[output] not in nets:
                        nets.add(pins[output])
                        stack.append(pins[output])
    return cells, roots, nets


# Register names: bit index and synthesis suffix dropped. A group folds the
# generate and array indices, and the number of a repeated unit.

def register_name(flop):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$_\w+_$", "", flop))


def group_name(flop):
    return re.sub(r"^([a-z_]+?)\d+\.", r"\1*.", re.sub(r"\[\d+\]", "[*]", register_name(flop)))


class Level:
    def __init__(self, run, kit):
        run = Path(run)
        report = json.loads(read(run / "report.json"))
        self.name, self.top, self.figures = report["name"], report["top"], report["figures"]
        self.kit = kit
        self.netlist = Netlist(run / "layout" / "final.v", kit)
        self.power = load_power(run / "power" / "instances.tsv")
        self.activity = load_activity(run / "activity" / "activity.tcl")
        for name, (kind, _) in self.power.items():
            if name not in self.netlist.cells and not PHYSICAL.match(kind):
                raise CheckError(f"{self.name}: {name} is in the power table but not in the netlist")
        for name in self.netlist.cells:
            if name not in self.power:
                raise CheckError(f"{self.name}: {name} is in the netlist but not in the power table")
        self.classify()
        self.read_flops()
        self.share_clock()

    def net_activity(self, net):
        """Toggle density and duty of a net, from a port, its driver or a load pin."""
        keys = [net] if net in self.netlist.ports else []
        if net in self.netlist.drivers:
            keys.append("{}.{}".format(*self.netlist.drivers[net]))
        keys += ["{}.{}".format(*load) for load in self.netlist.loads.get(net, [])]
        for key in keys:
            if key in self.activity:
                return self.activity[key]
        raise CheckError(f"{self.name}: no activity on net {net}")

    def load_rate(self, terms):
        """Share of cycles in which a hold term is false; for two, the sum."""
        rate = 0.0
        for net, value in terms:
            duty = self.net_activity(net)[1]
            rate += 1 - duty if value else duty
        return min(rate, 1.0)

    # Categories as the sign-off counts them, and units: an instance's unit
    # is the first part of its name. Cells that the flow or flattening named
    # without one take the unit of the cells they feed, or failing that of
    # the cells that feed them.
    def classify(self):
        netlist, kit = self.netlist, self.kit
        self.clock_cells, self.roots, self.clock_nets = clock_network(netlist, kit)
        self.frequency = {}
        for root in self.roots:
            density = self.net_activity(root)[0]
            if density <= 0:
                raise CheckError(f"{self.name}: clock port {root} does not toggle")
            self.frequency[root] = density / 2
        self.category, self.units = {}, {}
        for name, (kind, _) in netlist.cells.items():
            unit = name.split(".", 1)[0] if "." in name else None
            if name in self.clock_cells:
                self.category[name] = "clock"
                continue
            if kind not in kit.outputs:
                self.category[name], unit = "macro", unit or name
            elif kind in kit.sequential:
                self.category[name], unit = "sequential", unit or "glue"
            else:
                self.category[name] = "combinational"
            if unit:
                self.units[name] = unit

        free = [name for name in netlist.cells if name not in self.units and name not in self.clock_cells]
        for forward in (True, False):
            while True:
                votes = {}
                for name in free:
                    if name in self.units:
                        continue
                    kind, pins = netlist.cells[name]
                    tally = Counter()
                    for pin, net in pins.items():
                        if forward and pin in kit.outputs[kind]:
                            tally.update(self.units[load] for load, _ in netlist.loads.get(net, [])
                                         if load in self.units)
                        elif not forward and pin not in kit.outputs[kind] and net in netlist.drivers:
                            driver = netlist.drivers[net][0]
                            if driver in self.units:
                                tally[self.units[driver]] += 1
                    if tally:
                        votes[name] = min(tally.items(), key=lambda item: (-item[1], item[0]))[0]
                if not votes:
                    break
                self.units.update(votes)
        for name in free:
            self.units.setdefault(name, "glue")

    def read_flops(self):
        netlist = self.netlist
        self.flops = {}
        for name, (kind, pins) in netlist.cells.items():
            if self.category[name] != "sequential":
                continue
            root, gate = netlist.clock_root(pins.get("CLK"))
            if root not in self.frequency:
                raise CheckError(f"{self.name}: the clock of {name} does not reach a clock port")
            select, rate = hold_condition(netlist, self.kit, name, self.load_rate)
            self.flops[name] = {
                "unit": self.units[name], "domain": root, "gate": gate, "select": select, "rate": rate,
                "toggle": self.net_activity(pins["Q"])[0] / self.frequency[root],
                "gate_rate": self.net_activity(netlist.cells[gate][1]["GATE"])[1] if gate else None,
                "power": self.power[name][1], "kind": kind,
            }

        # A register loads when any of its bits does, so its bits take the
        # highest rate among them. A counter's upper bits hold on their carry
        # and would otherwise show less than the counter's enable.
        highest = defaultdict(float)
        for name, flop in self.flops.items():
            if flop["rate"] is not None:
                highest[register_name(name)] = max(highest[register_name(name)], flop["rate"])
        for name, flop in self.flops.items():
            flop["register_rate"] = highest[register_name(name)] if flop["rate"] is not None else None

    def share_clock(self):
        """Each clock cell's power is shared by the flops and macros below it."""
        netlist = self.netlist
        sinks = {name for name, (_, pins) in netlist.cells.items()
                 if self.category[name] in ("sequential", "macro") and set(pins.values()) & self.clock_nets}
        below = {}

        def count(name):
            if name not in below:
                total = Counter()
                kind, pins = netlist.cells[name]
                for output in self.kit.outputs[kind]:
                    for load, _ in netlist.loads.get(pins.get(output), []):
                        if load in self.clock_cells:
                            total.update(count(load))
                        elif load in sinks:
                            total[load] += 1
                below[name] = total
            return below[name]

        sys.setrecursionlimit(20000)
        self.clock_share, self.leaf_share, self.clock_spare = Counter(), Counter(), 0.0
        for name in self.clock_cells:
            kind, pins = netlist.cells[name]
            total = sum(count(name).values())
            if not total:
                self.clock_spare += self.power[name][1]
                continue
            leaf = not GATE.match(kind) and not any(
                load in self.clock_cells for output in self.kit.outputs[kind]
                for load, _ in netlist.loads.get(pins.get(output), []))
            for sink, number in count(name).items():
                self.clock_share[sink] += self.power[name][1] * number / total
                if leaf:
                    self.leaf_share[sink] += self.power[name][1] * number / total

    def totals(self):
        sums = Counter()
        for name, (_, power) in self.power.items():
            sums[self.category.get(name, "physical")] += power
        return sums

    # A flop that holds still costs its clock pin and its share of the leaf
    # clock buffers in every cycle. Gating saves that in every cycle without
    # a load, less the new gate's own power, one gate for each register.
    def gating_costs(self):
        idle = defaultdict(list)
        for flop in self.flops.values():
            if flop["gate"] is None and flop["kind"].endswith("_1") and flop["toggle"] == 0:
                idle[flop["domain"]].append(flop["power"])
        gates = [self.power[name][1] for name in self.clock_cells if GATE.match(self.netlist.cells[name][0])]
        self.idle = {domain: statistics.median(values) for domain, values in idle.items()}
        self.idle_count = {domain: len(values) for domain, values in idle.items()}
        self.gate_power = statistics.mean(gates) if gates else 0.0

    def saving(self, names):
        total, registers = 0.0, set()
        for name in names:
            flop = self.flops[name]
            if flop["rate"] is None or flop["gate"]:
                continue
            if flop["domain"] not in self.idle:
                raise CheckError(f"{self.name}: no idle flop on {flop['domain']} to measure")
            total += (1 - flop["register_rate"]) * (self.idle[flop["domain"]] + self.leaf_share[name])
            registers.add(register_name(name))
        return total - len(registers) * self.gate_power, len(registers)

    def bus_clock(self, bits):
        """Clock of the flops nearest to a port bus, forward from an input or back from an output."""
        netlist, found = self.netlist, Counter()
        for bit in bits:
            output = bit in netlist.drivers
            frontier, seen = [bit], {bit}
            for _ in range(6):
                following = []
                for net in frontier:
                    ends = ([netlist.drivers[net]] if net in netlist.drivers else []) if output \
                        else netlist.loads.get(net, [])
                    for name, _ in ends:
                        kind, pins = netlist.cells[name]
                        if name in self.flops:
                            found[self.flops[name]["domain"]] += 1
                        elif self.category[name] == "combinational":
                            for pin, other in pins.items():
                                if (pin in self.kit.outputs[kind]) != output and other not in seen:
                                    seen.add(other)
                                    following.append(other)
                if found:
                    break
                frontier = following
        return found.most_common(1)[0][0] if found else None


# Tables

def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def mean(values):
    values = [value for value in values if value is not None]
    return statistics.mean(values) if values else None


def rate(value):
    return "" if value is None else f"{value:.3f}"


def mw(value):
    return f"{value:.2f}" if value else ""


def flop_columns(flops):
    loaded = [flop for flop in flops if flop["rate"] is not None]
    return [len(flops), len(loaded), sum(1 for flop in flops if flop["gate"]),
            rate(mean(flop["register_rate"] for flop in loaded)), rate(mean(flop["toggle"] for flop in loaded))]


def unit_table(level):
    sums = defaultdict(Counter)
    for name, (_, power) in level.power.items():
        if level.category.get(name) in ("sequential", "combinational", "macro"):
            sums[level.units[name]][level.category[name]] += power
    for sink, share in level.clock_share.items():
        sums[level.units[sink]]["clock"] += share
    sums["glue"]["clock"] += level.clock_spare
    flops = defaultdict(list)
    for flop in level.flops.values():
        flops[flop["unit"]].append(flop)
    rows = []
    for unit in sorted(sums, key=lambda unit: (unit == "glue", unit)):
        rows.append([unit] + flop_columns(flops[unit]) + [mw(sums[unit][category]) for category in
                                                          ("sequential", "clock", "combinational", "macro")])
    totals = level.totals()
    rows.append(["total"] + flop_columns(list(level.flops.values())) +
                [mw(totals[category]) for category in ("sequential", "clock", "combinational", "macro")])
    text = table(["Unit", "Flops", "Enable-loaded", "Gated", "Load rate", "Q toggle rate", "Sequential mW",
                  "Clock mW", "Combinational mW", "SRAM mW"], rows)
    return text, sum(sum(values.values()) for values in sums.values())


def sum_checks(level, levels, unit_total):
    """Each sum of the power table against the report's figure."""
    totals = level.totals()
    figures = level.figures
    own = sum(power for _, power in level.power.values())
    checks = [
        ("instances.tsv, all but macros", own - totals["macro"],
         figures["power_mw"] - figures["macro_power_mw"]),
        ("clock", totals["clock"], figures["clock_power_mw"]),
        ("sequential", totals["sequential"], figures["sequential_power_mw"]),
        ("combinational", totals["combinational"], figures["combinational_power_mw"]),
        ("sum of the unit rows", unit_total, own),
    ]
    if totals["macro"]:
        checks.append(("SRAM macros", totals["macro"], figures["macro_power_mw"]))
    else:
        placed = [(other, sum(1 for kind, _ in level.netlist.cells.values() if kind == other.top))
                  for other in levels]
        placed = [(other, copies) for other, copies in placed if copies]
        if placed:
            checks.append(("placed partitions", sum(other.figures["power_mw"] * copies for other, copies in placed),
                           figures["macro_power_mw"]))
    lines, failed = [], []
    for label, found, wanted in checks:
        good = abs(found - wanted) <= ROUNDING_MW
        lines.append(f"{label}: {found:.3f} mW against {wanted:.3f} mW, {'equal' if good else 'DIFFERS'}")
        if not good:
            failed.append(f"{level.name} {label}")
    return "Sums against the report::\n\n" + "".join(f"  {line}\n" for line in lines), failed


def clock_table(level):
    rows = []
    for root in sorted(level.roots):
        members = [flop for flop in level.flops.values() if flop["domain"] == root]
        tree = [name for name in level.clock_cells if level.netlist.clock_root(
            level.netlist.cells[name][1].get("A") or level.netlist.cells[name][1].get("CLK"))[0] == root]
        gates = [name for name in tree if GATE.match(level.netlist.cells[name][0])]
        leaf = mean(level.leaf_share[name] for name, flop in level.flops.items()
                    if flop["domain"] == root and not flop["gate"])
        rows.append([root, f"{level.frequency[root] / 1e6:.2f}", len(members),
                     sum(1 for flop in members if flop["gate"]), len(tree) - len(gates), len(gates),
                     mw(sum(level.power[name][1] for name in tree if name not in gates)),
                     mw(sum(level.power[name][1] for name in gates)),
                     f"{level.idle[root] * 1e3:.2f}" if root in level.idle else "", level.idle_count.get(root, 0),
                     f"{leaf * 1e3:.2f}" if leaf is not None else ""])
    return table(["Clock", "MHz", "Flops", "Gated", "Buffers", "Gates", "Buffers mW", "Gates mW",
                  "Idle flop uW", "Idle flops", "Leaf buffers per flop uW"], rows)


def gate_table(level):
    groups = defaultdict(lambda: [set(), 0, {}])
    for flop in level.flops.values():
        if flop["gate"]:
            group = groups[re.sub(r"\[\d+\]", "[*]", flop["gate"])]
            group[0].add(flop["gate"])
            group[1] += 1
            group[2][flop["gate"]] = flop["gate_rate"]
    rows = [[name, len(gates), flops, rate(statistics.mean(rates.values()))]
            for name, (gates, flops, rates) in sorted(groups.items())]
    return table(["Clock gate", "Gates", "Flops", "Enabled"], rows) if rows else ""


def rule_summary(level):
    names = Counter()
    for name, flop in level.flops.items():
        typed = "E" in re.search(r"\$_(\w+?)_", name + "$_DFF_").group(1)
        names[(typed, len(flop["select"] or ()))] += 1
    toggling = sum(1 for flop in level.flops.values()
                   if flop["rate"] is not None and flop["toggle"] > flop["rate"] + 1e-3)
    estimate, gates = level.saving(list(level.flops))
    return ("Hold rule against the synthesis cell type in the flop's name::\n\n"
            f"  enable type: {names[(True, 1)]} held by one net, {names[(True, 2)]} by two, "
            f"{names[(True, 0)]} not found\n"
            f"  plain type: {names[(False, 1)]} held by one net, {names[(False, 2)]} by two, "
            f"{names[(False, 0)]} not found\n"
            f"  flops toggling more often than their hold nets allow: {toggling}\n\n"
            f"Ideal gating of the enable-loaded flops not yet gated: {estimate:.2f} mW in "
            f"{gates} new gates ({level.gate_power * 1e3:.1f} uW each)\n")


def sram_table(level):
    rows = []
    for name in sorted(name for name in level.netlist.cells if level.category[name] == "macro"):
        enable = level.activity.get(f"{name}.A_MEN")
        if enable is None:
            continue
        write = level.activity.get(f"{name}.A_WEN")
        address = [value[0] for key, value in level.activity.items() if key.startswith(f"{name}.A_ADDR[")]
        data = [value[0] for key, value in level.activity.items() if key.startswith(f"{name}.A_DIN[")]
        root, _ = level.netlist.clock_root(level.netlist.cells[name][1].get("A_CLK"))
        if write is None or not address or not data or root not in level.frequency:
            raise CheckError(f"{level.name}: no activity or clock on the pins of {name}")
        clock = level.frequency[root]
        rows.append([name, mw(level.power[name][1]), f"{enable[1]:.3f}", f"{write[1]:.3f}",
                     f"{enable[1] - write[1]:.3f}", rate(statistics.mean(address) / clock),
                     rate(statistics.mean(data) / clock)])
    return table(["SRAM", "mW", "Enabled", "Write", "Enabled, no write", "Address toggles",
                  "Data-in toggles"], rows) if rows else ""


def bus_table(level):
    buses = defaultdict(list)
    for port in level.netlist.ports:
        match = re.match(r"(.+)\[\d+\]$", port)
        if match:
            buses[match.group(1)].append(port)
    rows = []
    for bus, bits in sorted(buses.items()):
        if len(bits) < 8:
            continue
        density = statistics.mean(level.net_activity(bit)[0] for bit in bits)
        clock = level.bus_clock(bits)
        rows.append([bus, len(bits), clock or "", f"{density / 1e6:.2f}",
                     rate(density / level.frequency[clock]) if clock else "",
                     f"{statistics.mean(level.net_activity(bit)[1] for bit in bits):.3f}"])
    return table(["Port bus", "Bits", "Clock", "Toggles per bit, M/s", "Per cycle", "Duty"], rows)


def partition_pin_table(level, levels):
    """Cells of this level that drive a placed partition's input pins, by pin."""
    tops = {other.top for other in levels if other is not level}
    power, cells = Counter(), Counter()
    for net, loads in level.netlist.loads.items():
        for name, pin in loads:
            if level.netlist.cells[name][0] not in tops:
                continue
            stack, seen = [net], set()
            while stack:
                driver = level.netlist.drivers.get(stack.pop())
                if not driver or driver[0] in seen or level.units.get(driver[0]) != name \
                        or level.category[driver[0]] != "combinational":
                    continue
                seen.add(driver[0])
                power[pin] += level.power[driver[0]][1]
                cells[pin] += 1
                kind, pins = level.netlist.cells[driver[0]]
                stack += [other for other_pin, other in pins.items() if other_pin not in level.kit.outputs[kind]]
    rows = [[pin, cells[pin], f"{power[pin]:.3f}"] for pin, _ in power.most_common() if power[pin] >= 0.01]
    return table(["Partition pin", "Cells", "mW"], rows) if rows else ""


def candidate_table(levels, count, named):
    """Register groups by the power that gating could save, a partition
    counted once for each placement. Named groups gather registers by a
    pattern on their names; the others are arrays of one register."""
    rows, chip = [], 0.0
    for level in levels:
        copies = sum(1 for other in levels for kind, _ in other.netlist.cells.values() if kind == level.top) or 1
        chip += level.saving(list(level.flops))[0] * copies
        groups = defaultdict(list)
        for name in level.flops:
            label = next((label for label, pattern in named if pattern.search(name)), None)
            groups[label or group_name(name)].append(name)
        for group, names in groups.items():
            estimate, gates = level.saving(names)
            flops = [level.flops[name] for name in names]
            own = sum(level.flops[name]["power"] + level.clock_share[name] for name in names)
            rows.append((estimate * copies, [level.name, group] + flop_columns(flops) +
                         [f"{own:.3f}", gates, f"{estimate:.3f}", copies, f"{estimate * copies:.3f}"]))
    rows.sort(key=lambda row: -row[0])
    return (table(["Level", "Registers", "Flops", "Enable-loaded", "Gated", "Load rate", "Q toggle rate",
                   "Clock+sequential mW", "Gates", "Saving mW", "Copies", "Chip saving mW"],
                  [row for _, row in rows[:count]]) +
            f"\nIdeal gating on the chip, every placement counted: {chip:.2f} mW\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out")
    parser.add_argument("--candidates", type=int, default=15)
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=PATTERN")
    parser.add_argument("runs", nargs="+")
    options = parser.parse_args()
    named = []
    for group in options.group:
        label, _, pattern = group.partition("=")
        if not label or not pattern:
            raise CheckError(f"--group {group}: give LABEL=PATTERN")
        named.append((label, re.compile(pattern)))
    kit = Kit(options.liberty)
    levels = [Level(run, kit) for run in options.runs]

    parts, failed = [], []
    for level in levels:
        level.gating_costs()
        units, unit_total = unit_table(level)
        sums, faults = sum_checks(level, levels, unit_total)
        failed += faults
        parts += [f"{level.name}\n{'-' * len(level.name)}\n", units, sums, clock_table(level), gate_table(level),
                  rule_summary(level), sram_table(level), bus_table(level), partition_pin_table(level, levels)]
    parts += ["Candidates\n----------\n", candidate_table(levels, options.candidates, named)]
    text = "\n".join(part for part in parts if part)

    if options.out:
        Path(options.out).parent.mkdir(parents=True, exist_ok=True)
        Path(options.out).write_text(text)
    print(text)
    if failed:
        print(f"power units: {', '.join(failed)} do not add up", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, kit_update.KitError, ValueError, KeyError, re.error) as error:
        print(f"power units: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
