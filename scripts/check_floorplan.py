#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import sys
from dataclasses import dataclass

TARGET_ASPECT = 1.6
TOP_SIGNAL_LAYER = 7
MACRO_CHANNEL_UM = 7.0
SCAN_CHAINS = 32
ASPECT_TOLERANCE = 0.001


@dataclass(frozen=True)
class Level:
    utilization: float
    utilization_tolerance: float
    macro_strip: float
    die_area: float = None
    own_floorplan: bool = False


LEVELS = {
    # the outline is rounded to an even number of rows (0.54 um) and to whole sites
    # (0.054 um), which moves the core area by under 0.3%, or 0.16 points of
    # utilization; half a point allows that and nothing more
    "rde": Level(utilization=0.52, utilization_tolerance=0.005, macro_strip=25.0),
    # the compact outline is rounded down under its area ceiling, so its
    # utilization has a floor and no band
    "rde_compact": Level(utilization=0.65, utilization_tolerance=None, macro_strip=12.0, die_area=44730.0,
                         own_floorplan=True),
}

WEST_PORTS = re.compile(r"in_(valid|ready|header|meta)\b")
EAST_PORTS = re.compile(r"out_(valid|ready|header|meta)\b")
SOUTH_PORTS = re.compile(r"(cfg_|scan_)\w*|clk|rst_n")
HORIZONTAL_PIN_LAYERS = {"M4", "M6"}
VERTICAL_PIN_LAYERS = {"M5", "M7"}
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
DEF_ORIENTATIONS = {tcl: name for name, tcl in ORIENTATIONS.items()}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


def tcl_words(text, where):
    """Words of a Tcl command or list, each with its outer braces or quotes removed."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] in "{\"":
            close = "}" if text[index] == "{" else "\""
            depth = 0
            for end in range(index, len(text)):
                if close == "}" and text[end] == "{":
                    depth += 1
                elif text[end] == close and (close == "}" or end > index):
                    depth -= 1
                    if depth <= 0:
                        break
            else:
                raise Unreadable(f"{where}: unbalanced {text[index]} in {text[index:index + 60]!r}")
            words.append(text[index + 1:end])
            index = end + 1
            continue
        depth = 0
        end = index
        while end < len(text) and (depth > 0 or not text[end].isspace()):
            depth += {"[": 1, "{": 1, "]": -1, "}": -1}.get(text[end], 0)
            end += 1
        words.append(text[index:end])
        index = end
    return words


def read_setting_file(path):
    settings = {}
    command = []
    depth = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not command and (not line.strip() or line.strip().startswith("#")):
            continue
        command.append(line)
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise Unreadable(f"{path}:{number}: unbalanced braces")
        if depth > 0 or line.endswith("\\"):
            continue
        words = tcl_words("\n".join(command).replace("\\\n", " "), f"{path}:{number}")
        command = []
        if words and words[0] == "set":
            if len(words) != 3:
                raise Unreadable(f"{path}:{number}: unparsed setting {' '.join(words)[:80]}")
            settings[words[1]] = words[2].strip()
    if command:
        raise Unreadable(f"{path}: unbalanced braces at the end")
    return settings


def read_settings(paths):
    """The flow's settings, each file read over the ones before it."""
    settings = {}
    for path in paths:
        settings.update(read_setting_file(path))
    for name in ("start_utilization", "site_name", "macro_masters", "aspect_ratio", "macro_strip", "macro_channel",
                 "macro_halo_x", "macro_halo_y", "scan_chains", "signal_layers", "west_span", "east_span",
                 "port_column_width", "east_register_span"):
        if name not in settings:
            raise Unreadable(f"{' '.join(paths)} set no {name}")
    return settings


def check_level_files(paths, level):
    """A level's own settings file is read for that level's targets and for no other."""
    names = [os.path.splitext(os.path.basename(path))[0] for path in paths[1:]]
    others = [name for name in names if name in LEVELS and name != level]
    if others or (level != "rde" and level not in names):
        raise Unreadable(f"settings {' '.join(paths)} are not those of level {level}")


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        site = None
        pin = None
        layer = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None:
                site = words[1]
            elif words[0] == "SIZE" and name is None and site is not None:
                macros.setdefault("_sites", {})[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}, "block": False}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                macros[name]["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": None, "rects": []}
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                box = tuple(float(value) for value in words[1:5])
                macros[name]["pins"][pin]["rects"].append((layer, box))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not macros:
        raise Unreadable("no LEF macros read")
    return macros


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}$", text, re.S | re.M)
    if not match:
        raise Unreadable(f"DEF has no {section} section")
    for statement in match.group(1).split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def read_pins(text, scale):
    pins = {}
    for words in statements(text, "PINS"):
        pin = {"net": None, "use": "SIGNAL", "direction": None, "layers": set(), "location": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        pins[words[0]] = pin
    return pins


def read_def(path, pins_only=False):
    text = read_text(path)
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no units or die area")
    scale = float(units.group(1))
    design["dbu"] = scale
    design["die"] = tuple(int(value) / scale for value in die.groups())
    if pins_only:
        design["pins"] = read_pins(text, scale)
        return design

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(5)), int(match.group(7))
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    if not rows:
        raise Unreadable(f"{path} has no rows")
    design["rows"] = rows

    design["tracks"] = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        design["tracks"].setdefault((match.group(5), match.group(1)), (int(match.group(2)), int(match.group(4))))

    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[0], words[1]
        status, location, orientation = "UNPLACED", None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (int(words[index + 2]), int(words[index + 3]))
                orientation = words[index + 5]
        components[name] = {"master": master, "status": status, "location": location,
                            "orientation": orientation}
    design["components"] = components

    design["pins"] = read_pins(text, scale)

    nets = {}
    wire_layers = {}
    for words in statements(text, "NETS"):
        name = words[0]
        terminals = []
        layers = set()
        index = 1
        while index < len(words):
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                terminals.append((words[index + 1], words[index + 2]))
                index += 4
                continue
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layers.add(words[index + 1])
            index += 1
        nets[name] = terminals
        wire_layers[name] = layers
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    return design


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def netlist_area(path, lefs):
    text = read_text(path)
    area = 0.0
    count = 0
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        master = match.group(1)
        if master in lefs and lefs[master]["size"]:
            width, height = lefs[master]["size"]
            area += width * height
            count += 1
    if count == 0:
        raise Unreadable(f"{path} holds no cell of the libraries")
    return area, count


def placed_box(component, lefs, scale):
    width, height = lefs[component["master"]]["size"]
    x, y = component["location"][0] / scale, component["location"][1] / scale
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_point(component, lefs, scale, pin):
    """Centre of a macro pin's first shape, in the placed orientation."""
    width, height = lefs[component["master"]]["size"]
    layer, (x1, y1, x2, y2) = lefs[component["master"]]["pins"][pin]["rects"][0]
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    orientation = component["orientation"]
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("S", "FS"):
        y = height - y
    ox, oy = component["location"][0] / scale, component["location"][1] / scale
    return layer, ox + x, oy + y


def core_box(design, lefs, settings):
    core_llx = min(row[0] for row in design["rows"])
    core_lly = min(row[1] for row in design["rows"])
    core_urx = max(row[2] for row in design["rows"])
    core_ury = max(row[1] for row in design["rows"]) + lefs["_sites"][settings["site_name"]][1]
    return (core_llx, core_lly, core_urx, core_ury)


def utilization_met(utilization, level):
    if level.utilization_tolerance is None:
        return utilization >= level.utilization
    return abs(utilization - level.utilization) <= level.utilization_tolerance


def check_outline(report, design, settings, lefs, netlist, level):
    llx, lly, urx, ury = design["die"]
    width, height = urx - llx, ury - lly
    aspect = width / height
    report.item(abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE * TARGET_ASPECT, "outline ratio",
                f"{width:.3f} x {height:.3f} um, west-east {aspect:.4f} times north-south, target {TARGET_ASPECT}")

    core = core_box(design, lefs, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area, count = netlist_area(netlist, lefs)
    utilization = area / core_area
    if level.utilization_tolerance is None:
        target = f"at least {100 * level.utilization:.0f}%"
    else:
        target = f"{100 * level.utilization:.0f}% within {100 * level.utilization_tolerance:.1f} points"
    report.item(float(settings["start_utilization"]) == level.utilization, "utilization setting",
                f"flow starts from {settings['start_utilization']}, target {level.utilization}")
    report.item(utilization_met(utilization, level), "starting utilization",
                f"{count} cells and macros of the synthesized netlist, {area:.1f} um2 over a core of "
                f"{core_area:.1f} um2: {100 * utilization:.2f}%, target {target}")
    return core


def die_items(design, lefs, settings, level):
    """Area ceiling of the die, and rows rounded down to an even count under it."""
    llx, lly, urx, ury = design["die"]
    width, height = urx - llx, ury - lly
    area = width * height
    site_width, row_height = lefs["_sites"][settings["site_name"]]
    core = core_box(design, lefs, settings)
    rows = round((core[3] - core[1]) / row_height)

    # two rows more, at the outline ratio and whole sites, must break the ceiling
    taller = (rows + 2) * row_height
    wider = site_width * math.floor(TARGET_ASPECT * taller / site_width + 1e-6)
    next_area = (wider + width - (core[2] - core[0])) * (taller + height - (core[3] - core[1]))
    return [
        (area <= level.die_area, "die area", f"at most {level.die_area:,.0f} um2",
         f"{area:,.0f} um2 ({width:.3f} x {height:.3f} um)"),
        (rows % 2 == 0 and next_area > level.die_area, "row rounding",
         f"an even number of rows, two more breaking {level.die_area:,.0f} um2",
         f"{rows} rows of {row_height} um, {rows + 2} would give {next_area:,.0f} um2"),
    ]


def macros_of(design, lefs):
    return {name: component for name, component in design["components"].items()
            if lefs.get(component["master"], {}).get("block")}


def macro_strips(boxes, core):
    west = min(box[0] for box in boxes.values()) - core[0]
    east = core[2] - max(box[2] for box in boxes.values())
    return west, east


def keepout_intruders(design, lefs, boxes, halo_x, halo_y):
    """Cells that sit within the halo of a macro."""
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes.values()]
    intruders = []
    for name, component in design["components"].items():
        if name in boxes or component["location"] is None:
            continue
        box = placed_box(component, lefs, design["dbu"])
        for keepout in keepouts:
            if box[0] < keepout[2] - 1e-6 and keepout[0] < box[2] - 1e-6 \
                    and box[1] < keepout[3] - 1e-6 and keepout[1] < box[3] - 1e-6:
                intruders.append(name)
                break
    return intruders


def check_macros(report, design, settings, lefs, core, level):
    scale = design["dbu"]
    macros = macros_of(design, lefs)
    report.item(len(macros) == 20, "macro count", f"{len(macros)} macros, 20 expected")

    unfixed = [name for name, macro in macros.items() if macro["status"] not in ("FIXED", "FIRM")]
    report.item(not unfixed, "macros fixed", f"{len(unfixed)} not fixed {unfixed[:3]}")

    grid = round(0.001 * scale)
    off_grid = [name for name, macro in macros.items()
                if macro["location"] is None or macro["location"][0] % grid or macro["location"][1] % grid]
    report.item(not off_grid, "manufacturing grid", f"{len(off_grid)} macros off the 1 nm grid {off_grid[:3]}")

    boxes = {name: placed_box(macro, lefs, scale) for name, macro in macros.items()}
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    report.item(not outside, "macros inside the core", f"{len(outside)} outside {outside[:3]}")

    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.item(not overlaps, "macro overlaps", f"{len(overlaps)} overlapping pairs {overlaps[:2]}")

    west, east = macro_strips(boxes, core)
    report.item(west >= level.macro_strip and east >= level.macro_strip, "macro-free strips",
                f"west {west:.2f} um, east {east:.2f} um, at least {level.macro_strip} um each")

    # signal pins on M4 tracks, read data nearer the central band than the clock
    track_start, track_step = design["tracks"].get(("M4", "Y"), (None, None))
    middle = (core[1] + core[3]) / 2
    off_track = []
    wrong_way = []
    for name, macro in macros.items():
        pins = lefs[macro["master"]]["pins"]
        for pin in pins:
            if pins[pin]["direction"] in ("INPUT", "OUTPUT"):
                layer, x, y = pin_point(macro, lefs, scale, pin)
                if layer == "M4" and (track_step is None or (round(y * scale) - track_start) % track_step):
                    off_track.append(f"{name}/{pin}")
        data = "rd_out[0]" if "rd_out[0]" in pins else "rdata_out[0]"
        clock = "clk" if "clk" in pins else "rclk"
        if abs(pin_point(macro, lefs, scale, data)[2] - middle) >= abs(pin_point(macro, lefs, scale, clock)[2] - middle):
            wrong_way.append(f"{name} {ORIENTATIONS.get(macro['orientation'], macro['orientation'])}")
    report.item(not off_track, "macro pins on M4 tracks", f"{len(off_track)} pins off track {off_track[:3]}")
    report.item(not wrong_way, "macro orientation",
                f"{len(wrong_way)} macros with read data away from the core band {wrong_way[:3]}")

    # every pin edge faces a channel of the flow's width or a strip
    channel = float(settings["macro_channel"])
    narrow = []
    for name, macro in macros.items():
        box = boxes[name]
        pin_x = pin_point(macro, lefs, scale, "clk" if "clk" in lefs[macro["master"]]["pins"] else "rclk")[1]
        facing_west = pin_x < (box[0] + box[2]) / 2
        for other, other_box in boxes.items():
            if other == name or other_box[1] >= box[3] or box[1] >= other_box[3]:
                continue
            gap = box[0] - other_box[2] if facing_west else other_box[0] - box[2]
            if 0 <= gap < channel - 0.01:
                narrow.append(f"{name} {gap:.2f} um")
    report.item(not narrow, "pin channels",
                f"{len(narrow)} pin edges closer than {channel} um to a macro {narrow[:3]}")

    # rows around macros stay clear by the halo, so no cell sits in it
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    intruders = keepout_intruders(design, lefs, boxes, halo_x, halo_y)
    report.item(not intruders, "macro keep-outs",
                f"{len(intruders)} cells within {halo_x} x {halo_y} um of a macro {intruders[:3]}")


def find_macro(macros, unit, name, master):
    pattern = re.compile(rf"{re.escape(unit)}\\?[./]{re.escape(name)}\\?[./]")
    found = [instance for instance, macro in macros.items() if pattern.match(instance) and macro["master"] == master]
    return found[0] if len(found) == 1 else None


def arrangement_items(design, settings, lefs, core):
    """The macro rows of north_row and south_row, in order, orientation and spacing."""
    scale = design["dbu"]
    macros = macros_of(design, lefs)
    boxes = {name: placed_box(macro, lefs, scale) for name, macro in macros.items()}
    row_height = lefs["_sites"][settings["site_name"]][1]
    if "north_row" not in settings or "south_row" not in settings:
        raise Unreadable("the settings give no north_row or south_row")

    # north row, west to east, each macro abutting the one before or a channel away
    north = {}
    north_problems = []
    previous = None
    gap = 0.0
    for item in tcl_words(settings["north_row"], "north_row"):
        if item == "channel":
            gap += MACRO_CHANNEL_UM
            continue
        unit, name, orientation = tcl_words(item, "north_row")
        instance = find_macro(macros, unit, name, "fakeram_256x128")
        if instance is None:
            north_problems.append(f"{unit}.{name} not found once")
            continue
        north[name] = instance
        box = boxes[instance]
        placed = macros[instance]["orientation"]
        if placed != DEF_ORIENTATIONS.get(orientation):
            north_problems.append(f"{name} is {ORIENTATIONS.get(placed, placed)}, listed {orientation}")
        if not 0 <= core[3] - box[3] < row_height:
            north_problems.append(f"{name} {core[3] - box[3]:.3f} um below the north core edge")
        if previous is not None and abs(box[0] - boxes[previous][2] - gap) > 0.0005:
            north_problems.append(f"{name} {box[0] - boxes[previous][2]:.3f} um east of the macro before it, "
                                  f"{gap} um listed")
        previous = instance
        gap = 0.0
    others = [name for name, macro in macros.items()
              if macro["master"] == "fakeram_256x128" and name not in north.values()]
    if others:
        north_problems.append(f"{len(others)} 256x128 not listed {others[:2]}")

    # south row, each macro flush with one side of the north macro above it
    south = []
    south_problems = []
    for item in tcl_words(settings["south_row"], "south_row"):
        unit, name, master, above, side = tcl_words(item, "south_row")
        instance = find_macro(macros, unit, name, master)
        if instance is None or above not in north or side not in ("west", "east"):
            south_problems.append(f"{unit}.{name} {master} under {above} {side} not found")
            continue
        south.append(instance)
        box, north_box = boxes[instance], boxes[north[above]]
        orientation = "MX" if side == "west" else "R180"
        placed = macros[instance]["orientation"]
        offset = box[0] - north_box[0] if side == "west" else north_box[2] - box[2]
        if placed != DEF_ORIENTATIONS[orientation]:
            south_problems.append(f"{name} is {ORIENTATIONS.get(placed, placed)}, flush {side} wants {orientation}")
        if abs(offset) > 0.0005:
            south_problems.append(f"{name} {offset:.3f} um off the {side} side of {above}")
        if not 0 <= box[1] - core[1] < row_height:
            south_problems.append(f"{name} {box[1] - core[1]:.3f} um above the south core edge")
    others = sorted(set(macros) - set(north.values()) - set(south))
    if others:
        south_problems.append(f"{len(others)} macros in neither row {others[:2]}")

    return [
        (not north_problems, "north row",
         f"the 256x128 of north_row west to east in its orientations, abutting or {MACRO_CHANNEL_UM} um apart "
         "at each channel, on the north core edge",
         f"{len(north)} macros, {len(north_problems)} problems {north_problems[:3]}"),
        (not south_problems, "south row",
         "each macro of south_row on the south core edge, flush with the west side of its north macro as MX "
         "or the east side as R180",
         f"{len(south)} macros, {len(south_problems)} problems {south_problems[:3]}"),
    ]


def halo_item(settings, base_settings):
    halo = (float(settings["macro_halo_x"]), float(settings["macro_halo_y"]))
    base = (float(base_settings["macro_halo_x"]), float(base_settings["macro_halo_y"]))
    return (halo == base, "keep-out setting", f"the base's {base[0]} x {base[1]} um",
            f"{halo[0]} x {halo[1]} um")


def south_gap_item(design, lefs):
    """South pins stay in the gaps between the macros of the south row."""
    llx, lly, urx, ury = design["die"]
    spans = []
    for component in macros_of(design, lefs).values():
        if component["location"] is not None:
            box = placed_box(component, lefs, design["dbu"])
            if box[1] - lly < ury - box[3]:
                spans.append((box[0], box[2]))
    pins = [(name, pin["location"]) for name, pin in design["pins"].items()
            if SOUTH_PORTS.fullmatch(name.split("[")[0])]
    blocked = [f"{name} at {location[0]:.3f}" if location else f"{name} unplaced" for name, location in pins
               if location is None or any(low <= location[0] <= high for low, high in spans)]
    return (bool(spans) and bool(pins) and not blocked, "south pins in the macro gaps",
            "every south pin outside the x-span of each south macro",
            f"{len(pins)} pins beside {len(spans)} south macros, {len(blocked)} within a span {blocked[:3]}")


def edge_pins(design):
    """Signal pin names by die edge, each edge in order west to east or south to north."""
    llx, lly, urx, ury = design["die"]
    edges = {"west": [], "east": [], "south": [], "north": [], "unplaced": []}
    layers = {edge: set() for edge in edges}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            edges["unplaced"].append((0.0, name))
            continue
        x, y = pin["location"]
        edge = min((x - llx, "west"), (urx - x, "east"), (y - lly, "south"), (ury - y, "north"))[1]
        edges[edge].append((y if edge in ("west", "east") else x, name))
        layers[edge] |= pin["layers"]
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}, layers


def pin_order_item(design, base, base_path):
    """Pin names, layers and order along each edge as in the base, at positions of the level's own."""
    target = f"the pin names, layers and order along each edge of {base_path}, positions free"
    edges, layers = edge_pins(design)
    base_edges, base_layers = edge_pins(base)
    problems = []
    for edge, base_names in base_edges.items():
        names = edges[edge]
        if set(names) != set(base_names):
            missing = sorted(set(base_names) - set(names))
            added = sorted(set(names) - set(base_names))
            problems.append(f"{edge}: {len(missing)} missing {missing[:2]}, {len(added)} added {added[:2]}")
        elif names != base_names:
            place = next(index for index, (name, base_name) in enumerate(zip(names, base_names)) if name != base_name)
            problems.append(f"{edge}: {names[place]} at place {place + 1}, where the base has {base_names[place]}")
        changed = [name for name in base_names if name in design["pins"] and name in base["pins"]
                   and design["pins"][name]["layers"] != base["pins"][name]["layers"]]
        if changed:
            problems.append(f"{edge}: {len(changed)} pins on another layer than in the base {changed[:2]}")
    counts = ", ".join(f"{edge} {len(base_edges[edge])}" for edge in ("west", "east", "south") if base_edges[edge])
    return (bool(counts) and not problems, "pin order of the base", target,
            f"base pins {counts or 'none'}, {len(problems)} differences {problems[:3]}")


def check_pins(report, design, settings):
    llx, lly, urx, ury = design["die"]
    height = ury - lly
    west_span = [float(value) for value in settings["west_span"].split()]
    east_span = [float(value) for value in settings["east_span"].split()]
    edge = 1.0
    misplaced = {"west": [], "east": [], "south": [], "other": []}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            misplaced["other"].append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        base = name.split("[")[0]
        if WEST_PORTS.fullmatch(base):
            fraction = (y - lly) / height
            if x - llx > edge or not pin["layers"] <= HORIZONTAL_PIN_LAYERS \
                    or not west_span[0] <= fraction <= west_span[1]:
                misplaced["west"].append(f"{name} at {fraction:.3f} on {sorted(pin['layers'])}")
        elif EAST_PORTS.fullmatch(base):
            fraction = (y - lly) / height
            if urx - x > edge or not pin["layers"] <= HORIZONTAL_PIN_LAYERS \
                    or not east_span[0] <= fraction <= east_span[1]:
                misplaced["east"].append(f"{name} at {fraction:.3f} on {sorted(pin['layers'])}")
        elif SOUTH_PORTS.fullmatch(base):
            if y - lly > edge or not pin["layers"] <= VERTICAL_PIN_LAYERS:
                misplaced["south"].append(f"{name} at ({x:.2f}, {y:.2f}) on {sorted(pin['layers'])}")
        else:
            misplaced["other"].append(name)
    report.item(west_span == [0.25, 0.75], "west span setting", f"{west_span}, target [0.25, 0.75]")
    report.item(east_span == [0.45, 0.95], "east span setting", f"{east_span}, target [0.45, 0.95]")
    report.item(not misplaced["west"], "west link pins",
                f"{len(misplaced['west'])} off the west edge, 25% to 75%, M4 or M6 {misplaced['west'][:3]}")
    report.item(not misplaced["east"], "east link pins",
                f"{len(misplaced['east'])} off the east edge, 45% to 95% from the south, M4 or M6 "
                f"{misplaced['east'][:3]}")
    report.item(not misplaced["south"], "south edge pins",
                f"{len(misplaced['south'])} off the south edge on M5 or M7 {misplaced['south'][:3]}")
    report.item(not misplaced["other"], "other pins", f"{len(misplaced['other'])} ports of no known side "
                f"{misplaced['other'][:3]}")


def check_port_registers(report, design, settings, lefs):
    """Link registers stand in columns along their edges, wide enough for the revision's east span."""
    components = design["components"]
    nets = design["nets"]
    scale = design["dbu"]
    llx, lly, urx, ury = design["die"]
    height = ury - lly
    width = float(settings["port_column_width"])
    east_span = [float(value) for value in settings["east_register_span"].split()]
    west_span = [float(value) for value in settings["west_span"].split()]
    net_of = {terminal: net for net, terminals in nets.items() for terminal in terminals}

    def direction(component, pin):
        return lefs[components[component]["master"]]["pins"].get(pin, {}).get("direction")

    def registers(port, inward):
        found = set()
        pending = [design["pins"][port]["net"]]
        while pending:
            for component, pin in nets.get(pending.pop(), []):
                if component == "PIN" or (direction(component, pin) == "OUTPUT") == inward:
                    continue
                master = components[component]["master"]
                if re.match(r"(BUF|INV|HB)", master):
                    for other, other_direction in lefs[master]["pins"].items():
                        if other_direction["direction"] == ("OUTPUT" if inward else "INPUT"):
                            if (component, other) in net_of:
                                pending.append(net_of[(component, other)])
                elif re.match(r"(SDF|DFF)", master):
                    found.add(component)
        return found

    west = set()
    east = set()
    for port, pin in design["pins"].items():
        base = port.split("[")[0]
        if WEST_PORTS.fullmatch(base):
            west |= registers(port, pin["direction"] == "INPUT")
        elif EAST_PORTS.fullmatch(base):
            east |= registers(port, pin["direction"] == "INPUT")
    outside = []
    for name in west:
        x1, y1, x2, y2 = placed_box(components[name], lefs, scale)
        fraction = ((y1 + y2) / 2 - lly) / height
        if x2 - llx > width + 1e-6 or not west_span[0] <= fraction <= west_span[1]:
            outside.append(name)
    for name in east:
        x1, y1, x2, y2 = placed_box(components[name], lefs, scale)
        fraction = ((y1 + y2) / 2 - lly) / height
        if urx - x1 > width + 1e-6 or not east_span[0] <= fraction <= east_span[1]:
            outside.append(name)
    report.item(len(west) > 0 and len(east) > 0 and not outside, "link registers at the edges",
                f"{len(west)} west and {len(east)} east registers, {len(outside)} outside the {width} um "
                f"columns {outside[:3]}")


def check_layers(report, design, settings):
    top = layer_number(settings["signal_layers"].split("-")[-1])
    report.item(top is not None and top <= TOP_SIGNAL_LAYER, "signal layer setting",
                f"flow routes signals on {settings['signal_layers']}, at most M{TOP_SIGNAL_LAYER}")
    high = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
            and any((layer_number(layer) or 0) > TOP_SIGNAL_LAYER for layer in pin["layers"])]
    routed = [name for name, layers in design["wire_layers"].items()
              if any((layer_number(layer) or 0) > TOP_SIGNAL_LAYER for layer in layers)]
    report.item(not high and not routed, "signal layers in the layout",
                f"{len(high)} signal pins and {len(routed)} nets above M{TOP_SIGNAL_LAYER} {(high + routed)[:3]}")


def check_scan(report, design, settings, lefs):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def direction(component, pin):
        return lefs[components[component]["master"]]["pins"].get(pin, {}).get("direction")

    def is_buffer(component):
        return re.match(r"(BUF|INV|HB|CKINV)", components[component]["master"]) is not None

    def reach(net, seen):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        found = []
        for component, pin in nets.get(net, []):
            if component == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI" and components[component]["master"].startswith("SDFH"):
                found.append((component, pin))
            elif is_buffer(component) and direction(component, pin) == "INPUT" and component not in seen:
                seen.add(component)
                output = net_of.get((component, "Y"))
                if output:
                    found.extend(reach(output, seen))
        return found

    def clock_port(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            drivers = []
            for component, pin in nets[net]:
                if component == "PIN":
                    return pin
                if direction(component, pin) == "OUTPUT":
                    drivers.append(component)
            if len(drivers) != 1:
                return None
            driver = drivers[0]
            net = net_of.get((driver, "CLK")) or net_of.get((driver, "A"))
        return None

    # the spare flip-flops are scan cells that no chain may reach
    spare_flops = {name for name, component in components.items()
                   if component["master"].startswith("SDFH") and name.startswith("spare_")}
    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("SDFH") and name not in spare_flops}
    other_flops = sorted(name for name, component in components.items()
                         if re.match(r"(DFF|SDF|DHL|DLL)", component["master"])
                         and name not in scan_flops and name not in spare_flops)
    unscanned = [name for name in other_flops if not components[name]["master"].startswith("DFFASRHQN")]
    report.item(not unscanned, "unscanned flops",
                f"{len(other_flops)} kept, {len(unscanned)} of them not reset synchronizers {unscanned[:3]}")

    chains = []
    problems = []
    for index in range(SCAN_CHAINS):
        net = port_net.get(f"scan_in[{index}]")
        chain = []
        while True:
            found = reach(net, set()) if net else []
            flops = [component for component, pin in found if component != "PIN"]
            ends = [pin for component, pin in found if component == "PIN" and pin == f"scan_out[{index}]"]
            if ends and not flops and chain:
                break
            if len(flops) != 1:
                problems.append(f"chain {index} breaks after {len(chain)} flops ({len(flops)} next)")
                break
            if flops[0] in chain:
                problems.append(f"chain {index} loops at {flops[0]}")
                break
            chain.append(flops[0])
            net = net_of.get((flops[0], "QN"))
        chains.append(chain)

    stitched = [flop for chain in chains for flop in chain]
    report.item(not problems, "chains traced", f"{SCAN_CHAINS} chains from scan_in to scan_out {problems[:3]}")
    report.item(len(stitched) == len(set(stitched)) == len(scan_flops) and set(stitched) == scan_flops,
                "every scan flop in one chain",
                f"{len(set(stitched))} stitched of {len(scan_flops)} scan flops")
    spares_stitched = sorted(spare_flops & set(stitched))
    report.item(not spares_stitched, "spare flops off the chains",
                f"{len(spare_flops)} spare flops, {len(spares_stitched)} stitched {spares_stitched[:3]}")

    core_lengths = [len(chain) for chain in chains[:SCAN_CHAINS - 1]]
    report.item(max(core_lengths) - min(core_lengths) <= 1, "core chains balanced",
                f"chains 0 to {SCAN_CHAINS - 2} hold {min(core_lengths)} to {max(core_lengths)} flops")
    mixed = []
    for index, chain in enumerate(chains):
        wanted = "cfg_clk" if index == SCAN_CHAINS - 1 else "clk"
        wrong = [flop for flop in chain if clock_port(flop) != wanted]
        if wrong:
            mixed.append(f"chain {index}: {len(wrong)} flops not on {wanted}")
    report.item(not mixed, "chain clock domains",
                f"core clock in chains 0 to {SCAN_CHAINS - 2}, register port clock in chain {SCAN_CHAINS - 1} "
                f"({len(chains[-1])} flops) {mixed[:3]}")
    bad_ends = [f"chain {index}: {chain[-1]}" for index, chain in enumerate(chains)
                if chain and "first_stage" in chain[-1]]
    report.item(not bad_ends, "chain ends", f"{len(bad_ends)} chains end on a synchronizer's first stage "
                f"{bad_ends[:3]}")
    report.item(int(settings["scan_chains"]) == SCAN_CHAINS, "chain setting",
                f"flow stitches {settings['scan_chains']} chains, target {SCAN_CHAINS}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the flow's settings files, each read over the ones before it")
    parser.add_argument("--level", choices=sorted(LEVELS), default="rde", help="level whose targets apply")
    parser.add_argument("--same-pin-order", metavar="DEF",
                        help="layout whose pin names, layers and order along each edge this one must keep")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    report = Report()

    def items(found):
        for passed, name, target, measured in found:
            report.item(passed, name, f"{measured}, target {target}")

    try:
        check_level_files(arguments.settings, arguments.level)
        settings = read_settings(arguments.settings)
        lef_files = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
        lef_files += [os.path.join(arguments.lef_dir, f"{macro}.lef") for macro in settings["macro_masters"].split()]
        lefs = read_lefs(lef_files)
        design = read_def(arguments.def_file)
        core = check_outline(report, design, settings, lefs, arguments.netlist, level)
        if level.die_area is not None:
            items(die_items(design, lefs, settings, level))
        check_macros(report, design, settings, lefs, core, level)
        if level.own_floorplan:
            items(arrangement_items(design, settings, lefs, core))
            items([halo_item(settings, read_settings(arguments.settings[:1]))])
        check_pins(report, design, settings)
        if level.own_floorplan:
            items([south_gap_item(design, lefs)])
        if arguments.same_pin_order:
            base = read_def(arguments.same_pin_order, pins_only=True)
            items([pin_order_item(design, base, arguments.same_pin_order)])
        elif level.own_floorplan:
            report.item(False, "pin order of the base", "no base layout given (--same-pin-order)")
        check_port_registers(report, design, settings, lefs)
        check_layers(report, design, settings)
        check_scan(report, design, settings, lefs)
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"ERROR  cannot check: {error!r}")
        return 2
    print(f"{report.failures} failed" if report.failures else "floorplan and scan targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
