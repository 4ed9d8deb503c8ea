#!/usr/bin/env python3
"""Write the metal-only revision's design file: the base's, with its RTL, bench and model read from the patched copy."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    copy = os.path.join(args.prefix, path)
    if not os.path.exists(copy):
        raise SystemExit(f"design.py: {copy} is missing from the patched copy")
    return copy


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
