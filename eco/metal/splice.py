#!/usr/bin/env python3
"""Put the new wiring of the changed nets, routed in a scratch session, into the patched DEF."""

import argparse
import os
import sys

from def_reader import Design, Net, Unreadable, entries, entry_name, open_text


def splice(patched_path, routed_path, names, output_path):
    routed = Design(routed_path)
    routed_nets = routed.named("NETS")
    missing = [name for name in names if name not in routed_nets]
    if missing:
        raise Unreadable(f"{routed_path} lacks {len(missing)} changed nets: {' '.join(missing[:10])}")
    new_entries = {name: routed_nets[name] for name in names}

    # every other net was special in the scratch session, so none of them may have wiring there
    stray = [name for name, entry in routed_nets.items() if name not in names and Net(entry).wiring]
    if stray:
        raise Unreadable(f"{routed_path} has wiring on {len(stray)} nets that were held: {' '.join(stray[:10])}")

    spliced = set()
    with open_text(patched_path) as handle, open(output_path, "w") as output:
        lines = iter(handle)
        vias = []
        for line in lines:
            output.write(line)
            words = line.split()
            if words[:1] == ["VIAS"]:
                vias = []
                for via_line in lines:
                    output.write(via_line)
                    if via_line.split()[:2] == ["END", "VIAS"]:
                        break
                    vias.append(via_line)
            if words[:1] == ["NETS"]:
                break
        # the router uses the kit's own vias, so the via definitions must stay as they are
        if [line.strip() for line in vias] != [line.strip() for entry in routed.sections.get("VIAS", []) for line in entry]:
            raise Unreadable(f"{routed_path} defines other vias than {patched_path}")

        body = []
        for line in lines:
            if line.split()[:2] == ["END", "NETS"]:
                break
            body.append(line)
        else:
            raise Unreadable(f"{patched_path}: NETS does not end")
        for entry in entries(body):
            name = entry_name(entry)
            if name in new_entries:
                old = Net(entry)
                new = Net(new_entries[name])
                if old.pins != new.pins or old.properties != new.properties:
                    raise Unreadable(f"net {name} has other pins or properties in {routed_path}")
                output.writelines(new_entries[name])
                spliced.add(name)
            else:
                output.writelines(entry)
        output.write(line)
        output.writelines(lines)

    if spliced != set(names):
        missing = sorted(set(names) - spliced)
        raise Unreadable(f"{patched_path} lacks {len(missing)} changed nets: {' '.join(missing[:10])}")
    return len(spliced)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the patch applied and the old wiring")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        with open_text(arguments.nets) as handle:
            names = [line.strip() for line in handle if line.strip()]
        count = splice(arguments.patched, arguments.routed, names, arguments.output)
    except Unreadable as error:
        if os.path.exists(arguments.output):
            os.remove(arguments.output)
        print(f"splice: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"splice: wiring of {count} changed nets written to {arguments.output}")


main()
