#!/usr/bin/env python3
# Updated kit against the installed one: banned cells, capacitance by layer

import argparse
import re
import sys
from pathlib import Path

LIBRARY = "sg13g2_stdcell"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
TECH_LEF = "lef/sg13g2_tech.lef"
RULES = "rcx_patterns.rules"
SET_RC = "setRC.tcl"

EXPECTED = {
    "Metal1": 1.10, "Metal2": 1.10, "Metal3": 1.10, "Metal4": 1.10, "Metal5": 1.10,
    "TopMetal1": 1.06, "TopMetal2": 1.06,
}
# Sign-off's slow and fast corners scale the kit's nominal capacitance so
RULES_CORNERS = {"max": 1.12, "min": 0.88}
# set_wire_rc averages the lower layers
WIRE_AVERAGE = 1.10
TOLERANCE = 1e-6


class CheckError(Exception):
    pass


class Faults:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)
        print(f"KIT CHECK FAIL: {text}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def ratio_ok(old, new, factor):
    if old == 0:
        return new == 0
    return abs(new / old - factor) <= TOLERANCE * factor


# Liberty: top-level cell groups and the text between them

def cell_groups(text, path):
    cells = {}
    rest = []
    depth = 0
    cursor = 0
    current = None
    for match in re.finditer(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}]', text, re.S):
        token = match.group()
        if token == "{":
            depth += 1
            if depth == 2:
                window = max(cursor, match.start() - 200)
                header = re.search(r'\bcell\s*\(\s*"?([^\s")]+)"?\s*\)\s*$', text[window:match.start()])
                if header:
                    current = (header.group(1), window + header.start())
        elif token == "}":
            depth -= 1
            if depth < 0:
                raise CheckError(f"{path}: unmatched '}}'")
            if depth == 1 and current:
                name, start = current
                if name in cells:
                    raise CheckError(f"{path}: cell {name} appears twice")
                cells[name] = text[start:match.end()]
                rest.append(text[cursor:start])
                cursor = match.end()
                current = None
    if depth != 0:
        raise CheckError(f"{path}: {depth} groups are not closed")
    if not cells:
        raise CheckError(f"{path}: no cell group found")
    rest.append(text[cursor:])
    return cells, re.sub(r"\s+", " ", "".join(rest))


# An inverted function that mixes AND and OR over more than three inputs
def complex_gates(cells):
    found = []
    for name, text in cells.items():
        for function in re.findall(r'\bfunction\s*:\s*"([^"]*)"', text):
            inputs = set(re.findall(r"[A-Za-z_]\w*", function))
            if function.startswith("!(") and re.search(r"[*&]", function) and re.search(r"[+|]", function) \
                    and len(inputs) > 3:
                found.append(f"{name} ({function})")
    return found


def check_liberty(kit, updated, banned, faults):
    for corner in CORNERS:
        path = f"lib/{LIBRARY}_{corner}.lib"
        old_cells, old_rest = cell_groups(read_text(kit / path), kit / path)
        new_cells, new_rest = cell_groups(read_text(updated / path), updated / path)
        for name in banned:
            if name not in old_cells:
                faults.add(f"{path}: banned cell {name} is not in the installed kit")
            if name in new_cells:
                faults.add(f"{path}: still holds banned cell {name}")
        for name, text in old_cells.items():
            if name in banned:
                continue
            if name not in new_cells:
                faults.add(f"{path}: cell {name} is missing")
            elif new_cells[name] != text:
                faults.add(f"{path}: cell {name} differs from the installed kit's")
        for name in new_cells:
            if name not in old_cells:
                faults.add(f"{path}: cell {name} is not in the installed kit")
        if new_rest != old_rest:
            faults.add(f"{path}: text outside the cell groups differs")
        for gate in complex_gates(new_cells):
            faults.add(f"{path}: keeps a complex gate of more than three inputs: {gate}")
        kept = len([name for name in new_cells if name not in banned])
        print(f"{path}: {len(old_cells)} cells, {len(banned)} banned and absent, {kept} unchanged")
    for path in sorted((updated / "lib").glob(f"{LIBRARY}_*.lib")):
        if path.name not in [f"{LIBRARY}_{corner}.lib" for corner in CORNERS]:
            faults.add(f"lib/{path.name}: a corner that was not updated")


# Technology LEF: routing layers in order, and their wire RC

def lef_layers(text, path):
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        body = re.sub(r"#[^\n]*", "", match.group(2))
        if not re.search(r"\bTYPE\s+ROUTING\s*;", body):
            continue
        values = {}
        for key, pattern in (("cpersq", r"\bCAPACITANCE\s+CPERSQDIST\s+(\S+)\s*;"),
                             ("edge", r"\bEDGECAPACITANCE\s+(\S+)\s*;"),
                             ("rpersq", r"\bRESISTANCE\s+RPERSQ\s+(\S+)\s*;")):
            found = re.findall(pattern, body)
            if len(found) != 1:
                raise CheckError(f"{path}: layer {match.group(1)} has {len(found)} {key} values")
            values[key] = float(found[0])
        layers[match.group(1)] = values
    if not layers:
        raise CheckError(f"{path}: no routing layer found")
    return layers


def masked_lef(text):
    text = re.sub(r"^(\s*CAPACITANCE\s+CPERSQDIST\s+)\S+", r"\1#", text, flags=re.M)
    return re.sub(r"^(\s*EDGECAPACITANCE\s+)\S+", r"\1#", text, flags=re.M)


def check_lef(kit, updated, faults, ratios):
    old_text = read_text(kit / TECH_LEF)
    new_text = read_text(updated / TECH_LEF)
    old = lef_layers(old_text, kit / TECH_LEF)
    new = lef_layers(new_text, updated / TECH_LEF)
    if list(old) != list(new):
        faults.add(f"{TECH_LEF}: routing layers {list(new)}, installed {list(old)}")
    if masked_lef(old_text) != masked_lef(new_text):
        faults.add(f"{TECH_LEF}: differs beyond CPERSQDIST and EDGECAPACITANCE")
    for name, values in old.items():
        if name not in new:
            continue
        factor = EXPECTED[name]
        if new[name]["rpersq"] != values["rpersq"]:
            faults.add(f"{TECH_LEF}: {name} RPERSQ changed")
        for key in ("cpersq", "edge"):
            ratios[name][f"lef {key}"] = new[name][key] / values[key] if values[key] else None
            if not ratio_ok(values[key], new[name][key], factor):
                faults.add(f"{TECH_LEF}: {name} {key} ratio {new[name][key] / values[key]:.4f}, "
                           f"expected {factor:.4f}")
    return list(old)


# Extraction rules, line against line. Rows are spacing, coupling, fringe and
# resistance, charged to the pattern's own layer; RESOVER rows are resistance.

def check_rules(kit, updated, layers, faults, ratios, name=RULES, corner=1.0):
    RULES = name
    old_lines = read_text(kit / "rcx_patterns.rules").split("\n")
    new_lines = read_text(updated / RULES).split("\n")
    if len(old_lines) != len(new_lines):
        faults.add(f"{RULES}: {len(new_lines)} lines, installed {len(old_lines)}")
        return
    layer = None
    resistance_only = False
    in_table = False
    seen = {name: [] for name in layers}
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        header = re.match(r"Metal (\d+) (\w+)", old)
        if header:
            index = int(header.group(1))
            if not 1 <= index <= len(layers):
                raise CheckError(f"{RULES} line {number}: layer {index} is not a routing layer")
            layer = layers[index - 1]
            resistance_only = header.group(2) == "RESOVER"
        if old.startswith("DIST count"):
            in_table = True
        elif old.startswith("END DIST"):
            in_table = False
        elif in_table and not resistance_only:
            old_columns = [float(value) for value in old.split()]
            try:
                new_columns = [float(value) for value in new.split()]
            except ValueError:
                raise CheckError(f"{RULES} line {number}: cannot parse '{new}'")
            if len(old_columns) != 4 or len(new_columns) != 4:
                raise CheckError(f"{RULES} line {number}: expected four columns")
            if old.split()[0] != new.split()[0] or old.split()[3] != new.split()[3]:
                faults.add(f"{RULES} line {number}: spacing or resistance changed")
            for column in (1, 2):
                if old_columns[column] == 0:
                    if new_columns[column] != 0:
                        faults.add(f"{RULES} line {number}: zero capacitance became {new_columns[column]}")
                    continue
                seen[layer].append(new_columns[column] / old_columns[column])
            continue
        if old != new:
            faults.add(f"{RULES} line {number}: '{new}' differs from the installed '{old}'")
    for name, values in seen.items():
        if not values:
            faults.add(f"{RULES}: no capacitance on {name}")
            continue
        expected = EXPECTED[name] * corner
        if corner == 1.0:
            ratios[name]["rules"] = (min(values), max(values))
        if not all(abs(value - expected) <= TOLERANCE * expected for value in values):
            faults.add(f"{RULES}: {name} ratios {min(values):.4f} to {max(values):.4f}, "
                       f"expected {expected:.4f}")


# Wire RC for estimates: each layer's own factor, and the Metal1 to Metal5
# factor on the averages of set_wire_rc

def check_set_rc(kit, updated, faults, ratios):
    old_lines = read_text(kit / SET_RC).split("\n")
    new_lines = read_text(updated / SET_RC).split("\n")
    if len(old_lines) != len(new_lines):
        faults.add(f"{SET_RC}: {len(new_lines)} lines, installed {len(old_lines)}")
        return
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        old_capacitance = re.search(r"-capacitance\s+(\S+)", old)
        if not old_capacitance:
            if old != new:
                faults.add(f"{SET_RC} line {number} differs")
            continue
        new_capacitance = re.search(r"-capacitance\s+(\S+)", new)
        if not new_capacitance or re.sub(r"-capacitance\s+\S+", "", old) != re.sub(r"-capacitance\s+\S+", "", new):
            faults.add(f"{SET_RC} line {number}: changed beyond its capacitance")
            continue
        layer = re.search(r"-layer\s+(\S+)", old)
        what = layer.group(1) if layer else old.split()[1]
        if layer and what not in EXPECTED:
            raise CheckError(f"{SET_RC} line {number}: unknown layer {what}")
        factor = EXPECTED[what] if layer else WIRE_AVERAGE
        old_value, new_value = float(old_capacitance.group(1)), float(new_capacitance.group(1))
        ratios.setdefault(what, {})["setRC"] = new_value / old_value
        if not ratio_ok(old_value, new_value, factor):
            faults.add(f"{SET_RC}: {what} ratio {new_value / old_value:.4f}, expected {factor:.4f}")


def main():
    parser = argparse.ArgumentParser(description="Checks the updated kit against the installed one.")
    parser.add_argument("--kit", required=True, help="installed platform folder")
    parser.add_argument("--updated", required=True, help="updated platform folder")
    parser.add_argument("--banned", required=True, help="list of banned cells")
    options = parser.parse_args()
    kit = Path(options.kit)
    updated = Path(options.updated)
    faults = Faults()

    banned = read_text(options.banned).split()
    if not banned:
        raise CheckError(f"{options.banned} lists no cell")
    print(f"banned: {' '.join(banned)}")
    check_liberty(kit, updated, set(banned), faults)

    ratios = {name: {} for name in EXPECTED}
    layers = check_lef(kit, updated, faults, ratios)
    if sorted(layers) != sorted(EXPECTED):
        raise CheckError(f"routing layers {layers} are not {sorted(EXPECTED)}")
    check_rules(kit, updated, layers, faults, ratios)
    for suffix, corner in RULES_CORNERS.items():
        check_rules(kit, updated, layers, faults, ratios, RULES.replace(".rules", f"_{suffix}.rules"), corner)
    check_set_rc(kit, updated, faults, ratios)

    print(f"{'layer':12} {'expected':>8} {'rules':>17} {'LEF area':>9} {'LEF edge':>9} {'setRC':>7}")
    for name in layers + ["-signal", "-clock"]:
        figures = ratios.get(name, {})
        rules = figures.get("rules")
        row = [f"{name:12}", f"{EXPECTED.get(name, WIRE_AVERAGE):8.4f}",
               f"{rules[0]:8.4f}-{rules[1]:.4f}" if rules else f"{'':17}"]
        for key in ("lef cpersq", "lef edge", "setRC"):
            width = 7 if key == "setRC" else 9
            row.append(f"{figures[key]:{width}.4f}" if figures.get(key) else " " * width)
        print(" ".join(row))

    if faults.lines:
        print(f"KIT CHECK FAIL: {len(faults.lines)} faults")
        sys.exit(1)
    print("KIT CHECK PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"KIT CHECK FAIL: {error}")
        sys.exit(1)
