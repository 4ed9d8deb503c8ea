#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
CHECKS = {"max": "setup", "min": "hold"}


def instances(path):
    found = collections.Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
                found[match.groups()] += 1
    if not found:
        sys.exit(f"views_signoff: {path} holds no instance")
    return found


def same_layout(signoff, def_file, netlist):
    """Sign-off must have timed this layout: the DEF in report.json, or else the cells of its netlist."""
    summary = os.path.join(signoff, "report.json")
    if os.path.exists(summary):
        with open(summary) as handle:
            inputs = json.load(handle).get("inputs", {})
        with open(def_file, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        # the DEF under its own path when sign-off read it there, since an ECO's run also reads the base
        timed = [def_file] if def_file in inputs else [path for path in inputs if path.endswith(".def")]
        if not timed:
            sys.exit(f"views_signoff: {summary} names no DEF among its inputs")
        if digest not in (inputs[path] for path in timed):
            sys.exit(f"views_signoff: {summary} timed {', '.join(timed)}, not the layout in {def_file}")
        return f"{summary} names the DEF {def_file}"
    written = os.path.join(signoff, "layout", "final.v")
    if not os.path.exists(written):
        sys.exit(f"views_signoff: neither {summary} nor {written} exists")
    if instances(written) != instances(netlist):
        sys.exit(f"views_signoff: the cells of {written} are not those of {netlist}, so sign-off timed another layout")
    return f"{written} has the cells of {netlist}"


def endpoints(lines, path, fields):
    """{(side, role, pin): worst slack in ps} and {side: worst slack in ps} from tab-separated lines."""
    found = {}
    worst = {}
    for number, line in lines:
        words = line.rstrip("\n").split("\t")
        try:
            if fields == "signoff":
                if words[0] == "worst":
                    worst[words[1]] = float(words[2]) * 1000
                    continue
                if words[0] != "slack":
                    continue
                side, role, pin, slack = words[1], words[2], words[5], float(words[4]) * 1000
            else:
                side, role, pin, slack = words[0], words[1], words[2], float(words[3])
        except (IndexError, ValueError):
            sys.exit(f"views_signoff: {path}:{number}: cannot read '{line.rstrip()}'")
        key = (side, role, pin)
        found[key] = min(slack, found.get(key, slack))
    if not found:
        sys.exit(f"views_signoff: {path} lists no endpoint")
    return found, worst


def read_lines(path):
    if not os.path.exists(path):
        sys.exit(f"views_signoff: {path} is missing")
    with open(path) as handle:
        return list(enumerate(handle, 1))


def main():
    parser = argparse.ArgumentParser(description="slacks of a fresh session from the views against sign-off's")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF of the views")
    parser.add_argument("--netlist", required=True, help="the netlist of the views")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("timing", nargs="+", help="timing_MODE_CORNER.txt of the fresh sessions")
    args = parser.parse_args()

    layout = same_layout(args.signoff, args.def_file, args.netlist)
    header = ["Mode", "Corner", "Check", "Sign-off (ps)", "Views (ps)", "Difference (ps)", "Endpoints",
              "Largest endpoint difference (ps)"]
    rows = []
    misses = []
    for path in args.timing:
        match = re.search(r"timing_(\w+)_(SS|TT|FF)\.txt$", path)
        if not match:
            sys.exit(f"views_signoff: {path} names no mode and corner")
        mode, corner = match.groups()
        fresh, _ = endpoints(read_lines(path[:-4] + "_endpoints.tsv"), path, "views")
        fresh_worst = {}
        for number, line in read_lines(path):
            words = line.split()
            if len(words) != 4 or words[:2] != [mode, corner] or words[2] not in CHECKS.values():
                sys.exit(f"views_signoff: {path}:{number}: cannot read '{line.rstrip()}'")
            fresh_worst[words[2]] = float(words[3])
        report = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
        signoff, signoff_worst = endpoints(read_lines(report), report, "signoff")

        for side, check in CHECKS.items():
            if side not in signoff_worst or check not in fresh_worst:
                sys.exit(f"views_signoff: no worst {check} slack of {mode} at {corner}")
            difference = fresh_worst[check] - signoff_worst[side]
            keys = {key for key in signoff.keys() | fresh.keys() if key[0] == side}
            unmatched = [key for key in keys if key not in signoff or key not in fresh]
            if len(unmatched) == len(keys):
                sys.exit(f"views_signoff: no {check} endpoint of {mode} at {corner} on both sides")
            largest = max(keys - set(unmatched), key=lambda key: abs(fresh[key] - signoff[key]))
            apart = fresh[largest] - signoff[largest]
            rows.append([mode, corner, check, f"{signoff_worst[side]:.2f}", f"{fresh_worst[check]:.2f}",
                         f"{difference:+.2f}", str(len(keys)), f"{apart:+.2f} at {largest[2]}"])
            if abs(difference) > args.tolerance or abs(apart) > args.tolerance:
                misses.append(f"{mode} {corner} {check}")
            if unmatched:
                misses.append(f"{mode} {corner} {check}: {len(unmatched)} endpoints on one side only, "
                              f"such as {unmatched[0][2]}")

    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. generated by scripts/views_signoff.py, tolerance {args.tolerance:g} ps; {layout}", "", rule,
             "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if misses:
        sys.exit(f"views_signoff: differs from sign-off by more than {args.tolerance:g} ps: {'; '.join(misses)}")
    print(f"views_signoff: every slack within {args.tolerance:g} ps of sign-off")


if __name__ == "__main__":
    main()
