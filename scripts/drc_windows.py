"""List the 10 um windows that sign-off's DRC deck ran on, from the clips in its drc folders.

Each clip windowN.gds is mapped to its column and row on the die's 10 um grid, and the
union over all folders given is counted against the die's windows.
"""
import argparse
import math
import pathlib
import re
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0
# a layer whose shapes in a clip spread wider than this runs across the die, and tells nothing of the window
LOCAL_UM = 15.0


def window_of(path, columns, rows, width, height):
    """The clip keeps whole shapes that touch its window, so the window is found from
    the middle of the layers whose shapes stay local."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    centres = []
    for index in layout.layer_indexes():
        box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if not box.empty() and box.width() < LOCAL_UM and box.height() < LOCAL_UM:
            centres.append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
    if not centres:
        raise ValueError(f"{path}: no layer stays within one window")
    x = statistics.median(c[0] for c in centres)
    y = statistics.median(c[1] for c in centres)
    return int(x // (width / columns)), int(y // (height / rows))


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def def_components(path, with_fill=False):
    """Master, place and orientation of every placed cell of a DEF, fill and taps only if asked, in um."""
    scale = None
    cells = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
                continue
            match = COMPONENT.match(line)
            if match and (with_fill or not PHYSICAL.match(match.group(2))):
                if scale is None:
                    sys.exit(f"{path}: components before UNITS DISTANCE MICRONS")
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x) / scale, int(y) / scale, orient)
    if not cells:
        sys.exit(f"{path}: no placed cell")
    return cells


def changed_windows(base_def, level_def, columns, rows, width, height, with_fill=False):
    """Windows that hold a cell added, resized or moved, at its new place, or one removed
    or moved away, at its old place."""
    base = def_components(base_def, with_fill)
    level = def_components(level_def, with_fill)
    places = []
    for name, cell in level.items():
        if base.get(name) != cell:
            places.append(cell[1:3])
            if name in base and base[name][1:3] != cell[1:3]:
                places.append(base[name][1:3])
    places += [cell[1:3] for name, cell in base.items() if name not in level]
    windows = {(min(int(x // (width / columns)), columns - 1), min(int(y // (height / rows)), rows - 1))
               for x, y in places}
    changed = sum(1 for name, cell in level.items() if base.get(name) != cell) + sum(1 for name in base if name not in level)
    return changed, windows


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def net_windows(def_file, nets_file, columns, rows, width, height):
    """Windows that the routing of the listed nets crosses, from the segments of their paths."""
    with open(nets_file) as handle:
        wanted = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    if not wanted:
        sys.exit(f"{nets_file}: no net")
    scale = None
    found = set()
    windows = set()
    name = None
    x = y = None
    with open(def_file) as handle:
        section = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1] if words[1] in wanted else None
                if name:
                    found.add(name)
            if name is None:
                continue
            if re.search(r"\b(ROUTED|NEW)\b", line):
                x = y = None
            for point_x, point_y in POINT.findall(line):
                new_x = x if point_x == "*" else int(point_x) / scale
                new_y = y if point_y == "*" else int(point_y) / scale
                start_x, start_y = (new_x, new_y) if x is None else (x, y)
                for column in range(int(min(start_x, new_x) // (width / columns)), int(max(start_x, new_x) // (width / columns)) + 1):
                    for row in range(int(min(start_y, new_y) // (height / rows)), int(max(start_y, new_y) // (height / rows)) + 1):
                        windows.add((min(column, columns - 1), min(row, rows - 1)))
                x, y = new_x, new_y
    missing = sorted(wanted - found)
    if missing or not windows:
        sys.exit(f"{def_file}: nets without routing or missing: {missing[:5]}")
    return len(found), windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--map", action="store_true", help="print the die's windows, north up, with the number of draws that checked each")
    parser.add_argument("--columns", nargs=2, type=int, metavar=("FIRST", "LAST"), action="append", default=[],
                        help="also count the windows of these columns, west to east from 0, such as the east edge; "
                             "may be given again")
    parser.add_argument("--rows", nargs=2, type=int, metavar=("FIRST", "LAST"), action="append", default=[],
                        help="also count the windows of these rows, south to north from 0, such as the band between "
                             "the macro rows; may be given again")
    parser.add_argument("--changed", nargs=2, metavar=("BASE_DEF", "DEF"),
                        help="also count the windows that hold a cell changed between two layouts")
    parser.add_argument("--nets", nargs=2, metavar=("DEF", "NETS"),
                        help="also count the windows that the routing of the listed nets crosses in a layout")
    parser.add_argument("--with-fill", action="store_true",
                        help="count fill and taps among the changed cells, for layouts whose fill keeps its names")
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    width, height = args.die
    columns = round(width / WINDOW_UM)
    rows = round(height / WINDOW_UM)
    total = columns * rows
    seen = set()
    draws = {}
    for folder in args.folders:
        clips = sorted(folder.glob("window*.gds"))
        reports = sorted(folder.glob("window*.lyrdb"))
        if not clips:
            sys.exit(f"{folder}: no window clips")
        if len(reports) != len(clips):
            sys.exit(f"{folder}: {len(clips)} clips but {len(reports)} reports")
        windows = {window_of(clip, columns, rows, width, height) for clip in clips}
        # a clip over a macro's edge holds few local shapes, and two such clips can map to one
        # window, so the count is a lower bound and the collisions are reported
        if len(windows) != len(clips):
            print(f"{folder}: {len(clips)} clips fall in only {len(windows)} windows, so the count is a lower bound")
        for window in windows:
            draws[window] = draws.get(window, 0) + 1
        new = windows - seen
        seen |= windows
        print(f"{folder}: {len(windows)} windows, {len(new)} not seen before, {len(seen)} of {total} in all")
    print(f"distinct windows: {len(seen)} of {total} ({100.0 * len(seen) / total:.1f}%)")
    groups = [("columns", first, last, columns, {(column, row) for column in range(first, last + 1) for row in range(rows)})
              for first, last in args.columns]
    groups += [("rows", first, last, rows, {(column, row) for row in range(first, last + 1) for column in range(columns)})
               for first, last in args.rows]
    for kind, first, last, count, band in groups:
        if not 0 <= first <= last < count:
            sys.exit(f"{kind} {first} to {last} are not within 0 to {count - 1}")
        print(f"{kind} {first} to {last}: {len(band & seen)} of {len(band)} windows "
              f"({100.0 * len(band & seen) / len(band):.1f}%)")
        missing = sorted(band - seen, key=lambda window: (window[1], window[0]))
        if missing:
            print("not checked (column, row from the south): " + " ".join(f"{c},{r}" for c, r in missing))
    if args.changed:
        changed, windows = changed_windows(*args.changed, columns, rows, width, height, args.with_fill)
        if not changed:
            sys.exit(f"no cell changed between {args.changed[0]} and {args.changed[1]}")
        print(f"windows with a changed cell: {len(windows & seen)} of {len(windows)} checked "
              f"({100.0 * len(windows & seen) / len(windows):.1f}%), {changed} cells changed")
        missing = sorted(windows - seen, key=lambda window: (window[1], window[0]))
        if missing:
            print("not checked (column, row from the south): " + " ".join(f"{c},{r}" for c, r in missing))
    if args.nets:
        count, windows = net_windows(*args.nets, columns, rows, width, height)
        print(f"windows crossed by the {count} listed nets: {len(windows & seen)} of {len(windows)} checked "
              f"({100.0 * len(windows & seen) / len(windows):.1f}%)")
        missing = sorted(windows - seen, key=lambda window: (window[1], window[0]))
        if missing:
            print("not checked (column, row from the south): " + " ".join(f"{c},{r}" for c, r in missing))
    if args.map:
        for row in reversed(range(rows)):
            print("".join(str(min(draws[(column, row)], 9)) if (column, row) in draws else "." for column in range(columns)))


if __name__ == "__main__":
    main()
