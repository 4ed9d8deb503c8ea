#!/usr/bin/env python3
"""Holds a level's LEF abstract to the outline and pins of another level's abstract."""

import argparse
import re
import sys

SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
END_PIN = re.compile(r"^\s*END\s+(\S+)\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"^\s*RECT\s+(.*?)\s*;")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\S+)\s*;")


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
            pins[current] = {"direction": None, "shapes": []}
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="abstract whose outline and pins stand")
    parser.add_argument("--level", required=True, help="abstract under check")
    arguments = parser.parse_args()

    try:
        base_size, base_pins = read_abstract(arguments.base)
        size, pins = read_abstract(arguments.level)
    except Unreadable as error:
        print(f"FAIL     LEF abstract: {error}")
        return 1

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
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
