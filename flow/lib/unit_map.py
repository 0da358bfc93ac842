#!/usr/bin/env python3
"""Floorplan picture of a placed DEF: cells coloured by unit, no routing.

usage: unit_map.py DEF PNG WIDTH UNIT... -- LEF...

Fill and tap cells are left out, partitions and macros are drawn grey, other
logic (glue, repeaters) dark grey, and pins as black marks on the die edge.
"""

import re
import struct
import sys
import zlib

PALETTE = [(230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (210, 245, 60)]
MACRO = (200, 200, 200)
GLUE = (90, 90, 90)
PIN = (0, 0, 0)


def sizes(lef_paths):
    found = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and fields[:1] == ["SIZE"]:
                found[name] = (float(fields[1]), float(fields[3]))
    return found


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    args = sys.argv[1:]
    if "--" not in args or len(args) < 5:
        sys.exit(__doc__.strip().splitlines()[2])
    split = args.index("--")
    def_path, png_path, width = args[0], args[1], int(args[2])
    units, lefs = args[3:split], args[split + 1:]
    master_size = sizes(lefs)

    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = [float(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    per_pixel = (x1 - x0) / width
    height = int(round((y1 - y0) / per_pixel))
    pixels = bytearray([255]) * (width * height * 3)

    def fill(left, bottom, right, top, colour):
        a = max(0, int((left - x0) / per_pixel))
        b = min(width, max(a + 1, int(round((right - x0) / per_pixel))))
        rows_top = max(0, height - max(1, int(round((top - y0) / per_pixel))))
        rows_bottom = min(height, max(rows_top + 1, height - int((bottom - y0) / per_pixel)))
        for row in range(rows_top, rows_bottom):
            start = (row * width + a) * 3
            pixels[start:start + (b - a) * 3] = bytes(colour) * (b - a)

    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placed = re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
    macros, cells = [], []
    for match in placed:
        name, master, x, y, orient = match.groups()
        if re.match(r"sg13g2_(fill|decap|antenna)", master) or "tap" in master:
            continue
        if master not in master_size:
            sys.exit(f"unit_map.py: no LEF size for {master}")
        w, h = master_size[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        box = (float(x) / scale, float(y) / scale, float(x) / scale + w, float(y) / scale + h)
        if not master.startswith("sg13g2_"):
            macros.append(box)
            continue
        unit = name.lstrip("\\").split(".")[0]
        cells.append((box, PALETTE[units.index(unit) % len(PALETTE)] if unit in units else GLUE))
    for box in macros:
        fill(*box, MACRO)
    for box, colour in cells:
        fill(*box, colour)

    mark = 3 * per_pixel
    for match in re.finditer(r"\+ PLACED \( (-?\d+) (-?\d+) \) \S+", text[text.index("\nPINS"):text.index("\nEND PINS")]):
        x, y = float(match.group(1)) / scale, float(match.group(2)) / scale
        fill(x - mark, y - mark, x + mark, y + mark, PIN)
    png(png_path, width, height, pixels)
    print(f"unit_map.py: {len(cells)} cells, {len(macros)} macros, {width} x {height} pixels")


if __name__ == "__main__":
    main()
