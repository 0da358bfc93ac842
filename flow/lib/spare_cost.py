#!/usr/bin/env python3
"""What the spare cells of one routed level cost: count and mix, area,
placed utilization with and without them, and leakage at each corner.

Usage: spare_cost.py --def FINAL.def --lef A.lef [--lef B.lef ...]
                     --lib CORNER=FILE.lib [--lib ...] [--pattern spare_*]
                     [--expect-groups N --group-size M] -o REPORT

Utilization counts as the project's utilization check does: every placed
instance but the fillers (LEF class CORE SPACER), macros included, over the
area of the rows. Leakage is each cell's cell_leakage_power from the Liberty
of the corner, summed over the level's standard cells (its macros and
partitions left out), so it is a static figure that does not follow the
state in which a spare's inputs are tied. Exits 1 if a file, a master or a
figure is missing, or if the spare count is not the expected one.
"""
import argparse
import fnmatch
import re
import sys


def fail(message):
    sys.exit('spare_cost: ' + message)


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f'cannot read {path}: {error}')
        for m in re.finditer(r'^SITE\s+(\S+)\s*$(.*?)^END\s+\1\s*$', text, re.M | re.S):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', m.group(2))
            if size:
                sites[m.group(1)] = (float(size.group(1)), float(size.group(2)))
        for m in re.finditer(r'^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$', text, re.M | re.S):
            body = m.group(2)
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
            kind = re.search(r'CLASS\s+([A-Z]+)(\s+[A-Z]+)?\s*;', body)
            if not size or not kind:
                fail(f'macro {m.group(1)} in {path} has no SIZE or CLASS')
            masters[m.group(1)] = {
                'area': float(size.group(1)) * float(size.group(2)),
                'class': (kind.group(1) + (kind.group(2) or '')).split(),
            }
    return masters, sites


def read_lib(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
    if not unit or unit.group(1) not in ('pW', 'nW', 'uW'):
        fail(f'{path}: no leakage_power_unit of pW, nW or uW')
    scale = {'pW': 1e-6, 'nW': 1e-3, 'uW': 1.0}[unit.group(1)]  # to uW
    leakage = {}
    for m in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M):
        window = text[m.end():m.end() + 400]
        value = re.search(r'cell_leakage_power\s*:\s*([\d.eE+-]+)', window)
        if value:
            leakage[m.group(1)] = float(value.group(1)) * scale
    if not leakage:
        fail(f'{path}: no cell_leakage_power read')
    return leakage


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    if not units:
        fail(f'{path}: no UNITS DISTANCE MICRONS')
    dbu = float(units.group(1))
    rows = re.findall(r'^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)', text, re.M)
    if not rows:
        fail(f'{path}: no ROW')
    section = re.search(r'^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not section:
        fail(f'{path}: no COMPONENTS section')
    components = re.findall(r'^\s*-\s+(\S+)\s+(\S+)', section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f'{path}: {len(components)} components read, {section.group(1)} declared')
    return dbu, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--pattern', default='spare_*')
    parser.add_argument('--expect-groups', type=int)
    parser.add_argument('--group-size', type=int)
    parser.add_argument('-o', dest='out', required=True)
    args = parser.parse_args()

    masters, sites = read_lef(args.lef)
    libs = []
    for item in args.lib:
        corner, _, path = item.partition('=')
        if not path:
            fail(f'--lib {item}: give CORNER=FILE')
        libs.append((corner, read_lib(path)))
    dbu, rows, components = read_def(args.def_file)

    # Area of the rows: the bounding box of every row, as the core
    xs, ys = [], []
    for site, x, y, nx, ny in rows:
        if site not in sites:
            fail(f'site {site} is in no LEF')
        width, height = sites[site]
        x0, y0 = int(x) / dbu, int(y) / dbu
        xs += [x0, x0 + int(nx) * width]
        ys += [y0, y0 + int(ny) * height]
    core_area = (max(xs) - min(xs)) * (max(ys) - min(ys))

    used = 0.0
    spare_area = 0.0
    spares = {}
    cell_leakage = {corner: 0.0 for corner, _ in libs}
    spare_leakage = {corner: 0.0 for corner, _ in libs}
    standard_cells = 0
    for name, master in components:
        if master not in masters:
            fail(f'master {master} of {name} is in no LEF')
        info = masters[master]
        if info['class'][:2] == ['CORE', 'SPACER']:
            continue
        used += info['area']
        spare = fnmatch.fnmatchcase(name, args.pattern)
        if spare:
            if info['class'][0] != 'CORE':
                fail(f'spare {name} is a {master}, not a standard cell')
            spare_area += info['area']
            spares[master] = spares.get(master, 0) + 1
        if info['class'][0] != 'CORE':
            continue
        standard_cells += 1
        for corner, leakage in libs:
            if master not in leakage:
                fail(f'{master} has no leakage in the {corner} Liberty')
            cell_leakage[corner] += leakage[master]
            if spare:
                spare_leakage[corner] += leakage[master]

    count = sum(spares.values())
    if count == 0:
        fail(f'no instance matches {args.pattern}')
    if args.expect_groups is not None and args.group_size is not None:
        if count != args.expect_groups * args.group_size:
            fail(f'{count} spare cells, expected {args.expect_groups} groups of {args.group_size}')

    lines = [f'spare cost of {args.def_file}',
             f'spares      {count} cells matching {args.pattern}']
    for master in sorted(spares):
        lines.append(f'  {master:<22} {spares[master]:5d}  {masters[master]["area"] * spares[master]:10.1f} um2')
    lines += [
        f'spare area  {spare_area:.1f} um2 of {used:.1f} um2 placed (macros included), {100 * spare_area / used:.2f}%',
        f'core        {core_area:.1f} um2',
        f'utilization {100 * used / core_area:.2f}% with the spares, {100 * (used - spare_area) / core_area:.2f}% without',
    ]
    for corner, _ in libs:
        total = cell_leakage[corner]
        lines.append(f'leakage     {corner}: spares {spare_leakage[corner]:.3f} uW of {total:.3f} uW '
                     f'over {standard_cells} standard cells ({100 * spare_leakage[corner] / total:.2f}%)')
    lines.append('verdict PASS')
    open(args.out, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
