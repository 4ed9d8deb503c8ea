#!/usr/bin/env python3
"""Counts the cells that an ECO added, resized, moved or removed, against the base layout's DEF.

The limit is a share of the base's functional cells, and only functional cells
count against it: spare cells and their ties, decap, fill and tap cells are
counted apart, and macros too. The check also fails when a tap or a macro
changed at all.
"""

import argparse
import re
import sys

from cell_classes import MACRO, class_of
from eco_def import Unreadable, read_components

KINDS = ("functional", "spare", "decap", "tap", "macro", "fill")


def kind_of(master, name):
    if MACRO.match(master):
        return "macro"
    kind = class_of(master, name)
    if kind in ("spare", "spare tie"):
        return "spare"
    if kind == "filler":
        return "fill"
    if kind in ("decap", "tap"):
        return kind
    return "functional"


def compare(base, eco):
    counts = {kind: {"base": 0, "added": 0, "resized": 0, "moved": 0, "removed": 0}
              for kind in KINDS}
    examples = {}
    for name, (master, x, y, orient) in base.items():
        kind = kind_of(master, name)
        counts[kind]["base"] += 1
        if name not in eco:
            change = "removed"
        elif eco[name][0] != master:
            change = "resized"
        elif eco[name][1:] != (x, y, orient):
            change = "moved"
        else:
            continue
        if kind == "fill":
            continue
        counts[kind][change] += 1
        examples.setdefault((kind, change), name)
    for name, (master, *_) in eco.items():
        if name not in base:
            kind = kind_of(master, name)
            if kind != "fill":
                counts[kind]["added"] += 1
                examples.setdefault((kind, "added"), name)
    return counts, examples


def read_limit(settings):
    with open(settings) as handle:
        match = re.search(r"^set\s+eco_cell_limit\s+([\d.]+)\s*$", handle.read(), re.M)
    if not match:
        raise Unreadable(f"{settings} sets no eco_cell_limit")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF of the base layout")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--settings", default="eco/settings.tcl", help="ECO settings with eco_cell_limit")
    parser.add_argument("--limit", type=float, help="share of the base's functional cells, in place of the settings'")
    arguments = parser.parse_args()

    try:
        limit = arguments.limit if arguments.limit is not None else read_limit(arguments.settings)
        base = read_components(arguments.base)
        eco = read_components(arguments.eco)
    except (Unreadable, OSError) as error:
        print(f"FAIL     eco cells: {error}")
        return 1

    counts, examples = compare(base, eco)
    functional = counts["functional"]
    if functional["base"] == 0:
        print(f"FAIL     eco cells: no functional cell in {arguments.base}")
        return 1

    print(f"{'kind':<10} {'base':>8} {'added':>8} {'resized':>8} {'moved':>8} {'removed':>8}")
    for kind in KINDS[:-1]:
        row = counts[kind]
        print(f"{kind:<10} {row['base']:>8} {row['added']:>8} {row['resized']:>8} {row['moved']:>8} {row['removed']:>8}")
    eco_fill = sum(1 for name, (master, *_) in eco.items() if kind_of(master, name) == "fill")
    print(f"{'fill':<10} {counts['fill']['base']:>8}   placed anew after the ECO: {eco_fill}")
    for (kind, change), name in sorted(examples.items()):
        print(f"example {kind} {change}: {name}")

    changed = functional["added"] + functional["resized"] + functional["moved"] + functional["removed"]
    allowed = limit * functional["base"]
    passed = changed <= allowed
    print(f"{'PASS' if passed else 'FAIL':<8} eco cells: {changed} functional cells changed, "
          f"{100 * changed / functional['base']:.2f}% of the base's {functional['base']} "
          f"(limit {100 * limit:g}%, {int(allowed)} cells)")

    fixed = {kind: sum(counts[kind][change] for change in ("added", "resized", "moved", "removed"))
             for kind in ("tap", "macro")}
    for kind, count in fixed.items():
        print(f"{'PASS' if count == 0 else 'FAIL':<8} eco {kind}s: {count} changed")
        passed = passed and count == 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
