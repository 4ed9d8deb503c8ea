"""Readers of the parts of a routed DEF that the ECO checks compare."""

import re

ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
SHAPE = re.compile(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACEMENT = re.compile(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


class Unreadable(Exception):
    pass


def sections(path, names):
    """Header lines (UNITS, DIEAREA, TRACKS) and the lines of each named section."""
    header = []
    found = {}
    current = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if current is None:
                if words and words[0] in names:
                    current = words[0]
                    found[current] = [line]
                elif words and words[0] in ("UNITS", "DIEAREA", "TRACKS"):
                    header.append(line)
                continue
            if words[:2] == ["END", current]:
                current = None
                if len(found) == len(names):
                    break
                continue
            found[current].append(line)
    missing = [name for name in names if name not in found]
    if missing:
        raise Unreadable(f"{path} has no {' or '.join(missing)} section")
    return header, found


def entries(lines, path):
    declared = re.match(r"^\w+\s+(\d+)\s*;", lines[0])
    if not declared:
        raise Unreadable(f"{path}: cannot read {lines[0].strip()!r}")
    items = [entry.strip() for entry in " ".join(line.strip() for line in lines[1:]).split(";") if entry.strip()]
    if len(items) != int(declared.group(1)):
        raise Unreadable(f"{path} declares {declared.group(1)} entries of {lines[0].split()[0]} and lists {len(items)}")
    return items


def read_die(header, path):
    units = die = None
    for line in header:
        if line.startswith("UNITS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    if units is None or die is None:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    return units, die


def read_pins(path):
    """Units, die box and {pin: (layer, x1, y1, x2, y2)} of the signal pins."""
    header, found = sections(path, ["PINS"])
    units, die = read_die(header, path)
    pins = {}
    for entry in entries(found["PINS"], path):
        words = entry.split()
        if words[0] != "-":
            raise Unreadable(f"{path}: cannot read the pin {entry[:80]!r}")
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        shapes = SHAPE.findall(entry)
        placed = PIN_PLACEMENT.search(entry)
        if len(shapes) != 1 or not placed:
            raise Unreadable(f"{path}: pin {words[1]} needs exactly one shape and a location")
        layer, *box = shapes[0]
        x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        corners = [ORIENT[orient](int(box[0]), int(box[1])), ORIENT[orient](int(box[2]), int(box[3]))]
        xs = [x + corner[0] for corner in corners]
        ys = [y + corner[1] for corner in corners]
        pins[words[1]] = (layer, min(xs), min(ys), max(xs), max(ys))
    return units, die, pins


def read_tracks(path):
    """{layer: [(start, count, step)]} of the horizontal tracks (TRACKS Y)."""
    header, _ = sections(path, ["PINS"])
    tracks = {}
    for line in header:
        match = re.match(r"^TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", line)
        if match:
            start, count, step, layer = match.groups()
            tracks.setdefault(layer, []).append((int(start), int(count), int(step)))
    return tracks


def read_components(path):
    """{instance: (master, x, y, orientation)} of every placed component."""
    _, found = sections(path, ["COMPONENTS"])
    cells = {}
    for entry in entries(found["COMPONENTS"], path):
        match = COMPONENT.match(entry)
        if not match:
            raise Unreadable(f"{path}: cannot read the component {entry[:80]!r}")
        name, master, rest = match.groups()
        placement = PLACEMENT.search(rest)
        if not placement or placement.group(1) == "UNPLACED":
            raise Unreadable(f"{path}: {name} is not placed")
        cells[name] = (master, int(placement.group(2)), int(placement.group(3)), placement.group(4))
    return cells
