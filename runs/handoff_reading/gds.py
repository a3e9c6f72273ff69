import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def require(path):
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    return path


# Names by layer and datatype, from the layer properties file, and from the
# technology's LEF/DEF layer map for the layers that it leaves out.
def layer_names(layer_file, technology_file):
    names = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", open(technology_file).read()):
        names[(int(layer), int(datatype))] = name
    for properties in ElementTree.parse(layer_file).getroot().iter("properties"):
        source = properties.findtext("source", "")
        name = properties.findtext("name", "")
        layer, _, datatype = source.split("@")[0].partition("/")
        if layer.isdigit() and datatype.isdigit() and name:
            names[(int(layer), int(datatype))] = " ".join(name.split()[3:]) or name
    return names


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off GDS with the ASAP7 KLayout technology.")
    parser.add_argument("handoff_dir", nargs="?", default=os.environ.get("HANDOFF_DIR", "build/handoff"))
    args = parser.parse_args()

    klayout_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")
    technology_file = require(os.path.join(klayout_dir, "asap7.lyt"))
    layer_file = require(os.path.join(klayout_dir, "asap7.lyp"))
    gds_file = require(os.path.join(args.handoff_dir, "goldsinny_nnc.gds"))

    # TECHNOLOGY
    technology = db.Technology.technology_from_xml(open(technology_file).read())
    names = layer_names(layer_file, technology_file)
    print(f"technology {technology.name} from {technology_file}, dbu {technology.dbu} um")

    # LAYOUT
    layout = db.Layout()
    layout.read(gds_file, technology.load_layout_options)
    print(f"read {gds_file}: dbu {layout.dbu} um, {layout.cells()} cells, {layout.layers()} layers")

    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"expected one top cell, found {len(top_cells)}: {[cell.name for cell in top_cells]}")
    top = top_cells[0]
    box = top.dbbox()
    print(f"top cell {top.name}: bbox ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um,"
          f" {box.width():.3f} x {box.height():.3f} um")

    # INSTANCES OF THE TOP
    placements = collections.Counter()
    for instance in top.each_inst():
        placements[instance.cell_index] += instance.size()
    print(f"top instances: {top.child_instances()} records, {sum(placements.values())} placements"
          f" of {len(placements)} cells")
    kinds = collections.Counter()
    for cell_index, count in placements.items():
        name = layout.cell(cell_index).name
        if name.upper().startswith("VIA"):
            kinds["vias"] += count
        elif name.startswith("fakeram"):
            kinds["SRAM macros"] += count
        elif name.startswith(("FILLER", "TAPCELL")):
            kinds["fillers and taps"] += count
        else:
            kinds["logic cells"] += count
    print("  " + ", ".join(f"{count} {kind}" for kind, count in kinds.items()))
    for cell_index, count in placements.most_common(10):
        print(f"  {layout.cell(cell_index).name:32s} {count:8d}")

    # EMPTY CELLS
    # A cell without shapes or instances is a placeholder, as the kit's
    # fakeram macros are.
    empty = [cell for cell in layout.each_cell() if cell.is_empty()]
    print(f"empty cells: {len(empty)}")
    for cell in empty:
        print(f"  {cell.name:32s} placed {placements[cell.cell_index()]} times in the top")

    # SHAPES OF THE TOP BY LAYER
    print("top cell shapes by layer (own shapes, not the cells below)")
    for layer_index in layout.layer_indexes():
        count = top.shapes(layer_index).size()
        if count == 0:
            continue
        info = layout.get_info(layer_index)
        name = names.get((info.layer, info.datatype), "not in the layer map")
        print(f"  {info.layer:3d}/{info.datatype:<3d} {name:24s} {count:9d}")

    print("GDS READING DONE")


if __name__ == "__main__":
    main()
