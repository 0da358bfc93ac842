#!/usr/bin/env python3
# Average DC current of each supply-grid segment against the kit's limits.

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 10000
TOLERANCE = 1
VIA_REACH = 10.0
NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?$")


class CheckError(Exception):
    pass


def block_bodies(text, keyword):
    pattern = rf"^\s*(?i:{keyword})\s+(\S+)[^\n;]*\n(.*?)^\s*(?i:END)\s+\1(?=\s|$)"
    return re.finditer(pattern, text, re.M | re.S)


def lef_text(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return re.sub(r"#[^\n]*", "", text)


def number(token, where):
    if not NUMBER.match(token):
        raise CheckError(f"{where}: expected a number, found '{token}'")
    return float(token)


# Technology LEF: layer order and current limits
def read_tech(path):
    text = lef_text(path)
    order, kinds, limits = [], {}, {}
    for match in block_bodies(text, "LAYER"):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        kinds[name] = kind.group(1) if kind else None
        order.append(name)
        dc = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\b(.*?;)", body, re.S)
        if not dc:
            continue
        tokens = body[dc.start(1):].split()
        where = f"{path}: layer {name} DCCURRENTDENSITY"
        if tokens[0] in ("WIDTH", "CUTAREA"):
            first = tokens.index(";")
            keys = [number(t, where) for t in tokens[1:first]]
            if tokens[first + 1] != "TABLEENTRIES":
                raise CheckError(f"{where}: TABLEENTRIES missing")
            second = tokens.index(";", first + 1)
            values = [number(t, where) for t in tokens[first + 2:second]]
            if len(keys) != len(values) or not keys or keys != sorted(keys):
                raise CheckError(f"{where}: table of {len(keys)} keys and {len(values)} entries")
            limits[name] = (keys, values)
        else:
            limits[name] = ([0.0], [number(tokens[0], where)])
    routing = [name for name in order if kinds[name] == "ROUTING"]
    cut_between = {}
    for lower, upper in zip(routing, routing[1:]):
        cuts = [n for n in order[order.index(lower) + 1:order.index(upper)] if kinds[n] == "CUT"]
        if len(cuts) == 1:
            cut_between[(lower, upper)] = cuts[0]
    return text, kinds, routing, cut_between, limits


def table_limit(limit, key):
    # Between two listed widths (or cut areas) we take the lower entry, which
    # is never above a step or a linear reading of the table.
    keys, values = limit
    if key is None:
        return min(values)
    if key <= keys[0]:
        return values[0]
    for index in range(1, len(keys)):
        if key <= keys[index]:
            return values[index] if key == keys[index] else min(values[index - 1], values[index])
    return values[-1]


# Fixed vias of the technology LEF
def read_lef_vias(text, kinds, dbu):
    vias = {}
    for match in block_bodies(text, "VIA"):
        rects = defaultdict(list)
        layer = None
        for statement in match.group(2).split(";"):
            words = statement.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                values = [round(float(v) * dbu) for v in words[-4:]]
                rects[layer].append(normal(values))
        vias[match.group(1)] = via_from_rects(rects, kinds)
    return vias


# Cell and macro LEFs: supply pin shapes
def read_masters(paths, dbu):
    masters = {}
    for path in paths:
        text = lef_text(path)
        for match in block_bodies(text, "MACRO"):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            origin = re.search(r"\bORIGIN\s+(\S+)\s+(\S+)\s*;", body)
            if not size:
                raise CheckError(f"{path}: macro {match.group(1)} has no SIZE")
            offset = [round(float(v) * dbu) for v in origin.groups()] if origin else [0, 0]
            pins = {}
            for pin in block_bodies(body, "PIN"):
                if not re.search(r"\bUSE\s+(POWER|GROUND)\s*;", pin.group(2)):
                    continue
                shapes, layer = [], None
                for statement in pin.group(2).split(";"):
                    words = statement.split()
                    if "LAYER" in words:
                        layer = words[words.index("LAYER") + 1]
                    if words[:1] == ["RECT"]:
                        x0, y0, x1, y1 = (round(float(v) * dbu) for v in words[-4:])
                        shapes.append((layer, normal((x0 + offset[0], y0 + offset[1],
                                                      x1 + offset[0], y1 + offset[1]))))
                    elif words[:1] in (["POLYGON"], ["VIA"]):
                        raise CheckError(f"{path}: {words[0]} in supply pin {pin.group(1)} "
                                         f"of {match.group(1)} is not handled")
                pins[pin.group(1)] = shapes
            masters[match.group(1)] = (round(float(size.group(1)) * dbu),
                                       round(float(size.group(2)) * dbu), pins)
    return masters


def normal(box):
    x0, y0, x1, y1 = box
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def via_from_rects(rects, kinds):
    cut = [layer for layer in rects if kinds.get(layer) == "CUT"]
    metal = {layer: boxes for layer, boxes in rects.items() if kinds.get(layer) == "ROUTING"}
    if len(cut) != 1:
        return None
    area = min((b[2] - b[0]) * (b[3] - b[1]) for b in rects[cut[0]])
    return {"cut": cut[0], "cuts": len(rects[cut[0]]), "area": area, "metal": metal}


# Orientations as the layout database applies them: x' = a x + b y, y' = c x + d y
ROTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0), "FW": (0, 1, 1, 0)}


def turn(box, orient):
    if orient not in ROTATIONS:
        raise CheckError(f"orientation {orient} is not known")
    a, b, c, d = ROTATIONS[orient]
    x0, y0, x1, y1 = box
    return normal((a * x0 + b * y0, c * x0 + d * y0, a * x1 + b * y1, c * x1 + d * y1))


def place(box, orient, width, height, x, y):
    outline = turn((0, 0, width, height), orient)
    box = turn(box, orient)
    return (box[0] - outline[0] + x, box[1] - outline[1] + y, box[2] - outline[0] + x, box[3] - outline[1] + y)


# DEF: die, vias, components, pins and special nets
def def_sections(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    sections = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
        sections[name] = match.group(1) if match else ""
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or no rectangular DIEAREA")
    return int(units.group(1)), normal([int(v) for v in die.groups()]), sections


def statements(section):
    for statement in section.split(";"):
        words = statement.split()
        if words[:1] == ["-"]:
            yield words


def read_def_vias(section, kinds):
    vias = {}
    for words in statements(section):
        name, options = words[1], {}
        rects = defaultdict(list)
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                coords = [int(w) for w in words[index + 3:index + 11] if w not in "()"]
                rects[layer].append(normal(coords))
                index += 11
            elif words[index] == "+":
                key, index = words[index + 1], index + 2
                values = []
                while index < len(words) and words[index] != "+":
                    values.append(words[index])
                    index += 1
                options[key] = values
            else:
                index += 1
        if "CUTSIZE" in options:
            via = generated_via(options)
        else:
            via = via_from_rects(rects, kinds)
        vias[name] = via
    return vias


def generated_via(options):
    cut_x, cut_y = (int(v) for v in options["CUTSIZE"])
    bottom, cut, top = options["LAYERS"]
    space_x, space_y = (int(v) for v in options["CUTSPACING"])
    enclosure = [int(v) for v in options["ENCLOSURE"]]
    rows, columns = (int(v) for v in options.get("ROWCOL", ["1", "1"]))
    origin = [int(v) for v in options.get("ORIGIN", ["0", "0"])]
    offset = [int(v) for v in options.get("OFFSET", ["0", "0", "0", "0"])]
    half_x = (columns * cut_x + (columns - 1) * space_x) // 2
    half_y = (rows * cut_y + (rows - 1) * space_y) // 2
    metal = {}
    for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[:2], offset[:2]),
                                      (top, enclosure[2:], offset[2:])):
        metal[layer] = [(origin[0] + ox - half_x - ex, origin[1] + oy - half_y - ey,
                         origin[0] + ox + half_x + ex, origin[1] + oy + half_y + ey)]
    # A cut pattern can leave out cuts, so its count is not trusted.
    cuts = rows * columns if "PATTERN" not in options else None
    return {"cut": cut, "cuts": cuts, "area": cut_x * cut_y, "metal": metal}


class Grid:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, box, item):
        for ix in range(box[0] // BIN, box[2] // BIN + 1):
            for iy in range(box[1] // BIN, box[3] // BIN + 1):
                self.cells[(ix, iy)].append((box, item))

    def at(self, x, y, reach=TOLERANCE):
        seen = set()
        for ix in range(int(x - reach) // BIN, int(x + reach) // BIN + 1):
            for iy in range(int(y - reach) // BIN, int(y + reach) // BIN + 1):
                for box, item in self.cells.get((ix, iy), ()):
                    if (box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach
                            and id(box) not in seen):
                        seen.add(id(box))
                        yield box, item


def read_layout(def_path, tech_text, kinds, lef_paths):
    dbu, die, sections = def_sections(def_path)
    vias = read_lef_vias(tech_text, kinds, dbu)
    vias.update(read_def_vias(sections["VIAS"], kinds))
    masters = read_masters(lef_paths, dbu)
    wires = defaultdict(Grid)
    via_sites = defaultdict(Grid)
    placed_vias = []
    connections = defaultdict(list)

    def add_via(net, name, x, y):
        via = vias.get(name)
        if via is None:
            raise CheckError(f"{def_path}: via {name} of net {net} is not defined")
        boxes = [(layer, (b[0] + x, b[1] + y, b[2] + x, b[3] + y))
                 for layer, layer_boxes in via["metal"].items() for b in layer_boxes]
        for layer, box in boxes:
            wires[(net, layer)].add(box, None)
        outline = normal((min(b[0] for _, b in boxes), min(b[1] for _, b in boxes),
                          max(b[2] for _, b in boxes), max(b[3] for _, b in boxes)))
        placed_vias.append((x, y, via["cuts"], via["area"], len(placed_vias)))
        via_sites[(net, via["cut"])].add(outline, placed_vias[-1])

    # Special wires and vias
    for words in statements(sections["SPECIALNETS"]):
        net, index = words[1], 2
        while index < len(words) and words[index] == "(":
            connections[net].append((words[index + 1], words[index + 2]))
            index += 4
        layer = width = previous = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW") or (word == "SHIELD" and words[index - 1] == "+"):
                index += 2 if word == "SHIELD" else 1
                layer, width, previous = words[index], int(words[index + 1]), None
                index += 2
            elif word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE",
                                                       "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP",
                                                       "VOLTAGE", "FIXEDBUMP"):
                index += 3
            elif word == "+" and words[index + 1] == "RECT":
                coords = [int(w) for w in words[index + 3:index + 11] if w not in "()"]
                wires[(net, words[index + 2])].add(normal(coords), None)
                layer = None
                index += 11
            elif word == "+" and words[index + 1] in ("POLYGON", "VIA", "PROPERTY"):
                raise CheckError(f"{def_path}: '+ {words[index + 1]}' in special net {net} is not handled")
            elif word == "MASK":
                index += 2
            elif word == "(" and layer is not None:
                close = words.index(")", index)
                point = words[index + 1:close]
                x = previous[0] if point[0] == "*" else int(point[0])
                y = previous[1] if point[1] == "*" else int(point[1])
                if previous is not None and width:
                    half = width // 2
                    box = normal((previous[0], previous[1], x, y))
                    wires[(net, layer)].add((box[0] - half, box[1] - half, box[2] + half, box[3] + half), None)
                previous = (x, y)
                index = close + 1
            elif layer is not None and previous is not None and word not in ("+", ";"):
                step = [1, 1, 0, 0]
                if index + 1 < len(words) and words[index + 1] == "DO":
                    step = [int(words[index + 2]), int(words[index + 4]),
                            int(words[index + 6]), int(words[index + 7])]
                for column in range(step[0]):
                    for row in range(step[1]):
                        add_via(net, word, previous[0] + column * step[2], previous[1] + row * step[3])
                via = vias[word]
                if via and layer in via["metal"]:
                    others = [name for name in via["metal"] if name != layer]
                    layer = others[0] if others else layer
                index += 8 if step != [1, 1, 0, 0] else 1
            else:
                index += 1

    # Block pins
    for words in statements(sections["PINS"]):
        if "NET" not in words:
            continue
        net = words[words.index("NET") + 1]
        pending = []
        for index, word in enumerate(words):
            if word == "LAYER" and words[index - 1] == "+":
                coords = [int(w) for w in words[index + 2:index + 10] if w not in "()"]
                pending.append((words[index + 1], normal(coords)))
            elif word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, box in pending:
                    box = turn(box, orient)
                    wires[(net, layer)].add((box[0] + x, box[1] + y, box[2] + x, box[3] + y), None)
                pending = []

    # Supply pins of placed instances
    wanted = defaultdict(set)
    for net, pairs in connections.items():
        for instance, pin in pairs:
            wanted[instance].add((pin, net))
    for words in statements(sections["COMPONENTS"]):
        name, master = words[1], words[2]
        if master not in masters:
            raise CheckError(f"{def_path}: master {master} of {name} is in none of the LEFs")
        placed = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER")]
        if not placed:
            continue
        x, y = int(words[placed[0] + 2]), int(words[placed[0] + 3])
        orient = words[placed[0] + 5]
        width, height, pins = masters[master]
        for pin, net in wanted.get("*", set()) | wanted.get(name, set()):
            for layer, box in pins.get(pin, ()):
                wires[(net, layer)].add(place(box, orient, width, height, x, y), None)
    return dbu, die, wires, via_sites


# Current files
def read_currents(path, routing, cut_between):
    segments = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        if next(rows, None) != HEADER:
            raise CheckError(f"{path}: line 1 is not the current file's header")
        for line, row in enumerate(rows, start=2):
            try:
                values = [float(row[i]) for i in (1, 2, 4, 5, 6)]
                if len(row) != 7 or not all(math.isfinite(value) for value in values):
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{path}: cannot parse line {line}: {','.join(row)}")
            if row[0] not in routing or row[3] not in routing:
                raise CheckError(f"{path}: line {line}: {row[0]} or {row[3]} is no routing layer of the kit")
            first, second = routing.index(row[0]), routing.index(row[3])
            if abs(first - second) > 1:
                raise CheckError(f"{path}: line {line}: {row[0]} and {row[3]} are not adjacent")
            if first > second:
                row = row[3:6] + row[0:3] + row[6:]
                values = values[2:4] + values[0:2] + values[4:]
            layer = row[0] if row[0] == row[3] else cut_between.get((row[0], row[3]))
            if layer is None:
                raise CheckError(f"{path}: line {line}: no single cut layer between {row[0]} and {row[3]}")
            segments.append((line, row[0], row[3], layer, *values))
    return segments


def check_net(net, segments, dbu, wires, via_sites, limits):
    problems, assumed, nearby = [], 0, 0
    shared = defaultdict(int)
    matched = []
    for line, lower, upper, layer, x0, y0, x1, y1, current in segments:
        p0, p1 = (x0 * dbu, y0 * dbu), (x1 * dbu, y1 * dbu)
        if lower == upper:
            grid = wires.get((net, layer))
            first = list(grid.at(*p0)) if grid else []
            second = list(grid.at(*p1)) if grid else []
            common = [box for box, _ in first
                      if box[0] - TOLERANCE <= p1[0] <= box[2] + TOLERANCE
                      and box[1] - TOLERANCE <= p1[1] <= box[3] + TOLERANCE]
            if common:
                if p0[1] == p1[1]:
                    size = max(box[3] - box[1] for box in common)
                elif p0[0] == p1[0]:
                    size = max(box[2] - box[0] for box in common)
                else:
                    size = max(min(box[2] - box[0], box[3] - box[1]) for box in common)
            elif first and second:
                # The segment crosses from one shape into another, so the
                # narrower of the two sets its width.
                size = min(max(min(b[2] - b[0], b[3] - b[1]) for b, _ in shapes) for shapes in (first, second))
            else:
                problems.append(f"{net}: line {line}: {layer} segment ({x0:.4f}, {y0:.4f})-({x1:.4f}, {y1:.4f}) "
                                "lies on no wire or pin of the layout")
                continue
            matched.append((layer, "wire", size / dbu, current, (x0, y0, x1, y1)))
        else:
            grid = via_sites.get((net, layer))
            sites = [site for point in (p1, p0) for _, site in (grid.at(*point) if grid else ())]
            site = min(sites, key=lambda s: (s[0] - p1[0]) ** 2 + (s[1] - p1[1]) ** 2) if sites else None
            if site is None and grid:
                # The solver can move a via's nodes a few microns onto the
                # nodes of its wires, so we take the smallest via nearby.
                sites = [site for point in (p1, p0) for _, site in grid.at(*point, reach=VIA_REACH * dbu)]
                site = min(sites, key=lambda s: (s[2] is None, s[2])) if sites else None
                nearby += site is not None
            if site is None or site[2] is None:
                assumed += 1
            else:
                shared[site[4]] += 1
            matched.append((layer, "via", site, current, (x0, y0, x1, y1)))

    # Worst ratio per layer
    worst = {}
    for layer, kind, measure, current, where in matched:
        if layer not in limits:
            if layer not in worst:
                problems.append(f"{net}: layer {layer} has no DCCURRENTDENSITY in the technology LEF")
                worst[layer] = None
            continue
        if kind == "wire":
            size = measure
            capacity = table_limit(limits[layer], size) * size
        else:
            # A via array that the solver splits shares its cuts among its
            # segments, so each is given its share, rounded down.
            site = measure
            known = site is not None and site[2] is not None
            size = max(1, site[2] // shared[site[4]]) if known else 1
            area = site[3] / dbu ** 2 if site is not None else None
            capacity = table_limit(limits[layer], area) * size
        ratio = abs(current) * 1000.0 / capacity
        count = worst[layer][0] + 1 if layer in worst else 1
        if layer not in worst or ratio > worst[layer][1]:
            worst[layer] = [count, ratio, abs(current) * 1000.0, capacity, kind, size, where]
        worst[layer][0] = count
    return {layer: row for layer, row in worst.items() if row}, problems, assumed, nearby


def die_check(path, segments, dbu, die, def_path):
    xs = [value * dbu for segment in segments for value in (segment[4], segment[6])]
    ys = [value * dbu for segment in segments for value in (segment[5], segment[7])]
    inside = (min(xs) >= die[0] - dbu and min(ys) >= die[1] - dbu
              and max(xs) <= die[2] + dbu and max(ys) <= die[3] + dbu)
    covers = (max(xs) - min(xs) >= 0.5 * (die[2] - die[0])
              and max(ys) - min(ys) >= 0.5 * (die[3] - die[1]))
    if not (inside and covers):
        raise CheckError(f"{path}: its nodes span ({min(xs) / dbu:.1f}, {min(ys) / dbu:.1f})-"
                         f"({max(xs) / dbu:.1f}, {max(ys) / dbu:.1f}) um, which does not fit "
                         f"the die of {def_path}")


def main():
    parser = argparse.ArgumentParser(description="Supply-grid current density against the technology LEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files")
    options = parser.parse_args()

    lines, problems = [], []
    try:
        for path in [options.tech_lef, options.def_path, *options.lef, *options.currents]:
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")
        tech_text, kinds, routing, cut_between, limits = read_tech(options.tech_lef)
        currents = {}
        for path in options.currents:
            currents[Path(path).name.split(".")[0]] = (path, read_currents(path, routing, cut_between))
        dbu, die, wires, via_sites = read_layout(options.def_path, tech_text, kinds, options.lef)

        # Inputs, and the die that they must share
        lines.append(f"layout {options.def_path}, die {die[2] / dbu:.2f} x {die[3] / dbu:.2f} um")
        for net, (path, segments) in currents.items():
            lines.append(f"{net} currents {path}, {len(segments)} segments")
            if not segments:
                raise CheckError(f"{path}: no segments")
            die_check(path, segments, dbu, die, options.def_path)

        # Worst ratio of each net and layer
        lines.append(f"{'net':<5} {'layer':<10} {'kind':<5} {'segments':>8} {'worst':>7} "
                     f"{'mA':>9} {'limit mA':>9} {'width/cuts':>10}  location um")
        order = list(kinds)
        for net, (path, segments) in currents.items():
            worst, net_problems, assumed, nearby = check_net(net, segments, dbu, wires, via_sites, limits)
            problems += net_problems
            for layer in sorted(worst, key=order.index):
                count, ratio, current, capacity, kind, size, where = worst[layer]
                size_text = f"{size:.3f}" if kind == "wire" else f"{size}"
                place_text = f"({where[0]:.3f}, {where[1]:.3f})-({where[2]:.3f}, {where[3]:.3f})"
                lines.append(f"{net:<5} {layer:<10} {kind:<5} {count:>8} {ratio:>7.4f} {current:>9.5f} "
                             f"{capacity:>9.4f} {size_text:>10}  {place_text}")
                if ratio > 1:
                    problems.append(f"{net}: {layer} {kind} at {place_text} carries {current:.4f} mA, "
                                    f"over its limit of {capacity:.4f} mA")
            if nearby:
                lines.append(f"{net}: {nearby} via segments lie beside their via and took the smallest "
                             f"via within {VIA_REACH:g} um")
            if assumed:
                lines.append(f"{net}: {assumed} via segments found no via with a known cut count "
                             "and were taken as one cut")
    except CheckError as error:
        problems.append(str(error))

    lines += [f"FAIL {problem}" for problem in problems[:50]]
    if len(problems) > 50:
        lines.append(f"FAIL and {len(problems) - 50} more")
    lines.append("CURRENT DENSITY FAIL" if problems else "CURRENT DENSITY PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        Path(options.report).parent.mkdir(parents=True, exist_ok=True)
        Path(options.report).write_text(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
