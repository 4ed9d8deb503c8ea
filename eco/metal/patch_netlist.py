#!/usr/bin/env python3
"""Apply a metal-only patch (net and connect lines) to a flat Verilog netlist, or give
instances the names of their registers in the RTL, for the equivalence proof alone."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\].$]+)?\s*\)")


def read_patch(path):
    nets, connects = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                nets.append(words[1])
            elif words[0] == "connect" and len(words) == 4:
                connects.append(tuple(words[1:]))
            else:
                sys.exit(f"{path}:{number}: unreadable line: {line.strip()}")
    return nets, connects


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def rename(text, path, output):
    pairs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"{path}:{number}: unreadable line: {line.strip()}")
            pairs.append(words)
    if not pairs:
        sys.exit(f"{path} names no instance")
    for old, new in pairs:
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(escaped(old).strip()) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + escaped(new) + match.group(2).lstrip(), text)
        if count != 1:
            sys.exit(f"instance {old} found {count} times")
    with open(output, "w") as handle:
        handle.write(text)
    print(f"{len(pairs)} instances named as their registers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--names", help="lines 'INSTANCE NAME': the register's name in the RTL")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if bool(args.patch) == bool(args.names):
        sys.exit("give either --patch or --names")

    text = open(args.netlist).read()
    if args.names:
        rename(text, args.names, args.output)
        return
    nets, connects = read_patch(args.patch)
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s+)?(\\\S+|\w+)\s*;", text, re.M))
    wires |= set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^\]]*\]\s+)?(\\\S+|\w+)\s*;", text, re.M))
    wires = {wire.lstrip("\\") for wire in wires}
    for net in nets:
        if net in wires:
            sys.exit(f"net {net} exists already")
    known = wires | set(nets)

    wanted = {}
    for instance, pin, net in connects:
        if net not in known:
            sys.exit(f"connect {instance} {pin}: no net {net}")
        wanted.setdefault(instance, {})[pin] = net

    found = set()

    def rewrite(match):
        indent, master, name, body = match.groups()
        name = name.lstrip("\\").strip()
        if name not in wanted:
            return match.group(0)
        found.add(name)
        pins = {pin: (net or "").strip().lstrip("\\") for pin, net in PIN.findall(body)}
        pins.update(wanted[name])
        joined = ",\n    ".join(f".{pin}({escaped(net).strip() if net else ''})" for pin, net in pins.items())
        return f"{indent}{master} {escaped(name)}({joined});"

    text = INSTANCE.sub(rewrite, text)
    missing = set(wanted) - found
    if missing:
        sys.exit(f"instances not in the netlist: {' '.join(sorted(missing))}")
    declarations = "".join(f" wire {net};\n" for net in nets)
    text, count = re.subn(r"(\bmodule\s+rde\b.*?\);\n)", lambda m: m.group(1) + declarations, text, count=1, flags=re.S)
    if count != 1:
        sys.exit("no module rde header")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{len(nets)} nets added, {len(connects)} pins connected on {len(found)} instances")


if __name__ == "__main__":
    main()
