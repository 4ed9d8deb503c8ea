#!/usr/bin/env python3
"""Holds the link port budgets of the ECO revision in constraints written back by the timer (write_sdc).

Sign-off takes the first port entry that matches, and the locked limits come
first, so its own check passes the base's 470 ps on the ECO. This check reads
every link port's delays from the written constraints and wants each at exactly
the ECO budget, with a minimum of 0.
"""

import argparse
import re
import sys

from eco_def import Unreadable, read_pins

BUDGETS_PS = [
    ("input", re.compile(r"^(in_valid|in_meta\[\d+\]|in_header\[\d+\])$"), 610.0),
    ("output", re.compile(r"^(out_valid|out_meta\[\d+\]|out_header\[\d+\])$"), 590.0),
    ("output", re.compile(r"^in_ready$"), 470.0),
    ("input", re.compile(r"^out_ready$"), 470.0),
]
CLOCK = "clk"

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)$")
PORT = re.compile(r"\[get_ports \{([^}]+)\}\]\s*$")
CLOCK_WORD = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")


def read_delays(path):
    delays = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = DELAY.match(line.strip())
            if not match:
                continue
            direction, value, rest = match.groups()
            port = PORT.search(rest)
            clock = CLOCK_WORD.search(rest)
            sides = [side for side in ("min", "max") if f"-{side}" in rest.split()] or ["min", "max"]
            if not port or not clock:
                raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
            for name in port.group(1).split():
                for side in sides:
                    delays.setdefault((direction, name), {}).setdefault(side, []).append((clock.group(1), float(value)))
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="constraints of the functional mode, from write_sdc")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that names every port")
    arguments = parser.parse_args()

    try:
        delays = read_delays(arguments.sdc)
        _, _, pins = read_pins(arguments.def_file)
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL     eco budgets: {error}")
        return 1

    failures = []
    counted = {}
    for name in sorted(pins):
        for direction, pattern, budget in BUDGETS_PS:
            if not pattern.match(name):
                continue
            counted[budget] = counted.get(budget, 0) + 1
            found = delays.get((direction, name), {})
            wanted = {"max": [(CLOCK, budget)], "min": [(CLOCK, 0.0)]}
            for side, values in wanted.items():
                if found.get(side) != values:
                    failures.append(f"{name}: {direction} delay -{side} {found.get(side)}, wanted {values}")
    for budget in sorted({budget for _, _, budget in BUDGETS_PS}):
        if not counted.get(budget):
            failures.append(f"no port has the {budget:g} ps budget")

    for failure in failures[:10]:
        print(f"FAIL     {failure}")
    if failures:
        print(f"FAIL     eco budgets: {len(failures)} port delays differ from the ECO budgets")
        return 1
    summary = ", ".join(f"{count} ports at {budget:g} ps" for budget, count in sorted(counted.items()))
    print(f"PASS     eco budgets: {summary}, every minimum 0 ps, in {arguments.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
