#!/usr/bin/env python3
"""Stream a routed DEF to GDS and merge the cells' own layouts into it."""
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def reader_options(technology, lefs):
    tree = ElementTree.parse(technology)
    lefdef = tree.getroot().find("reader-options/lefdef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.layer_map = db.LayerMap.from_string(lefdef.findtext("layer-map").replace("layer_map(", "").rstrip(")").replace("';'", "\n").strip("'"))
    config.create_other_layers = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "DIEAREA"
    config.produce_via_geometry = True
    config.via_geometry_datatype = 0
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_routing = True
    config.routing_datatype = 0
    config.produce_obstructions = False
    config.produce_blockages = False
    # the reader counts relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.dbu = 0.00025
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the library cells")
    parser.add_argument("--block", nargs="*", default=[], help="layouts of hardened blocks")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that have no layout of their own")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.def_file, reader_options(arguments.technology, arguments.lef))
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}

    # the cells' own layouts replace the abstracts that the DEF reader made from LEF
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    found = set()
    for gds in arguments.gds:
        source = db.Layout()
        source.read(gds)
        found |= {cell.name for cell in source.each_cell()} & used
        layout.read(gds, merge)

    # A block's layout comes in as a copy of its own tree, because its via and
    # cell names can repeat the top's with other shapes, and a merge by name
    # would swap the top's vias for the block's.
    for gds in arguments.block:
        source = db.Layout()
        source.read(gds)
        block = source.top_cell()
        if block.name not in used:
            sys.exit(f"gds: block {block.name} of {gds} is not placed in {top.name}")
        target = layout.cell(block.name)
        target.clear()
        target.copy_tree(block)
        found.add(block.name)

    missing = sorted(name for name in used - found if not any(name.startswith(prefix) for prefix in arguments.allow_empty))
    # via cells come from the DEF itself
    missing = [name for name in missing if not name.startswith("VIA") and "_via" not in name.lower()]
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout: {' '.join(missing[:20])}")

    # cells of the libraries that the design does not use
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: {len(tops)} top cells after the merge: {' '.join(cell.name for cell in tops[:10])}")
    layout.write(arguments.output)
    print(f"gds: {top.name}, {len(found)} cells merged from {len(arguments.gds)} files, {len(used)} cells in use")


if __name__ == "__main__":
    main()
