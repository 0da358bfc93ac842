#!/usr/bin/env python3
# Kit update, written beside the installed kit as a platform folder

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

LIBRARY = "sg13g2_stdcell"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
TECH_LEF = "lef/sg13g2_tech.lef"
RULES = "rcx_patterns.rules"
SET_RC = "setRC.tcl"

RULES_CORNERS = {"max": 1.12, "min": 0.88}
CAPACITANCE_FACTORS = {
    "Metal1": 1.10, "Metal2": 1.10, "Metal3": 1.10, "Metal4": 1.10, "Metal5": 1.10,
    "TopMetal1": 1.06, "TopMetal2": 1.06,
}
MAX_GATE_INPUTS = 3
DELAY_CELL_RATIO = 1.5


class KitError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise KitError(f"cannot read {path}: {error.strerror}")


def scaled(token, factor):
    value = float(token)
    return token if value == 0 else f"{value * factor:.9g}"


# Liberty groups, with the byte span of each

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|[(){}:;,]|[^\s(){}:;,"\\]+|\\|\s+', re.S)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, name):
        values = self.attributes.get(name)
        return values[0] if values else None


def liberty_tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.isspace() or word.startswith("/*") or word.startswith("\\"):
            continue
        yield word, match.start(), match.end()


def parse_liberty(text, path):
    stream = list(liberty_tokens(text))
    root = Group("file", [], 0)
    stack = [root]
    position = 0

    def at(index):
        if index >= len(stream):
            raise KitError(f"{path}: ends inside a statement")
        return stream[index][0]

    def fault(index, what):
        line = text.count("\n", 0, stream[index][1]) + 1
        raise KitError(f"{path}:{line}: {what}")

    while position < len(stream):
        word, start, end = stream[position]
        if word == "}":
            if len(stack) == 1:
                fault(position, "unmatched '}'")
            stack.pop().end = end
            position += 1
            continue
        following = at(position + 1)
        if following == ":":
            index = position + 2
            values = []
            while at(index) != ";":
                if at(index) in "{}":
                    fault(index, f"attribute {word} has no ';'")
                values.append(at(index).strip('"'))
                index += 1
            stack[-1].attributes.setdefault(word, []).append(" ".join(values))
            position = index + 1
        elif following == "(":
            index = position + 2
            args = []
            while at(index) != ")":
                if at(index) != ",":
                    args.append(at(index).strip('"'))
                index += 1
            index += 1
            if at(index) == "{":
                group = Group(word, args, start)
                stack[-1].groups.append(group)
                stack.append(group)
                position = index + 1
            elif at(index) == ";":
                stack[-1].attributes.setdefault(word, []).append(args)
                position = index + 1
            else:
                fault(index, f"'{at(index)}' after {word} (...)")
        else:
            fault(position, f"cannot parse '{word}'")
    if len(stack) != 1:
        raise KitError(f"{path}: group {stack[-1].kind} is not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise KitError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


# Boolean functions of Liberty: ! and ' invert, ^ before * & and juxtaposition, then + |

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'^*&+|()])")


def parse_function(text):
    words = []
    position = 0
    while position < len(text.rstrip()):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise KitError(f"cannot parse function '{text}'")
        words.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return words[index] if index < len(words) else None

    def take():
        nonlocal index
        index += 1
        return words[index - 1]

    def flat(operator, operands):
        merged = []
        for operand in operands:
            merged.extend(operand[1] if operand[0] == operator else [operand])
        return (operator, merged) if len(merged) > 1 else merged[0]

    def either():
        operands = [both()]
        while peek() in ("+", "|"):
            take()
            operands.append(both())
        return flat("or", operands)

    def both():
        operands = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            operands.append(exclusive())
        return flat("and", operands)

    def exclusive():
        operands = [unary()]
        while peek() == "^":
            take()
            operands.append(unary())
        return flat("xor", operands)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        word = take() if peek() is not None else None
        if word == "(":
            node = either()
            if take() != ")":
                raise KitError(f"unbalanced parentheses in '{text}'")
        elif word is not None and re.match(r"[A-Za-z_01]", word):
            node = ("const", word) if word in ("0", "1") else ("var", word)
        else:
            raise KitError(f"cannot parse function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = either()
    if index != len(words):
        raise KitError(f"cannot parse function '{text}'")
    return node


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return variables(node[1])
    return set().union(*(variables(operand) for operand in node[1]))


# An inverted sum of products (AOI) or product of sums (OAI) of plain inputs,
# with at least one inner term of two or more inputs
def complex_gate(node):
    if node[0] != "not" or node[1][0] not in ("or", "and"):
        return None
    outer, terms = node[1]
    inner = "and" if outer == "or" else "or"
    if not all(term[0] == "var" or (term[0] == inner and all(v[0] == "var" for v in term[1]))
               for term in terms):
        return None
    if not any(term[0] == inner for term in terms):
        return None
    return "AOI" if outer == "or" else "OAI"


def cell_outputs(cell):
    return [pin for pin in cell.children("pin") if pin.attribute("direction") == "output"]


def cell_inputs(cell):
    return [pin for pin in cell.children("pin") if pin.attribute("direction") == "input"]


def intrinsic_delay(pin):
    delays = []
    for timing in pin.children("timing"):
        for table in timing.children("cell_rise") + timing.children("cell_fall"):
            rows = table.attributes.get("values")
            if rows:
                delays.append(float(rows[0][0].split(",")[0]))
    return min(delays) if delays else None


# Banned cells of one corner: name and reason
def banned_cells(library):
    banned = {}
    buffers = {}
    for cell in library.children("cell"):
        name = cell.args[0]
        outputs = cell_outputs(cell)
        if len(outputs) != 1 or outputs[0].attribute("function") is None:
            continue
        output = outputs[0]
        function = parse_function(output.attribute("function"))
        inputs = variables(function)
        kind = complex_gate(function)
        if kind and len(inputs) > MAX_GATE_INPUTS:
            banned[name] = f"{kind}, {len(inputs)} inputs: {output.attribute('function')}"
        if function[0] == "var" and len(cell_inputs(cell)) == 1 and output.attribute("three_state") is None:
            delay = intrinsic_delay(output)
            if delay is None:
                raise KitError(f"buffer {name} has no delay table")
            buffers[name] = delay
    if not buffers:
        raise KitError("no buffer found to compare delay cells with")
    fastest = min(buffers.values())
    # A delay cell is a buffer whose delay at the smallest slew and load is
    # more than 1.5 times the fastest buffer's.
    for name, delay in buffers.items():
        if delay > DELAY_CELL_RATIO * fastest:
            banned[name] = f"delay cell, {delay:.3f} ns at the smallest slew and load, " \
                           f"{delay / fastest:.1f} times the fastest buffer's {fastest:.3f} ns"
    return banned


def remove_cells(text, library, names):
    pieces = []
    last = 0
    for cell in library.children("cell"):
        if cell.args[0] not in names:
            continue
        start = text.rfind("\n", 0, cell.start) + 1
        if text[start:cell.start].strip():
            start = cell.start
        end = cell.end + 1 if text[cell.end:cell.end + 1] == "\n" else cell.end
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


# Technology LEF: routing layers in order, their widths, scaled capacitance

LAYER_BLOCK = re.compile(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", re.M | re.S)


def routing_layers(text):
    layers = []
    for match in LAYER_BLOCK.finditer(text):
        body = re.sub(r"#[^\n]*", "", match.group(2))
        if re.search(r"\bTYPE\s+ROUTING\s*;", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            layers.append((match.group(1), float(width.group(1)) if width else None))
    return layers


def update_lef(text, counts):
    pieces = []
    last = 0
    for match in LAYER_BLOCK.finditer(text):
        name, body = match.group(1), match.group(2)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        factor = CAPACITANCE_FACTORS.get(name)
        if factor is None:
            raise KitError(f"technology LEF: no capacitance factor for routing layer {name}")
        body, area = re.subn(r"^(\s*CAPACITANCE\s+CPERSQDIST\s+)(\S+)(\s*;)",
                             lambda m: m.group(1) + scaled(m.group(2), factor) + m.group(3), body, flags=re.M)
        body, edge = re.subn(r"^(\s*EDGECAPACITANCE\s+)(\S+)(\s*;)",
                             lambda m: m.group(1) + scaled(m.group(2), factor) + m.group(3), body, flags=re.M)
        if area != 1 or edge != 1:
            raise KitError(f"technology LEF: layer {name} has {area} CPERSQDIST and {edge} EDGECAPACITANCE")
        counts[name]["lef"] += 2
        pieces += [text[last:match.start(2)], body]
        last = match.end(2)
    pieces.append(text[last:])
    return "".join(pieces)


# OpenRCX rules name layers by routing level, so 'Metal 6' is TopMetal1 and
# 'Metal 7' is TopMetal2; each table's width is held to the LEF's to be sure.
# A pattern 'Metal N OVER a UNDER b' is a wire on level N between planes on a
# and b. Its rows hold spacing, coupling to the neighbour (on N, or one level
# up for DIAGUNDER), fringe and area capacitance to the planes, and
# resistance. Both capacitances belong to the wire on N and take N's factor,
# whichever plane or neighbour they reach. RESOVER rows hold resistance only.

RULES_HEADERS = [
    r"Extraction Rules for OpenRCX", r"DIAGMODEL (ON|OFF)", r"LayerCount \d+", r"DensityRate .*",
    r"DensityModel \d+", r"END DensityModel \d+", r"WIDTH Table \d+ entries:.*",
]
PATTERN = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)( \d+)?( UNDER \d+)?$")
DIST = re.compile(r"DIST count (\d+) width (\S+)$")


def update_rules(text, names, widths, counts, corner=1.0):
    lines = text.split("\n")
    layer_count = None
    layer = None
    resistance_only = False
    rows_left = None
    for number, line in enumerate(lines, 1):
        where = f"rules line {number}"
        stripped = line.strip()
        if rows_left is not None:
            if stripped == "END DIST":
                if rows_left != 0:
                    raise KitError(f"{where}: table ends {rows_left} rows short")
                rows_left = None
                continue
            columns = stripped.split()
            if len(columns) != 4 or rows_left == 0:
                raise KitError(f"{where}: unexpected row '{stripped}'")
            rows_left -= 1
            if resistance_only:
                continue
            factor = CAPACITANCE_FACTORS[names[layer - 1]] * corner
            parts = re.split(r"(\s+)", line)
            values = [index for index, part in enumerate(parts) if part and not part.isspace()]
            for column in (1, 2):
                parts[values[column]] = scaled(parts[values[column]], factor)
                if float(columns[column]) != 0:
                    counts[names[layer - 1]]["rules"] += 1
            lines[number - 1] = "".join(parts)
            continue
        if not stripped or any(re.fullmatch(header, stripped) for header in RULES_HEADERS):
            if stripped.startswith("LayerCount"):
                layer_count = int(stripped.split()[1])
            continue
        match = PATTERN.match(stripped)
        if match:
            layer = int(match.group(1))
            if not 1 <= layer <= len(names):
                raise KitError(f"{where}: layer {layer} is outside the kit's {len(names)} routing layers")
            resistance_only = match.group(2) == "RESOVER"
            continue
        match = DIST.match(stripped)
        if match and layer is not None:
            rows_left = int(match.group(1))
            width = float(match.group(2))
            if abs(width - widths[layer - 1]) > 1e-6:
                raise KitError(f"{where}: width {width} of layer {layer} is not {names[layer - 1]}'s "
                               f"{widths[layer - 1]}")
            continue
        raise KitError(f"{where}: cannot parse '{stripped}'")
    if layer_count != len(names):
        raise KitError(f"rules: LayerCount {layer_count}, the technology LEF has {len(names)} routing layers")
    return "\n".join(lines)


# Wire RC for estimates. set_wire_rc averages the layers that set_layer_rc
# names, so it takes their factor, which must be one for all of them.

OPTION = re.compile(r"-[a-z_]+")


def tcl_options(words, where):
    options = {}
    index = 1
    while index < len(words):
        if not OPTION.fullmatch(words[index]):
            raise KitError(f"{where}: unexpected '{words[index]}'")
        if index + 1 < len(words) and not OPTION.fullmatch(words[index + 1]):
            options[words[index]] = words[index + 1]
            index += 2
        else:
            options[words[index]] = None
            index += 1
    return options


def update_set_rc(text, counts):
    lines = text.split("\n")
    factors = {}
    for number, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{SET_RC} line {number + 1}"
        options = tcl_options(words, where)
        if words[0] == "set_layer_rc" and "-via" in options:
            continue
        if words[0] == "set_layer_rc" and "-layer" in options:
            name = options["-layer"]
            if name not in CAPACITANCE_FACTORS:
                raise KitError(f"{where}: no capacitance factor for layer {name}")
            factors[number] = CAPACITANCE_FACTORS[name]
            counts[name]["setRC"] += 1
        elif words[0] == "set_wire_rc" and ("-signal" in options or "-clock" in options):
            factors[number] = None
        else:
            raise KitError(f"{where}: cannot parse '{line.strip()}'")
        if "-capacitance" not in options:
            raise KitError(f"{where}: no -capacitance")
    layer_factors = {factor for factor in factors.values() if factor is not None}
    if len(layer_factors) != 1:
        raise KitError(f"{SET_RC}: set_layer_rc layers take factors {sorted(layer_factors)}")
    average = layer_factors.pop()
    for number, factor in factors.items():
        factor = factor or average
        lines[number] = re.sub(r"(-capacitance\s+)(\S+)",
                               lambda m: m.group(1) + scaled(m.group(2), factor), lines[number])
    return "\n".join(lines)


# Platform folder: updated views in place, the kit's other files linked

def write_platform(kit, target, written, left_out):
    for entry in sorted(kit.iterdir()):
        relative = entry.relative_to(kit)
        inside = [path for path in list(written) + list(left_out) if relative in Path(path).parents]
        if entry.is_symlink() and Path(os.readlink(entry)).parent == Path("."):
            (target / relative).symlink_to(os.readlink(entry))
        elif str(relative) in written:
            (target / relative).write_text(written[str(relative)])
        elif str(relative) in left_out:
            continue
        elif inside:
            (target / relative).mkdir()
            write_platform_folder(entry, target / relative, kit, written, left_out)
        else:
            (target / relative).symlink_to(entry.resolve())
    for path, text in written.items():
        if not (kit / path).exists():
            (target / path).write_text(text)


def write_platform_folder(folder, target, kit, written, left_out):
    for entry in sorted(folder.iterdir()):
        relative = str(entry.relative_to(kit))
        if relative in written:
            (target / entry.name).write_text(written[relative])
        elif relative not in left_out:
            (target / entry.name).symlink_to(entry.resolve())


def main():
    parser = argparse.ArgumentParser(description="Writes the updated kit.")
    parser.add_argument("--kit", required=True, help="installed platform folder")
    parser.add_argument("--out", required=True, help="folder for the platform and the banned list")
    options = parser.parse_args()
    kit = Path(options.kit)
    out = Path(options.out)
    written = {}

    # Banned cells, the same at every corner
    found = {}
    for corner in CORNERS:
        path = f"lib/{LIBRARY}_{corner}.lib"
        text = read_text(kit / path)
        library = parse_liberty(text, kit / path)
        found[corner] = banned_cells(library)
        written[path] = remove_cells(text, library, found[corner])
    names = sorted(found[CORNERS[0]])
    for corner in CORNERS[1:]:
        if sorted(found[corner]) != names:
            raise KitError(f"banned cells differ: {CORNERS[0]} {names}, {corner} {sorted(found[corner])}")
    if not names:
        raise KitError("no banned cell found")
    print(f"banned cells ({len(names)}):")
    for name in names:
        print(f"  {name:24} {found[CORNERS[0]][name]}")

    # Capacitance by layer
    lef_text = read_text(kit / TECH_LEF)
    layers = routing_layers(lef_text)
    if sorted(name for name, _ in layers) != sorted(CAPACITANCE_FACTORS):
        raise KitError(f"routing layers {[name for name, _ in layers]} differ from the factors' layers")
    counts = {name: {"rules": 0, "lef": 0, "setRC": 0} for name, _ in layers}
    written[TECH_LEF] = update_lef(lef_text, counts)
    rules_path = (kit / RULES).resolve().relative_to(kit.resolve())
    written[str(rules_path)] = update_rules(read_text(kit / RULES), [name for name, _ in layers],
                                            [width for _, width in layers], counts)
    # Sign-off takes its slow and fast corners' RC from the kit's nominal
    # rules with capacitance times 1.12 and 0.88, but takes a project's own
    # rules as given, so the updated kit gives each corner its own file.
    for suffix, corner in RULES_CORNERS.items():
        written[RULES.replace(".rules", f"_{suffix}.rules")] = update_rules(
            read_text(kit / RULES), [name for name, _ in layers], [width for _, width in layers],
            {name: {"rules": 0} for name, _ in layers}, corner)
    written[SET_RC] = update_set_rc(read_text(kit / SET_RC), counts)
    print("capacitance factors (figures scaled in the rules, LEF and setRC):")
    for name, _ in layers:
        figures = counts[name]
        if figures["rules"] == 0 or figures["lef"] == 0:
            raise KitError(f"layer {name}: nothing scaled in the rules or the technology LEF")
        print(f"  {name:10} x{CAPACITANCE_FACTORS[name]:.2f}  rules {figures['rules']:4}  "
              f"LEF {figures['lef']}  setRC {figures['setRC']}")

    # Other corners of the standard cells are left out, so that nothing reads
    # a view that still offers the banned cells.
    left_out = {str(path.relative_to(kit)) for path in (kit / "lib").glob(f"{LIBRARY}_*.lib")} - set(written)
    staging = out / "platform.new"
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    write_platform(kit, staging, written, left_out)
    shutil.rmtree(out / "platform", ignore_errors=True)
    staging.rename(out / "platform")
    (out / "banned_cells.txt").write_text("".join(f"{name}\n" for name in names))
    print(f"updated kit in {out / 'platform'}")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"kit update: {error}", file=sys.stderr)
        sys.exit(1)
