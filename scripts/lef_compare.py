#!/usr/bin/env python3
"""Holds a level's LEF abstract to the outline and pins, or the pin order, of another level's abstract."""

import argparse
import re
import sys

SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
END_PIN = re.compile(r"^\s*END\s+(\S+)\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"^\s*RECT\s+(.*?)\s*;")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\S+)\s*;")
USE = re.compile(r"^\s*USE\s+(\S+)\s*;")


class Unreadable(Exception):
    pass


def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    size = None
    pins = {}
    current = None
    layer = None
    for number, line in enumerate(lines, 1):
        match = SIZE.match(line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            continue
        match = PIN.match(line)
        if match and current is None:
            current = match.group(1)
            pins[current] = {"direction": None, "use": "SIGNAL", "shapes": []}
            continue
        if current is None:
            continue
        match = END_PIN.match(line)
        if match and match.group(1) == current:
            current = None
            continue
        match = DIRECTION.match(line)
        if match:
            pins[current]["direction"] = match.group(1)
            continue
        match = USE.match(line)
        if match:
            pins[current]["use"] = match.group(1)
            continue
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match:
            try:
                box = tuple(round(float(value), 4) for value in match.group(1).split())
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed rectangle: {line.strip()}")
            if len(box) != 4 or layer is None:
                raise Unreadable(f"{path}:{number}: unparsed rectangle: {line.strip()}")
            pins[current]["shapes"].append((layer, box))
    if size is None:
        raise Unreadable(f"{path}: no SIZE")
    if current is not None:
        raise Unreadable(f"{path}: pin {current} has no END")
    if not pins:
        raise Unreadable(f"{path}: no PIN")
    for pin in pins.values():
        pin["shapes"].sort()
    return size, pins


def edge_order(size, pins):
    """Signal pins by the outline edge nearest their first shape, in order west to east or south to north."""
    width, height = size
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise Unreadable(f"pin {name} has no shape")
        x1, y1, x2, y2 = pin["shapes"][0][1]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        edge = min((x, "west"), (width - x, "east"), (y, "south"), (height - y, "north"))[1]
        edges[edge].append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(found)] for edge, found in edges.items()}


def same_outline(size, pins, base_size, base_pins):
    failures = 0
    same_size = size == base_size
    print(f"{'PASS' if same_size else 'FAIL':<8} outline: {size[0]} x {size[1]} um, base {base_size[0]} x {base_size[1]} um")
    failures += not same_size

    missing = sorted(set(base_pins) - set(pins))
    added = sorted(set(pins) - set(base_pins))
    changed = sorted(name for name in set(base_pins) & set(pins) if pins[name] != base_pins[name])
    passed = not missing and not added and not changed
    print(f"{'PASS' if passed else 'FAIL':<8} pins: {len(pins)} pins, {len(base_pins)} in the base, "
          f"{len(missing)} missing {missing[:3]}, {len(added)} added {added[:3]}, "
          f"{len(changed)} with other shapes or direction {changed[:3]}")
    failures += not passed
    return failures


def same_order(size, pins, base_size, base_pins):
    failures = 0
    print(f"{'':<8} outline: {size[0]} x {size[1]} um, its own (base {base_size[0]} x {base_size[1]} um)")

    missing = sorted(set(base_pins) - set(pins))
    added = sorted(set(pins) - set(base_pins))
    turned = sorted(name for name in set(base_pins) & set(pins)
                    if (pins[name]["direction"], pins[name]["use"])
                    != (base_pins[name]["direction"], base_pins[name]["use"]))
    passed = not missing and not added and not turned
    print(f"{'PASS' if passed else 'FAIL':<8} pin names and directions: {len(pins)} pins, "
          f"{len(base_pins)} in the base, {len(missing)} missing {missing[:3]}, {len(added)} added {added[:3]}, "
          f"{len(turned)} with another direction or use {turned[:3]}")
    failures += not passed

    # the abstract lists pins by name whatever their places, so the order that
    # counts is the one along each edge
    edges = edge_order(size, pins)
    base_edges = edge_order(base_size, base_pins)
    differences = []
    for edge, base_names in base_edges.items():
        names = edges[edge]
        if names == base_names:
            continue
        if set(names) != set(base_names):
            differences.append(f"{edge}: {len(set(base_names) - set(names))} pins of the base elsewhere, "
                               f"{len(set(names) - set(base_names))} others")
            continue
        place = next(index for index, (name, base_name) in enumerate(zip(names, base_names)) if name != base_name)
        differences.append(f"{edge}: {names[place]} at place {place + 1}, where the base has {base_names[place]}")
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in base_edges.items() if names)
    passed = bool(counts) and not differences
    print(f"{'PASS' if passed else 'FAIL':<8} pin order along the edges: base {counts or 'no signal pins'}, "
          f"{len(differences)} edges differ {differences[:3]}")
    failures += not passed
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="abstract whose outline and pins stand")
    parser.add_argument("--level", required=True, help="abstract under check")
    parser.add_argument("--own-outline", action="store_true",
                        help="the level has its own outline and pin positions, and keeps the base's pin names, "
                             "directions and order along each edge")
    arguments = parser.parse_args()

    try:
        base_size, base_pins = read_abstract(arguments.base)
        size, pins = read_abstract(arguments.level)
        if arguments.own_outline:
            failures = same_order(size, pins, base_size, base_pins)
        else:
            failures = same_outline(size, pins, base_size, base_pins)
    except Unreadable as error:
        print(f"FAIL     LEF abstract: {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
