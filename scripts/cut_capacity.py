#!/usr/bin/env python3
"""Horizontal routing capacity against signal demand at vertical cuts of a placed or routed DEF."""

import argparse
import array
import collections
import glob
import os
import re
import sys
import time

import numpy

REGIONS = ("free", "north", "south")

# a component orientation as a map of master coordinates (x, y) before the
# shift that puts the lower-left corner of the placed box on the location
ROTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}

GENERATED_NET = re.compile(r"^(_\d+_|net\d+)$")
BIT_INDEX = re.compile(r"\\?\[\d+\\?\]")
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)\.")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


# settings

def read_settings(paths):
    values = {}
    for path in paths:
        lines = read_text(path).splitlines()
        index = 0
        while index < len(lines):
            line = lines[index].strip()
            index += 1
            match = re.match(r"set\s+(\w+)\s+(.*)$", line)
            if not match:
                continue
            name, value = match.groups()
            # a braced list can run over several lines
            while value.count("{") > value.count("}") and index < len(lines):
                value += "\n" + lines[index]
                index += 1
            values[name] = value.strip()
    return values


def setting_number(values, name, paths):
    if name not in values:
        raise Unreadable(f"no {name} in {' '.join(paths)}")
    try:
        return float(values[name])
    except ValueError:
        raise Unreadable(f"{name} is not a number: {values[name]}")


# lef

def lef_tokens(path):
    text = read_text(path)
    tokens = []
    for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;"]+', text):
        if not token.startswith("#"):
            tokens.append(token)
    return tokens


def lef_statement(tokens, index, path):
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise Unreadable(f"{path}: statement {' '.join(tokens[index:index + 4])} has no ';'")
    return tokens[index:end], end + 1


def lef_skip_block(tokens, index, name, path):
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    raise Unreadable(f"{path}: block {name} has no END")


def read_lef(path, library):
    tokens = lef_tokens(path)
    index = 0
    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "LAYER":
            index = read_lef_layer(tokens, index, path, library)
        elif keyword == "VIA":
            index = read_lef_via(tokens, index, path, library)
        elif keyword == "MACRO":
            index = read_lef_macro(tokens, index, path, library)
        elif keyword == "SITE":
            index = read_lef_site(tokens, index, path, library)
        elif keyword in ("VIARULE", "NONDEFAULTRULE", "SPACING", "UNITS", "PROPERTYDEFINITIONS",
                         "ARRAY", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"):
            name = tokens[index + 1] if keyword in ("VIARULE", "NONDEFAULTRULE", "ARRAY") else keyword
            index = lef_skip_block(tokens, index + 1, name, path)
        elif keyword == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
            break
        else:
            _, index = lef_statement(tokens, index, path)


def read_lef_layer(tokens, index, path, library):
    name = tokens[index + 1]
    index += 2
    layer = {"name": name, "type": None, "direction": None, "pitch": None, "offset": None,
             "width": None, "spacing": None}
    while True:
        if index >= len(tokens):
            raise Unreadable(f"{path}: LAYER {name} has no END")
        if tokens[index] == "END":
            index += 2
            break
        words, index = lef_statement(tokens, index, path)
        keyword = words[0]
        if keyword == "TYPE":
            layer["type"] = words[1]
        elif keyword == "DIRECTION":
            layer["direction"] = words[1]
        elif keyword == "PITCH":
            layer["pitch"] = [float(value) for value in words[1:3]]
        elif keyword == "OFFSET":
            layer["offset"] = [float(value) for value in words[1:3]]
        elif keyword == "WIDTH" and len(words) == 2:
            layer["width"] = float(words[1])
        elif keyword == "SPACING" and len(words) >= 2:
            value = float(words[1])
            if layer["spacing"] is None or value < layer["spacing"]:
                layer["spacing"] = value
    if layer["type"] in ("ROUTING", "CUT"):
        library["layers"][name] = layer
        library["layer_order"].append(name)
    return index


def read_lef_site(tokens, index, path, library):
    name = tokens[index + 1]
    index += 2
    while True:
        if index >= len(tokens):
            raise Unreadable(f"{path}: SITE {name} has no END")
        if tokens[index] == "END":
            return index + 2
        words, index = lef_statement(tokens, index, path)
        if words[0] == "SIZE":
            library["sites"][name] = (float(words[1]), float(words[3]))


def read_lef_via(tokens, index, path, library):
    name = tokens[index + 1]
    index += 2
    if index < len(tokens) and tokens[index].upper() == "DEFAULT":
        index += 1
    shapes = []
    layer = None
    while True:
        if index >= len(tokens):
            raise Unreadable(f"{path}: VIA {name} has no END")
        if tokens[index] == "END":
            index += 2
            break
        words, index = lef_statement(tokens, index, path)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(value) for value in words[-4:]]
            shapes.append((layer, numbers))
    library["vias"][name] = shapes
    return index


def read_lef_macro(tokens, index, path, library):
    name = tokens[index + 1]
    index += 2
    macro = {"class": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": collections.defaultdict(list),
             "file": path}
    while True:
        if index >= len(tokens):
            raise Unreadable(f"{path}: MACRO {name} has no END")
        keyword = tokens[index]
        if keyword == "END":
            if tokens[index + 1] != name:
                raise Unreadable(f"{path}: MACRO {name} closed by END {tokens[index + 1]}")
            index += 2
            break
        if keyword == "PIN":
            index = read_lef_pin(tokens, index, path, macro)
        elif keyword == "OBS":
            index = read_lef_shapes(tokens, index + 1, path, macro["obs"])
        elif keyword == "DENSITY":
            index = lef_skip_block(tokens, index + 1, "DENSITY", path)
        else:
            words, index = lef_statement(tokens, index, path)
            if keyword == "CLASS":
                macro["class"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
    if macro["size"] is None:
        raise Unreadable(f"{path}: MACRO {name} has no SIZE")
    library["macros"].setdefault(name, macro)
    return index


def read_lef_pin(tokens, index, path, macro):
    name = tokens[index + 1]
    index += 2
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": None}
    while True:
        if index >= len(tokens):
            raise Unreadable(f"{path}: PIN {name} has no END")
        keyword = tokens[index]
        if keyword == "END":
            index += 2
            break
        if keyword == "PORT":
            shapes = collections.defaultdict(list)
            index = read_lef_shapes(tokens, index + 1, path, shapes)
            if pin["shapes"] is None:
                pin["shapes"] = shapes
        else:
            words, index = lef_statement(tokens, index, path)
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
    macro["pins"][name] = pin
    return index


def read_lef_shapes(tokens, index, path, shapes):
    layer = None
    while True:
        if index >= len(tokens):
            raise Unreadable(f"{path}: PORT or OBS has no END")
        if tokens[index] == "END":
            return index + 1
        words, index = lef_statement(tokens, index, path)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(value) for value in words if re.match(r"^-?[\d.]+$", value)][-4:]
            shapes[layer].append(numbers)
        elif words[0] == "POLYGON":
            numbers = [float(value) for value in words[1:] if re.match(r"^-?[\d.]+$", value)]
            xs, ys = numbers[0::2], numbers[1::2]
            shapes[layer].append([min(xs), min(ys), max(xs), max(ys)])


def read_library(tech_lef, cell_lefs):
    library = {"layers": {}, "layer_order": [], "vias": {}, "macros": {}, "sites": {}}
    read_lef(tech_lef, library)
    if not library["layers"]:
        raise Unreadable(f"{tech_lef} defines no routing layer")
    for path in cell_lefs:
        read_lef(path, library)
    return library


# def

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS",
            "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS",
            "PINPROPERTIES")


def split_def(path):
    text = read_text(path)
    sections = {}
    header = []
    position = 0
    line_number = 1
    start = re.compile(r"^(%s)\b[^\n]*\n" % "|".join(SECTIONS), re.M)
    while True:
        match = start.search(text, position)
        if not match:
            header.append((line_number, text[position:]))
            break
        header.append((line_number, text[position:match.start()]))
        line_number += text.count("\n", position, match.start())
        name = match.group(1)
        end = text.find(f"\nEND {name}", match.end() - 1)
        if end < 0:
            raise Unreadable(f"{path}:{line_number}: {name} has no END {name}")
        declared = re.match(rf"{name}\s+(\d+)\s*;", match.group(0))
        body_line = line_number + 1
        sections[name] = (body_line, text[match.end():end + 1], int(declared.group(1)) if declared else None)
        line_number += text.count("\n", match.start(), end + 1) + 1
        position = text.find("\n", end + 1) + 1
        if position == 0:
            break
    return header, sections


def locator(path, start, text):
    def where(index):
        line = start
        seen = 0
        for part in text.split("\n"):
            seen += len(part.split())
            if seen > index:
                break
            line += 1
        return f"{path}:{line}"
    return where


def statements(path, section, body):
    first_line, text, _ = body
    line_number = first_line
    for chunk in text.split(";"):
        stripped = chunk.lstrip()
        if stripped:
            start = line_number + chunk.count("\n", 0, len(chunk) - len(stripped))
            words = stripped.split()
            where = locator(path, start, stripped)
            if words[0] != "-":
                raise Unreadable(f"{where(0)}: {section}: cannot read '{' '.join(words[:6])}'")
            yield where, words
        line_number += chunk.count("\n")


def point(words, index, previous, where):
    # ( x y [extension] ) with * for a repeated coordinate
    if words[index] != "(":
        raise Unreadable(f"{where(index)}: expected '(' but found '{words[index]}'")
    try:
        x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
        y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
    except (TypeError, ValueError, IndexError):
        raise Unreadable(f"{where(index)}: cannot read point {' '.join(words[index:index + 4])}")
    if words[index + 3] == ")":
        return (x, y), index + 4
    if index + 4 < len(words) and words[index + 4] == ")":
        return (x, y), index + 5
    raise Unreadable(f"{where(index)}: cannot read point {' '.join(words[index:index + 5])}")


def read_header(path, header):
    design = {"dbu": None, "die": None, "rows": [], "tracks": collections.defaultdict(set)}
    for first_line, text in header:
        line_number = first_line
        for chunk in text.split(";"):
            words = chunk.split()
            start = line_number + chunk.count("\n", 0, len(chunk) - len(chunk.lstrip()))
            line_number += chunk.count("\n")
            if not words:
                continue
            keyword = words[0]
            try:
                if keyword == "UNITS":
                    design["dbu"] = int(words[3])
                elif keyword == "DIEAREA":
                    numbers = [int(value) for value in words[1:] if value not in "()"]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif keyword == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = int(words[11]) if len(words) > 11 else 0
                    step_y = int(words[12]) if len(words) > 12 else 0
                    design["rows"].append((words[2], words[5], x, y, count_x, count_y, step_x, step_y))
                elif keyword == "TRACKS":
                    axis, origin, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
                    layers = words[words.index("LAYER") + 1:]
                    for layer in layers:
                        design["tracks"][(layer, axis)].update(range(origin, origin + count * step, step))
            except (ValueError, IndexError):
                raise Unreadable(f"{path}:{start}: cannot read '{' '.join(words[:10])}'")
    if design["dbu"] is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    if design["die"] is None:
        raise Unreadable(f"{path}: no DIEAREA")
    return design


def read_components(path, body, library):
    components = {}
    for where, words in statements(path, "COMPONENTS", body):
        name, master = words[1], words[2]
        place = None
        index = 3
        while index < len(words):
            if words[index] != "+":
                raise Unreadable(f"{where(index)}: COMPONENTS: cannot read '{words[index]}' in {name}")
            keyword = words[index + 1]
            index += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                location, index = point(words, index, None, where)
                place = (location, words[index])
                index += 1
            elif keyword == "UNPLACED":
                pass
            elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                index += 1
            elif keyword == "HALO":
                index += 5 if words[index] == "SOFT" else 4
            elif keyword == "ROUTEHALO":
                index += 3
            elif keyword == "PROPERTY":
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise Unreadable(f"{where(index)}: COMPONENTS: cannot read '+ {keyword}' in {name}")
        if master not in library["macros"]:
            raise Unreadable(f"{where(0)}: master {master} of {name} is in no LEF")
        if place is None:
            raise Unreadable(f"{where(0)}: {name} is not placed")
        if place[1] not in ROTATIONS:
            raise Unreadable(f"{where(0)}: orientation {place[1]} of {name}")
        components[name] = (master, place[0], place[1])
    if body[2] is not None and len(components) != body[2]:
        raise Unreadable(f"{path}: COMPONENTS declares {body[2]} but holds {len(components)}")
    return components


def read_pins(path, body):
    pins = {}
    for where, words in statements(path, "PINS", body):
        name = words[1]
        pin = {"net": None, "direction": "INPUT", "use": "SIGNAL", "shape": None, "place": None}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unreadable(f"{where(index)}: PINS: cannot read '{words[index]}' in {name}")
            keyword = words[index + 1]
            index += 2
            if keyword == "NET":
                pin["net"] = words[index]
                index += 1
            elif keyword == "DIRECTION":
                pin["direction"] = words[index]
                index += 1
            elif keyword == "USE":
                pin["use"] = words[index]
                index += 1
            elif keyword in ("SPECIAL", "PORT", "UNPLACED"):
                pass
            elif keyword == "LAYER":
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                low, index = point(words, index, None, where)
                high, index = point(words, index, None, where)
                if pin["shape"] is None:
                    pin["shape"] = (low, high)
            elif keyword in ("POLYGON", "VIA", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                             "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                             "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
                             "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                             "ANTENNAPINMAXCUTCAR", "PROPERTY"):
                while index < len(words) and words[index] != "+":
                    index += 1
            elif keyword in ("PLACED", "FIXED", "COVER"):
                location, index = point(words, index, None, where)
                if pin["place"] is None:
                    pin["place"] = (location, words[index])
                index += 1
            else:
                raise Unreadable(f"{where(index)}: PINS: cannot read '+ {keyword}' in {name}")
        if pin["place"] is not None and pin["place"][1] not in ROTATIONS:
            raise Unreadable(f"{where(0)}: orientation {pin['place'][1]} of pin {name}")
        pins[name] = pin
    if body[2] is not None and len(pins) != body[2]:
        raise Unreadable(f"{path}: PINS declares {body[2]} but holds {len(pins)}")
    return pins


def read_vias(path, body, library, dbu):
    vias = {}
    for name, shapes in library["vias"].items():
        vias[name] = [(layer, [round(value * dbu) for value in rect]) for layer, rect in shapes]
    if body is None:
        return vias
    for where, words in statements(path, "VIAS", body):
        name = words[1]
        shapes = []
        rule = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unreadable(f"{where(index)}: VIAS: cannot read '{words[index]}' in {name}")
            keyword = words[index + 1]
            index += 2
            if keyword == "RECT":
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                low, index = point(words, index, None, where)
                high, index = point(words, index, None, where)
                shapes.append((layer, [low[0], low[1], high[0], high[1]]))
            elif keyword == "POLYGON":
                layer = words[index]
                index += 1
                corners = []
                while index < len(words) and words[index] == "(":
                    corner, index = point(words, index, corners[-1] if corners else None, where)
                    corners.append(corner)
                xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
                shapes.append((layer, [min(xs), min(ys), max(xs), max(ys)]))
            elif keyword == "VIARULE":
                index += 1
            elif keyword in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
                rule[keyword] = [int(value) for value in words[index:index + 2]]
                index += 2
            elif keyword in ("ENCLOSURE", "OFFSET"):
                rule[keyword] = [int(value) for value in words[index:index + 4]]
                index += 4
            elif keyword == "LAYERS":
                rule[keyword] = words[index:index + 3]
                index += 3
            elif keyword == "PATTERN":
                index += 1
            else:
                raise Unreadable(f"{where(index)}: VIAS: cannot read '+ {keyword}' in {name}")
        if "LAYERS" in rule:
            rows, columns = rule.get("ROWCOL", [1, 1])
            cut_x, cut_y = rule["CUTSIZE"]
            space_x, space_y = rule.get("CUTSPACING", [0, 0])
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            origin_x, origin_y = rule.get("ORIGIN", [0, 0])
            offset = rule.get("OFFSET", [0, 0, 0, 0])
            enclosure = rule.get("ENCLOSURE", [0, 0, 0, 0])
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (rule["LAYERS"][0], enclosure[0:2], offset[0:2]),
                    (rule["LAYERS"][2], enclosure[2:4], offset[2:4])):
                centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
                shapes.append((layer, [centre_x - width // 2 - enclose_x, centre_y - height // 2 - enclose_y,
                                       centre_x + width // 2 + enclose_x, centre_y + height // 2 + enclose_y]))
        vias[name] = shapes
    return vias


def read_blockages(path, body):
    blockages = []
    if body is None:
        return blockages
    for where, words in statements(path, "BLOCKAGES", body):
        if words[1] == "PLACEMENT":
            continue
        if words[1] != "LAYER":
            raise Unreadable(f"{where(0)}: BLOCKAGES: cannot read '{' '.join(words[:4])}'")
        layer = words[2]
        index = 3
        while index < len(words):
            if words[index] == "RECT":
                low, index = point(words, index + 1, None, where)
                high, index = point(words, index, None, where)
                blockages.append((layer, [low[0], low[1], high[0], high[1]]))
            elif words[index] == "+":
                index += 2
                if words[index - 1] in ("SPACING", "DESIGNRULEWIDTH", "MASK", "COMPONENT"):
                    index += 1
            elif words[index] == "POLYGON":
                index += 1
                corners = []
                while index < len(words) and words[index] == "(":
                    corner, index = point(words, index, corners[-1] if corners else None, where)
                    corners.append(corner)
                xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
                blockages.append((layer, [min(xs), min(ys), max(xs), max(ys)]))
            else:
                raise Unreadable(f"{where(index)}: BLOCKAGES: cannot read '{words[index]}'")
    return blockages


def via_layers(vias, name, routing):
    return [layer for layer, _ in vias[name] if layer in routing]


def read_special_nets(path, body, vias, routing):
    # Special wires are taken as flush at their end points, as the router writes
    # them, so a stripe ends exactly at its last coordinate.
    shapes = []
    for where, words in statements(path, "SPECIALNETS", body):
        name = words[1]
        use = None
        index = 2
        while index < len(words) and words[index] == "(":
            index += 4
        wiring = []
        while index < len(words):
            if words[index] != "+":
                raise Unreadable(f"{where(index)}: SPECIALNETS: cannot read '{words[index]}' in {name}")
            keyword = words[index + 1]
            index += 2
            if keyword == "USE":
                use = words[index]
                index += 1
            elif keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    index += 1
                index = read_special_wiring(words, index, where, vias, routing, wiring)
            elif keyword == "RECT":
                layer = words[index]
                low, index = point(words, index + 1, None, where)
                high, index = point(words, index, None, where)
                wiring.append((layer, min(low[0], high[0]), min(low[1], high[1]),
                               max(low[0], high[0]), max(low[1], high[1])))
            elif keyword == "POLYGON":
                layer = words[index]
                index += 1
                corners = []
                while index < len(words) and words[index] == "(":
                    corner, index = point(words, index, corners[-1] if corners else None, where)
                    corners.append(corner)
                xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
                wiring.append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif keyword in ("VOLTAGE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP"):
                index += 1
            elif keyword in ("FIXEDBUMP",):
                pass
            elif keyword == "PROPERTY":
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise Unreadable(f"{where(index)}: SPECIALNETS: cannot read '+ {keyword}' in {name}")
        if use in ("POWER", "GROUND"):
            shapes.extend(wiring)
    return shapes


def read_special_wiring(words, index, where, vias, routing, wiring):
    layer, width = words[index], int(words[index + 1])
    index += 2
    previous = None
    while index < len(words):
        word = words[index]
        if word == "+":
            if words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
                continue
            return index
        if word == "NEW":
            layer, width = words[index + 1], int(words[index + 2])
            previous = None
            index += 3
        elif word == "(":
            location, index = point(words, index, previous, where)
            if previous is not None and location != previous:
                half = width // 2
                if location[1] == previous[1]:
                    wiring.append((layer, min(previous[0], location[0]), location[1] - half,
                                   max(previous[0], location[0]), location[1] + half))
                elif location[0] == previous[0]:
                    wiring.append((layer, location[0] - half, min(previous[1], location[1]),
                                   location[0] + half, max(previous[1], location[1])))
                else:
                    raise Unreadable(f"{where(index)}: diagonal special wire on {layer}")
            previous = location
        elif word == "MASK":
            index += 2
        else:
            if word not in vias:
                raise Unreadable(f"{where(index)}: SPECIALNETS: unknown via {word}")
            if previous is None:
                raise Unreadable(f"{where(index)}: via {word} without a point")
            places = [previous]
            index += 1
            if index < len(words) and words[index] == "DO":
                count_x, count_y = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = int(words[index + 5]), int(words[index + 6])
                places = [(previous[0] + column * step_x, previous[1] + row * step_y)
                          for column in range(count_x) for row in range(count_y)]
                index += 7
            for place_x, place_y in places:
                for via_layer, rect in vias[word]:
                    if via_layer in routing:
                        wiring.append((via_layer, place_x + rect[0], place_y + rect[1],
                                       place_x + rect[2], place_y + rect[3]))
            others = [name for name in via_layers(vias, word, routing) if name != layer]
            if len(others) == 1:
                layer = others[0]
    return index


def read_nets(path, body, vias, routing, horizontal):
    nets = []
    segments = {key: array.array("q") for key in ("layer", "low", "high", "y", "net")}
    for where, words in statements(path, "NETS", body):
        name = words[1]
        connections = []
        use = "SIGNAL"
        index = 2
        count = len(words)
        while index < count and words[index] == "(":
            if words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            elif words[index + 3] == "+" and words[index + 5] == ")":
                connections.append((words[index + 1], words[index + 2]))
                index += 6
            else:
                raise Unreadable(f"{where(index)}: NETS: cannot read connection in {name}")
        if any(instance == "*" for instance, _ in connections):
            raise Unreadable(f"{where(index)}: NETS: wildcard connection in {name}")
        net_index = len(nets)
        while index < count:
            if words[index] != "+":
                raise Unreadable(f"{where(index)}: NETS: cannot read '{words[index]}' in {name}")
            keyword = words[index + 1]
            index += 2
            if keyword == "USE":
                use = words[index]
                index += 1
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = read_net_wiring(words, index, where, vias, routing, horizontal, net_index, segments)
            elif keyword in ("SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP",
                             "SHIELDNET", "FREQUENCY", "XTALK"):
                index += 1
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while index < count and words[index] != "+":
                    index += 1
            else:
                raise Unreadable(f"{where(index)}: NETS: cannot read '+ {keyword}' in {name}")
        nets.append((name, connections, use))
    if body[2] is not None and len(nets) != body[2]:
        raise Unreadable(f"{path}: NETS declares {body[2]} but holds {len(nets)}")
    return nets, segments


def read_net_wiring(words, index, where, vias, routing, horizontal, net_index, segments):
    layer = words[index]
    index += 1
    previous = None
    virtual = False
    count = len(words)
    while index < count:
        word = words[index]
        if word == "(":
            (x, y), index = point(words, index, previous, where)
            if previous is not None and not virtual and y == previous[1] and x != previous[0]:
                segments["layer"].append(horizontal.get(layer, -1))
                segments["low"].append(min(x, previous[0]))
                segments["high"].append(max(x, previous[0]))
                segments["y"].append(y)
                segments["net"].append(net_index)
            previous = (x, y)
            virtual = False
        elif word == "NEW":
            layer = words[index + 1]
            previous = None
            index += 2
        elif word == "+" or word == ";":
            return index
        elif word == "RECT":
            index += 7
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            if word not in vias:
                raise Unreadable(f"{where(index)}: NETS: unknown via {word}")
            others = [name for name in via_layers(vias, word, routing) if name != layer]
            if len(others) == 1:
                layer = others[0]
            index += 1
    return index


# geometry

def placed_boxes(master, orientation, dbu):
    width, height = (round(value * dbu) for value in master["size"])
    corners = [ROTATIONS[orientation](x, y) for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
    shift_x = -min(corner[0] for corner in corners)
    shift_y = -min(corner[1] for corner in corners)
    origin_x, origin_y = (round(value * dbu) for value in master["origin"])

    def place(x, y):
        rotated = ROTATIONS[orientation](x + origin_x, y + origin_y)
        return rotated[0] + shift_x, rotated[1] + shift_y

    def place_rect(rect):
        low = place(round(rect[0] * dbu), round(rect[1] * dbu))
        high = place(round(rect[2] * dbu), round(rect[3] * dbu))
        return [min(low[0], high[0]), min(low[1], high[1]), max(low[0], high[0]), max(low[1], high[1])]

    size = (max(corner[0] for corner in corners) + shift_x, max(corner[1] for corner in corners) + shift_y)
    return place_rect, size


class Masters:
    def __init__(self, library, dbu):
        self.library = library
        self.dbu = dbu
        self.cache = {}

    def get(self, master_name, orientation):
        key = (master_name, orientation)
        if key not in self.cache:
            master = self.library["macros"][master_name]
            place_rect, size = placed_boxes(master, orientation, self.dbu)
            pins = {}
            for pin_name, pin in master["pins"].items():
                rects = [rect for layer_rects in (pin["shapes"] or {}).values() for rect in layer_rects]
                if rects:
                    box = place_rect([min(rect[0] for rect in rects), min(rect[1] for rect in rects),
                                      max(rect[2] for rect in rects), max(rect[3] for rect in rects)])
                    pins[pin_name] = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
                else:
                    pins[pin_name] = (size[0] // 2, size[1] // 2)
            obs = {layer: [place_rect(rect) for rect in rects] for layer, rects in master["obs"].items()}
            self.cache[key] = {"size": size, "pins": pins, "obs": obs}
        return self.cache[key]


def is_buffer(master):
    if "buffer" not in master:
        signal = [pin for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
        inputs = sum(pin["direction"] == "INPUT" for pin in signal)
        outputs = sum(pin["direction"] == "OUTPUT" for pin in signal)
        master["buffer"] = master["class"] == "CORE" and inputs == 1 and outputs == 1 and len(signal) == 2
    return master["buffer"]


def is_clock_pin(master, pin_name):
    pin = master["pins"][pin_name]
    if pin["use"] == "CLOCK":
        return True
    # the SRAM models do not mark their clock pins
    return master["class"] == "BLOCK" and re.search(r"clk$", pin_name, re.I) is not None


def bus_name(net_name, port_names):
    plain = net_name.replace("\\", "")
    if GENERATED_NET.match(plain):
        return None
    if "." in plain or "[" in plain or net_name in port_names:
        return BIT_INDEX.sub("", net_name).replace("\\", "")
    return None


class Tracks:
    def __init__(self, name, positions, width, spacing, source):
        self.name = name
        self.positions = numpy.array(sorted(positions), dtype=numpy.int64)
        self.width = width
        self.spacing = spacing
        self.source = source

    def marks(self, first, last):
        counts = numpy.zeros(len(self.positions) + 1, dtype=numpy.int64)
        keep = last > first
        numpy.add.at(counts, first[keep], 1)
        numpy.add.at(counts, last[keep], -1)
        return numpy.cumsum(counts[:-1]) > 0

    def within(self, lows, highs):
        first = numpy.searchsorted(self.positions, lows, side="left")
        last = numpy.searchsorted(self.positions, highs, side="right")
        return self.marks(first, last)

    def blocked(self, lows, highs):
        # lost when a minimum-width wire on the track would come closer than the
        # minimum spacing to the shape; exactly the spacing is legal
        reach = self.spacing + self.width // 2
        first = numpy.searchsorted(self.positions, lows - reach, side="right")
        last = numpy.searchsorted(self.positions, highs + reach, side="left")
        return self.marks(first, last)


def as_array(rects):
    return numpy.array(rects, dtype=numpy.int64).reshape(-1, 4)


def select(rects, x):
    return rects[(rects[:, 0] <= x) & (rects[:, 2] >= x)]


class Layout:
    pass


def load(arguments):
    layout = Layout()
    settings = read_settings(arguments.settings)
    if arguments.halo:
        layout.halo = tuple(arguments.halo)
    elif not arguments.settings:
        raise Unreadable("no macro halo: give --halo X Y or --settings files that set macro_halo_x and macro_halo_y")
    else:
        layout.halo = (setting_number(settings, "macro_halo_x", arguments.settings),
                       setting_number(settings, "macro_halo_y", arguments.settings))
    layer_range = arguments.layers or settings.get("signal_layers", "M2-M7")

    # libraries
    lefs = arguments.lef
    if lefs is None:
        folder = os.path.dirname(arguments.tech_lef)
        lefs = sorted(path for path in glob.glob(os.path.join(folder, "*.lef"))
                      if os.path.abspath(path) != os.path.abspath(arguments.tech_lef))
    library = read_library(arguments.tech_lef, lefs)
    layers = library["layers"]
    routing = [name for name in library["layer_order"] if layers[name]["type"] == "ROUTING"]
    match = re.match(r"^([A-Za-z]+)(\d+)-([A-Za-z]+)(\d+)$", layer_range)
    if not match or match.group(1) != match.group(3):
        raise Unreadable(f"cannot read the layer range {layer_range}")
    signal_layers = [f"{match.group(1)}{number}" for number in range(int(match.group(2)), int(match.group(4)) + 1)]
    for name in signal_layers:
        if name not in routing:
            raise Unreadable(f"{name} is not a routing layer of {arguments.tech_lef}")
    layout.horizontal = [name for name in signal_layers if layers[name]["direction"] == "HORIZONTAL"]

    # design
    path = arguments.def_file
    header, sections = split_def(path)
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in sections:
            raise Unreadable(f"{path} has no {name} section")
    design = read_header(path, header)
    dbu = layout.dbu = design["dbu"]
    vias = read_vias(path, sections.get("VIAS"), library, dbu)
    components = read_components(path, sections["COMPONENTS"], library)
    pins = read_pins(path, sections["PINS"]) if "PINS" in sections else {}
    blockages = read_blockages(path, sections.get("BLOCKAGES"))
    grid = read_special_nets(path, sections["SPECIALNETS"], vias, routing)
    horizontal_index = {name: index for index, name in enumerate(layout.horizontal)}
    nets, segments = read_nets(path, sections["NETS"], vias, routing, horizontal_index)
    layout.routed = len(segments["net"]) > 0
    layout.die = design["die"]
    layout.core = core_box(design, library, dbu)

    # tracks, from the DEF or else from the LEF pitch
    layout.tracks = {}
    for name in layout.horizontal:
        layer = layers[name]
        if layer["width"] is None or layer["spacing"] is None:
            raise Unreadable(f"{arguments.tech_lef}: {name} has no WIDTH or SPACING")
        positions = design["tracks"].get((name, "Y"))
        source = "DEF TRACKS"
        if not positions:
            if not layer["pitch"]:
                raise Unreadable(f"no TRACKS Y for {name} in {path} and no PITCH for it in {arguments.tech_lef}")
            pitch = round(layer["pitch"][-1] * dbu)
            offset = round((layer["offset"] or [0.0])[-1] * dbu)
            first = layout.die[1] + (offset - layout.die[1]) % pitch
            positions = range(first, layout.die[3] + 1, pitch)
            source = "LEF PITCH"
        positions = [value for value in positions if layout.die[1] <= value <= layout.die[3]]
        width, spacing = round(layer["width"] * dbu), round(layer["spacing"] * dbu)
        layout.tracks[name] = Tracks(name, positions, width, spacing, source)

    # obstructions of macros, routing blockages, the grid and cells
    masters = Masters(library, dbu)
    middle = (layout.core[1] + layout.core[3]) / 2
    layout.macros = []
    obstructions = {"macro": collections.defaultdict(list), "grid": collections.defaultdict(list),
                    "cells": collections.defaultdict(list)}
    for name, (master_name, location, orientation) in components.items():
        master = library["macros"][master_name]
        placed = masters.get(master_name, orientation)
        if master["class"] == "BLOCK":
            box = (location[0], location[1], location[0] + placed["size"][0], location[1] + placed["size"][1])
            layout.macros.append((name, "north" if (box[1] + box[3]) / 2 > middle else "south", box))
            kind = "macro"
        else:
            kind = "cells"
        for layer, rects in placed["obs"].items():
            if layer in layout.tracks:
                for rect in rects:
                    obstructions[kind][layer].append((rect[0] + location[0], rect[1] + location[1],
                                                      rect[2] + location[0], rect[3] + location[1]))
    for layer, rect in blockages:
        if layer in layout.tracks:
            obstructions["macro"][layer].append(tuple(rect))
    for layer, x0, y0, x1, y1 in grid:
        if layer in layout.tracks:
            obstructions["grid"][layer].append((x0, y0, x1, y1))
    layout.obstructions = {kind: {layer: as_array(rects[layer]) for layer in layout.tracks}
                           for kind, rects in obstructions.items()}
    layout.outline = {row: as_array([box for _, macro_row, box in layout.macros if macro_row == row])
                      for row in ("north", "south")}

    read_connectivity(layout, path, nets, components, pins, library, masters)
    if layout.routed:
        layout.wires = {key: numpy.frombuffer(values, dtype=numpy.int64) for key, values in segments.items()}
        layout.wires["clock"] = layout.clock[layout.wires["net"]]
    return layout


def core_box(design, library, dbu):
    if not design["rows"]:
        return design["die"]
    boxes = []
    for site, orientation, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in library["sites"]:
            raise Unreadable(f"site {site} of the rows is in no LEF")
        width, height = (round(value * dbu) for value in library["sites"][site])
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_connectivity(layout, path, nets, components, pins, library, masters):
    port_names = set(pins)
    clock_pin_nets = set()
    buffer_nets = collections.defaultdict(lambda: [None, None])
    layout.net_names = []
    layout.net_pins = []
    layout.drivers = []
    layout.bus_names = []
    for net_index, (name, connections, use) in enumerate(nets):
        positions = []
        driver = None
        for instance, pin_name in connections:
            if instance == "PIN":
                pin = pins.get(pin_name)
                if pin is None:
                    raise Unreadable(f"{path}: net {name} names pin {pin_name}, which PINS lacks")
                if pin["place"] is None or pin["shape"] is None:
                    raise Unreadable(f"{path}: pin {pin_name} has no placed shape")
                (low, high), ((place_x, place_y), orientation) = pin["shape"], pin["place"]
                centre = ROTATIONS[orientation]((low[0] + high[0]) // 2, (low[1] + high[1]) // 2)
                if driver is None and pin["direction"] == "INPUT":
                    driver = len(positions)
                positions.append((place_x + centre[0], place_y + centre[1], "port"))
                continue
            component = components.get(instance)
            if component is None:
                raise Unreadable(f"{path}: net {name} names instance {instance}, which COMPONENTS lacks")
            master_name, location, orientation = component
            master = library["macros"][master_name]
            placed = masters.get(master_name, orientation)
            if pin_name not in placed["pins"]:
                pin_name = pin_name.replace("\\", "")
                if pin_name not in placed["pins"]:
                    raise Unreadable(f"{path}: net {name} names pin {pin_name}, which {master_name} lacks")
            if is_clock_pin(master, pin_name):
                clock_pin_nets.add(net_index)
            direction = master["pins"][pin_name]["direction"]
            if direction == "OUTPUT" and driver is None:
                driver = len(positions)
            if is_buffer(master):
                buffer_nets[instance][direction == "OUTPUT"] = net_index
                unit = "logic"
            else:
                match = UNIT.match(instance)
                unit = match.group(1) if match else "logic"
            offset = placed["pins"][pin_name]
            positions.append((location[0] + offset[0], location[1] + offset[1], unit))
        layout.net_names.append(name)
        layout.net_pins.append(positions)
        layout.drivers.append(driver or 0)
        layout.bus_names.append(bus_name(name, port_names))

    # Clock nets: USE CLOCK, a clock pin on the net, or every sink a buffer or
    # inverter that drives a clock net, which covers the tree above its leaves.
    count = len(nets)
    clock = numpy.array([use == "CLOCK" or index in clock_pin_nets for index, (_, _, use) in enumerate(nets)],
                        dtype=bool).reshape(count)
    feeds = collections.defaultdict(list)
    for input_net, output_net in buffer_nets.values():
        if input_net is not None and output_net is not None:
            feeds[input_net].append(output_net)
    changed = True
    while changed:
        changed = False
        for net_index, outputs in feeds.items():
            if not clock[net_index] and len(layout.net_pins[net_index]) - 1 == len(outputs) \
                    and all(clock[output] for output in outputs):
                clock[net_index] = True
                changed = True
    layout.clock = clock

    layout.low_x = numpy.zeros(count, dtype=numpy.int64)
    layout.high_x = numpy.zeros(count, dtype=numpy.int64)
    layout.signal = numpy.zeros(count, dtype=bool)
    layout.excluded = collections.Counter()
    for net_index, positions in enumerate(layout.net_pins):
        if positions:
            xs = [position[0] for position in positions]
            layout.low_x[net_index], layout.high_x[net_index] = min(xs), max(xs)
        if nets[net_index][2] in ("POWER", "GROUND"):
            layout.excluded["power or ground"] += 1
        elif clock[net_index]:
            layout.excluded["clock"] += 1
        elif len(positions) < 2:
            layout.excluded["one pin"] += 1
        else:
            layout.signal[net_index] = True
    layout.signal_low = numpy.sort(layout.low_x[layout.signal])
    layout.signal_high = numpy.sort(layout.high_x[layout.signal])


# cuts

def capacity(layout, x):
    spans = {row: select(layout.outline[row], x) for row in ("north", "south")}
    result = {}
    for name, tracks in layout.tracks.items():
        region = numpy.zeros(len(tracks.positions), dtype=numpy.int64)
        for code, row in ((1, "north"), (2, "south")):
            region[tracks.within(spans[row][:, 1], spans[row][:, 3])] = code
        shapes = {kind: select(layout.obstructions[kind][name], x) for kind in layout.obstructions}
        macro = tracks.blocked(shapes["macro"][:, 1], shapes["macro"][:, 3])
        grid = tracks.blocked(shapes["grid"][:, 1], shapes["grid"][:, 3]) & ~macro
        cells = tracks.blocked(shapes["cells"][:, 1], shapes["cells"][:, 3]) & ~macro & ~grid
        for code, row in enumerate(REGIONS):
            inside = region == code
            result[(name, row)] = {
                "tracks": int(inside.sum()),
                "macro": int((inside & macro).sum()),
                "grid": int((inside & grid).sum()),
                "free": int((inside & ~macro & ~grid).sum()),
                "cells": int((inside & cells).sum()),
            }
    return result


def total(result):
    return sum(entry["free"] for entry in result.values())


def demand(layout, x):
    return int(numpy.searchsorted(layout.signal_low, x, side="left")
               - numpy.searchsorted(layout.signal_high, x, side="right"))


def usage(layout, x):
    wires = layout.wires
    crossing = (wires["low"] < x) & (wires["high"] > x)
    ys = wires["y"][crossing]
    region = numpy.zeros(len(ys), dtype=numpy.int64)
    for code, row in ((1, "north"), (2, "south")):
        for box in select(layout.outline[row], x):
            region[(ys >= box[1]) & (ys <= box[3])] = code
    result = collections.Counter()
    for layer_index, code, is_clock in zip(wires["layer"][crossing], region, wires["clock"][crossing]):
        layer = layout.horizontal[layer_index] if layer_index >= 0 else "other"
        result[(layer, REGIONS[code], bool(is_clock))] += 1
    return result


def signal_wires(layout, x):
    if not layout.routed:
        return None
    wires = layout.wires
    return int(((wires["low"] < x) & (wires["high"] > x) & ~wires["clock"]).sum())


def buses(layout, x, count):
    crossing = numpy.nonzero(layout.signal & (layout.low_x < x) & (layout.high_x > x))[0]
    groups = collections.Counter()
    for net_index in crossing:
        name = layout.bus_names[net_index]
        if name is None:
            positions = layout.net_pins[net_index]
            driver = positions[layout.drivers[net_index]]
            farthest = max((position for index, position in enumerate(positions) if index != layout.drivers[net_index]),
                           key=lambda position: abs(position[0] - driver[0]) + abs(position[1] - driver[1]))
            name = f"{driver[2]} -> {farthest[2]}"
        groups[name] += 1
    return groups.most_common(count)


def named_cuts(layout):
    dbu = layout.dbu
    cuts = collections.defaultdict(list)
    layout.channels = []
    north = sorted((box for _, row, box in layout.macros if row == "north"), key=lambda box: box[0])
    for left, right in zip(north, north[1:]):
        if right[0] > left[2]:
            layout.channels.append((left[2], right[0]))
            cuts[(left[2] + right[0]) // 2].append(f"channel {len(layout.channels)}")
    # a macro's cut lies half a micron inside its edge, so that it sees the obstruction
    inset = dbu // 2
    for name, _, box in sorted(layout.macros, key=lambda item: item[2][0]):
        short = name.split(".")[-2] if name.endswith(".u_macro") else name
        cuts[box[0] + inset].append(f"{short} west")
        cuts[box[2] - inset].append(f"{short} east")
    return dict(sorted(cuts.items()))


# report

def print_header(layout, arguments):
    dbu = layout.dbu
    core = layout.core
    print(f"{arguments.def_file}: {'routed' if layout.routed else 'placed'}, core "
          f"{core[0] / dbu:.3f} to {core[2] / dbu:.3f} by {core[1] / dbu:.3f} to {core[3] / dbu:.3f} um")
    north, south = layout.outline["north"], layout.outline["south"]
    halo_x, halo_y = layout.halo
    if len(north) and len(south):
        band = (south[:, 3].max() / dbu, north[:, 1].min() / dbu)
        print(f"macros: {len(north)} in the north row from y {band[1]:.3f} um, {len(south)} in the south row up to "
              f"y {band[0]:.3f} um, a band of {band[1] - band[0]:.3f} um ({band[1] - band[0] - 2 * halo_y:.3f} um "
              f"between halos of {halo_x} x {halo_y} um)")
    for index, (left, right) in enumerate(layout.channels, 1):
        print(f"channel {index}: x {left / dbu:.3f} to {right / dbu:.3f} um, {(right - left) / dbu:.3f} um wide, "
              f"{(right - left) / dbu - 2 * halo_x:.3f} um between halos")
    for name, tracks in layout.tracks.items():
        print(f"{name}: {len(tracks.positions)} horizontal tracks from the {tracks.source}, "
              f"minimum width {tracks.width / dbu:.3f} um and spacing {tracks.spacing / dbu:.3f} um")
    print("A track is lost to a macro obstruction, a routing blockage or a power or ground shape (wire or via) "
          "when a minimum-width wire on it would come closer to the shape than the minimum spacing.")
    print(f"cuts: every {layout.step / dbu:g} um, {len(layout.channels)} channel middles, one cut half a micron "
          f"inside every macro edge and {layout.column_count} columns of grid vias")
    print("The cells column gives the free tracks that standard-cell obstructions also cover at the cut. "
          "They are not subtracted.")
    excluded = ", ".join(f"{count} {kind}" for kind, count in sorted(layout.excluded.items()))
    print(f"demand: {int(layout.signal.sum())} signal nets, leaving out {excluded} nets")
    if arguments.derate:
        print(f"derating: {arguments.derate:.2f} of every track held back")


def print_table(layout, rows, profile, columns, derate):
    dbu = layout.dbu
    heading = "".join(f"{name + ' ' + row:>10}" for name, row in columns)
    routed = f"{'wires':>7}" if layout.routed else ""
    print(f"\n{'cut':<42}{'x um':>9}{heading}{'total':>8}{'derated':>9}{'demand':>8}{'ratio':>7}{routed}")
    for x, labels in rows:
        result, need, wires = profile[x]
        available = total(result)
        cells = "".join(f"{result[column]['free']:>10}" for column in columns)
        routed = f"{wires:>7}" if layout.routed else ""
        print(f"{' / '.join(labels)[:41]:<42}{x / dbu:>9.3f}{cells}{available:>8}{int(available * derate):>9}"
              f"{need:>8}{need / max(available * derate, 1):>7.2f}{routed}")


def print_detail(layout, x, labels, profile, derate, bus_count):
    result, need, _ = profile[x]
    available = total(result)
    print(f"\n{' / '.join(labels)} at x {x / layout.dbu:.3f} um: {available} tracks, "
          f"{int(available * derate)} after derating, demand {need} nets")
    wires = usage(layout, x) if layout.routed else None
    heading = f"  {'layer':<7}{'region':<8}{'tracks':>8}{'macro':>8}{'grid':>8}{'free':>8}{'derated':>9}{'cells':>8}"
    if wires is not None:
        heading += f"{'wires':>8}{'clock':>7}"
    print(heading)
    for name in layout.tracks:
        for row in REGIONS:
            entry = result[(name, row)]
            if not entry["tracks"]:
                continue
            line = (f"  {name:<7}{row:<8}{entry['tracks']:>8}{entry['macro']:>8}{entry['grid']:>8}{entry['free']:>8}"
                    f"{int(entry['free'] * derate):>9}{entry['cells']:>8}")
            if wires is not None:
                line += f"{wires[(name, row, False)]:>8}{wires[(name, row, True)]:>7}"
            print(line)
    if wires is not None:
        other = sum(count for key, count in wires.items() if key[0] == "other")
        if other:
            print(f"  {other} horizontal wires on vertical layers")
    print("  buses: " + ", ".join(f"{bus} {width}" for bus, width in buses(layout, x, bus_count)))


def write_profile(layout, path, profile, columns):
    try:
        with open(path, "w") as handle:
            names = " ".join(f"{name}_{row}" for name, row in columns)
            handle.write(f"x_um {names} total demand{' wires' if layout.routed else ''}\n")
            for x, (result, need, wires) in sorted(profile.items()):
                values = " ".join(str(result[column]["free"]) for column in columns)
                handle.write(f"{x / layout.dbu:.3f} {values} {total(result)} {need}"
                             f"{' ' + str(wires) if layout.routed else ''}\n")
    except OSError as error:
        raise Unreadable(f"cannot write {path}: {error}")


def via_columns(layout, step):
    # Via stacks of the grid block a horizontal layer over a fraction of a
    # micron, which a scan in whole steps hits or misses by chance. Every such
    # column gets a cut of its own, because every long wire has to pass one.
    centres = set()
    for rects in layout.obstructions["grid"].values():
        narrow = rects[(rects[:, 2] - rects[:, 0]) < step]
        centres.update(int(x) for x in (narrow[:, 0] + narrow[:, 2]) // 2)
    return sorted(x for x in centres if layout.core[0] < x < layout.core[2])


def on_column(layout, x):
    for rects in layout.obstructions["grid"].values():
        here = select(rects, x)
        if ((here[:, 2] - here[:, 0]) < layout.step).any():
            return True
    return False


def run(arguments):
    if not 0 <= arguments.derate < 1:
        raise Unreadable(f"derating {arguments.derate} is outside 0 to 1")
    layout = load(arguments)
    named = named_cuts(layout)
    layout.step = round(arguments.step * layout.dbu)
    scan = range(layout.core[0] + layout.step, layout.core[2], layout.step)
    columns_x = via_columns(layout, layout.step)
    profile = {}
    for x in sorted(set(scan) | set(named) | set(columns_x)):
        profile[x] = (capacity(layout, x), demand(layout, x), signal_wires(layout, x))

    def ratio(x):
        return profile[x][1] / max(total(profile[x][0]), 1)

    worst = max(profile, key=ratio)
    clear = [x for x in profile if not on_column(layout, x)]
    worst_clear = max(clear, key=ratio) if clear else None
    derate = 1 - arguments.derate
    rows = list(named.items()) + [(worst, ["worst cut"])]
    if worst_clear is not None and worst_clear != worst:
        rows.append((worst_clear, ["worst cut clear of grid vias"]))
    columns = [(name, row) for name in layout.tracks for row in REGIONS
               if any(profile[x][0][(name, row)]["free"] for x, _ in rows)]
    layout.column_count = len(columns_x)

    print_header(layout, arguments)
    print_table(layout, rows, profile, columns, derate)
    for x, labels in rows:
        print_detail(layout, x, labels, profile, derate, arguments.buses)
    if arguments.profile:
        write_profile(layout, arguments.profile, profile, columns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files (every other LEF beside the tech LEF)")
    parser.add_argument("--settings", nargs="+", default=[], help="Tcl settings files, later ones override")
    parser.add_argument("--halo", nargs=2, type=float, metavar=("X", "Y"), help="macro halo in um")
    parser.add_argument("--layers", help="signal routing layers, such as M2-M7")
    parser.add_argument("--derate", type=float, default=0.0, help="share of every track held back")
    parser.add_argument("--step", type=float, default=1.0, help="cut step in um")
    parser.add_argument("--buses", type=int, default=12)
    parser.add_argument("--profile", help="file for the figures of every cut")
    arguments = parser.parse_args()
    started = time.time()
    try:
        run(arguments)
    except Unreadable as error:
        sys.exit(f"cut_capacity: {error}")
    print(f"\nrun time {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
