#!/usr/bin/env python3
"""Counts the standard cells of layouts by class and threshold flavour, from their DEFs."""

import argparse
import re
import sys

CLASSES = [
    ("tap", re.compile(r"TAPCELL")),
    ("fill", re.compile(r"FILLER|DECAP")),
    ("hold buffer", re.compile(r"HB\d")),
    ("buffer", re.compile(r"BUF")),
    ("inverter", re.compile(r"INV")),
    ("clock gate", re.compile(r"ICG")),
    ("flip-flop", re.compile(r"DFF|SDF|DHL|DLL")),
    ("logic", re.compile(r".")),
]
FLAVOURS = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))


def count(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"cell_classes: cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"cell_classes: {path} has no COMPONENTS section")
    classes = {name: 0 for name, _ in CLASSES}
    flavours = {name: 0 for name, _ in FLAVOURS}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        if master.startswith("fake"):
            continue
        kind = next(name for name, pattern in CLASSES if pattern.search(master))
        classes[kind] += 1
        if kind in ("tap", "fill"):
            continue
        suffix = master.rsplit("_", 1)[-1]
        flavour = {"SL": "SLVT", "L": "LVT", "R": "RVT"}.get(suffix)
        if flavour is None:
            sys.exit(f"cell_classes: {path}: no flavour in the name of {master}")
        flavours[flavour] += 1
    return classes, flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", metavar="NAME=DEF")
    arguments = parser.parse_args()
    columns = []
    for layout in arguments.layouts:
        name, _, path = layout.partition("=")
        if not path:
            sys.exit(f"cell_classes: {layout} is not NAME=DEF")
        columns.append((name, *count(path)))
    print(f"{'class':24s}" + "".join(f"{name:>14s}" for name, _, _ in columns))
    for kind, _ in CLASSES:
        print(f"{kind:24s}" + "".join(f"{classes[kind]:14,d}" for _, classes, _ in columns))
    print(f"{'standard cells':24s}" + "".join(
        f"{sum(v for k, v in classes.items() if k not in ('tap', 'fill')):14,d}" for _, classes, _ in columns))
    for flavour, _ in FLAVOURS:
        print(f"{flavour:24s}" + "".join(f"{flavours[flavour]:14,d}" for _, _, flavours in columns))


if __name__ == "__main__":
    main()
