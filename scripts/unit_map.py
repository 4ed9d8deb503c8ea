#!/usr/bin/env python3
"""Draws a placed or routed DEF as a PNG with each standard cell coloured by the
top-level unit that its instance name starts with, and the macros outlined, so
that the placement of the units against the macro rows can be read."""

import argparse
import re
import struct
import sys
import zlib

import numpy

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (220, 190, 255),
    (170, 110, 40), (255, 250, 200), (128, 0, 0), (170, 255, 195), (128, 128, 0), (255, 215, 180),
]
OTHER = (205, 205, 205)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per micron")
    parser.add_argument("--lef-dir", required=True, help="folder of the macros' LEF files")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("unit_map: the DEF has no COMPONENTS section")
    width = int(die[2] / units * arguments.scale) + 1
    height = int(die[3] / units * arguments.scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    colours = {}
    counts = {}
    macros = []
    cells = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        if master.startswith("fake"):
            macros.append((name, master, x, y, place.group(3)))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        match = re.match(r"(u_[a-z_]+)", name)
        unit = match.group(1) if match else "other"
        if unit not in colours:
            colours[unit] = PALETTE[len(colours) % len(PALETTE)] if unit != "other" else OTHER
        counts[unit] = counts.get(unit, 0) + 1
        cells.append((unit != "other", unit, x, y))
    # logic without a unit's name first, so that the named registers stay visible
    for _, unit, x, y in sorted(cells, key=lambda cell: cell[0]):
        column = int(x * arguments.scale)
        row = height - 1 - int(y * arguments.scale)
        image[max(row - 1, 0):row + 1, column:column + 2] = colours[unit]
    for name, master, x, y, orientation in macros:
        size = None
        for line in open(f"{arguments.lef_dir}/{master}.lef"):
            if line.strip().startswith("SIZE"):
                words = line.split()
                size = (float(words[1]), float(words[3]))
                break
        if size is None:
            sys.exit(f"unit_map: no SIZE for {master}")
        x1, x2 = int(x * arguments.scale), int((x + size[0]) * arguments.scale)
        y1, y2 = height - 1 - int((y + size[1]) * arguments.scale), height - 1 - int(y * arguments.scale)
        image[y1:y2, x1] = 0
        image[y1:y2, x2] = 0
        image[y1, x1:x2] = 0
        image[y2, x1:x2] = 0
        # pin edge: a thick line on the side where the pins are
        pins_west = orientation in ("N", "FS")
        edge = x1 if pins_west else x2 - 2
        image[y1:y2, edge:edge + 3] = (0, 0, 0)
    write_png(arguments.png_file, image)
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit:24s} {count:6d}  rgb{colours[unit]}")


if __name__ == "__main__":
    main()
