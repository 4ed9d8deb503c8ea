#!/usr/bin/env python3
"""Sorts the missing setup endpoints that scripts/endpoint_slack.tcl lists into path classes."""

import argparse
import re
import sys

LINE = re.compile(r"^(-?\d+(?:\.\d+)?) (\S+) (\S+) (\d+)$")
MACRO = re.compile(r"\.u_macro/")

CLASSES = [
    ("port", "port paths"),
    ("sram_read", "SRAM reads"),
    ("sram_write", "SRAM writes and addresses"),
    ("allocator", "allocator grant and retire"),
    ("pick", "oldest-head pick"),
    ("other", "other register to register"),
]


def classify(start, end):
    if "/" not in start or "/" not in end:
        return "port"
    if MACRO.search(start):
        return "sram_read"
    if MACRO.search(end):
        return "sram_write"
    units = {name.split(".")[0] for name in (start, end)}
    if "u_context_alloc" in units:
        return "allocator"
    if units & {"u_ready_lists", "u_dispatch"}:
        return "pick"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints")
    parser.add_argument("--worst", type=int, default=3)
    args = parser.parse_args()

    paths = {key: [] for key, _ in CLASSES}
    with open(args.endpoints) as handle:
        for number, line in enumerate(handle, 1):
            match = LINE.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"{args.endpoints}:{number}: unparsed line: {line.rstrip()}")
            slack, start, end, stages = match.groups()
            paths[classify(start, end)].append((float(slack), start, end, int(stages)))

    total = sum(len(found) for found in paths.values())
    if total == 0:
        sys.exit(f"{args.endpoints}: no missing endpoint listed")
    print(f"{'class':<30} {'endpoints':>9} {'worst ps':>9} {'total ps':>10}")
    for key, title in CLASSES:
        found = sorted(paths[key])
        worst = f"{found[0][0]:.1f}" if found else "-"
        print(f"{title:<30} {len(found):>9} {worst:>9} {sum(p[0] for p in found):>10.1f}")
    print(f"{'all':<30} {total:>9}")
    print(f"{'class':<10} {'slack':>7} {'pins':>4} path")
    for key, title in CLASSES:
        for slack, start, end, stages in sorted(paths[key])[:args.worst]:
            print(f"{key:<10} {slack:7.1f} {stages:4d} {start} -> {end}")


if __name__ == "__main__":
    main()
