#!/usr/bin/env python3
"""Compare two GDS files layer by layer: for each layer and datatype, the area of their XOR."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class Failure(Exception):
    pass


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells")
    layers = [layout.get_info(index) for index in layout.layer_indexes() if not layout.get_info(index).is_named()]
    if not layers:
        raise Failure(f"{path} has no layers")
    return layout, tops[0], layers


def layer_names(path):
    """Names of the layers in a KLayout layer properties file, by (layer, datatype)."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read {path}: {error}")
    names = {}
    for properties in tree.iter("properties"):
        source = properties.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if match:
            # a name may repeat its source in front, as in "19 / 0 M1 drawing"
            name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (properties.findtext("name") or "").strip())
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split())
    if not names:
        raise Failure(f"{path} names no layers")
    return names


def xor_areas(start, final, layers, tile, threads):
    """Area in um2 of the XOR of each layer, over tiles of the given size in um."""
    start_layout, start_top = start
    final_layout, final_top = final
    processor = db.TilingProcessor()
    processor.dbu = start_layout.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    regions = []
    for number, info in enumerate(layers):
        processor.input(f"a{number}", start_layout, start_top.cell_index(), start_layout.layer(info))
        processor.input(f"b{number}", final_layout, final_top.cell_index(), final_layout.layer(info))
        region = db.Region()
        processor.output(f"x{number}", region)
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
        regions.append(region)
    processor.execute("mask comparison")
    square = start_layout.dbu * start_layout.dbu
    return [region.merged().area() * square for region in regions]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS of the layout that the change starts from")
    parser.add_argument("--final", required=True, help="GDS of the changed layout")
    parser.add_argument("--names", help="KLayout layer properties file that names the layers")
    parser.add_argument("--metal", required=True,
                        help="regular expression of the layer names that a metal-only change may alter")
    parser.add_argument("--tile", type=float, default=50.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        metal = re.compile(arguments.metal)
        names = layer_names(arguments.names) if arguments.names else {}
        start_layout, start_top, start_layers = read_layout(arguments.start)
        final_layout, final_top, final_layers = read_layout(arguments.final)
        if start_top.name != final_top.name:
            raise Failure(f"top cells differ: {start_top.name} and {final_top.name}")
        if abs(start_layout.dbu - final_layout.dbu) > 1e-12:
            raise Failure(f"database units differ: {start_layout.dbu} and {final_layout.dbu}")
        keys = sorted({(info.layer, info.datatype) for info in start_layers + final_layers})
        layers = [db.LayerInfo(layer, datatype) for layer, datatype in keys]
        areas = xor_areas((start_layout, start_top), (final_layout, final_top), layers, arguments.tile, arguments.threads)
    except (Failure, re.error) as error:
        print(f"mask_compare: {error}", file=sys.stderr)
        sys.exit(1)

    start_keys = {(info.layer, info.datatype) for info in start_layers}
    final_keys = {(info.layer, info.datatype) for info in final_layers}
    lines = [
        f"start {arguments.start}: {len(start_keys)} layers",
        f"final {arguments.final}: {len(final_keys)} layers",
        "",
        f"{'layer':>8}  {'name':<20} {'kind':<6} {'XOR area (um2)':>15}  result",
    ]
    changed = []
    base_changed = []
    for (layer, datatype), area in zip(keys, areas):
        name = names.get((layer, datatype), "")
        kind = "metal" if name and metal.match(name) else "base"
        present = "" if (layer, datatype) in start_keys and (layer, datatype) in final_keys else \
            " (only in start)" if (layer, datatype) in start_keys else " (only in final)"
        differs = area > 0 or present
        result = "differs" if differs else "same"
        lines.append(f"{layer:>5}/{datatype:<3} {name:<20} {kind:<6} {area:>15.6f}  {result}{present}")
        if differs:
            changed.append(f"{layer}/{datatype}")
            if kind == "base":
                base_changed.append(f"{layer}/{datatype} {name}".strip())
    lines.append("")
    lines.append(f"{len(changed)} of {len(keys)} layers differ: {' '.join(changed) if changed else 'none'}")
    if base_changed:
        lines.append(f"FAIL: {len(base_changed)} base layers differ: {', '.join(base_changed)}")
    else:
        lines.append("PASS: no base layer differs")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))
    sys.exit(1 if base_changed else 0)


main()
