#!/usr/bin/env python3
"""Reports the targets that sign-off does not measure, each with its measured value."""

import argparse
import glob
import gzip
import math
import os
import re
import statistics
import sys
from collections import Counter

import check_floorplan as floorplan
from cell_classes import PHYSICAL, class_of, flavour_of

PLANNED_CELLS = 50000
SLVT_SHARE = 0.32
LATENCY_CYCLES = 11
PORT_SKEW_PS = 30.0
MACRO_SLEW_PS = 60.0
EDGE_UM = 1.0

# the plan's count is an estimate, and sign-off's size rule allows 1.5 times the planned cells.
# The same factor holds here in both directions, because a netlist a third smaller than the
# plan has lost logic as surely as one half again larger has outgrown the floorplan.
CELL_RATIO = 1.5

STANDARD_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
SINK = re.compile(r"^sink (\S+) (port|macro|register) (\S+) (-?[\d.]+) (-?[\d.]+) (\S.*)$")
FIGURE = re.compile(r"^FIGURE single_pass_latency_cycles (-?\d+)\s*$", re.M)
LEAF = re.compile(r"^leaf (\d+) (\d+) ([\d.]+) ([\d.]+) (\S+) (\S+) (\S+)$")

SPARE = re.compile(r"^spare_(\d+)_(tie)?(\d+)$")
# spares that a metal-only patch connects, which count as functional cells (--used-spares)
USED_SPARES = set()
TIE = re.compile(r"^TIE(LO|HI)x1_")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
DECAP = re.compile(r"^DECAPx(\d+)")
KEEPOUT_MARGIN_UM = 2.0
# no Liberty of the kit describes the decap cells, so DECAPxN is taken as N of these
DECAP_UNIT_CELL = "INVx1_ASAP7_75t_R"
DECAP_UNIT_PIN = "A"


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.not_run = 0

    def item(self, passed, name, target, measured):
        print(f"{'PASS' if passed else 'FAIL':<8} {name}: target {target}, measured {measured}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def skip(self, name, target, reason):
        print(f"{'NOT RUN':<8} {name}: target {target}, {reason}")
        self.not_run += 1


def percent(value):
    return f"{100 * value:.2f}%"


class Missing(Exception):
    pass


def read_layout(arguments):
    """Settings, cell views and the layout, or the reason they can't be read."""
    try:
        floorplan.check_level_files(arguments.settings, arguments.level)
        settings = floorplan.read_settings(arguments.settings)
        lef_files = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
        lef_files += [os.path.join(arguments.lef_dir, f"{macro}.lef") for macro in settings["macro_masters"].split()]
        lefs = floorplan.read_lefs(lef_files)
        design = floorplan.read_def(arguments.def_file)
    except (floorplan.Unreadable, KeyError, ValueError, IndexError) as error:
        return None, str(error)
    return {"settings": settings, "lefs": lefs, "design": design}, None


def setting(settings, name):
    if name not in settings:
        raise Missing(f"the settings set no {name}")
    try:
        return float(settings[name])
    except ValueError:
        raise Missing(f"{name} is not a number: {settings[name]!r}")


def floorplan_items(report, arguments, layout, layout_error):
    level = floorplan.LEVELS[arguments.level]
    if level.utilization_tolerance is None:
        utilization_target = f"at least {percent(level.utilization)}"
    else:
        utilization_target = f"{percent(level.utilization)} within {100 * level.utilization_tolerance:.1f} points"
    targets = {
        "starting utilization": utilization_target,
        "outline ratio": f"west-east {floorplan.TARGET_ASPECT} times north-south",
        "west link pins": "on the west edge, 25% to 75% from the south-west corner",
        "east link pins": f"on the east edge, {percent(arguments.east_span[0])} to {percent(arguments.east_span[1])} "
                          "from the south-east corner",
        "south pins": "register port, scan, clocks and resets on the south edge",
    }
    if level.own_floorplan:
        targets.update({
            "die area": f"at most {level.die_area:,.0f} um2",
            "row rounding": "an even number of rows, rounded down under the die area ceiling",
            "macro-free strips": f"at least {level.macro_strip} um each",
            "north row": "the order, orientations and channels of north_row",
            "south row": "the macros, sides and orientations of south_row",
            "macro keep-outs": "no cell within the halo of a macro",
            "keep-out setting": "the base's halo",
            "pin layers": "M4 or M6 on the link edges, M5 or M7 on the south edge",
            "south pins in the macro gaps": "every south pin outside the x-span of each south macro",
        })
    try:
        if layout is None:
            raise floorplan.Unreadable(layout_error)
        settings, lefs, design = layout["settings"], layout["lefs"], layout["design"]
        area, count = floorplan.netlist_area(arguments.synth_netlist, lefs)
        base_settings = floorplan.read_settings(arguments.settings[:1])
    except (floorplan.Unreadable, KeyError, ValueError, IndexError) as error:
        for name, target in targets.items():
            report.skip(name, target, f"cannot read the layout: {error}")
        return

    llx, lly, urx, ury = design["die"]
    width, height = urx - llx, ury - lly
    core_width = max(row[2] for row in design["rows"]) - min(row[0] for row in design["rows"])
    site_height = lefs["_sites"][settings["site_name"]][1]
    core_height = max(row[1] for row in design["rows"]) + site_height - min(row[1] for row in design["rows"])
    utilization = area / (core_width * core_height)
    report.item(floorplan.utilization_met(utilization, level), "starting utilization", targets["starting utilization"],
                f"{percent(utilization)} ({count} cells and macros of the synthesized netlist, {area:.0f} um2, "
                f"core {core_width:.2f} x {core_height:.2f} um)")
    aspect = width / height
    report.item(abs(aspect - floorplan.TARGET_ASPECT) <= floorplan.ASPECT_TOLERANCE * floorplan.TARGET_ASPECT,
                "outline ratio", targets["outline ratio"], f"{aspect:.4f} ({width:.3f} x {height:.3f} um)")
    if level.own_floorplan:
        try:
            for item in own_floorplan_items(design, settings, base_settings, lefs, level):
                report.item(*item)
        except (floorplan.Unreadable, KeyError, ValueError, IndexError) as error:
            for name in ("die area", "row rounding", "macro-free strips", "north row", "south row", "macro keep-outs",
                         "keep-out setting"):
                report.skip(name, targets[name], f"cannot read the layout: {error}")

    sides = {"west": [], "east": [], "south": []}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        for side, pattern in (("west", floorplan.WEST_PORTS), ("east", floorplan.EAST_PORTS),
                              ("south", floorplan.SOUTH_PORTS)):
            if pattern.fullmatch(base):
                sides[side].append((name, pin["location"]))

    for side, span in (("west", (0.25, 0.75)), ("east", tuple(arguments.east_span))):
        fractions = []
        off_edge = []
        for name, location in sides[side]:
            if location is None:
                off_edge.append(name)
                continue
            x, y = location
            if (x - llx if side == "west" else urx - x) > EDGE_UM:
                off_edge.append(name)
            fractions.append((y - lly) / height)
        if not fractions:
            report.item(False, f"{side} link pins", targets[f"{side} link pins"], "no placed pins")
            continue
        outside = [fraction for fraction in fractions if not span[0] <= fraction <= span[1]]
        report.item(not off_edge and not outside, f"{side} link pins", targets[f"{side} link pins"],
                    f"{len(sides[side])} pins from {percent(min(fractions))} to {percent(max(fractions))}, "
                    f"{len(off_edge)} off the edge, {len(outside)} outside the span")

    off_edge = [name for name, location in sides["south"] if location is None or location[1] - lly > EDGE_UM]
    report.item(bool(sides["south"]) and not off_edge, "south pins", targets["south pins"],
                f"{len(sides['south'])} pins, {len(off_edge)} off the south edge {off_edge[:3]}")

    if level.own_floorplan:
        wrong = [name for side, layers in (("west", floorplan.HORIZONTAL_PIN_LAYERS),
                                           ("east", floorplan.HORIZONTAL_PIN_LAYERS),
                                           ("south", floorplan.VERTICAL_PIN_LAYERS))
                 for name, _ in sides[side] if not design["pins"][name]["layers"] <= layers]
        pins = sum(len(names) for names in sides.values())
        report.item(pins > 0 and not wrong, "pin layers", targets["pin layers"],
                    f"{pins} pins, {len(wrong)} on another layer {wrong[:3]}")
        report.item(*floorplan.south_gap_item(design, lefs))


def own_floorplan_items(design, settings, base_settings, lefs, level):
    """Outline, macro rows and keep-outs of a level with a floorplan of its own."""
    items = floorplan.die_items(design, lefs, settings, level)
    core = floorplan.core_box(design, lefs, settings)
    boxes = {name: floorplan.placed_box(macro, lefs, design["dbu"])
             for name, macro in floorplan.macros_of(design, lefs).items()}
    west, east = floorplan.macro_strips(boxes, core)
    items.append((west >= level.macro_strip and east >= level.macro_strip, "macro-free strips",
                  f"at least {level.macro_strip} um each", f"west {west:.3f} um, east {east:.3f} um"))
    items += floorplan.arrangement_items(design, settings, lefs, core)
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    intruders = floorplan.keepout_intruders(design, lefs, boxes, halo_x, halo_y)
    items.append((not intruders, "macro keep-outs", f"no cell within {halo_x} x {halo_y} um of a macro",
                  f"{len(boxes)} macros, {len(intruders)} cells in a keep-out {intruders[:3]}"))
    items.append(floorplan.halo_item(settings, base_settings))
    return items


def same_pins_item(report, arguments):
    name = "pins and outline of the base"
    target = f"every pin on the layer and at the place of {arguments.same_pins}, and the same die"
    try:
        base = floorplan.read_def(arguments.same_pins)
        design = floorplan.read_def(arguments.def_file)
    except (floorplan.Unreadable, KeyError, ValueError, IndexError) as error:
        report.skip(name, target, f"cannot read the layouts: {error}")
        return
    signals = {pin_name: pin for pin_name, pin in base["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not signals:
        report.skip(name, target, f"no signal pin in {arguments.same_pins}")
        return
    moved = []
    for pin_name, pin in signals.items():
        other = design["pins"].get(pin_name)
        if other is None or other["location"] != pin["location"] or other["layers"] != pin["layers"]:
            moved.append(pin_name)
    extra = sorted(set(pin_name for pin_name, pin in design["pins"].items()
                       if pin["use"] not in ("POWER", "GROUND")) - set(signals))
    same_die = design["die"] == base["die"]
    report.item(not moved and not extra and same_die, name, target,
                f"{len(signals)} pins, {len(moved)} moved or missing {moved[:3]}, {len(extra)} added {extra[:3]}, "
                f"die {'the same' if same_die else 'different'}")


def spares_and_decap(design):
    """Spare logic, spare tie and decap cells, and the nets on spare pins with their connections."""
    cells = {name: component for name, component in design["components"].items()
             if class_of(component["master"], name) in ("spare", "spare tie", "decap")}
    spare_names = {name for name, component in cells.items() if not DECAP.match(component["master"])}
    nets = {}
    for net, terminals in design["nets"].items():
        if any(terminal[0] in spare_names for terminal in terminals):
            nets[net] = frozenset(connections(design, net))
    return cells, nets


def same_spares_item(report, arguments, layout, layout_error):
    name = "spares and decap as the base's"
    target = (f"every spare, spare tie and decap cell of {arguments.same_spares} with its name, cell, place and "
              "orientation, and every net on a spare pin with the same connections")
    if layout is None:
        report.skip(name, target, f"cannot read the layout: {layout_error}")
        return
    try:
        base = floorplan.read_def(arguments.same_spares)
    except (floorplan.Unreadable, KeyError, ValueError, IndexError) as error:
        report.skip(name, target, f"cannot read the base: {error}")
        return
    base_cells, base_nets = spares_and_decap(base)
    cells, nets = spares_and_decap(layout["design"])
    components = layout["design"]["components"]
    scale = base["dbu"]

    def shown(value):
        if isinstance(value, tuple):
            return f"({value[0] / scale:.3f}, {value[1] / scale:.3f})"
        return value

    decaps = sum(1 for component in base_cells.values() if DECAP.match(component["master"]))
    if decaps == 0 or decaps == len(base_cells) or not base_nets:
        report.item(False, name, target, f"the base has {len(base_cells) - decaps:,} spare and tie cells, "
                                         f"{decaps:,} decap cells and {len(base_nets)} spare nets")
        return

    differing = []
    missing = []
    for cell, component in sorted(base_cells.items()):
        other = components.get(cell)
        if other is None:
            missing.append(cell)
            continue
        changes = [f"{key} {shown(component[key])} to {shown(other[key])}"
                   for key in ("master", "location", "orientation") if other[key] != component[key]]
        if changes:
            differing.append(f"{cell} {', '.join(changes)}")
    extra = sorted(set(cells) - set(base_cells))
    # nets on a used spare's pins, in either layout, are the patch's own
    patched = {net for table in (base_nets, nets) for net, terminals in table.items()
               if any(terminal[0] in USED_SPARES for terminal in terminals)}
    rewired = sorted(net for net in set(base_nets) | set(nets) if base_nets.get(net) != nets.get(net) and net not in patched)
    report.item(not differing and not missing and not extra and not rewired, name, target,
                f"{len(base_cells) - decaps:,} spare and tie cells and {decaps:,} decap cells in the base, "
                f"{len(differing):,} differ {differing[:3]}, {len(missing):,} missing {missing[:3]}, "
                f"{len(extra):,} added {extra[:3]}, {len(base_nets)} spare nets, {len(rewired)} connected "
                f"otherwise {rewired[:3]}"
                + (f", {len(patched)} nets on the {len(USED_SPARES)} used spares left to the patch" if USED_SPARES else ""))


def used_spares_item(report, patch, layout, layout_error):
    name = "spares used by the patch"
    target = f"every spare that {patch} connects is a spare cell of the layout"
    try:
        with open(patch) as handle:
            lines = [line.split("#", 1)[0].split() for line in handle]
    except OSError as error:
        report.skip(name, target, f"cannot read the patch: {error}")
        return
    USED_SPARES.update(words[1] for words in lines if len(words) == 4 and words[0] == "connect" and SPARE.match(words[1]))
    if layout is None:
        report.skip(name, target, f"cannot read the layout: {layout_error}")
        return
    components = layout["design"]["components"]
    missing = sorted(spare for spare in USED_SPARES if spare not in components)
    report.item(bool(USED_SPARES) and not missing, name, target,
                f"{len(USED_SPARES)} spares connected, {len(missing)} not in the layout {missing[:3]}")


def same_pin_order_item(report, arguments):
    name = "pin order of the base"
    target = "the pin names, layers and order along each edge of the base, positions free"
    if not arguments.same_pin_order:
        report.skip(name, target, "no base layout given (--same-pin-order)")
        return
    try:
        base = floorplan.read_def(arguments.same_pin_order, pins_only=True)
        design = floorplan.read_def(arguments.def_file, pins_only=True)
    except (floorplan.Unreadable, KeyError, ValueError, IndexError) as error:
        report.skip(name, target, f"cannot read the layouts: {error}")
        return
    report.item(*floorplan.pin_order_item(design, base, arguments.same_pin_order))


def cell_items(report, netlist, layout):
    count_target = f"about {PLANNED_CELLS:,} functional cells, within {CELL_RATIO} times either way"
    slvt_target = f"at most {percent(SLVT_SHARE)} of functional cells"
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        report.skip("functional cells", count_target, f"cannot read the netlist: {error}")
        report.skip("SLVT share", slvt_target, f"cannot read the netlist: {error}")
        return

    flavours = {"R": 0, "L": 0, "SL": 0}
    physical = Counter()
    for master, flavour, name in STANDARD_CELL.findall(text):
        kind = class_of(master, name)
        if name.lstrip("\\") in USED_SPARES:
            kind = "functional"
        if kind in PHYSICAL:
            physical[kind] += 1
        else:
            flavours[flavour] += 1
    cells = sum(flavours.values())
    if cells == 0:
        report.item(False, "functional cells", count_target, f"no functional cell in {netlist}")
        report.item(False, "SLVT share", slvt_target, f"no functional cell in {netlist}")
        return
    ratio = cells / PLANNED_CELLS
    report.item(1 / CELL_RATIO <= ratio <= CELL_RATIO, "functional cells", count_target,
                f"{cells:,} ({100 * (ratio - 1):+.1f}% against the plan), "
                f"{sum(physical.values()):,} spare and physical cells of the netlist left out")
    share = flavours["SL"] / cells
    report.item(share <= SLVT_SHARE, "SLVT share", slvt_target,
                f"{percent(share)} ({flavours['SL']:,} SLVT, {flavours['L']:,} LVT, {flavours['R']:,} RVT)")
    if layout is not None:
        placed = Counter(class_of(component["master"], name) for name, component in layout["design"]["components"].items()
                         if flavour_of(component["master"]) is not None)
        print("         spare and physical cells of the layout, not counted: "
              + ", ".join(f"{kind} {placed[kind]:,}" for kind in PHYSICAL))


def spare_cell_list(settings):
    """Masters of one cluster with their counts."""
    if "spare_cells" not in settings:
        raise Missing("the settings set no spare_cells")
    cells = Counter(floorplan.tcl_words(settings["spare_cells"], "spare_cells"))
    if not cells or any(len(master.split()) != 1 for master in cells):
        raise Missing(f"spare_cells is not a list of cell names: {settings['spare_cells'][:80]!r}")
    return cells


def spare_clusters(layout):
    """Spare logic and tie cells by cluster, with each cluster's box, and the spare names out of pattern."""
    design, lefs = layout["design"], layout["lefs"]
    clusters = {}
    misnamed = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            misnamed.append(name)
            continue
        cluster = clusters.setdefault(match.group(1), {"logic": {}, "ties": {}, "unplaced": [], "box": None})
        cluster["ties" if match.group(2) else "logic"][name] = component
        if component["location"] is None or component["master"] not in lefs:
            cluster["unplaced"].append(name)
            continue
        box = floorplan.placed_box(component, lefs, design["dbu"])
        if cluster["box"] is None:
            cluster["box"] = box
        else:
            cluster["box"] = (min(cluster["box"][0], box[0]), min(cluster["box"][1], box[1]),
                              max(cluster["box"][2], box[2]), max(cluster["box"][3], box[3]))
    return clusters, misnamed


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def cluster_item(layout, clusters, misnamed):
    expected = spare_cell_list(layout["settings"])
    target = (f"every cluster exactly the {sum(expected.values())} cells of spare_cells and its TIELO or TIEHI "
              "tie cells, all placed")
    if not clusters:
        return False, target, f"no spare cluster in the layout, {len(misnamed)} spare_ names out of pattern {misnamed[:2]}"
    incomplete = []
    for index, cluster in sorted(clusters.items()):
        found = Counter(component["master"] for component in cluster["logic"].values())
        wrong_ties = [name for name, component in cluster["ties"].items() if not TIE.match(component["master"])]
        if found != expected or not cluster["ties"] or wrong_ties or cluster["unplaced"]:
            differences = [f"{number} {master} missing" for master, number in (expected - found).items()]
            differences += [f"{number} {master} extra" for master, number in (found - expected).items()]
            differences += [f"{len(cluster['ties'])} tie cells, {len(wrong_ties)} of another cell"]
            differences += [f"{len(cluster['unplaced'])} unplaced"] if cluster["unplaced"] else []
            incomplete.append(f"spare_{index} ({', '.join(differences)})")
    ties = [len(cluster["ties"]) for cluster in clusters.values()]
    return (not incomplete and not misnamed, target,
            f"{len(clusters)} clusters with {min(ties)} to {max(ties)} tie cells, {len(incomplete)} incomplete"
            f"{', first ' + incomplete[0] if incomplete else ''}, {len(misnamed)} spare_ names out of pattern "
            f"{misnamed[:2]}")


def reach_item(layout, clusters, misnamed):
    reach = setting(layout["settings"], "spare_reach")
    target = f"every register (spares aside) within {reach} um of a cluster centre"
    design, lefs = layout["design"], layout["lefs"]
    centres = [(index, centre(cluster["box"])) for index, cluster in clusters.items() if cluster["box"]]
    if not centres:
        return False, target, "no placed spare cluster"
    worst = (0.0, None, None)
    registers = 0
    for name, component in design["components"].items():
        if not REGISTER.match(component["master"]) or name.startswith("spare_"):
            continue
        if component["location"] is None:
            raise Missing(f"register {name} is not placed")
        registers += 1
        x, y = centre(floorplan.placed_box(component, lefs, design["dbu"]))
        distance, index = min((math.hypot(x - cx, y - cy), index) for index, (cx, cy) in centres)
        if distance > worst[0]:
            worst = (distance, name, index)
    if registers == 0:
        return False, target, "no register in the layout"
    return (worst[0] <= reach, target,
            f"largest {worst[0]:.2f} um, from {worst[1]} to the centre of spare_{worst[2]} "
            f"({registers:,} registers, {len(centres)} clusters)")


def connections(design, net):
    """Pins of a net; the DEF reader also returns the points of its routing, which name no cell."""
    return [terminal for terminal in design["nets"][net]
            if terminal[0] in design["components"] or terminal[0] == "PIN"]


def tie_nets(layout, clusters):
    """Net of every spare pin, and the net and loads of every tie cell."""
    design, lefs = layout["design"], layout["lefs"]
    spare_names = {name for cluster in clusters.values() for group in ("logic", "ties") for name in cluster[group]}
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            if terminal[0] in spare_names:
                net_of[terminal] = net
    ties = {}
    for cluster in clusters.values():
        for name, component in cluster["ties"].items():
            outputs = [pin for pin, view in lefs[component["master"]]["pins"].items() if view["direction"] == "OUTPUT"]
            nets = [net_of[(name, pin)] for pin in outputs if (name, pin) in net_of]
            ties[name] = (nets, [terminal for net in nets for terminal in connections(design, net) if terminal[0] != name])
    return net_of, ties


def isolation_item(layout, clusters, misnamed):
    target = "every spare input on a tie net of its own cluster, no spare output or tie net reaching other cells"
    design, lefs = layout["design"], layout["lefs"]
    if not clusters:
        return False, target, "no spare cluster"
    net_of, ties = tie_nets(layout, clusters)
    tie_of_net = {net: index for index, cluster in clusters.items() for name in cluster["ties"]
                  for net in ties[name][0]}
    inputs = 0
    wrong_inputs = []
    connected_outputs = []
    for index, cluster in sorted(clusters.items()):
        for name, component in sorted(cluster["logic"].items()):
            if name in USED_SPARES:
                continue
            master = component["master"]
            if master not in lefs:
                raise Missing(f"no cell view of {master}")
            for pin, view in lefs[master]["pins"].items():
                net = net_of.get((name, pin))
                if view["direction"] == "INPUT":
                    inputs += 1
                    if net is None or tie_of_net.get(net) != index:
                        wrong_inputs.append(f"{name}/{pin} on {net or 'no net'}")
                elif view["direction"] == "OUTPUT" and net is not None and len(connections(design, net)) > 1:
                    connected_outputs.append(f"{name}/{pin} on {net}")
    outside = []
    for index, cluster in sorted(clusters.items()):
        for name in sorted(cluster["ties"]):
            for terminal in ties[name][1]:
                match = SPARE.match(terminal[0])
                if not match or match.group(1) != index or match.group(2):
                    outside.append(f"{name} drives {terminal[0]}/{terminal[1]}")
    return (inputs > 0 and not wrong_inputs and not connected_outputs and not outside, target,
            f"{inputs:,} spare inputs, {len(wrong_inputs)} off their own tie nets {wrong_inputs[:2]}, "
            f"{len(connected_outputs)} spare outputs connected {connected_outputs[:2]}, "
            f"{len(outside)} tie loads outside the cluster {outside[:2]}")


def tie_fanout_item(layout, clusters, misnamed):
    fanout = setting(layout["settings"], "spare_tie_fanout")
    target = f"at most {fanout:g} inputs on each spare tie cell"
    ties = [name for cluster in clusters.values() for name in cluster["ties"]]
    if not ties:
        return False, target, "no spare tie cell"
    _, nets = tie_nets(layout, clusters)
    loads = {name: nets[name][1] for name in ties}
    largest = max(ties, key=lambda name: len(loads[name]))
    unloaded = [name for name in ties if not loads[name]]
    return (len(loads[largest]) <= fanout, target,
            f"largest {len(loads[largest])} on {largest}, {len(ties)} tie cells, {len(unloaded)} with no load")


def unit_capacitance(liberty_dir):
    """Input capacitance in fF of the cell that one unit of decap is counted as, at the typical corner."""
    files = sorted(glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*")))
    if not files:
        raise Missing(f"no typical RVT INVBUF Liberty in {liberty_dir}")
    opener = gzip.open if files[0].endswith(".gz") else open
    try:
        with opener(files[0], "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise Missing(f"cannot read {files[0]}: {error}")
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", text, re.I)
    cell = re.search(rf"\bcell\s*\(\s*\"?{DECAP_UNIT_CELL}\"?\s*\)", text)
    if not unit or not cell:
        raise Missing(f"{files[0]} has no capacitive_load_unit or no cell {DECAP_UNIT_CELL}")
    following = re.search(r"\bcell\s*\(", text[cell.end():])
    body = text[cell.end():cell.end() + following.start()] if following else text[cell.end():]
    pin = re.search(rf"\bpin\s*\(\s*\"?{DECAP_UNIT_PIN}\"?\s*\)\s*\{{(.*?)\bcapacitance\s*:\s*([\d.]+)", body, re.S)
    if not pin:
        raise Missing(f"no capacitance of {DECAP_UNIT_CELL} pin {DECAP_UNIT_PIN} in {files[0]}")
    scale = 1000.0 if unit.group(1).lower() == "pf" else 1.0
    return float(pin.group(2)) * scale, os.path.basename(files[0])


def decap_cells(layout):
    return {name: component for name, component in layout["design"]["components"].items()
            if DECAP.match(component["master"])}


def decap_amount_item(layout, clusters, misnamed, liberty_dir):
    target_ff = setting(layout["settings"], "decap_target_ff")
    unit, source = unit_capacitance(liberty_dir)
    target = (f"at least {target_ff / 1000:.3f} pF, {math.ceil(target_ff / unit):,} units of DECAPx1 "
              f"at {unit:.4f} fF each ({DECAP_UNIT_CELL} pin {DECAP_UNIT_PIN} in {source})")
    sizes = Counter(int(DECAP.match(component["master"]).group(1)) for component in decap_cells(layout).values())
    if not sizes:
        return False, target, "no decap cell in the layout"
    units = sum(size * number for size, number in sizes.items())
    return (sum(sizes.values()) > 0 and units * unit >= target_ff, target,
            f"{units * unit / 1000:.3f} pF, {units:,} units in {sum(sizes.values()):,} cells ("
            + ", ".join(f"x{size} {number:,}" for size, number in sorted(sizes.items(), reverse=True)) + ")")


def decap_keepout_item(layout, clusters, misnamed):
    settings, design, lefs = layout["settings"], layout["design"], layout["lefs"]
    width = setting(settings, "port_column_width") + KEEPOUT_MARGIN_UM
    target = (f"no decap in the west or east {width:g} um edge strip of the core nor within "
              f"{KEEPOUT_MARGIN_UM:g} um of a spare cluster's box")
    decaps = decap_cells(layout)
    if not decaps:
        return False, target, "no decap cell in the layout"
    boxes = [cluster["box"] for cluster in clusters.values() if cluster["box"]]
    if not boxes:
        return False, target, f"{len(decaps):,} decap cells, no placed spare cluster to keep them from"
    llx, lly, urx, ury = floorplan.core_box(design, lefs, settings)
    regions = [("west strip", (llx, lly, llx + width, ury)), ("east strip", (urx - width, lly, urx, ury))]
    regions += [(f"cluster {index}", (box[0] - KEEPOUT_MARGIN_UM, box[1] - KEEPOUT_MARGIN_UM,
                                      box[2] + KEEPOUT_MARGIN_UM, box[3] + KEEPOUT_MARGIN_UM))
                for index, cluster in sorted(clusters.items()) for box in [cluster["box"]] if box]
    intruders = []
    for name, component in sorted(decaps.items()):
        if component["location"] is None:
            intruders.append(f"{name} unplaced")
            continue
        x1, y1, x2, y2 = floorplan.placed_box(component, lefs, design["dbu"])
        for region, (rx1, ry1, rx2, ry2) in regions:
            if x1 < rx2 - 1e-6 and x2 > rx1 + 1e-6 and y1 < ry2 - 1e-6 and y2 > ry1 + 1e-6:
                intruders.append(f"{name} in the {region}")
                break
    return (not intruders, target,
            f"{len(decaps):,} decap cells, {len(intruders)} in a kept-out region {intruders[:2]}, "
            f"core x {llx:.3f} to {urx:.3f} um, {len(boxes)} cluster boxes")


def spare_items(report, layout, layout_error, liberty_dir):
    items = [
        ("spare clusters", "every cluster exactly the cells of spare_cells and its tie cells", cluster_item),
        ("spare reach", "every register within spare_reach of a cluster centre", reach_item),
        ("spare isolation", "every spare input on a tie net of its own cluster, no spare output connected",
         isolation_item),
        ("spare tie fanout", "at most spare_tie_fanout inputs on each spare tie cell", tie_fanout_item),
        ("decap amount", "at least decap_target_ff", lambda *found: decap_amount_item(*found, liberty_dir)),
        ("decap keep-outs", "no decap in the port strips or beside a spare cluster", decap_keepout_item),
    ]
    if layout is None:
        for name, target, _ in items:
            report.skip(name, target, f"cannot read the layout: {layout_error}")
        return
    clusters, misnamed = spare_clusters(layout)
    for name, target, measure in items:
        try:
            passed, target, measured = measure(layout, clusters, misnamed)
        except (Missing, floorplan.Unreadable, KeyError) as error:
            report.skip(name, target, str(error))
            continue
        report.item(passed, name, target, measured)


def read_clock_report(path):
    """Sinks by clock and class, and the reason the report can't be used."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return None, f"no clock-tree report ({path})"
    sinks = []
    unclocked = []
    trees = 0
    parasitics = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "missing":
            return None, f"no layout with a clock tree ({words[1]} not found)"
        if words[0] == "failed":
            return None, f"the clock-tree measurement failed, see {words[1]}"
        if words[0] == "tree" and len(words) == 4:
            if words[2] != "built":
                return None, f"no clock tree in the layout: {words[3]} sinks on the net of port {words[1]}"
            trees += 1
        elif words[0] == "parasitics":
            parasitics = line.split(None, 1)[1]
        elif words[0] == "corner" and len(words) == 2:
            if words[1] != "slow":
                return None, f"{path} is taken at the {words[1]} corner, not the slow one"
        elif words[0] == "sink":
            match = SINK.match(line)
            if not match:
                return None, f"unparsed line in {path}: {line[:80]}"
            clocks, kind, side, arrival, slew, pin = match.groups()
            sinks.append({"clock": clocks, "class": kind, "side": side, "arrival": float(arrival),
                          "slew": float(slew), "pin": pin})
        elif words[0] == "unclocked" and len(words) >= 4:
            unclocked.append(line)
        else:
            return None, f"unparsed line in {path}: {line[:80]}"
    if unclocked:
        return None, f"{len(unclocked)} sinks on no clock, first {unclocked[0]}"
    if trees != 2 or parasitics is None or not sinks:
        return None, f"{path} is incomplete ({trees} trees, {len(sinks)} sinks, parasitics {parasitics})"
    return sinks, parasitics


def clock_items(report, path):
    port_target = f"every port register within {PORT_SKEW_PS:.0f} ps of their mean arrival"
    names = {
        "clk port registers": port_target,
        "cfg_clk port registers": port_target,
        "SRAM clock pins": f"within {PORT_SKEW_PS:.0f} ps of the mean arrival at the clk flip-flops",
        "SRAM clock-pin slew": f"at most {MACRO_SLEW_PS:.0f} ps",
    }
    sinks, detail = read_clock_report(path)
    if sinks is None:
        for name, target in names.items():
            report.skip(name, target, detail)
        return
    print(f"         clock arrivals at the slow corner, parasitics {detail}")

    for clock in ("clk", "cfg_clk"):
        name = f"{clock} port registers"
        ports = [sink for sink in sinks if sink["class"] == "port" and sink["clock"] == clock]
        unclocked = [sink["pin"] for sink in sinks
                     if sink["class"] == "port" and sink["clock"] not in ("clk", "cfg_clk")]
        if not ports:
            report.item(False, name, names[name], "no port register on this clock")
            continue
        arrivals = [sink["arrival"] for sink in ports]
        mean = statistics.fmean(arrivals)
        worst = max(abs(arrival - mean) for arrival in arrivals)
        sides = sorted({sink["side"] for sink in ports})
        report.item(worst <= PORT_SKEW_PS and not unclocked, name, names[name],
                    f"{len(ports)} registers ({', '.join(sides)}), insertion delay {min(arrivals):.1f} to "
                    f"{max(arrivals):.1f} ps, mean {mean:.1f} ps, {worst:.1f} ps from the mean, "
                    f"{len(unclocked)} port registers on no known clock {unclocked[:2]}")

    flops = [sink["arrival"] for sink in sinks if sink["class"] in ("port", "register") and sink["clock"] == "clk"]
    macros = [sink for sink in sinks if sink["class"] == "macro"]
    if not flops or not macros:
        report.item(False, "SRAM clock pins", names["SRAM clock pins"],
                    f"{len(flops)} clk flip-flops and {len(macros)} SRAM clock pins found")
        report.item(False, "SRAM clock-pin slew", names["SRAM clock-pin slew"], "no SRAM clock pin found")
        return
    flop_mean = statistics.fmean(flops)
    arrivals = [sink["arrival"] for sink in macros]
    worst = max(macros, key=lambda sink: abs(sink["arrival"] - flop_mean))
    report.item(abs(worst["arrival"] - flop_mean) <= PORT_SKEW_PS and all(sink["clock"] == "clk" for sink in macros),
                "SRAM clock pins", names["SRAM clock pins"],
                f"{len(macros)} pins, insertion delay {min(arrivals):.1f} to {max(arrivals):.1f} ps against "
                f"a flip-flop mean of {flop_mean:.1f} ps, worst {worst['arrival'] - flop_mean:+.1f} ps at {worst['pin']}")
    slowest = max(macros, key=lambda sink: sink["slew"])
    report.item(slowest["slew"] <= MACRO_SLEW_PS, "SRAM clock-pin slew", names["SRAM clock-pin slew"],
                f"{slowest['slew']:.1f} ps at {slowest['pin']}")


def read_leaf_report(path):
    """Leaf nets of the clock tree at the typical corner, and the reason the report can't be used."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return None, f"no clock leaf report ({path})"
    leaves = []
    listed = None
    corner = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "missing":
            return None, f"no layout with a clock tree ({words[1]} not found)"
        if words[0] == "failed":
            return None, f"the clock leaf measurement failed, see {words[1]}"
        if words[0] == "tree" and len(words) == 4:
            if words[2] != "built":
                return None, f"no clock tree in the layout: {words[3]} sinks on the net of port {words[1]}"
        elif words[0] in ("parasitics", "corner"):
            corner = words[1] if words[0] == "corner" else corner
        elif words[0] == "leaf":
            match = LEAF.match(line)
            if not match:
                return None, f"unparsed line in {path}: {line[:80]}"
            sinks, registers, span, slew, driver, net, pin = match.groups()
            leaves.append({"sinks": int(sinks), "registers": int(registers), "span": float(span),
                           "slew": float(slew), "driver": driver, "net": net, "pin": pin})
        elif words[0] == "leaves" and len(words) == 2 and words[1].isdigit():
            listed = int(words[1])
        else:
            return None, f"unparsed line in {path}: {line[:80]}"
    if corner != "typical":
        return None, f"{path} is not taken at the typical corner (corner {corner})"
    if listed is None or listed != len(leaves) or not leaves:
        return None, f"{path} is incomplete ({len(leaves)} leaf lines, {listed} announced)"
    return leaves, None


def describe_leaf(leaf):
    return (f"{leaf['sinks']} sinks ({leaf['registers']} registers), span {leaf['span']:.2f} um, "
            f"slew {leaf['slew']:.1f} ps at TT, net {leaf['net']} from {leaf['driver']}")


def leaf_items(report, path, layout):
    names = {
        "clock leaf sinks": "at most clock_leaf_max_sinks sinks on every leaf net",
        "clock leaf span": "at most clock_leaf_max_span um half-perimeter of every leaf net's driver and sinks",
    }
    leaves, detail = read_leaf_report(path)
    if leaves is None or layout is None:
        for name, target in names.items():
            report.skip(name, target, detail or "cannot read the settings with the layout")
        return
    slowest = max(leaves, key=lambda leaf: leaf["slew"])
    print(f"         {len(leaves)} clock leaf nets, worst clock-pin slew at TT {slowest['slew']:.1f} ps "
          f"at {slowest['pin']}")
    for name, key, setting_name, unit in (("clock leaf sinks", "sinks", "clock_leaf_max_sinks", ""),
                                          ("clock leaf span", "span", "clock_leaf_max_span", " um")):
        try:
            limit = setting(layout["settings"], setting_name)
        except Missing as error:
            report.skip(name, names[name], str(error))
            continue
        largest = max(leaves, key=lambda leaf: leaf[key])
        over = sum(1 for leaf in leaves if leaf[key] > limit)
        report.item(over == 0, name, f"at most {limit:g}{unit} on every leaf net",
                    f"largest {describe_leaf(largest)}, {over} leaves over")


def latency_item(report, path):
    name = "one-pass latency"
    target = f"at most {LATENCY_CYCLES} cycles, FIGURE single_pass_latency_cycles of the latency run"
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        report.skip(name, target, f"no log of the latency run ({path})")
        return
    figures = FIGURE.findall(text)
    lines = text.rstrip().splitlines()
    passed = bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    if len(figures) != 1:
        last = lines[-1] if lines else "nothing"
        report.skip(name, target, f"{len(figures)} latency figures in {path}, which ends with: {last[:80]}")
        return
    cycles = int(figures[0])
    report.item(0 < cycles <= LATENCY_CYCLES and passed, name, target,
                f"{cycles} cycles, run {'passed' if passed else 'failed'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--synth-netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--netlist", required=True, help="netlist of the layout, for the cell count and SLVT share")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the flow's settings files, each read over the ones before it")
    parser.add_argument("--level", choices=sorted(floorplan.LEVELS), default="rde",
                        help="level whose outline, macro and pin targets apply")
    parser.add_argument("--clock-report", required=True, help="sink arrivals written from the clock-tree database")
    parser.add_argument("--clock-leaves", required=True, help="leaf nets of the clock tree at the typical corner")
    parser.add_argument("--latency-log", required=True, help="log of the testbench's latency run")
    parser.add_argument("--east-span", nargs=2, type=float, default=[0.45, 0.95], metavar=("LOW", "HIGH"),
                        help="share of the east edge that the east link spans; the ECO revision moves it")
    parser.add_argument("--same-pins", metavar="DEF",
                        help="layout whose pins and die this one must keep, for a level built on it")
    parser.add_argument("--same-spares", metavar="DEF",
                        help="layout whose spare, tie and decap cells and spare nets this one must keep")
    parser.add_argument("--used-spares", metavar="PATCH",
                        help="patch of a metal-only change: the spares that it connects count as functional cells")
    parser.add_argument("--same-pin-order", metavar="DEF",
                        help="layout whose pin names, layers and order along each edge this one must keep")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()

    report = Report()
    layout, layout_error = read_layout(arguments)
    floorplan_items(report, arguments, layout, layout_error)
    if arguments.used_spares:
        used_spares_item(report, arguments.used_spares, layout, layout_error)
    if arguments.same_pins:
        same_pins_item(report, arguments)
    if arguments.same_spares:
        same_spares_item(report, arguments, layout, layout_error)
    if arguments.same_pin_order or floorplan.LEVELS[arguments.level].own_floorplan:
        same_pin_order_item(report, arguments)
    cell_items(report, arguments.netlist, layout)
    spare_items(report, layout, layout_error, arguments.liberty_dir)
    clock_items(report, arguments.clock_report)
    leaf_items(report, arguments.clock_leaves, layout)
    latency_item(report, arguments.latency_log)
    if report.not_run:
        print(f"{report.not_run} targets not run count as failed")
    print(f"targets: {report.passed} passed, {report.failed + report.not_run} failed")
    return 0 if report.failed + report.not_run == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
