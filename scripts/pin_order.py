#!/usr/bin/env python3
"""Write the block's pin order from its routed DEF.

The pin order file is plain text, one signal pin a line, in five columns:

    edge  index  pin  layer  x_um  y_um

The edge is west, east, south or north. The index counts from 0 along its edge,
from south to north on the west and east edges and from west to east on the
south and north edges. The coordinate is the centre of the pin shape in
microns, from the lower-left corner of the die. Lines that start with '#' are
comments, and the first of them names the DEF and this script. Supply pins are
left out, because they are straps over the whole block and stand in the LEF
abstract.

With --netlist, every port bit of the top module must appear exactly once, and
the file is not written otherwise.
"""

import argparse
import re
import sys

ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

EDGE_ORDER = ["west", "south", "east", "north"]


def read_pins(path):
    units = None
    die = None
    pins = []
    pin_text = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "PINS":
                pin_text = []
            elif words[:2] == ["END", "PINS"]:
                break
            elif pin_text is not None:
                pin_text.append(line)
    if units is None or die is None or pin_text is None:
        sys.exit(f"pin_order: {path} has no UNITS, DIEAREA or PINS section")

    for entry in " ".join(pin_text).split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        layers = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layers) != 1 or not placed:
            sys.exit(f"pin_order: pin {name} needs exactly one shape and a location")
        layer, *box = layers[0]
        x0, y0, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        corners = [ORIENT[orient](int(box[0]), int(box[1])), ORIENT[orient](int(box[2]), int(box[3]))]
        xs = [x0 + corner[0] for corner in corners]
        ys = [y0 + corner[1] for corner in corners]
        pins.append((name, layer, min(xs), min(ys), max(xs), max(ys)))
    return units, die, pins


def edge_of(pin, die):
    name, layer, x1, y1, x2, y2 = pin
    edges = []
    if x1 <= die[0]:
        edges.append("west")
    if x2 >= die[2]:
        edges.append("east")
    if y1 <= die[1]:
        edges.append("south")
    if y2 >= die[3]:
        edges.append("north")
    if len(edges) != 1:
        sys.exit(f"pin_order: pin {name} touches {len(edges)} die edges, not one")
    return edges[0]


def netlist_ports(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"pin_order: {path} has no module {top}")
    ports = set()
    for direction, width, names in re.findall(
        r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", match.group(1)
    ):
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    return ports


def main():
    parser = argparse.ArgumentParser(description="pin order from a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", help="Verilog netlist whose top ports must each appear once")
    parser.add_argument("--top", default="rde")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    if not pins:
        sys.exit(f"pin_order: {args.def_file} has no signal pins")

    names = [pin[0] for pin in pins]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        sys.exit(f"pin_order: pins listed more than once: {' '.join(repeated[:10])}")
    if args.netlist:
        ports = netlist_ports(args.netlist, args.top)
        missing = sorted(ports - set(names))
        extra = sorted(set(names) - ports)
        if missing or extra:
            sys.exit(f"pin_order: {len(missing)} ports have no pin ({' '.join(missing[:10])}), "
                     f"{len(extra)} pins no port ({' '.join(extra[:10])})")

    # order along each edge by the centre of the shape
    by_edge = {edge: [] for edge in EDGE_ORDER}
    for pin in pins:
        name, layer, x1, y1, x2, y2 = pin
        centre = ((x1 + x2) / 2 - die[0], (y1 + y2) / 2 - die[1])
        by_edge[edge_of(pin, die)].append((name, layer, centre))
    lines = [
        f"# generated by scripts/pin_order.py from {args.def_file}, do not edit",
        f"# die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, {len(pins)} signal pins",
        "# edge index pin layer x_um y_um",
    ]
    for edge in EDGE_ORDER:
        along = 1 if edge in ("west", "east") else 0
        ordered = sorted(by_edge[edge], key=lambda item: (item[2][along], item[2][1 - along], item[0]))
        for index, (name, layer, centre) in enumerate(ordered):
            lines.append(f"{edge} {index} {name} {layer} {centre[0] / units:.3f} {centre[1] / units:.3f}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{edge} {len(by_edge[edge])}" for edge in EDGE_ORDER)
    print(f"pin_order: {len(pins)} pins ({counts}) in {args.output}")


if __name__ == "__main__":
    main()
