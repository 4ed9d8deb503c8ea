#!/usr/bin/env python3
"""Guide usage of every gcell and layer from the route guides of a global route
and the DEF of the same design, drawn as heat maps of the worst horizontal and
the worst vertical layer, with a text summary."""

import argparse
import glob
import os
import re
import struct
import sys
import zlib

import numpy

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

# A layer of a gcell with less than this share of its tracks left by the
# obstructions is not rated. Pin guides of a macro lie on its own obstruction
# and would otherwise show as the worst gcells of the die.
RATED_SHARE = 0.5

MACRO_OUTLINE = (0, 70, 230)
UNRATED = (190, 190, 190)

# 3 by 5 glyphs for the colour scale, one string of three bits per row
GLYPHS = {
    "0": ("111", "101", "101", "101", "111"),
    "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"),
    "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"),
    "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"),
    "7": ("111", "001", "010", "010", "010"),
    "8": ("111", "101", "111", "101", "111"),
    "9": ("111", "101", "111", "001", "111"),
    "%": ("101", "001", "010", "100", "101"),
    ">": ("100", "010", "001", "010", "100"),
}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def layer_range(text):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)-\1(\d+)", text)
    if not match:
        raise Unreadable(f"layer range {text} is not of the form M2-M7")
    prefix, low, high = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{prefix}{index}" for index in range(low, high + 1)]


# design

def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not die:
        raise Unreadable(f"{path}: no DIEAREA")
    points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    die_box = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

    tracks = {}
    track_pattern = re.compile(
        r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+([^;]+);")
    for line in re.findall(r"^\s*TRACKS\b.*$", text, re.M):
        match = track_pattern.match(line.strip())
        if not match:
            raise Unreadable(f"{path}: cannot read the line '{line.strip()}'")
        axis, start, count, step = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        for layer in match.group(5).split():
            tracks.setdefault((layer, axis), []).append(start + step * numpy.arange(count, dtype=numpy.int64))
    if not tracks:
        raise Unreadable(f"{path}: no TRACKS")
    tracks = {key: numpy.unique(numpy.concatenate(parts)) for key, parts in tracks.items()}

    grid = {"X": [], "Y": []}
    for line in re.findall(r"^\s*GCELLGRID\b.*$", text, re.M):
        match = re.match(r"GCELLGRID\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s*;", line.strip())
        if not match:
            raise Unreadable(f"{path}: cannot read the line '{line.strip()}'")
        axis, start, count, step = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        grid[axis].extend(start + step * index for index in range(count))

    section = re.search(r"^COMPONENTS\s+\d+\s*;\s*$(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if place:
            components.append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))

    blockages = []
    section = re.search(r"^BLOCKAGES\s+\d+\s*;\s*$(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            match = re.match(r"\s*-\s+LAYER\s+(\S+)(.*)$", statement, re.S)
            if not match:
                continue
            rectangles = re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
            if not rectangles:
                raise Unreadable(f"{path}: a routing blockage on {match.group(1)} has no RECT")
            for rectangle in rectangles:
                blockages.append((match.group(1), tuple(int(value) for value in rectangle)))

    return {
        "units": int(units.group(1)),
        "die": die_box,
        "tracks": tracks,
        "grid": grid,
        "components": components,
        "blockages": blockages,
    }


def read_directions(path):
    directions = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", read_text(path), re.S | re.M):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
            if direction:
                directions[name] = direction.group(1)[0]
    if not directions:
        raise Unreadable(f"{path}: no routing layer with a DIRECTION")
    return directions


def read_macro(lef_dir, master):
    path = os.path.join(lef_dir, f"{master}.lef")
    if not os.path.exists(path):
        return None
    text = read_text(path)
    body = re.search(rf"^MACRO\s+{re.escape(master)}\s*$(.*?)^END\s+{re.escape(master)}\s*$", text, re.S | re.M)
    if not body:
        raise Unreadable(f"{path}: no MACRO {master}")
    if not re.search(r"^\s*CLASS\s+BLOCK\b", body.group(1), re.M):
        return None
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body.group(1), re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE for {master}")
    obstructions = []
    section = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body.group(1), re.S | re.M)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if len(values) != 4:
                    raise Unreadable(f"{path}: cannot read the obstruction '{line.strip()}'")
                obstructions.append((layer, values))
            else:
                raise Unreadable(f"{path}: cannot read the obstruction '{line.strip()}'")
    return {"size": (float(size.group(1)), float(size.group(2))), "obstructions": obstructions}


def place_box(box, size, x, y, orientation, units):
    rotate = ROTATIONS[orientation]
    corners = [rotate(size[0] * units, 0), rotate(0, size[1] * units), rotate(size[0] * units, size[1] * units), (0, 0)]
    shift_x = x - min(corner[0] for corner in corners)
    shift_y = y - min(corner[1] for corner in corners)
    points = [rotate(box[0] * units, box[1] * units), rotate(box[2] * units, box[3] * units)]
    xs = [point[0] + shift_x for point in points]
    ys = [point[1] + shift_y for point in points]
    return (round(min(xs)), round(min(ys)), round(max(xs)), round(max(ys)))


# guides

def read_guides(path, layers):
    nets, layer_index, boxes = [], [], []
    net = None
    inside = False
    with_rectangles = 0
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words == ["("]:
                    if net is None:
                        raise Unreadable(f"{path}:{number}: a guide with no net name")
                    inside = True
                    count = 0
                elif len(words) == 1:
                    net = words[0]
                else:
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
                continue
            if words == [")"]:
                inside = False
                with_rectangles += count > 0
                nets.append(net)
                net = None
                continue
            if len(words) != 5 or not all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
            if words[4] not in layers:
                raise Unreadable(f"{path}:{number}: layer {words[4]} has no tracks in the DEF")
            layer_index.append(layers[words[4]])
            boxes.append([len(nets)] + [int(word) for word in words[:4]])
            count += 1
    if inside:
        raise Unreadable(f"{path}: the guide of {net} has no closing parenthesis")
    if not boxes:
        raise Unreadable(f"{path}: no guides")
    boxes = numpy.array(boxes, dtype=numpy.int64)
    return {
        "nets": len(nets),
        "routed": with_rectangles,
        "net": boxes[:, 0],
        "layer": numpy.array(layer_index, dtype=numpy.int64),
        "box": boxes[:, 1:],
    }


def gcell_edges(design, guides):
    die = design["die"]
    edges = {}
    sources = {}
    for axis, low, high, column in (("X", die[0], die[2], 0), ("Y", die[1], die[3], 1)):
        lines = [value for value in design["grid"][axis] if low < value < high]
        if lines:
            sources[axis] = "GCELLGRID"
        else:
            # Without a grid in the DEF the gcell is the most common guide
            # size, since most guides are a single gcell of via access. The
            # remainder at the die edge joins the last gcell, as in the router.
            sizes = guides["box"][:, column + 2] - guides["box"][:, column]
            sizes = sizes[sizes > 0]
            values, counts = numpy.unique(sizes, return_counts=True)
            step = int(values[numpy.argmax(counts)])
            lines = list(range(low + step, low + step * ((high - low) // step), step))
            sources[axis] = f"guides ({step / design['units']:.3f} um)"
        edges[axis] = numpy.array(sorted(set([low] + lines + [high])), dtype=numpy.int64)
    return edges, sources


def guide_demand(guides, edges, layer_count):
    x_edges, y_edges = edges["X"], edges["Y"]
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    box = guides["box"]
    first_x = numpy.clip(numpy.searchsorted(x_edges, box[:, 0], "right") - 1, 0, columns - 1)
    last_x = numpy.clip(numpy.searchsorted(x_edges, box[:, 2], "left") - 1, 0, columns - 1)
    first_y = numpy.clip(numpy.searchsorted(y_edges, box[:, 1], "right") - 1, 0, rows - 1)
    last_y = numpy.clip(numpy.searchsorted(y_edges, box[:, 3], "left") - 1, 0, rows - 1)
    last_x = numpy.maximum(last_x, first_x)
    last_y = numpy.maximum(last_y, first_y)

    # every gcell of every rectangle, then one count per net, layer and gcell
    width = last_x - first_x + 1
    cells = width * (last_y - first_y + 1)
    owner = numpy.repeat(numpy.arange(len(box)), cells)
    offset = numpy.arange(cells.sum()) - numpy.repeat(numpy.cumsum(cells) - cells, cells)
    x = first_x[owner] + offset % width[owner]
    y = first_y[owner] + offset // width[owner]
    plane = ((guides["layer"][owner] * rows + y) * columns + x).astype(numpy.int64)
    keys = numpy.unique(guides["net"][owner] * (layer_count * rows * columns) + plane)
    counts = numpy.bincount(keys % (layer_count * rows * columns), minlength=layer_count * rows * columns)
    return counts.reshape(layer_count, rows, columns).astype(float)


def track_capacity(design, layers, directions, edges, obstructions):
    x_edges, y_edges = edges["X"], edges["Y"]
    columns, rows = len(x_edges) - 1, len(y_edges) - 1
    tracks = numpy.zeros((len(layers), rows, columns))
    blocked = numpy.zeros((len(layers), rows, columns))
    for index, layer in enumerate(layers):
        direction = directions.get(layer)
        if direction is None:
            raise Unreadable(f"layer {layer} has no DIRECTION in the technology LEF")
        # horizontal wires run on the Y tracks and fill the gcell rows
        axis, along, across = ("Y", x_edges, y_edges) if direction == "H" else ("X", y_edges, x_edges)
        if (layer, axis) not in design["tracks"]:
            raise Unreadable(f"the DEF has no {axis} tracks on {layer}, its routing direction")
        coordinates = design["tracks"][(layer, axis)]
        per_gcell = numpy.histogram(coordinates, bins=across)[0].astype(float)
        tracks[index] = per_gcell[:, None] if direction == "H" else per_gcell[None, :]
        along_size = numpy.diff(along).astype(float)
        for box in obstructions.get(layer, []):
            low, high = (box[1], box[3]) if direction == "H" else (box[0], box[2])
            start, end = (box[0], box[2]) if direction == "H" else (box[1], box[3])
            inside = coordinates[(coordinates >= low) & (coordinates <= high)]
            crossed = numpy.histogram(inside, bins=across)[0].astype(float)
            overlap = numpy.clip(numpy.minimum(along[1:], end) - numpy.maximum(along[:-1], start), 0, None) / along_size
            share = numpy.outer(crossed, overlap)
            blocked[index] += share if direction == "H" else share.T
    capacity = numpy.clip(tracks - blocked, 0, None)
    return tracks, capacity


# pictures

def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colours(usage):
    image = numpy.empty(usage.shape + (3,), dtype=numpy.uint8)
    fade = (255 * (1 - numpy.clip(numpy.nan_to_num(usage), 0, 1))).astype(numpy.uint8)
    image[..., 0] = 255
    image[..., 1] = fade
    image[..., 2] = fade
    image[usage > 1] = 0
    image[numpy.isnan(usage)] = UNRATED
    return image


def draw_text(image, text, x, y, size):
    for character in text:
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = 0
        x += 4 * size


def draw_map(path, usage, edges, design, macros, scale):
    units = design["units"]
    die = design["die"]
    width = int((die[2] - die[0]) / units * scale) + 1
    height = int((die[3] - die[1]) / units * scale) + 1
    pixel_x = die[0] + (numpy.arange(width) + 0.5) / scale * units
    pixel_y = die[3] - (numpy.arange(height) + 0.5) / scale * units
    column = numpy.clip(numpy.searchsorted(edges["X"], pixel_x, "right") - 1, 0, usage.shape[1] - 1)
    row = numpy.clip(numpy.searchsorted(edges["Y"], pixel_y, "right") - 1, 0, usage.shape[0] - 1)
    picture = colours(usage[row][:, column])

    for box in macros:
        x1, x2 = (int((box[0] - die[0]) / units * scale), int((box[2] - die[0]) / units * scale))
        y1, y2 = (int((die[3] - box[3]) / units * scale), int((die[3] - box[1]) / units * scale))
        x2, y2 = min(x2, width - 1), min(y2, height - 1)
        picture[y1:y2 + 1, x1] = MACRO_OUTLINE
        picture[y1:y2 + 1, x2] = MACRO_OUTLINE
        picture[y1, x1:x2 + 1] = MACRO_OUTLINE
        picture[y2, x1:x2 + 1] = MACRO_OUTLINE

    # colour scale under the die: 0 to 100 %, then the colour of overflow
    size = 2
    bar = min(300, width - 120)
    legend = numpy.full((40, width, 3), 255, dtype=numpy.uint8)
    legend[6:20, 10:10 + bar] = colours(numpy.linspace(0, 1, bar)[None, :])[0]
    legend[5, 9:11 + bar] = 0
    legend[20, 9:11 + bar] = 0
    legend[5:21, 9] = 0
    legend[5:21, 10 + bar] = 0
    for share in (0, 25, 50, 75, 100):
        x = 10 + round(share / 100 * (bar - 1))
        legend[20:24, x] = 0
        label = f"{share}%"
        draw_text(legend, label, max(x - 2 * len(label) * size, 0), 26, size)
    overflow = 10 + bar + 50
    legend[5:21, overflow:overflow + 40] = 0
    draw_text(legend, ">100%", overflow, 26, size)
    write_png(path, numpy.concatenate([picture, legend]))


# summary

def micron(value, units):
    return f"{value / units:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True, help="route guides of the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed design")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                        help="folder of the technology and macro LEF files")
    parser.add_argument("--layers", default="M2-M7", help="signal routing layers, which the maps and the ranking cover")
    parser.add_argument("--out", required=True, help="folder for the maps and the summary")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per micron")
    arguments = parser.parse_args()

    try:
        summary = report(arguments)
    except Unreadable as error:
        sys.exit(f"congestion_map: {error}")
    print(summary, end="")


def report(arguments):
    design = read_def(arguments.def_file)
    units = design["units"]
    technology = sorted(glob.glob(os.path.join(arguments.lef_dir, "*tech*.lef")))
    if len(technology) != 1:
        raise Unreadable(f"{arguments.lef_dir}: expected one technology LEF, found {len(technology)}")
    directions = read_directions(technology[0])

    layers = sorted({layer for layer, _ in design["tracks"]}, key=lambda name: (len(name), name))
    layer_index = {layer: index for index, layer in enumerate(layers)}
    map_layers = layer_range(arguments.layers)
    for layer in map_layers:
        if layer not in layer_index:
            raise Unreadable(f"layer {layer} of --layers has no tracks in the DEF")

    guides = read_guides(arguments.guides, layer_index)
    used = sorted(set(guides["layer"].tolist()))
    used_layers = [layers[index] for index in used]
    edges, grid_source = gcell_edges(design, guides)

    # obstructions of the macros' own LEF and the DEF's routing blockages
    obstructions = {}
    macro_boxes = []
    masters = {}
    for _, master, x, y, orientation in design["components"]:
        if master not in masters:
            masters[master] = read_macro(arguments.lef_dir, master)
        macro = masters[master]
        if macro is None:
            continue
        outline = place_box((0, 0) + macro["size"], macro["size"], x, y, orientation, units)
        macro_boxes.append(outline)
        for layer, box in macro["obstructions"]:
            obstructions.setdefault(layer, []).append(place_box(box, macro["size"], x, y, orientation, units))
    for layer, box in design["blockages"]:
        obstructions.setdefault(layer, []).append(box)

    demand = guide_demand(guides, edges, len(layers))[used]
    tracks, capacity = track_capacity(design, used_layers, directions, edges, obstructions)
    rated = (tracks > 0) & (capacity >= RATED_SHARE * tracks)
    with numpy.errstate(divide="ignore", invalid="ignore"):
        usage = numpy.where(rated, demand / capacity, numpy.nan)

    x_edges, y_edges = edges["X"], edges["Y"]
    lines = []
    lines.append(f"guides {arguments.guides}")
    lines.append(f"design {arguments.def_file}")
    lines.append(f"die {micron(design['die'][2] - design['die'][0], units)} x "
                 f"{micron(design['die'][3] - design['die'][1], units)} um, "
                 f"{len(x_edges) - 1} x {len(y_edges) - 1} gcells (x from {grid_source['X']}, y from {grid_source['Y']}), "
                 f"{len(macro_boxes)} macros")
    lines.append(f"nets {guides['nets']} ({guides['routed']} with guide rectangles), rectangles {len(guides['layer'])}")
    lines.append("")
    lines.append("A gcell's usage on a layer is the number of nets whose guide covers it, over the layer's tracks in it")
    lines.append("less the macro obstructions and routing blockages. Power stripes and rails are not taken off. Layers with")
    lines.append(f"under {RATED_SHARE:.0%} of their tracks free in a gcell are not rated there.")
    lines.append("")
    lines.append(f"{'layer':5s} {'dir':3s} {'guides':>9s} {'tracks':>10s} {'usage':>7s} {'max':>7s} "
                 f"{'>80%':>7s} {'>100%':>7s} {'rated':>8s} {'unrated':>8s}")
    for index, layer in enumerate(used_layers):
        mask = rated[index]
        values = usage[index][mask]
        total = demand[index][mask].sum()
        room = capacity[index][mask].sum()
        note = "" if layer in map_layers else "  (not a signal layer)"
        lines.append(f"{layer:5s} {directions[layer]:3s} {int(total):9d} {room:10.0f} {total / max(room, 1e-9):7.1%} "
                     f"{values.max(initial=0):7.1%} {numpy.mean(values > 0.8):7.2%} {numpy.mean(values > 1.0):7.2%} "
                     f"{int(mask.sum()):8d} {int(demand[index][~mask].sum()):8d}{note}")
    lines.append("")

    # worst layer per gcell, by direction
    ranked = [index for index, layer in enumerate(used_layers) if layer in map_layers]
    worst = {}
    for direction in "HV":
        chosen = [index for index in ranked if directions[used_layers[index]] == direction]
        if not chosen:
            raise Unreadable(f"no guides on a {'horizontal' if direction == 'H' else 'vertical'} layer of {arguments.layers}")
        stack = usage[chosen]
        any_rated = ~numpy.all(numpy.isnan(stack), axis=0)
        worst[direction] = numpy.where(any_rated, numpy.max(numpy.where(numpy.isnan(stack), -1, stack), axis=0), numpy.nan)
    os.makedirs(arguments.out, exist_ok=True)
    pictures = {}
    for direction, name in (("H", "horizontal"), ("V", "vertical")):
        pictures[name] = os.path.join(arguments.out, f"{name}.png")
        draw_map(pictures[name], worst[direction], edges, design, macro_boxes, arguments.scale)
        values = worst[direction][~numpy.isnan(worst[direction])]
        lines.append(f"worst {name} layer per gcell: above 80% {numpy.mean(values > 0.8):.2%}, "
                     f"above 100% {numpy.mean(values > 1.0):.2%} of {len(values)} gcells, map {pictures[name]}")
    lines.append("")

    # ten worst gcells over the signal layers
    stack = numpy.where(numpy.isnan(usage[ranked]), -1, usage[ranked])
    top = numpy.argmax(stack, axis=0)
    peak = numpy.max(stack, axis=0)
    order = numpy.lexsort((-demand[ranked].max(axis=0).ravel(), -peak.ravel()))
    order = [flat for flat in order[:10] if peak.ravel()[flat] > 0]
    lines.append("worst gcells (um)")
    lines.append(f"{'x1':>8s} {'y1':>8s} {'x2':>8s} {'y2':>8s} {'layer':>5s} {'guides':>6s} {'tracks':>6s} {'usage':>7s}")
    for flat in order:
        row, column = divmod(int(flat), len(x_edges) - 1)
        index = ranked[top[row, column]]
        lines.append(f"{micron(x_edges[column], units):>8s} {micron(y_edges[row], units):>8s} "
                     f"{micron(x_edges[column + 1], units):>8s} {micron(y_edges[row + 1], units):>8s} "
                     f"{used_layers[index]:>5s} {int(demand[index, row, column]):6d} "
                     f"{capacity[index, row, column]:6.1f} {usage[index, row, column]:7.1%}")
    lines.append("")

    # the band between the macro rows, at its most crowded vertical cut
    middle = (design["die"][1] + design["die"][3]) / 2
    south = [box[3] for box in macro_boxes if (box[1] + box[3]) / 2 < middle]
    north = [box[1] for box in macro_boxes if (box[1] + box[3]) / 2 >= middle]
    band_low = max(south, default=design["die"][1])
    band_high = min(north, default=design["die"][3])
    band_rows = numpy.nonzero((y_edges[:-1] >= band_low) & (y_edges[1:] <= band_high))[0]
    horizontal = [index for index in ranked if directions[used_layers[index]] == "H"]
    if len(band_rows) == 0:
        lines.append(f"band between the macro rows ({micron(band_low, units)} to {micron(band_high, units)} um) holds no whole gcell row")
    else:
        band_demand = demand[horizontal][:, band_rows].sum(axis=1)
        band_capacity = capacity[horizontal][:, band_rows].sum(axis=1)
        with numpy.errstate(divide="ignore", invalid="ignore"):
            cut_usage = band_demand.sum(axis=0) / band_capacity.sum(axis=0)
        cut = int(numpy.nanargmax(cut_usage))
        lines.append(f"band between the macro rows: y {micron(y_edges[band_rows[0]], units)} to "
                     f"{micron(y_edges[band_rows[-1] + 1], units)} um, {len(band_rows)} gcell rows")
        lines.append(f"most crowded vertical cut: x {micron(x_edges[cut], units)} to {micron(x_edges[cut + 1], units)} um")
        lines.append(f"{'layer':5s} {'guides':>7s} {'tracks':>8s} {'usage':>7s}")
        for position, index in enumerate(horizontal):
            lines.append(f"{used_layers[index]:5s} {int(band_demand[position, cut]):7d} {band_capacity[position, cut]:8.1f} "
                         f"{band_demand[position, cut] / band_capacity[position, cut]:7.1%}")
        total_demand = band_demand[:, cut].sum()
        total_capacity = band_capacity[:, cut].sum()
        lines.append(f"{'sum':5s} {int(total_demand):7d} {total_capacity:8.1f} {total_demand / total_capacity:7.1%}")
        lines.append(f"band mean over all cuts {numpy.nanmean(cut_usage):.1%}")

    summary = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write(summary)
    return summary


if __name__ == "__main__":
    main()
