#!/usr/bin/env python3
"""Writes the kit's cell models for netlist simulation into a build folder."""

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")

# every sequential output gets a clock-to-output delay of 10 ps, because in a zero-delay
# netlist a flop behind fewer clock buffers or gates could otherwise change its output
# before a flop further down the tree has sampled it
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True, help="output file")
    arguments = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(arguments.kit, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) < 5 or not os.path.isfile(os.path.join(arguments.kit, "empty.v")):
        print(f"ERROR  expected the five cell model files and empty.v in {arguments.kit}, found {len(sources)}")
        return 2
    # empty.v holds the physical cells (taps, fillers, decaps) that a routed netlist may list
    sources.append(os.path.join(arguments.kit, "empty.v"))

    text = ""
    for source in sources:
        with open(source) as handle:
            text += handle.read() + "\n"
    modules = re.findall(r"^module (\w+_ASAP7_75t_R)\b", text, re.M)
    text, delayed = SEQUENTIAL_OUTPUT.subn(r"\1buf #0.01 (\2, \3);", text)
    if not modules or delayed == 0:
        print(f"ERROR  no cell modules ({len(modules)}) or sequential outputs ({delayed}) found")
        return 2

    # the kit ships RVT models only, and the other flavours have the same functions
    with open(arguments.out, "w") as handle:
        for flavour in FLAVOURS:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    print(f"{len(modules)} cells in {len(FLAVOURS)} flavours, {delayed} sequential outputs delayed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
