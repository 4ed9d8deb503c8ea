"""Draws a routed DEF as a PNG picture (klayout -zz -rd def_file= -rd picture_file= -rd settings_file=,
-rd swap_file= to mark the cells that changed flavour, -rd picture_width= for a width other than 1000 pixels).

A metal-only change is shown with -rd patch_file= (its gate-level patch, whose spare cells are marked),
-rd nets_file= (the nets routed again, one a line, drawn over the rest) and -rd window=x0,y0,x1,y1 in um
for a detail picture, which is grown to hold every such net and shows the clusters of the used spares
magnified under it, with a table of their masters and the nets that they drive."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PICTURE_WIDTH = 1000
MARGIN = 26.0
TEXT_HEIGHT = 5.0
SPECIAL_DATATYPE = 100
VIA_DATATYPE = 101

ROUTING_COLORS = {
    "M2": 0x5b9bd5,
    "M3": 0xd9534f,
    "M4": 0x3aa66a,
    "M5": 0xd99a2b,
    "M6": 0x8e63c9,
    "M7": 0x1f9aa6,
}
FILL_COLOR = 0xf1eee6
CELL_COLOR = 0xc7b488
MACRO_COLOR = 0x4a5260
MACRO_FRAME = 0x1e2228
DIE_COLOR = 0x303030
TEXT_COLOR = 0x202020
LINK_COLORS = {"west": 0xe8541c, "east": 0x1c64e8}
SWAP_COLORS = {"L": 0xd6249f, "SL": 0xe81c1c}
SWAP_NAMES = {"L": "swapped to LVT", "SL": "swapped to SLVT"}
SWAP_MARK_UM = 1.6
DECAP_COLOR = 0xf2c40f
SPARE_COLOR = 0x101010
SPARE_MARGIN_UM = 1.2
LABEL_BACK_COLOR = 0xffffff
USED_COLOR = 0xe0109a
USED_FRAME = 0x50002e
USED_MARK_UM = 2.4
USED_RING_UM = 3.0
NET_GROUPS = ["tie", "existing", "new"]
NET_COLORS = {"new": 0xe8101c, "existing": 0x1238d8, "tie": 0x1e9e3c}
NET_NAMES = {"new": "new nets", "existing": "nets with pins added or moved", "tie": "spare tie nets"}
NET_PROPERTY = 1
HIGHLIGHT_PIXELS = 3
FADE = 0.6
TIE_NET = re.compile(r"spare_\d+_low\d+$")
INSET_MARGIN_UM = 0.25
INSET_STYLES = {
    "mask": (0xffffff, 0xffffff, 0),
    "back": (0xffffff, 0x303030, 0),
    "fill": (FILL_COLOR, 0xd8d2c2, 0),
    "cells": (CELL_COLOR, 0x8c7a50, 0),
    "decap": (DECAP_COLOR, 0xa88600, 0),
    "spares": (SPARE_COLOR, 0x606060, 0),
    "nets_tie": (NET_COLORS["tie"], NET_COLORS["tie"], 0),
    "nets_existing": (NET_COLORS["existing"], NET_COLORS["existing"], 0),
    "nets_new": (NET_COLORS["new"], NET_COLORS["new"], 0),
    "used": (USED_COLOR, USED_FRAME, 0),
    "tag_back": (LABEL_BACK_COLOR, LABEL_BACK_COLOR, 0),
    "tags": (TEXT_COLOR, TEXT_COLOR, 0),
}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set\s+(\w+)\s+\{?([^{}]*)\}?\s*$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).split()
    return settings


def fail(message):
    # klayout swallows the text of sys.exit, so it is printed first
    print(message, file=sys.stderr)
    sys.exit(1)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return sizes


def read_swaps(path):
    """Flavour of each swapped cell, from lines of instance name, old and new flavour."""
    swaps = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3 or words[2] not in SWAP_COLORS:
                fail(f"picture: {path}:{number}: unparsed line: {line.rstrip()}")
            swaps[words[0]] = words[2]
    if not swaps:
        fail(f"picture: no swapped cell in {path}")
    return swaps


def open_input(path, what):
    try:
        return open(path)
    except OSError as error:
        fail(f"picture: cannot read the {what}: {error}")


def read_patch(path):
    """Pins and nets of each spare cell that a gate-level patch connects, and the nets that it adds."""
    spares = {}
    added = set()
    with open_input(path, "patch") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                added.add(words[1])
            elif words[0] == "connect" and len(words) == 4:
                if words[1].startswith("spare_"):
                    spares.setdefault(words[1], {})[words[2]] = words[3]
            else:
                fail(f"picture: {path}:{number}: unparsed line: {line.rstrip()}")
    if not spares:
        fail(f"picture: no spare cell connected in {path}")
    return spares, added


def read_nets(path):
    names = []
    with open_input(path, "net list") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) > 1:
                fail(f"picture: {path}:{number}: more than one net name: {line.rstrip()}")
            names += words
    if not names:
        fail(f"picture: no net in {path}")
    return sorted(set(names))


def read_window(text):
    try:
        left, bottom, right, top = [float(word) for word in text.split(",")]
    except ValueError:
        fail(f"picture: window {text} is not x0,y0,x1,y1 in um")
    if right <= left or top <= bottom:
        fail(f"picture: window {text} is empty")
    return db.DBox(left, bottom, right, top)


def read_outputs(lef_files, masters):
    outputs = {}
    for path in lef_files:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    name = words[1] if words[1] in masters else None
                elif name and len(words) == 2 and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs.setdefault(name, []).append(pin)
    return outputs


def def_places(path, wanted):
    """Master, lower-left corner in um and orientation of the components of a DEF whose names pass wanted."""
    places = {}
    scale = None
    in_components = False
    component = re.compile(r"^-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                words = line.split()
                name = words[1].replace("\\", "") if len(words) > 1 else ""
                if not wanted(name):
                    continue
                match = component.match(line.strip())
                if not match or not scale:
                    fail(f"picture: {path}:{number}: unparsed component: {line.rstrip()}")
                places[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5))
    return places


def cell_box(place, sizes):
    master, x, y, orientation = place
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def text_shape(string, dbu, height, rotation, anchor):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, dbu, height / generator.dheight())
    box = region.bbox()
    centre = db.ICplxTrans(1.0, 0, False, -box.center().x, -box.center().y)
    placed = db.ICplxTrans(1.0, rotation, False, round(anchor.x / dbu), round(anchor.y / dbu))
    return region.transformed(placed * centre)


def main():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    settings = read_settings(settings_file)
    low_layer, high_layer = [int(name[1:]) for name in settings["signal_layers"][0].split("-")]
    routing_layers = [f"M{number}" for number in range(low_layer, high_layer + 1)]

    # marks of a metal-only change, read ahead of the DEF
    patch_file = globals().get("patch_file", "")
    used, added = read_patch(patch_file) if patch_file else ({}, set())
    nets_file = globals().get("nets_file", "")
    highlighted = read_nets(nets_file) if nets_file else []
    window_text = globals().get("window", "")
    window = read_window(window_text) if window_text else None

    # DEF with its routing, pins and die area, but no cell internals
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in settings["cell_vts"]]
    lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in settings["macro_masters"]]
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_obstructions = False
    config.produce_lef_pins = False
    config.produce_via_geometry = True
    config.via_geometry_datatype = VIA_DATATYPE
    config.produce_special_routing = True
    config.special_routing_datatype = SPECIAL_DATATYPE
    config.produce_pins = True
    config.produce_labels = True
    config.produce_net_names = True

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    dbu = layout.dbu

    def find_layer(name, datatype):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if name in info.name.split(";") and info.datatype == datatype:
                return index
        return None

    # cell outlines from the LEF sizes: macros, logic cells and fillers apart
    sizes = read_sizes(lef_files)
    macro_layer = layout.layer(db.LayerInfo("MACRO"))
    cell_layer = layout.layer(db.LayerInfo("STDCELL"))
    fill_layer = layout.layer(db.LayerInfo("FILL"))
    macros = set(settings["macro_masters"])
    decap_layer = layout.layer(db.LayerInfo("DECAP"))
    filler = re.compile(r"^(FILLER|TAPCELL)")
    decap = re.compile(r"^DECAPx\d+_")
    for cell in layout.each_cell():
        if cell.name not in sizes:
            continue
        if cell.name in macros:
            target = macro_layer
        elif filler.match(cell.name):
            target = fill_layer
        elif decap.match(cell.name):
            target = decap_layer
        else:
            target = cell_layer
        width, height = sizes[cell.name]
        cell.shapes(target).insert(db.DBox(0, 0, width, height))
    macro_count = sum(instance.size() for instance in top.each_inst() if instance.cell.name in macros)
    if macro_count == 0:
        fail(f"picture: no macro of {sorted(macros)} in {def_file}")
    decap_count = sum(instance.size() for instance in top.each_inst() if decap.match(instance.cell.name))

    outline = find_layer("OUTLINE", 0)
    die = top.bbox_per_layer(outline) if outline is not None else db.Box()
    if die.empty():
        fail(f"picture: {def_file} has no die area")
    die = die.to_dtype(dbu)
    die_layer = layout.layer(db.LayerInfo("DIE"))
    top.shapes(die_layer).insert(die)

    # wires of the highlighted nets
    wires = {}
    wanted = {layout.properties_id([[NET_PROPERTY, name]]): name for name in highlighted}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not wanted or info.datatype != 0 or not re.match(r"M\d+$", info.name):
            continue
        for shape in top.shapes(index).each():
            name = wanted.get(shape.prop_id)
            if name is None:
                continue
            if shape.is_path():
                wires.setdefault(name, []).append(shape.dpath)
            elif shape.is_box():
                wires.setdefault(name, []).append(shape.dbox)
            else:
                fail(f"picture: net {name} has a wire shape other than a path or box: {shape}")
    missing = [name for name in highlighted if name not in wires]
    if missing:
        fail(f"picture: {len(missing)} nets of {nets_file} have no wire in {def_file}, such as {missing[0]}")
    groups = {name: "new" if name in added else "tie" if TIE_NET.match(name) else "existing" for name in wires}
    net_box = db.DBox()
    for shapes in wires.values():
        for shape in shapes:
            net_box += shape.bbox() if isinstance(shape, db.DPath) else shape

    # spare cells used by the patch
    used_places = def_places(def_file, lambda name: name in used) if used else {}
    missing = sorted(set(used) - set(used_places))
    if missing:
        fail(f"picture: {len(missing)} spare cells of {patch_file} not placed in {def_file}, such as {missing[0]}")
    used_boxes = {name: cell_box(place, sizes) for name, place in used_places.items()}

    # the die, or a window grown to hold the change, with text scaled to it
    image_width = int(globals().get("picture_width", PICTURE_WIDTH))
    if window:
        extent = window + net_box
        for box in used_boxes.values():
            extent += box
        if extent != window:
            print(f"picture: window {window} grown to {extent} to hold the change")
        area = extent.enlarged(extent.width() * 0.03, extent.width() * 0.03)
        view_width = area.width()
        scale = view_width / (die.width() + 2 * MARGIN)
    else:
        extent = die
        area = die.enlarged(MARGIN, MARGIN * die.height() / die.width())
        view_width = die.width() + 2 * MARGIN
        scale = 1.0
    text_height = TEXT_HEIGHT * scale
    pixel = view_width / image_width

    # supply nets, whose pins stay out of the link spans
    supplies = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == SPECIAL_DATATYPE:
            for shape in top.shapes(index).each():
                if shape.property(1) is not None:
                    supplies.add(shape.property(1))

    # link pins: the signal pins on the west and east edges
    spans = {"west": [], "east": []}
    for index in layout.layer_indexes():
        if not layout.get_info(index).name.endswith(".LABEL"):
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            if text.string in supplies:
                continue
            if abs(text.x - die.left) < 1.0:
                spans["west"].append(text.y)
            elif abs(die.right - text.x) < 1.0:
                spans["east"].append(text.y)

    # a bar beside each edge over its pin span, labelled along the bar
    link_layers = {}
    for side, positions in spans.items():
        if not positions:
            fail(f"picture: no signal pin on the {side} edge of {def_file}")
        low = min(positions)
        high = max(positions)
        share_low = (low - die.bottom) / die.height() * 100
        share_high = (high - die.bottom) / die.height() * 100
        link_layers[side] = layout.layer(db.LayerInfo(f"{side.upper()}_LINK"))
        if side == "west":
            bar = db.DBox(die.left - 4.0, low, die.left - 1.0, high)
            anchor = db.DPoint(bar.left - 2.0 - TEXT_HEIGHT / 2, (low + high) / 2)
        else:
            bar = db.DBox(die.right + 1.0, low, die.right + 4.0, high)
            anchor = db.DPoint(bar.right + 2.0 + TEXT_HEIGHT / 2, (low + high) / 2)
        top.shapes(link_layers[side]).insert(bar)
        top.shapes(link_layers[side]).insert(text_shape(f"{side} link", dbu, TEXT_HEIGHT, 90, anchor))
        print(f"picture: {side} link, {len(positions)} pins from {low:.2f} to {high:.2f} um ({share_low:.1f} to {share_high:.1f}% of the edge)")

    # a square mark on each cell that changed flavour, when a list of them is given
    swap_layers = {}
    swap_file = globals().get("swap_file", "")
    if swap_file:
        swaps = read_swaps(swap_file)
        places = def_places(def_file, lambda name: name in swaps)
        missing = sorted(set(swaps) - set(places))
        if missing:
            fail(f"picture: {len(missing)} swapped cells not placed in {def_file}, such as {missing[0]}")
        for flavour in SWAP_COLORS:
            swap_layers[flavour] = layout.layer(db.LayerInfo(f"SWAP_{flavour}"))
        for name, flavour in swaps.items():
            centre = cell_box(places[name], sizes).center()
            half = SWAP_MARK_UM / 2
            top.shapes(swap_layers[flavour]).insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        counts = {flavour: sum(1 for value in swaps.values() if value == flavour) for flavour in SWAP_COLORS}
        print(f"picture: {counts['L']} cells marked as swapped to LVT, {counts['SL']} to SLVT")

    # spare clusters: a frame around the cells of each, numbered above it
    # unless the numbers would come out under 8 pixels high (a small picture)
    label_height = text_height * 0.7
    numbered = label_height * image_width / view_width >= 8
    spares = def_places(def_file, lambda name: name.startswith("spare_"))
    clusters = {}
    for name, place in spares.items():
        match = re.match(r"spare_(\d+)_", name)
        if not match:
            fail(f"picture: spare cell {name} in {def_file} has no cluster number")
        box = cell_box(place, sizes)
        clusters[match.group(1)] = clusters.get(match.group(1), box) + box
    spare_layer = layout.layer(db.LayerInfo("SPARE"))
    spare_cell_layer = layout.layer(db.LayerInfo("SPARE_CELLS"))
    label_layer = layout.layer(db.LayerInfo("SPARE_LABEL"))
    label_back_layer = layout.layer(db.LayerInfo("SPARE_LABEL_BACK"))
    for place in spares.values():
        top.shapes(spare_cell_layer).insert(cell_box(place, sizes))
    for number, box in sorted(clusters.items()):
        frame = box.enlarged(SPARE_MARGIN_UM, SPARE_MARGIN_UM)
        top.shapes(spare_layer).insert(frame)
        if not numbered:
            continue
        anchor = db.DPoint(frame.center().x, frame.top + 0.4 + label_height / 2)
        words = text_shape(number, dbu, label_height, 0, anchor)
        top.shapes(label_back_layer).insert(words.bbox().enlarged(round(0.3 / dbu), round(0.3 / dbu)))
        top.shapes(label_layer).insert(words)
    print(f"picture: {len(clusters)} spare clusters of {len(spares)} cells, {decap_count} decap cells")

    # used spares: in the whole die a square on each and a ring around them all, in a window the cells
    used_layer = layout.layer(db.LayerInfo("USED"))
    ring_layer = layout.layer(db.LayerInfo("USED_RING"))
    ring = db.DBox()
    for box in used_boxes.values():
        ring += box
        if window:
            top.shapes(used_layer).insert(box)
        else:
            centre = box.center()
            half = USED_MARK_UM / 2
            top.shapes(used_layer).insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    if used and not window:
        top.shapes(ring_layer).insert(ring.enlarged(USED_RING_UM, USED_RING_UM))
    if used:
        print(f"picture: {len(used_boxes)} spare cells of {patch_file} marked")

    # highlighted nets, widened to a few pixels and grouped by what the change did to them
    net_layers = {group: layout.layer(db.LayerInfo(f"NETS_{group.upper()}")) for group in NET_GROUPS}
    net_counts = dict.fromkeys(NET_GROUPS, 0)
    wide = HIGHLIGHT_PIXELS * pixel
    for name, shapes in wires.items():
        net_counts[groups[name]] += 1
        for shape in shapes:
            if isinstance(shape, db.DPath):
                shape = db.DPath(list(shape.each_point()), wide, wide / 2, wide / 2, False)
            else:
                shape = shape.enlarged(wide / 2, wide / 2)
            top.shapes(net_layers[groups[name]]).insert(shape)
    if wires:
        print(f"picture: {len(wires)} nets highlighted ({', '.join(f'{count} {group}' for group, count in net_counts.items())}), within {net_box}")

    # In a window the clusters of the used spares are drawn again, magnified, on a white band under
    # it. Each used spare there carries its number, and a table beside the clusters gives its master
    # and the net that it drives.
    inset_layers = {name: layout.layer(db.LayerInfo(f"INSET_{name.upper()}")) for name in INSET_STYLES}
    legend_top = extent.bottom
    if window and used_boxes:
        source = db.DBox()
        for box in clusters.values():
            if any(box.contains(cell.center()) for cell in used_boxes.values()):
                source += box
        source = source.enlarged(INSET_MARGIN_UM, INSET_MARGIN_UM)
        numbers = sorted(number for number, box in clusters.items() if source.contains(box.center()))

        masters = {place[0] for place in used_places.values()}
        outputs = read_outputs(lef_files, masters)
        tag_height = text_height * 0.8
        order = sorted(used_boxes, key=lambda name: (-used_boxes[name].center().y, used_boxes[name].center().x))
        rows = {}
        for name in order:
            master = used_places[name][0]
            drives = [used[name][pin] for pin in outputs.get(master, []) if pin in used[name]]
            string = f"{name} {master.split('_ASAP7')[0]}" + (f" -> {' '.join(drives)}" if drives else "")
            rows[name] = text_shape(string, dbu, tag_height, 0, db.DPoint(0, 0))
        table_width = max(words.bbox().width() for words in rows.values()) * dbu
        gap = text_height * 2
        magnification = max((extent.width() - table_width - gap) / source.width(), 2.0)
        inset_top = extent.bottom - 2 * text_height
        inset = db.DBox(extent.left, inset_top - source.height() * magnification,
                        extent.left + source.width() * magnification, inset_top)
        magnify = db.DCplxTrans(magnification, 0, False, inset.left - source.left * magnification,
                                inset.bottom - source.bottom * magnification)
        top.shapes(inset_layers["back"]).insert(inset)

        # cells, spares and highlighted wires within the source box
        for layer, target in ((fill_layer, "fill"), (cell_layer, "cells"), (decap_layer, "decap")):
            shapes = top.begin_shapes_rec_touching(layer, source)
            while not shapes.at_end():
                box = shapes.shape().dbox.transformed(shapes.dtrans()) & source
                if not box.empty() and box.area() > 0:
                    top.shapes(inset_layers[target]).insert(box.transformed(magnify))
                shapes.next()
        for name, place in spares.items():
            box = cell_box(place, sizes) & source
            if not box.empty() and box.area() > 0:
                target = "used" if name in used_boxes else "spares"
                top.shapes(inset_layers[target]).insert(box.transformed(magnify))
        narrow = HIGHLIGHT_PIXELS * pixel / magnification
        clip = db.Region(source.to_itype(dbu))
        for name, shapes in wires.items():
            for shape in shapes:
                if isinstance(shape, db.DPath):
                    shape = db.DPath(list(shape.each_point()), narrow, narrow / 2, narrow / 2, False).polygon()
                else:
                    shape = db.DPolygon(shape.enlarged(narrow / 2, narrow / 2))
                for polygon in (db.Region(shape.to_itype(dbu)) & clip).each():
                    top.shapes(inset_layers[f"nets_{groups[name]}"]).insert(polygon.to_dtype(dbu).transformed(magnify))

        # Numbers go on a white patch in each used cell, shrunk to fit the narrow ones.
        for name in order:
            cell = used_boxes[name].transformed(magnify)
            words = text_shape(name.replace("spare_", ""), dbu, tag_height, 0, cell.center())
            fit = min(1.0, cell.width() * 0.85 / (words.bbox().width() * dbu), cell.height() * 0.7 / tag_height)
            if fit < 1.0:
                words = text_shape(name.replace("spare_", ""), dbu, tag_height * fit, 0, cell.center())
            top.shapes(inset_layers["tag_back"]).insert(words.bbox().enlarged(round(tag_height * fit * 0.15 / dbu)))
            top.shapes(inset_layers["tags"]).insert(words)

        # table, north to south as the cells lie
        pitch = tag_height * 1.8
        x = inset.right + gap
        y = inset.center().y + (len(order) - 1) * pitch / 2
        for name in order:
            width = rows[name].bbox().width() * dbu
            top.shapes(inset_layers["tags"]).insert(rows[name].moved(round((x + width / 2) / dbu), round(y / dbu)))
            y -= pitch
        caption = f"spare cluster {', '.join(numbers)} magnified {magnification:.1f} times"
        anchor = db.DPoint(inset.center().x, (extent.bottom + inset.top) / 2)
        top.shapes(inset_layers["tags"]).insert(text_shape(caption, dbu, tag_height, 0, anchor))
        legend_top = min(inset.bottom, y + pitch - tag_height) - text_height
        print(f"picture: spare cluster {', '.join(numbers)} magnified {magnification:.1f} times under the window")

    # legend under the die, with a solid key for each routing layer
    text_layer = layout.layer(db.LayerInfo("TEXT"))
    keys = {name: layout.layer(db.LayerInfo(f"KEY_{name}")) for name in routing_layers}
    legend = [("standard cells", cell_layer), ("macros", macro_layer)] + list(keys.items())
    legend += [(SWAP_NAMES[flavour], index) for flavour, index in swap_layers.items()]
    legend += [(f"spare clusters ({len(clusters)})" if clusters else "spare clusters: none", spare_layer)]
    legend += [(f"decap ({decap_count} cells)" if decap_count else "decap: none", decap_layer)]
    if used:
        legend += [(f"spare cells used ({len(used)})", used_layer)]
    legend += [(f"{NET_NAMES[group]} ({net_counts[group]})", net_layers[group]) for group in reversed(NET_GROUPS) if net_counts[group]]
    x = extent.left
    y = legend_top - 4.0 * scale - text_height / 2
    key_layers = []
    for number, (name, index) in enumerate(legend):
        words = text_shape(name, dbu, text_height * 0.8, 0, db.DPoint(0, 0))
        width = words.bbox().width() * dbu
        if x + text_height * 1.5 + width > extent.right:
            x = extent.left
            y -= text_height * 1.8
        # keys of a window go over its mask, on layers of their own
        key = index
        if window:
            key = layout.layer(db.LayerInfo(f"LEGEND_{number}"))
            key_layers.append((key, index))
        top.shapes(key).insert(db.DBox(x, y - text_height / 2, x + text_height, y + text_height / 2))
        top.shapes(text_layer).insert(words.moved(round((x + text_height * 1.5 + width / 2) / dbu), round(y / dbu)))
        x += text_height * 1.5 + width + 3 * text_height
    legend_bottom = y - text_height
    if legend_bottom < area.bottom:
        area = db.DBox(area.left, legend_bottom - 2.0 * scale, area.right, area.top)

    # a window shows nothing of the layout under its lower edge
    if window:
        top.shapes(inset_layers["mask"]).insert(db.DBox(area.left, area.bottom, area.right, extent.bottom))

    # styles, bottom to top: cells, routing, decap, macros in a see-through stipple, die edge, links, marks
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("text-visible", "false")
    cellview = view.show_layout(layout, False)
    view.clear_layers()
    # routing in paler colours under highlighted nets
    routing_colors = dict(ROUTING_COLORS)
    if wires:
        for name, color in ROUTING_COLORS.items():
            channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
            channels = [round(value + (0xff - value) * FADE) for value in channels]
            routing_colors[name] = (channels[0] << 16) | (channels[1] << 8) | channels[2]

    styles = [(fill_layer, FILL_COLOR, FILL_COLOR, 0), (cell_layer, CELL_COLOR, CELL_COLOR, 0)]
    for name in routing_layers:
        routing = find_layer(name, 0)
        if routing is None:
            fail(f"picture: no {name} routing in {def_file}")
        styles.append((routing, routing_colors[name], routing_colors[name], 1))
    styles += [(decap_layer, DECAP_COLOR, DECAP_COLOR, 0)]
    styles += [(macro_layer, MACRO_COLOR, MACRO_FRAME, 2), (die_layer, DIE_COLOR, DIE_COLOR, 1)]
    styles += [(link_layers[side], LINK_COLORS[side], LINK_COLORS[side], 0) for side in link_layers]
    styles += [(keys[name], routing_colors[name], routing_colors[name], 0) for name in routing_layers]
    styles += [(index, SWAP_COLORS[flavour], SWAP_COLORS[flavour], 0) for flavour, index in swap_layers.items()]
    styles += [(spare_cell_layer, SPARE_COLOR, SPARE_COLOR, 0), (spare_layer, SPARE_COLOR, SPARE_COLOR, 1)]
    styles += [(net_layers[group], NET_COLORS[group], NET_COLORS[group], 0) for group in NET_GROUPS]
    styles += [(used_layer, USED_COLOR, USED_FRAME if window else USED_COLOR, 0), (ring_layer, USED_COLOR, USED_COLOR, 1)]
    styles += [(label_back_layer, LABEL_BACK_COLOR, SPARE_COLOR, 0), (label_layer, SPARE_COLOR, SPARE_COLOR, 0)]
    styles += [(inset_layers[name], *style) for name, style in INSET_STYLES.items()]

    # window legend keys last, each in the style of what it names
    known = {style[0]: style[1:] for style in styles}
    styles += [(key, *known[index]) for key, index in key_layers]
    widths = {spare_layer: 3, ring_layer: 9} | {key: 3 for key, index in key_layers if index == spare_layer}
    styles += [(text_layer, TEXT_COLOR, TEXT_COLOR, 0)]
    for index, fill, frame, stipple in styles:
        info = layout.get_info(index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.name}@{cellview + 1}" if info.layer < 0 else f"{info.layer}/{info.datatype}@{cellview + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = stipple
        if index in widths:
            node.width = widths[index]
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Three samples a pixel with lines one sample wide, so that the dense
    # routing of the core does not cover the cells and macros below it.
    height = round(image_width * area.height() / area.width())
    view.save_image_with_options(picture_file, image_width, height, 1, 3, 0, area, False)
    print(f"picture: {macro_count} macros, {image_width} x {height} pixels, written to {picture_file}")


main()
