"""Draws a routed DEF as a PNG picture (klayout -zz -rd def_file= -rd picture_file= -rd settings_file=,
-rd swap_file= to mark the cells that changed flavour, -rd picture_width= for a width other than 1000 pixels)."""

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
    image_width = int(globals().get("picture_width", PICTURE_WIDTH))
    label_height = TEXT_HEIGHT * 0.7
    numbered = label_height * image_width / (die.width() + 2 * MARGIN) >= 8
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

    # legend under the die, with a solid key for each routing layer
    text_layer = layout.layer(db.LayerInfo("TEXT"))
    keys = {name: layout.layer(db.LayerInfo(f"KEY_{name}")) for name in routing_layers}
    legend = [("standard cells", cell_layer), ("macros", macro_layer)] + list(keys.items())
    legend += [(SWAP_NAMES[flavour], index) for flavour, index in swap_layers.items()]
    legend += [(f"spare clusters ({len(clusters)})" if clusters else "spare clusters: none", spare_layer)]
    legend += [(f"decap ({decap_count} cells)" if decap_count else "decap: none", decap_layer)]
    x = die.left
    y = die.bottom - 4.0 - TEXT_HEIGHT / 2
    for name, index in legend:
        words = text_shape(name, dbu, TEXT_HEIGHT * 0.8, 0, db.DPoint(0, 0))
        width = words.bbox().width() * dbu
        if x + TEXT_HEIGHT * 1.5 + width > die.right:
            x = die.left
            y -= TEXT_HEIGHT * 1.8
        top.shapes(index).insert(db.DBox(x, y - TEXT_HEIGHT / 2, x + TEXT_HEIGHT, y + TEXT_HEIGHT / 2))
        top.shapes(text_layer).insert(words.moved(round((x + TEXT_HEIGHT * 1.5 + width / 2) / dbu), round(y / dbu)))
        x += TEXT_HEIGHT * 1.5 + width + 3 * TEXT_HEIGHT
    legend_bottom = y - TEXT_HEIGHT

    # styles, bottom to top: cells, routing, decap, macros in a see-through stipple, die edge, links, marks
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("text-visible", "false")
    cellview = view.show_layout(layout, False)
    view.clear_layers()
    styles = [(fill_layer, FILL_COLOR, FILL_COLOR, 0), (cell_layer, CELL_COLOR, CELL_COLOR, 0)]
    for name in routing_layers:
        wires = find_layer(name, 0)
        if wires is None:
            fail(f"picture: no {name} routing in {def_file}")
        styles.append((wires, ROUTING_COLORS[name], ROUTING_COLORS[name], 1))
    styles += [(decap_layer, DECAP_COLOR, DECAP_COLOR, 0)]
    styles += [(macro_layer, MACRO_COLOR, MACRO_FRAME, 2), (die_layer, DIE_COLOR, DIE_COLOR, 1)]
    styles += [(link_layers[side], LINK_COLORS[side], LINK_COLORS[side], 0) for side in link_layers]
    styles += [(keys[name], ROUTING_COLORS[name], ROUTING_COLORS[name], 0) for name in routing_layers]
    styles += [(index, SWAP_COLORS[flavour], SWAP_COLORS[flavour], 0) for flavour, index in swap_layers.items()]
    styles += [(spare_cell_layer, SPARE_COLOR, SPARE_COLOR, 0), (spare_layer, SPARE_COLOR, SPARE_COLOR, 1)]
    styles += [(label_back_layer, LABEL_BACK_COLOR, SPARE_COLOR, 0), (label_layer, SPARE_COLOR, SPARE_COLOR, 0)]
    styles += [(text_layer, TEXT_COLOR, TEXT_COLOR, 0)]
    for index, fill, frame, stipple in styles:
        info = layout.get_info(index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.name}@{cellview + 1}" if info.layer < 0 else f"{info.layer}/{info.datatype}@{cellview + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = stipple
        if index == spare_layer:
            node.width = 3
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Three samples a pixel with lines one sample wide, so that the dense
    # routing of the core does not cover the cells and macros below it.
    area = die.enlarged(MARGIN, MARGIN * die.height() / die.width())
    if legend_bottom < area.bottom:
        area = db.DBox(area.left, legend_bottom - 2.0, area.right, area.top)
    height = round(image_width * area.height() / area.width())
    view.save_image_with_options(picture_file, image_width, height, 1, 3, 0, area, False)
    print(f"picture: {macro_count} macros, {image_width} x {height} pixels, written to {picture_file}")


main()
