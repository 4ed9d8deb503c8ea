"""Streams the final DEF to GDS with the kit's own cell layouts (klayout -zz -rd def_file= -rd gds_file= -rd settings_file=)."""

import os
import re
import sys

import klayout.db as db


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


def main():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    settings = read_settings(settings_file)

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # The technology names its LEF relative to the DEF's folder, and a DEF read
    # from elsewhere would lose its vias, so every LEF is given by full path.
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in settings["cell_vts"]]
    lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in settings["macro_masters"]]
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    cells = db.Layout()
    for vt in settings["cell_vts"]:
        cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    if abs(cells.dbu - layout.dbu) > 1e-12:
        fail(f"merge: the cells' GDS unit {cells.dbu} differs from the DEF's {layout.dbu}")

    # each master of the LEF takes the kit's layout, the memories are black
    # boxes, and the via cells of the DEF stay as they were read
    masters = set()
    for path in lef_files:
        with open(path) as handle:
            masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    empty = re.compile(" ".join(settings["empty_gds_cells"]))
    missing = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        if cells.has_cell(cell.name):
            cell.clear()
            cell.copy_tree(cells.cell(cell.name))
            replaced += 1
        elif empty.search(cell.name):
            cell.clear()
        else:
            missing.append(cell.name)
    if missing:
        fail(f"merge: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

    # placement blockages and regions are the reader's own layers, not the kit's
    config = options.lefdef_config
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer < 0 or info.name in (config.placement_blockage_layer, config.region_layer):
            layout.delete_layer(index)

    layout.write(gds_file)
    print(f"merge: {replaced} cells from the kit's GDS, top {top.name}, written to {gds_file}")


main()
