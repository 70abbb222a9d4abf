#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts and the layouts of hardened blocks."""
import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LEFS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
METAL_LAYERS = (8, 10, 30, 50, 67, 126, 134)
DRAWING, PIN = 0, 2
# The SRAMs' bit-cell wrappers are empty in the kit's own GDS. Copies under a
# hardened block carry the block's name in front.
ALLOWED_EMPTY = re.compile(r"(\w+_)?RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def read_def(path, block_lefs):
    lefs = [os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"), os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
    lefs += sorted(os.path.join(SRAM_LEFS, name) for name in os.listdir(SRAM_LEFS) if name.endswith(".lef"))
    lefs += [os.path.abspath(lef) for lef in block_lefs]
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    config.macro_resolution_mode = 1
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(path, options)
    return layout


def replace_cell(layout, target, source_layout, source, shared):
    """Fill target with the tree of source; cells named in shared are taken from layout as they are."""
    target.clear()

    # Cell mapping, not below shared cells
    mapping = {source.cell_index(): target.cell_index()}
    pending = [source]
    while pending:
        cell = pending.pop()
        for index in cell.each_child_cell():
            if index in mapping:
                continue
            child = source_layout.cell(index)
            if child.name in shared:
                mapping[index] = layout.cell(child.name).cell_index()
                continue
            name = child.name
            if layout.has_cell(name):
                name = f"{target.name}_{name}"
            mapping[index] = layout.add_cell(name)
            pending.append(child)

    # Shapes and instances
    # Cell.copy_tree_shapes copies shapes alone and drops every instance below
    # the target, which left the SRAMs and the partition at the top as bare pin
    # shapes, so each cell's instances are copied here as well.
    layers = {index: layout.layer(source_layout.get_info(index)) for index in source_layout.layer_indexes()}
    for index, target_index in mapping.items():
        cell = source_layout.cell(index)
        if index != source.cell_index() and cell.name in shared:
            continue
        destination = layout.cell(target_index)
        for layer, target_layer in layers.items():
            if not cell.shapes(layer).is_empty():
                destination.shapes(target_layer).insert(cell.shapes(layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            destination.insert(array)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("kit_gds", nargs="+")
    args = parser.parse_args()

    layout = read_def(args.def_path, args.lef)
    top = layout.top_cell()

    # KIT CELLS
    filled = set()
    for path in args.kit_gds:
        kit = db.Layout()
        kit.read(path)
        for cell in kit.top_cells():
            if layout.has_cell(cell.name) and cell.name not in filled:
                replace_cell(layout, layout.cell(cell.name), kit, cell, set())
                filled.add(cell.name)

    # HARDENED BLOCKS
    for path in args.block:
        block = db.Layout()
        block.read(path)
        source = block.top_cell()
        if not layout.has_cell(source.name):
            sys.exit(f"{path}: {source.name} is not placed in {args.def_path}")
        shared = {block.cell(index).name for index in source.called_cells()} & filled
        replace_cell(layout, layout.cell(source.name), block, source, shared)
        filled.add(source.name)

    # PINS
    # Pin shapes also go on the drawing layer, so that wires of the level above
    # connect to them.
    for number in METAL_LAYERS:
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING)
        missing = db.Region(top.shapes(pins)) - db.Region(top.shapes(drawing))
        top.shapes(drawing).insert(missing)

    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    # No time stamps, so that the same layout always streams to the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.select_cell(top.cell_index())
    layout.write(args.out, options)
    print(f"{args.out}: {top.name}, {len(list(top.called_cells()))} cells, {len(filled)} from GDS")


if __name__ == "__main__":
    main()
