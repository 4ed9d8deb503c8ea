#!/usr/bin/env python3
"""Writes the south pins of a layout in order from west to east, with each pin's
layer and its place as a share of the south edge left free by the south macro row."""

import argparse
import hashlib
import os
import re
import sys


def fail(message):
    sys.exit(f"south_pins: {message}")


def macro_width(lef_dir, master):
    path = os.path.join(lef_dir, f"{master}.lef")
    try:
        for line in open(path):
            words = line.split()
            if words[:1] == ["SIZE"]:
                return float(words[1])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    fail(f"{path} has no SIZE")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    try:
        data = open(arguments.def_file, "rb").read()
    except OSError as error:
        fail(f"cannot read {arguments.def_file}: {error}")
    text = data.decode()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and components and pins):
        fail(f"{arguments.def_file} lacks UNITS, DIEAREA, COMPONENTS or PINS")
    scale = float(units.group(1))
    llx, lly, urx, ury = (int(value) / scale for value in die.groups())

    # south row: macros that stand on the core's south edge
    spans = []
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not words[2].startswith("fake"):
            continue
        place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            fail(f"macro {words[1]} is not placed")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        if y - lly < 1.0:
            spans.append((x, x + macro_width(arguments.lef_dir, words[2])))
    if not spans:
        fail("no macro stands on the south edge")

    gaps = []
    x = llx
    for low, high in sorted(spans):
        if low > x:
            gaps.append((x, low))
        x = max(x, high)
    if x < urx:
        gaps.append((x, urx))
    free = sum(high - low for low, high in gaps)

    south = []
    for statement in pins.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        if not (layer and place):
            fail(f"pin {words[1]} has no layer or place")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        if y - lly > 1.0:
            continue
        share = 0.0
        for low, high in gaps:
            if x >= high:
                share += high - low
            elif x > low:
                share += x - low
        south.append((x, words[1], layer.group(1), share / free))
    if not south:
        fail("no pin on the south edge")

    digest = hashlib.sha256(data).hexdigest()[:8]
    with open(arguments.out, "w") as handle:
        handle.write(f"# written by scripts/south_pins.py from a DEF with SHA-256 {digest}\n")
        handle.write("# pin, layer, place along the free south edge from west (0) to east (1)\n")
        for x, name, layer, share in sorted(south):
            handle.write(f"{name} {layer} {share:.6f}\n")
    print(f"south_pins: {len(south)} pins on {free:.3f} um of free south edge, written to {arguments.out}")


if __name__ == "__main__":
    main()
