#!/usr/bin/env python3
"""Counts the standard cells of layouts by class and threshold flavour, from their DEFs."""

import argparse
import re
import sys

# spare logic is spare_<cluster>_<index>, and its tie cells spare_<cluster>_tie<index>
SPARE_NAME = re.compile(r"^\\?spare_")
PHYSICAL_CLASSES = [
    ("spare", None),
    ("spare tie", None),
    ("decap", re.compile(r"^DECAP")),
    ("filler", re.compile(r"^FILLER")),
    ("tap", re.compile(r"^TAPCELL")),
]
FUNCTIONAL_CLASSES = [
    ("hold buffer", re.compile(r"HB\d")),
    ("buffer", re.compile(r"BUF")),
    ("inverter", re.compile(r"INV")),
    ("clock gate", re.compile(r"ICG")),
    ("flip-flop", re.compile(r"DFF|SDF|DHL|DLL")),
    ("logic", re.compile(r".")),
]
PHYSICAL = [name for name, _ in PHYSICAL_CLASSES]
CLASSES = PHYSICAL + [name for name, _ in FUNCTIONAL_CLASSES]
FLAVOURS = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))
MACRO = re.compile(r"^fake(ram|regfile)")


def class_of(master, name):
    """Class of a standard cell; tie cells that synthesis placed for constants stay logic."""
    for kind, pattern in PHYSICAL_CLASSES[2:]:
        if pattern.match(master):
            return kind
    if SPARE_NAME.match(name):
        return "spare tie" if master.startswith("TIE") else "spare"
    return next(kind for kind, pattern in FUNCTIONAL_CLASSES if pattern.search(master))


def is_functional(master, name):
    return class_of(master, name) not in PHYSICAL


def flavour_of(master):
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}.get(master.rsplit("_", 1)[-1])


def count(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"cell_classes: cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"cell_classes: {path} has no COMPONENTS section")
    classes = {name: 0 for name in CLASSES}
    flavours = {name: 0 for name, _ in FLAVOURS}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if MACRO.match(master):
            continue
        kind = class_of(master, name)
        classes[kind] += 1
        if kind in PHYSICAL:
            continue
        flavour = flavour_of(master)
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
    for kind in CLASSES:
        print(f"{kind:24s}" + "".join(f"{classes[kind]:14,d}" for _, classes, _ in columns))
    print(f"{'physical cells':24s}" + "".join(
        f"{sum(classes[kind] for kind in PHYSICAL):14,d}" for _, classes, _ in columns))
    print(f"{'functional cells':24s}" + "".join(
        f"{sum(v for k, v in classes.items() if k not in PHYSICAL):14,d}" for _, classes, _ in columns))
    for flavour, _ in FLAVOURS:
        print(f"{flavour:24s}" + "".join(f"{flavours[flavour]:14,d}" for _, _, flavours in columns))


if __name__ == "__main__":
    main()
