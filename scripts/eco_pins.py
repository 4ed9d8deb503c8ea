#!/usr/bin/env python3
"""Checks the pins of an ECO's DEF against the base layout's DEF.

The east link must have moved south by one distance, which is the settings'
share of the east edge rounded to whole tracks, keeping each pin's layer, shape
and order and landing every centre on a track of its layer inside the new span.
Every other pin must be exactly where the base has it.
"""

import argparse
import fnmatch
import re
import sys

from eco_def import Unreadable, read_pins, read_tracks


def on_track(y, patterns):
    return any((y - start) % step == 0 and 0 <= (y - start) // step < count for start, count, step in patterns)


def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    values = {}
    for name in ("east_ports", "east_eco_span", "east_shift"):
        match = re.search(r"^set\s+" + name + r"\s+\{?([^{}\n]*)\}?\s*$", text, re.M)
        if not match:
            sys.exit(f"eco_pins: {path} does not set {name}")
        values[name] = match.group(1).split()
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF of the base layout")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--settings", default="eco/settings.tcl")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    try:
        units, die, base = read_pins(arguments.base)
        eco_units, eco_die, eco = read_pins(arguments.eco)
        tracks = read_tracks(arguments.eco)
    except Unreadable as error:
        print(f"FAIL     eco pins: {error}")
        return 1
    failures = []
    if (units, die) != (eco_units, eco_die):
        failures.append(f"the die changed from {die} to {eco_die}")

    if set(base) != set(eco):
        failures.append(f"pins differ: {sorted(set(base) ^ set(eco))[:5]}")
    east = sorted(name for name in base if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["east_ports"]))
    if not east:
        failures.append("no east link pin matches the settings' east_ports")

    moved = [name for name in base if name in eco and name not in east and base[name] != eco[name]]
    if moved:
        failures.append(f"{len(moved)} pins off the east link moved, such as {moved[0]}")

    height = die[3] - die[1]
    shifts = set()
    for name in east:
        if name not in eco:
            continue
        layer, x1, y1, x2, y2 = base[name]
        new_layer, new_x1, new_y1, new_x2, new_y2 = eco[name]
        if new_layer != layer or (new_x1, new_x2) != (x1, x2) or new_y2 - new_y1 != y2 - y1:
            failures.append(f"{name} changed layer, shape or x: {base[name]} to {eco[name]}")
        shifts.add(y1 - new_y1)
        centre = (new_y1 + new_y2) // 2
        if layer not in tracks or not on_track(centre, tracks[layer]):
            failures.append(f"{name} at y {centre / units:.3f} um is off the tracks of {layer}")
        low, high = (die[1] + float(share) * height for share in settings["east_eco_span"])
        if new_y1 < low or new_y2 > high:
            failures.append(f"{name} at y {centre / units:.3f} um is outside the span {settings['east_eco_span']}")

    if len(shifts) != 1:
        failures.append(f"the east pins moved by {len(shifts)} different distances")
    shift = next(iter(shifts)) if shifts else 0
    planned = float(settings["east_shift"][0]) * height
    pitch = max((step for layer in {base[name][0] for name in east} for _, _, step in tracks.get(layer, [])), default=0)
    if abs(shift - planned) > pitch:
        failures.append(f"the east pins moved {shift / units:.3f} um, not {planned / units:.3f} um within a track")

    if sorted(east, key=lambda name: base[name][2]) != sorted(east, key=lambda name: eco[name][2]):
        failures.append("the east pins changed order")

    for failure in failures[:20]:
        print(f"FAIL     {failure}")
    if failures:
        print(f"FAIL     eco pins: {len(failures)} faults")
        return 1
    centres = [(eco[name][2] + eco[name][4]) / 2 - die[1] for name in east]
    print(f"PASS     eco pins: {len(east)} east pins moved {shift / units:.3f} um south "
          f"({100 * shift / height:.2f}% of the edge), now {100 * min(centres) / height:.2f}% to "
          f"{100 * max(centres) / height:.2f}%, layers, shapes and order kept; "
          f"{len(base) - len(east)} other pins unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
