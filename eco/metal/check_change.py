#!/usr/bin/env python3
"""Compare the final DEF of a metal-only change with its start, and write the net report."""

import argparse
import re
import sys

from def_reader import Design, Net, Unreadable, entry_name

SPARE = re.compile(r"spare_\d+_(\d+|tie\d+)$")
TIE_NET = re.compile(r"spare_\d+_low\d+$")


def flat(entry):
    return " ".join(" ".join(line.split()) for line in entry)


def signal_layers(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+signal_layers\s+(\S+)-(\S+)\s*$", line)
            if match:
                return match.group(1), match.group(2)
    raise Unreadable(f"{path} sets no signal_layers")


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    if not match:
        raise Unreadable(f"cannot order routing layer {name}")
    return int(match.group(1))


def compare_components(start, final, faults):
    start_cells = start.named("COMPONENTS")
    final_cells = final.named("COMPONENTS")
    for name in sorted(set(start_cells) - set(final_cells))[:20]:
        faults.append(f"cell {name} is removed")
    for name in sorted(set(final_cells) - set(start_cells))[:20]:
        faults.append(f"cell {name} is added")
    differ = 0
    for name, entry in start_cells.items():
        other = final_cells.get(name)
        if other is None or flat(entry) == flat(other):
            continue
        differ += 1
        if differ <= 20:
            faults.append(f"cell {name}: {flat(entry)} became {flat(other)}")
    if differ > 20:
        faults.append(f"{differ} cells differ in all")
    return len(start_cells)


def compare_sections(start, final, faults):
    for section in sorted(set(start.sections) | set(final.sections)):
        if section in ("COMPONENTS", "NETS", "SPECIALNETS", "GROUPS"):
            continue
        if section not in start.sections or section not in final.sections:
            faults.append(f"section {section} is only in the {'start' if section in start.sections else 'final'} DEF")
            continue
        if sorted(map(flat, start.sections[section])) != sorted(map(flat, final.sections[section])):
            faults.append(f"section {section} differs")
    if start.statements != final.statements:
        faults.append("the statements outside the sections (die, rows, tracks, units) differ")

    # the writer may list a group's members in another order
    groups = [{entry_name(entry): sorted(flat(entry).split()[2:]) for entry in design.sections.get("GROUPS", [])}
              for design in (start, final)]
    if groups[0] != groups[1]:
        faults.append("GROUPS differ")

    start_special = start.named("SPECIALNETS")
    final_special = final.named("SPECIALNETS")
    if set(start_special) != set(final_special):
        faults.append("the special nets differ in name")
    for name in sorted(set(start_special) & set(final_special)):
        if flat(start_special[name]) == flat(final_special[name]):
            continue
        before, after = Net(start_special[name]), Net(final_special[name])
        if before.pins != after.pins or not before.same_wiring(after):
            faults.append(f"special net {name} differs")


def compare_nets(start, final, changed, top_layer, faults):
    start_nets = start.named("NETS")
    final_nets = final.named("NETS")
    for name in sorted(set(start_nets) - set(final_nets)):
        faults.append(f"net {name} is removed")
    for name in sorted(set(final_nets) - set(start_nets) - set(changed)):
        faults.append(f"net {name} is added and is not a changed net")
    for name in changed:
        if name not in final_nets:
            faults.append(f"changed net {name} is not in the final DEF")

    held = 0
    for name, entry in start_nets.items():
        if name in changed or name not in final_nets:
            continue
        held += 1
        if flat(entry) == flat(final_nets[name]):
            continue
        before, after = Net(entry), Net(final_nets[name])
        if before.pins != after.pins:
            faults.append(f"held net {name} has other pins")
        elif not before.same_wiring(after):
            faults.append(f"held net {name} has other wiring")

    rows = []
    for name in changed:
        if name not in final_nets:
            continue
        before = Net(start_nets[name]) if name in start_nets else None
        after = Net(final_nets[name])
        above = [layer for layer in after.layers() if layer_number(layer) > top_layer]
        if above:
            faults.append(f"changed net {name} has wiring on {' '.join(above)}, above the top signal layer")
        if len(after.pins) > 1 and not after.wiring:
            faults.append(f"changed net {name} has {len(after.pins)} pins and no wiring")
        rows.append((name, before, after))
    return held, rows


def spares_used(start, final, changed):
    start_nets = start.named("NETS")
    final_nets = final.named("NETS")
    used = {}
    for name in changed:
        if TIE_NET.match(name) or name not in final_nets:
            continue
        before = set(Net(start_nets[name]).pins) if name in start_nets else set()
        for pin in set(Net(final_nets[name]).pins) - before:
            instance, _, terminal = pin.partition(" ")
            if SPARE.match(instance):
                used.setdefault(instance, []).append(f"{terminal}={name}")
    masters = {}
    for entry in final.sections["COMPONENTS"]:
        words = entry[0].split()
        if words[1] in used:
            masters[words[1]] = words[2]
    return [(instance, masters.get(instance, "?"), sorted(pins)) for instance, pins in sorted(used.items())]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="final DEF of the layout that the change starts from")
    parser.add_argument("--final", required=True, help="final DEF of the change")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--settings", required=True, help="flow settings, for the signal layers")
    parser.add_argument("-o", "--output", required=True, help="net report")
    arguments = parser.parse_args()

    faults = []
    try:
        with open(arguments.nets) as handle:
            changed = sorted({line.strip() for line in handle if line.strip()})
        if not changed:
            raise Unreadable(f"{arguments.nets} lists no net")
        bottom, top = signal_layers(arguments.settings)
        top_layer = layer_number(top)
        start = Design(arguments.start)
        final = Design(arguments.final)
        cells = compare_components(start, final, faults)
        compare_sections(start, final, faults)
        held, rows = compare_nets(start, final, changed, top_layer, faults)
        spares = spares_used(start, final, changed)
    except (OSError, Unreadable) as error:
        print(f"check_change: {error}", file=sys.stderr)
        sys.exit(1)

    units = 1000.0
    for statement in start.statements:
        if statement.startswith("UNITS DISTANCE MICRONS"):
            units = float(statement.split()[3])
    lines = [f"start {arguments.start}", f"final {arguments.final}", ""]
    lines.append(f"{len(rows)} nets routed again (pins, wire um and vias before -> after, layers after)")
    for name, before, after in rows:
        pins = f"{len(before.pins) if before else 0} -> {len(after.pins)}"
        length = f"{before.length() / units if before else 0:.2f} -> {after.length() / units:.2f}"
        vias = f"{before.vias() if before else 0} -> {after.vias()}"
        changed_text = "" if before is None or before.pins != after.pins or not before.same_wiring(after) else ", unchanged"
        lines.append(f"  {name}: pins {pins}, um {length}, vias {vias}, {' '.join(after.layers()) or 'no wiring'}{changed_text}")
    lines.append("")
    lines.append(f"{len(spares)} spare cells used")
    for instance, master, pins in spares:
        lines.append(f"  {instance} {master} {' '.join(pins)}")
    lines.append("")
    lines.append(f"{held} held nets, {cells} cells, signal layers {bottom} to {top}")
    lines.append("")
    if faults:
        lines += [f"FAIL: {fault}" for fault in faults]
    else:
        lines.append("PASS: every held net's wiring and every cell, pin, supply and fill shape as in the start; "
                     "changed nets within the signal layers")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("FAIL", "PASS"))))
    sys.exit(1 if faults else 0)


main()
