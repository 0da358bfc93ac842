#!/usr/bin/env python3
# Good and bad ECO layouts made from one DEF by line edits, and the verdict that the ECO check must give on each.

import argparse
import csv
import math
import re
import shutil
import subprocess
import sys
from pathlib import Path

STAND_IN = "sg13g2_buf_1"
PLACED = re.compile(r"^(?P<head>\s*-\s+(?P<name>\S+)\s+(?P<master>\S+)\s(?:.*?\s)?\+\s+)(?P<status>PLACED|FIXED)"
                    r"\s+\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s+(?P<orient>\S+)\s*;\s*$")
MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "E": "FE", "FE": "E", "W": "FW", "FW": "W"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def section_range(lines, keyword):
    start = next(i for i, line in enumerate(lines) if line.split()[:1] == [keyword])
    end = next(i for i in range(start, len(lines)) if line_words(lines[i])[:2] == ["END", keyword])
    return start, end


def line_words(line):
    return line.split()


class Layout:
    def __init__(self, path, banned):
        self.lines = Path(path).read_text().split("\n")
        self.banned = banned
        start, end = section_range(self.lines, "COMPONENTS")
        self.first = [i for i in range(start + 1, end) if line_words(self.lines[i])[:1] == ["-"]]
        self.masters = {i: line_words(self.lines[i])[2] for i in self.first}
        self.cells = [i for i in self.first if self.is_cell(self.masters[i])]
        self.single = [i for i in self.cells if PLACED.match(self.lines[i]) and self.masters[i] not in banned]
        self.macros = [i for i in self.first if not self.masters[i].startswith("sg13g2_")
                       and PLACED.match(self.lines[i])]
        self.components_end = end

    @staticmethod
    def is_cell(master):
        return master.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap)_", master)

    def copy(self):
        other = Layout.__new__(Layout)
        other.__dict__ = dict(self.__dict__)
        other.lines = list(self.lines)
        return other

    def name(self, index):
        return unescape(line_words(self.lines[index])[1])

    def set_master(self, index, master):
        words = self.lines[index].split(" ")
        position = [k for k, word in enumerate(words) if word][2]
        words[position] = master
        self.lines[index] = " ".join(words)

    def move(self, index, dx=0, mirror=False):
        match = PLACED.match(self.lines[index])
        orient = MIRROR[match["orient"]] if mirror else match["orient"]
        self.lines[index] = (f"{match['head']}{match['status']} ( {int(match['x']) + dx} {match['y']} ) "
                             f"{orient} ;")

    def lock(self, skip):
        for index in self.cells:
            if index not in skip and PLACED.match(self.lines[index]):
                self.lines[index] = self.lines[index].replace("+ PLACED (", "+ FIXED (")

    def spread(self, count, taken=()):
        pool = [i for i in self.single if i not in taken]
        if count > len(pool):
            raise SystemExit(f"run_cases: the base layout has {len(pool)} cells to edit, {count} asked")
        return [pool[int(k * len(pool) / count)] for k in range(count)]

    def write(self, path):
        Path(path).write_text("\n".join(self.lines))


def other_drive(master):
    return re.sub(r"_1$", "_2", master) if master.endswith("_1") else re.sub(r"_\d+$", "_1", master)


def kept_line(kept, cells):
    share = math.floor(10000 * kept / cells) / 100
    verdict = "PASS" if kept * 100 >= 95 * cells else "FAIL"
    return f"kept {verdict} {share:.2f}% ({kept} of {cells} standard cells at their frozen place, limit 95%)"


def changes_line(added=0, removed=0, resized=0, moved=0, both=0):
    return (f"changes {added} added, {removed} removed, {resized + both} resized, {moved + both} moved "
            f"({both} of them resized and moved)")


def build_cases(base_path, banned_path, out):
    banned = [line.strip() for line in Path(banned_path).read_text().splitlines() if line.strip()]
    if STAND_IN in banned:
        raise SystemExit(f"run_cases: the stand-in {STAND_IN} is banned")
    base = Layout(base_path, banned)
    cells = len(base.cells)
    replaced = [i for i in base.first if base.masters[i] in banned]
    cases = []

    def case(name, frozen, eco, status, expected, rows=None):
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        if eco is not None:
            eco.write(folder / "eco.def")
        cases.append({"name": name, "frozen": frozen, "eco": folder / "eco.def", "banned": banned_path,
                      "status": status, "expected": expected, "rows": rows, "folder": folder})

    # Frozen layouts: the base as it is, and with every banned cell replaced
    # in place, which the ECO must have done
    base.write(out / "frozen.def")
    clean = base.copy()
    for index in replaced:
        clean.set_master(index, STAND_IN)
    clean.write(out / "clean.def")
    frozen, cleaned = out / "frozen.def", out / "clean.def"

    # Good layouts
    case("same", cleaned, clean, 0, ["verdict PASS", changes_line(), kept_line(cells, cells)], rows={})
    one = max(1, cells // 100)
    layout = clean.copy()
    picks = layout.spread(one)
    layout.move(picks[0], mirror=True)
    for index in picks[1:]:
        layout.move(index, dx=960)
    rows = {base.name(i): "resized" for i in replaced}
    rows.update({layout.name(i): "moved" for i in picks})
    case("moved_1pct", frozen, layout, 0,
         ["verdict PASS", changes_line(resized=len(replaced), moved=one), kept_line(cells - one, cells)], rows)

    layout = clean.copy()
    picks = layout.spread(5)
    layout.lock(picks)
    removed, resized, both = picks[0], picks[1:4], picks[4]
    rows = {base.name(i): "resized" for i in replaced}
    rows[layout.name(removed)] = "removed"
    for index in resized:
        layout.set_master(index, other_drive(layout.masters[index]))
        rows[layout.name(index)] = "resized"
    layout.set_master(both, other_drive(layout.masters[both]))
    layout.move(both, dx=480)
    rows[layout.name(both)] = "resized+moved"
    template = PLACED.match(layout.lines[picks[1]])
    added = [f"    - eco_hold_buf_{k} sg13g2_buf_2 + SOURCE TIMING + PLACED ( {int(template['x']) + 480 * k} "
             f"{template['y']} ) {template['orient']} ;" for k in range(2)]
    rows.update({f"eco_hold_buf_{k}": "added" for k in range(2)})
    layout.lines[removed] = added[0]
    layout.lines.insert(removed + 1, added[1])
    count_line = next(i for i, line in enumerate(layout.lines) if line.split()[:1] == ["COMPONENTS"])
    layout.lines[count_line] = f"COMPONENTS {len(layout.first) + 1} ;"
    case("edits", frozen, layout, 0,
         ["verdict PASS", changes_line(added=2, removed=1, resized=len(replaced) + 3, both=1),
          kept_line(cells - 2, cells)], rows)

    # Bad layouts, each wrong in one way
    if replaced:
        case("frozen_itself", frozen, None, 1, ["verdict FAIL banned"])
        cases[-1]["eco"] = frozen
    six = math.ceil(0.06 * cells)
    layout = clean.copy()
    for index in layout.spread(six):
        layout.move(index, dx=960)
    case("moved_6pct", cleaned, layout, 1, ["verdict FAIL kept", kept_line(cells - six, cells)])

    layout = clean.copy()
    layout.move(layout.macros[0], dx=4800)
    case("macro_moved", cleaned, layout, 1, ["verdict FAIL macros"])
    layout = clean.copy()
    layout.move(layout.macros[-1], mirror=True)
    case("macro_turned", cleaned, layout, 1, ["verdict FAIL macros"])

    layout = clean.copy()
    layout.set_master(layout.spread(1)[0], banned[0])
    case("banned", cleaned, layout, 1, ["verdict FAIL banned"])

    start, end = section_range(clean.lines, "PINS")
    signal = next(i for i in range(start, end) if "+ USE SIGNAL" in clean.lines[i])
    place = next(i for i in range(signal, end) if re.search(r"\+ (PLACED|FIXED) \(", clean.lines[i]))
    layer = next(i for i in range(signal, end) if "+ LAYER " in clean.lines[i])
    layout = clean.copy()
    layout.lines[place] = re.sub(r"\( (-?\d+) ", lambda m: f"( {int(m[1]) + 960} ", layout.lines[place], count=1)
    case("pin_moved", cleaned, layout, 1, ["verdict FAIL pins"])
    layout = clean.copy()
    layout.lines[layer] = re.sub(r"\+ LAYER (\S+)", lambda m: "+ LAYER " + ("Metal3" if m[1] == "Metal2" else "Metal2"),
                                 layout.lines[layer])
    case("pin_layer", cleaned, layout, 1, ["verdict FAIL pins"])

    layout = clean.copy()
    die = next(i for i, line in enumerate(layout.lines) if line.split()[:1] == ["DIEAREA"])
    layout.lines[die] = re.sub(r"\( (-?\d+) (-?\d+) \) ;", lambda m: f"( {int(m[1]) + 480} {m[2]} ) ;",
                               layout.lines[die])
    case("outline", cleaned, layout, 1, ["verdict FAIL outline"])

    # Layouts and lists the check cannot read: it must stop, not pass
    layout = clean.copy()
    index = layout.spread(1)[0]
    layout.lines[index] = layout.lines[index].replace(" + PLACED", " + ORIENT N + PLACED").replace(
        " + FIXED", " + ORIENT N + FIXED")
    case("unknown_option", cleaned, layout, 2, ["unknown option '+ ORIENT'"])
    layout = clean.copy()
    del layout.lines[layout.single[-1]]
    case("truncated", cleaned, layout, 2, ["the section holds"])
    case("cut_short", cleaned, None, 2, ["does not end in END DESIGN"])
    (out / "cut_short" / "eco.def").write_text("\n".join(clean.lines[:clean.components_end + 1]))
    case("empty_list", cleaned, clean, 2, ["the banned cell list is empty"])
    (out / "empty_list" / "banned.txt").write_text("\n")
    cases[-1]["banned"] = out / "empty_list" / "banned.txt"
    case("missing_def", cleaned, None, 2, ["cannot read"])
    cases[-1]["eco"] = out / "missing_def" / "absent.def"
    return cases, cells, len(replaced)


def run(check, item):
    command = [sys.executable, check, "--frozen", str(item["frozen"]), "--eco", str(item["eco"]),
               "--banned", str(item["banned"]), "--out", str(item["folder"] / "check")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    (item["folder"] / "check.log").write_text(output)
    problems = []
    if result.returncode != item["status"]:
        problems.append(f"exit status {result.returncode}, expected {item['status']}")
    lines = output.splitlines()
    for expected in item["expected"]:
        if not any(line == expected or (item["status"] == 2 and expected in line) for line in lines):
            problems.append(f"no line '{expected}'")
    if item["rows"] is not None and result.returncode in (0, 1):
        with open(item["folder"] / "check" / "changes.csv") as stream:
            listed = {row["instance"]: row["change"]
                      for row in csv.DictReader(line for line in stream if not line.startswith("#"))}
        if listed != item["rows"]:
            wrong = sorted(set(listed.items()) ^ set(item["rows"].items()))
            problems.append(f"the list differs in {len(wrong)} rows, first {wrong[:3]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Run the ECO check on layouts made from one DEF.")
    parser.add_argument("--base", required=True, help="frozen DEF to make the cases from")
    parser.add_argument("--banned", required=True, help="banned cell list")
    parser.add_argument("--out", required=True, help="folder for the cases")
    parser.add_argument("--check", default="checks/eco_changes.py")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    cases, cells, replaced = build_cases(arguments.base, arguments.banned, out)
    print(f"eco_changes cases from {arguments.base}: {cells} standard cells, {replaced} banned cells replaced")
    failures = 0
    for item in cases:
        problems = run(arguments.check, item)
        verdict = next((line for line in (item["folder"] / "check.log").read_text().splitlines()
                        if line.startswith("verdict")), "no verdict")
        if problems:
            failures += 1
            print(f"eco_changes case {item['name']}: WRONG, {'; '.join(problems)}")
        else:
            print(f"eco_changes case {item['name']}: {verdict}, as it must")
    print(f"eco_changes cases: {len(cases) - failures} of {len(cases)} as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
