#!/usr/bin/env python3
"""Traces the scan chains of a netlist and writes their lengths and inversions for the shift testbench."""

import argparse
import re
import sys

from cell_classes import SPARE_NAME

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+(?::\d+)?\]|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,;{}=]")
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUFx|HB\d|CKBUF)")
INVERTER = re.compile(r"(INVx|CKINV)")


class Unreadable(Exception):
    pass


def used_spares(path):
    """Spare cells that a metal-only patch connects (its 'connect INSTANCE PIN NET' lines)."""
    try:
        with open(path) as handle:
            lines = [line.split("#", 1)[0].split() for line in handle]
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    used = {words[1] for words in lines if len(words) == 4 and words[0] == "connect" and SPARE_NAME.match(words[1])}
    if not used:
        raise Unreadable(f"{path} connects no spare cell")
    return used


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    body = re.search(rf"^module {top}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise Unreadable(f"{path} has no module {top}")

    cells = {}
    aliases = []
    tokens = TOKEN.findall(body.group(1))
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token.rstrip())
    for words in statements[1:]:
        if not words or words[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            if len(words) != 4 or words[2] != "=":
                raise Unreadable(f"unparsed assign: {' '.join(words[:8])}")
            aliases.append((words[1], words[3]))
            continue
        if len(words) < 3 or words[2] != "(":
            raise Unreadable(f"unparsed statement: {' '.join(words[:8])}")
        master, name = words[0], words[1]
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == "." and index + 2 < len(words) and words[index + 2] == "(":
                pin = words[index + 1]
                index += 3
                depth = 1
                expression = []
                while depth and index < len(words):
                    if words[index] == "(":
                        depth += 1
                    elif words[index] == ")":
                        depth -= 1
                    if depth:
                        expression.append(words[index])
                    index += 1
                pins[pin] = " ".join(expression)
                continue
            index += 1
        cells[name] = (master, pins)
    if not cells:
        raise Unreadable(f"{path} holds no cells")
    return cells, aliases


def build_nets(cells, aliases):
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    loads = {}
    for name, (master, pins) in cells.items():
        if SCAN_FLOP.match(master) and "SI" in pins:
            loads.setdefault(find(pins["SI"]), []).append((name, "SI"))
        elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins:
            loads.setdefault(find(pins["A"]), []).append((name, "A"))
    return find, loads


def trace(index, cells, find, loads):
    """Flops of one chain in shift order, and whether scan_out shows scan_in inverted."""
    end = find(f"scan_out[{index}]")
    net = find(f"scan_in[{index}]")
    chain = []
    inversions = 0
    seen = set()
    while True:
        flops = []
        reached_end = False
        pending = [(net, 0)]
        while pending:
            current, parity = pending.pop()
            if current == end:
                reached_end = True
                end_parity = parity
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if pin == "SI":
                    flops.append((name, parity))
                elif "Y" in pins and name not in seen:
                    seen.add(name)
                    pending.append((find(pins["Y"]), parity ^ bool(INVERTER.match(master))))
        if reached_end and not flops and chain:
            inversions += end_parity
            return chain, inversions % 2
        if len(flops) != 1:
            raise Unreadable(f"chain {index} breaks after {len(chain)} flops: {len(flops)} scan inputs next, "
                             f"end {'reached' if reached_end else 'not reached'}")
        flop, parity = flops[0]
        if flop in chain:
            raise Unreadable(f"chain {index} loops at {flop}")
        chain.append(flop)
        # the scan flop's only output is QN, so every flop inverts
        inversions += parity + 1
        net = find(cells[flop][1].get("QN", f"<{flop} has no QN>"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rde")
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--out", required=True, help="SystemVerilog include with the expected chains")
    parser.add_argument("--used-spares", help="patch of a metal-only change, whose spare flops are functional")
    arguments = parser.parse_args()

    try:
        cells, aliases = read_netlist(arguments.netlist, arguments.top)
        find, loads = build_nets(cells, aliases)
        chains = [trace(index, cells, find, loads) for index in range(arguments.chains)]
        used = used_spares(arguments.used_spares) if arguments.used_spares else set()
    except Unreadable as error:
        print(f"ERROR  {error}")
        return 2

    # unused spare flip-flops are never stitched, and every other scan flop must be
    scan_flops = {name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master)}
    spares = {name for name in scan_flops if SPARE_NAME.match(name)} - used
    functional = scan_flops - spares
    stitched = {flop for chain, inverts in chains for flop in chain}
    lengths = [len(chain) for chain, inverts in chains]
    with open(arguments.out, "w") as handle:
        handle.write(f"localparam int CHAINS = {arguments.chains};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = "
                     f"'{{{', '.join(str(inverts) for chain, inverts in chains)}}};\n")
        handle.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
    print(f"{arguments.chains} chains of {min(lengths)} to {max(lengths)} flops, {len(stitched & functional)} stitched "
          f"of {len(functional)} functional scan flops, {len(spares)} spare scan flops"
          f"{f', {len(used & scan_flops)} of them used as functional' if used else ''}")
    status = 0
    unstitched = sorted(functional - stitched)
    if unstitched:
        print(f"ERROR  {len(unstitched)} functional scan flops are in no chain, first {unstitched[0]}")
        status = 1
    stitched_spares = sorted(spares & stitched)
    if stitched_spares:
        print(f"ERROR  {len(stitched_spares)} spare flops are on a chain, first {stitched_spares[0]}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
