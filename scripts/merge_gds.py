# GDS merge of the routed design

import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}


def fail(message):
    print(f"merge_gds: ERROR: {message}", flush=True)
    sys.exit(1)


def main():
    # Take the layer map from the technology file, and the LEF files with their
    # full paths, since the technology file counts its own from the DEF's folder
    technology = db.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False

    # Take every cell from its layout, never drawn from LEF
    config.macro_resolution_mode = 2
    config.macro_layout_files = layouts.split()
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    print(f"merge_gds: reading {def_file}", flush=True)
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top is None:
        fail(f"{def_file} gives no single top cell")

    # Every cell that the design places must come with shapes
    empty = []
    for cell_index in top.each_child_cell():
        cell = layout.cell(cell_index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            empty.append(cell.name)
    if empty:
        fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

    # Copy the top cell's pin shapes onto drawn metal, so that wires at the next
    # level meet metal and not a pin marker alone
    copied = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer in METAL_LAYERS and info.datatype == PIN_DATATYPE:
            target = layout.layer(info.layer, DRAWING_DATATYPE)
            for shape in top.shapes(layer_index).each():
                top.shapes(target).insert(shape)
                copied += 1
    print(f"merge_gds: {copied} pin shapes copied to the drawing datatype", flush=True)

    layout.write(out)
    print(f"merge_gds: wrote {out}, top cell {top.name}, {len(list(top.each_child_cell()))} kinds of cell", flush=True)


for name in ("def_file", "out", "tech", "lefs", "layouts"):
    if globals().get(name) is None:
        fail(f"-rd {name}=... is missing")
main()
