#!/usr/bin/env python3
"""Reports the targets that sign-off does not measure, each with its measured value."""

import argparse
import glob
import os
import re
import statistics
import sys

import check_floorplan as floorplan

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
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SINK = re.compile(r"^sink (\S+) (port|macro|register) (\S+) (-?[\d.]+) (-?[\d.]+) (\S.*)$")
FIGURE = re.compile(r"^FIGURE single_pass_latency_cycles (-?\d+)\s*$", re.M)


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


def floorplan_items(report, arguments):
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
        floorplan.check_level_files(arguments.settings, arguments.level)
        settings = floorplan.read_settings(arguments.settings)
        lef_files = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
        lef_files += [os.path.join(arguments.lef_dir, f"{macro}.lef") for macro in settings["macro_masters"].split()]
        lefs = floorplan.read_lefs(lef_files)
        design = floorplan.read_def(arguments.def_file)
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


def cell_items(report, netlist):
    count_target = f"about {PLANNED_CELLS:,}, within {CELL_RATIO} times either way"
    slvt_target = f"at most {percent(SLVT_SHARE)} of standard cells"
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        report.skip("standard cells", count_target, f"cannot read the netlist: {error}")
        report.skip("SLVT share", slvt_target, f"cannot read the netlist: {error}")
        return

    flavours = {"R": 0, "L": 0, "SL": 0}
    for master, flavour, name in STANDARD_CELL.findall(text):
        if not PHYSICAL_ONLY.match(master):
            flavours[flavour] += 1
    cells = sum(flavours.values())
    if cells == 0:
        report.item(False, "standard cells", count_target, f"no standard cell in {netlist}")
        report.item(False, "SLVT share", slvt_target, f"no standard cell in {netlist}")
        return
    ratio = cells / PLANNED_CELLS
    report.item(1 / CELL_RATIO <= ratio <= CELL_RATIO, "standard cells", count_target,
                f"{cells:,} ({100 * (ratio - 1):+.1f}% against the plan)")
    share = flavours["SL"] / cells
    report.item(share <= SLVT_SHARE, "SLVT share", slvt_target,
                f"{percent(share)} ({flavours['SL']:,} SLVT, {flavours['L']:,} LVT, {flavours['R']:,} RVT)")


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
    parser.add_argument("--latency-log", required=True, help="log of the testbench's latency run")
    parser.add_argument("--east-span", nargs=2, type=float, default=[0.45, 0.95], metavar=("LOW", "HIGH"),
                        help="share of the east edge that the east link spans; the ECO revision moves it")
    parser.add_argument("--same-pins", metavar="DEF",
                        help="layout whose pins and die this one must keep, for a level built on it")
    parser.add_argument("--same-pin-order", metavar="DEF",
                        help="layout whose pin names, layers and order along each edge this one must keep")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    report = Report()
    floorplan_items(report, arguments)
    if arguments.same_pins:
        same_pins_item(report, arguments)
    if arguments.same_pin_order or floorplan.LEVELS[arguments.level].own_floorplan:
        same_pin_order_item(report, arguments)
    cell_items(report, arguments.netlist)
    clock_items(report, arguments.clock_report)
    latency_item(report, arguments.latency_log)
    if report.not_run:
        print(f"{report.not_run} targets not run count as failed")
    print(f"targets: {report.passed} passed, {report.failed + report.not_run} failed")
    return 0 if report.failed + report.not_run == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
