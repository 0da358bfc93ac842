#!/usr/bin/env python3
# Changed instances of an ECO layout against its frozen layout, and the ECO's placement targets.

import argparse
import csv
import fnmatch
import functools
import math
import re
import sys
import time
from decimal import Decimal
from pathlib import Path

# The kit has no tap or well-tie cells (the floorplans only cut rows at the
# macros), so fill and decap are all that is left out of the cell count.
SKIP = ["sg13g2_fill_*", "sg13g2_decap_*"]
STDCELL_PREFIX = "sg13g2_"
LIMIT = 95.0
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
KINDS = ["added", "removed", "resized", "moved", "resized+moved"]

# A character outside every token (a lone quote or a trailing backslash)
# lands in the last group, so it stops the check instead of vanishing
TOKEN = re.compile(r'\s+|("(?:[^"\\]|\\.)*"|(?:\\.|[^\s"\\;])+|;)|(.)')
INTEGER = re.compile(r"-?\d+$")


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


# DEF reading
def statement_lines(text, keyword):
    # Offsets of the lines whose first word is keyword. A search with str.find
    # is many times faster than a multi-line regular expression on a 60 MB file.
    found, offset = [], text.find(keyword)
    while offset >= 0:
        start = text.rfind("\n", 0, offset) + 1
        after = text[offset + len(keyword):offset + len(keyword) + 1]
        if not text[start:offset].strip(" \t") and (not after or after.isspace()):
            found.append(start)
        offset = text.find(keyword, offset + len(keyword))
    return found


def section(text, path, keyword):
    starts = statement_lines(text, keyword)
    if not starts:
        raise CheckError(f"{path}: no {keyword} section")
    if len(starts) > 1:
        raise CheckError(f"{path}: {len(starts)} {keyword} sections")
    start = re.compile(rf"[ \t]*{keyword}[ \t]+(\d+)[ \t]*;").match(text, starts[0])
    if not start:
        raise CheckError(f"{path}: cannot read the {keyword} line")
    end = re.compile(rf"^[ \t]*END[ \t]+{keyword}\b", re.M).search(text, start.end())
    if not end:
        raise CheckError(f"{path}: {keyword} section has no END {keyword}")
    first_line = text.count("\n", 0, start.end()) + 1
    return text[start.end():end.start()], int(start.group(1)), first_line


def tokens(text, where):
    # Plain lines split on white space; quotes, escaped white space and a
    # semicolon inside a word take the full tokenizer
    if '"' not in text and "\\ " not in text and "\\\t" not in text and not text.endswith("\\"):
        words = text.split()
        if text.count(";") == words.count(";"):
            return words
    words = []
    for match in TOKEN.finditer(text):
        if match.group(2) is not None:
            raise CheckError(f"{where}: cannot read '{match.group(2)}'")
        if match.group(1) is not None:
            words.append(match.group(1))
    return words


def statements(body, path, first_line):
    # Yields (line number, tokens) for each statement, which may span lines
    words, line_number = [], None
    for offset, line in enumerate(body.split("\n")):
        if "#" in line:
            line = re.sub(r"(^|\s)#.*$", "", line)
        for token in tokens(line, f"{path}: line {first_line + offset}"):
            if token == ";":
                if words:
                    yield line_number, words
                words, line_number = [], None
                continue
            if line_number is None:
                line_number = first_line + offset
            words.append(token)
    if words:
        raise CheckError(f"{path}: line {line_number}: statement without its closing ';'")


def integer(words, index, where):
    if index >= len(words) or not INTEGER.match(words[index]):
        found = words[index] if index < len(words) else "the end of the statement"
        raise CheckError(f"{where}: expected an integer, found '{found}'")
    return int(words[index])


def point(words, index, where):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise CheckError(f"{where}: expected a point '( x y )' at '{' '.join(words[index:index + 4])}'")
    return (integer(words, index + 1, where), integer(words, index + 2, where)), index + 4


def orient(words, index, where):
    if index >= len(words) or words[index] not in ORIENTS:
        found = words[index] if index < len(words) else "the end of the statement"
        raise CheckError(f"{where}: expected an orientation, found '{found}'")
    return words[index], index + 1


def until_option(words, index):
    while index < len(words) and words[index] != "+":
        index += 1
    return index


def read_component(words, where):
    if len(words) < 3 or words[0] != "-":
        raise CheckError(f"{where}: expected '- name master'")
    name, master = unescape(words[1]), words[2]
    status, place = None, None
    where = f"{where}: component {name}"
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise CheckError(f"{where}: unexpected '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            if status:
                raise CheckError(f"{where}: both {status} and {key}")
            status = key
            if key != "UNPLACED":
                location, index = point(words, index, where)
                turn, index = orient(words, index, where)
                place = (location[0], location[1], turn)
        elif key in ("SOURCE", "EEQMASTER", "MASKSHIFT", "REGION", "WEIGHT"):
            if index >= len(words) or words[index] == "+":
                raise CheckError(f"{where}: {key} without a value")
            index += 1
        elif key == "HALO":
            if words[index:index + 1] == ["SOFT"]:
                index += 1
            for _ in range(4):
                integer(words, index, where)
                index += 1
        elif key == "ROUTEHALO":
            for _ in range(3):
                if index >= len(words) or words[index] == "+":
                    raise CheckError(f"{where}: ROUTEHALO needs three values")
                index += 1
        elif key in ("PROPERTY", "GENERATE"):
            index = until_option(words, index)
        else:
            raise CheckError(f"{where}: unknown option '+ {key}'")
    return name, master, status or "UNPLACED", place


def read_pin(words, where):
    if len(words) < 2 or words[0] != "-":
        raise CheckError(f"{where}: expected '- name'")
    name = unescape(words[1])
    where = f"{where}: pin {name}"
    ports, shapes, place = [], [], None
    index = 2
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise CheckError(f"{where}: unexpected '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key == "PORT":
            if shapes or place:
                ports.append((tuple(sorted(shapes)), place))
            shapes, place = [], None
        elif key in ("LAYER", "POLYGON", "VIA"):
            layer = words[index] if index < len(words) else ""
            index += 1
            rule = []
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rule += [words[index], str(integer(words, index + 1, where))]
                index += 2
            points = []
            while words[index:index + 1] == ["("]:
                location, index = point(words, index, where)
                points.append(location)
            expected = {"LAYER": 2, "VIA": 1}.get(key)
            if (expected and len(points) != expected) or (key == "POLYGON" and len(points) < 3):
                raise CheckError(f"{where}: {key} {layer} with {len(points)} points")
            if key == "LAYER":
                (x0, y0), (x1, y1) = points
                points = [(min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))]
            shapes.append((key, layer, tuple(rule), tuple(points)))
        elif key in ("PLACED", "FIXED", "COVER"):
            location, index = point(words, index, where)
            turn, index = orient(words, index, where)
            place = (location[0], location[1], turn)
        elif key in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                     "ANTENNAMODEL"):
            if index >= len(words) or words[index] == "+":
                raise CheckError(f"{where}: {key} without a value")
            index += 1
        elif key == "SPECIAL":
            pass
        elif key.startswith("ANTENNA"):
            index += 1
            if words[index:index + 1] == ["LAYER"]:
                index += 2
        else:
            raise CheckError(f"{where}: unknown option '+ {key}'")
    if shapes or place or not ports:
        ports.append((tuple(sorted(shapes)), place))
    return name, tuple(sorted(ports, key=repr))


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    # Header statements come before the components in every DEF
    header = text[:(statement_lines(text, "COMPONENTS") or [len(text)])[0]]
    units = re.findall(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", header, re.M)
    if len(units) != 1:
        raise CheckError(f"{path}: {len(units)} UNITS DISTANCE MICRONS statements")
    die = re.findall(r"^[ \t]*DIEAREA\b([^;]*);", header, re.M)
    if len(die) != 1:
        raise CheckError(f"{path}: {len(die)} DIEAREA statements")
    words = tokens(die[0], f"{path}: DIEAREA")
    outline, index = [], 0
    while index < len(words):
        location, index = point(words, index, f"{path}: DIEAREA")
        outline.append(location)
    if len(outline) < 2:
        raise CheckError(f"{path}: DIEAREA with {len(outline)} points")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))]
    if not re.search(r"(^|\n)[ \t]*END[ \t]+DESIGN\s*$", text[-200:]):
        raise CheckError(f"{path}: does not end in END DESIGN, so the file may be cut short")

    body, declared, first_line = section(text, path, "COMPONENTS")
    components = {}
    for line_number, words in statements(body, path, first_line):
        name, master, status, place = read_component(words, f"{path}: line {line_number}")
        if name in components:
            raise CheckError(f"{path}: line {line_number}: component {name} appears twice")
        components[name] = (master, status, place)
    if len(components) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared}, the section holds {len(components)}")

    body, declared, first_line = section(text, path, "PINS")
    pins = {}
    for line_number, words in statements(body, path, first_line):
        name, ports = read_pin(words, f"{path}: line {line_number}")
        if name in pins:
            raise CheckError(f"{path}: line {line_number}: pin {name} appears twice")
        pins[name] = ports
    if len(pins) != declared:
        raise CheckError(f"{path}: PINS declares {declared}, the section holds {len(pins)}")
    return {"path": path, "units": int(units[0]), "outline": tuple(outline),
            "components": components, "pins": pins}


def read_banned(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the banned cell list {path}: {error.strerror}")
    names = []
    for number, line in enumerate(lines, 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        if len(line.split()) != 1:
            raise CheckError(f"{path}: line {number}: expected one cell name, found '{line}'")
        names.append(line)
    if not names:
        raise CheckError(f"{path}: the banned cell list is empty")
    return tuple(names)


# Comparison
@functools.lru_cache(maxsize=None)
def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def microns(value, units):
    return format((Decimal(value) / Decimal(units)).normalize(), "f")


def place_text(place, units):
    if place is None:
        return ["", "", ""]
    return [microns(place[0], units), microns(place[1], units), place[2]]


def compare(frozen, eco, skip):
    # A master change is a resize and a place or orientation change is a move;
    # the placement status is not compared, because the ECO locks what it keeps
    before, after = frozen["components"], eco["components"]
    rows = []
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name), after.get(name)
        if all(matches(entry[0], skip) for entry in (old, new) if entry):
            continue
        if old is None:
            kind = "added"
        elif new is None:
            kind = "removed"
        else:
            resized, moved = old[0] != new[0], old[2] != new[2]
            if not resized and not moved:
                continue
            kind = "resized+moved" if resized and moved else "resized" if resized else "moved"
        rows.append((name, kind, old, new))
    return rows


def macro_misses(frozen, eco):
    units = frozen["units"]
    before = {name: entry for name, entry in frozen["components"].items()
              if not entry[0].startswith(STDCELL_PREFIX)}
    added = sorted(name for name, entry in eco["components"].items()
                   if not entry[0].startswith(STDCELL_PREFIX) and name not in before)
    misses = [(name, f"{name} ({eco['components'][name][0]}) is added") for name in added]
    for name, (master, _, place) in sorted(before.items()):
        new = eco["components"].get(name)
        if new is None:
            misses.append((name, f"{name} ({master}) is gone"))
        elif new[0] != master:
            misses.append((name, f"{name} is {new[0]}, frozen {master}"))
        elif new[2] != place:
            misses.append((name, f"{name} at {' '.join(place_text(new[2], units)) or 'no place'}, "
                                 f"frozen {' '.join(place_text(place, units)) or 'no place'}"))
    return before, misses


def pin_misses(frozen, eco):
    before, after = frozen["pins"], eco["pins"]
    misses = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            misses.append((name, f"{name} is gone"))
        elif name not in before:
            misses.append((name, f"{name} is added"))
        elif before[name] != after[name]:
            misses.append((name, f"{name} has other shapes, layers or placement"))
    return misses


def outline_text(outline, units):
    return " ".join(f"{microns(x, units)} {microns(y, units)}" for x, y in outline) + " um"


def write_list(path, rows, frozen, eco):
    units = frozen["units"]
    with open(path, "w", newline="") as stream:
        stream.write(f"# Changed instances of {eco['path']} against {frozen['path']}, written by "
                     f"checks/eco_changes.py. A cell with another master and another place or "
                     f"orientation is listed once, as resized+moved. Rows are sorted by instance. "
                     f"Fill and decap cells are left out.\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["instance", "change", "cell_before", "cell_after", "x_before_um", "y_before_um",
                         "orient_before", "x_after_um", "y_after_um", "orient_after"])
        for name, kind, old, new in rows:
            writer.writerow([name, kind, old[0] if old else "", new[0] if new else ""]
                            + place_text(old[2] if old else None, units)
                            + place_text(new[2] if new else None, units))


def check(arguments):
    started = time.monotonic()
    out = Path(arguments.out)
    for name in ("changes.csv", "summary.txt"):
        (out / name).unlink(missing_ok=True)
    banned = read_banned(arguments.banned)
    frozen = read_def(arguments.frozen)
    eco = read_def(arguments.eco)
    if frozen["units"] != eco["units"]:
        raise CheckError(f"the layouts have {frozen['units']} and {eco['units']} database units "
                         f"per micron, write both with the same units")
    skip = tuple(arguments.skip or SKIP)
    units = frozen["units"]

    # Standard cells kept: a resized cell on its frozen origin and orientation
    # counts as kept, a removed one does not
    rows = compare(frozen, eco, skip)
    changed = {name: kind for name, kind, _, _ in rows}
    counts = {kind: sum(1 for value in changed.values() if value == kind) for kind in KINDS}
    cells = [name for name, (master, _, _) in frozen["components"].items()
             if master.startswith(STDCELL_PREFIX) and not matches(master, skip)]
    if not cells:
        raise CheckError(f"{frozen['path']}: no standard cells to count")
    kept = sum(1 for name in cells if changed.get(name) in (None, "resized"))

    macros, macro_missed = macro_misses(frozen, eco)
    pin_missed = pin_misses(frozen, eco)
    used = {}
    for master, _, _ in eco["components"].values():
        if matches(master, banned):
            used[master] = used.get(master, 0) + 1

    out.mkdir(parents=True, exist_ok=True)
    write_list(out / "changes.csv", rows, frozen, eco)

    lines = []
    for label, design in (("frozen", frozen), ("eco", eco)):
        masters = [entry[0] for entry in design["components"].values()]
        left_out = ", ".join(f"{sum(1 for m in masters if fnmatch.fnmatchcase(m, p))} {p}" for p in skip)
        lines.append(f"{label} {design['path']}: {len(masters)} components, "
                     f"{sum(1 for m in masters if not m.startswith(STDCELL_PREFIX))} macros, "
                     f"{len(design['pins'])} pins, left out {left_out}")
    both = counts["resized+moved"]
    lines.append(f"changes {counts['added']} added, {counts['removed']} removed, "
                 f"{counts['resized'] + both} resized, {counts['moved'] + both} moved "
                 f"({both} of them resized and moved)")

    failed = []

    def target(name, passed, figure, misses=()):
        if not passed:
            failed.append(name)
        lines.append(f"{name} {'PASS' if passed else 'FAIL'} {figure}")
        lines.extend(f"  {text}" for _, text in misses[:20])
        if len(misses) > 20:
            lines.append(f"  and {len(misses) - 20} more")

    # The share is cut, not rounded, so that a miss never prints as the limit
    share = math.floor(10000 * kept / len(cells)) / 100
    target("kept", kept * 100 >= arguments.limit * len(cells),
           f"{share:.2f}% ({kept} of {len(cells)} standard cells at their frozen place, "
           f"limit {arguments.limit:g}%)")
    target("macros", not macro_missed,
           f"{len(set(macros) - {name for name, _ in macro_missed})} of {len(macros)} "
           f"at their frozen place and orientation", macro_missed)
    same_outline = frozen["outline"] == eco["outline"]
    target("outline", same_outline,
           f"die area {outline_text(frozen['outline'], units)}" if same_outline else
           f"die area {outline_text(eco['outline'], units)}, frozen {outline_text(frozen['outline'], units)}")
    target("pins", not pin_missed,
           f"{len(set(frozen['pins']) - {name for name, _ in pin_missed})} of {len(frozen['pins'])} "
           f"with their frozen shapes, layers and placement", pin_missed)
    target("banned", not used,
           f"{sum(used.values())} instances of the {len(banned)} banned cells"
           + (": " + ", ".join(f"{master} {count}" for master, count in sorted(used.items())) if used else ""))
    lines.append(f"verdict {'FAIL ' + ' '.join(failed) if failed else 'PASS'}")
    lines.append(f"time {time.monotonic() - started:.1f} s")

    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO layout with its frozen layout.")
    parser.add_argument("--frozen", required=True, help="frozen DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF of the same level")
    parser.add_argument("--banned", required=True, help="banned cells, one name or pattern a line")
    parser.add_argument("--out", required=True, help="folder for changes.csv and summary.txt")
    parser.add_argument("--limit", type=float, default=LIMIT, help="least share of kept cells, percent")
    parser.add_argument("--skip", action="append", help="cells left out of the count (default: fill, decap)")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(f"eco_changes: {error}")
        print("verdict FAIL the check did not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
