import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' and blocks' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and block LEF, in order")
    parser.add_argument("--cells", action="append", default=[], help="GDS of the kit's cells")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--allow-empty", default="^$", help="cells that may stay without a layout")
    parser.add_argument("--copy-pins", action="store_true",
                        help="draw the design's own pin shapes on the metal too")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


DRAWN_DATATYPE, PIN_DATATYPE = 0, 251


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


# BLOCKS
# A block's own cells (its vias above all) can share names with the top's,
# so every cell of a block that is not a kit cell gets the block's name as a
# prefix before the merge. Kit cells are then taken from the kit's GDS.
def prepared_block(path, kit_names, folder):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"error: {path} has {len(tops)} top cells")
    top = tops[0]
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name not in kit_names:
            layout.rename_cell(cell.cell_index(), f"{top.name}_{cell.name}")
    prepared = os.path.join(folder, os.path.basename(path))
    layout.write(prepared)
    return top.name, prepared


def main():
    arguments = parse_arguments()
    with open(arguments.tech) as stream:
        technology = db.Technology.technology_from_xml(stream.read())
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.read_lef_with_def = False
    # Macros stay empty cells here, to be filled from the GDS files below.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    design = layout.top_cells()
    if len(design) != 1:
        sys.exit(f"error: the DEF gave {len(design)} top cells")
    design_name = design[0].name

    # PIN SHAPES
    # The DEF's pins come in on the pin datatype alone. A partition copies
    # them onto the drawn metal, so that the top's wires that end on a pin
    # meet metal and not only a label layer.
    if arguments.copy_pins:
        copied = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == PIN_DATATYPE:
                drawn = layout.layer(info.layer, DRAWN_DATATYPE)
                shapes = design[0].shapes(index)
                copied += shapes.size()
                design[0].shapes(drawn).insert(shapes)
        print(f"GDS: {copied} pin shapes copied to the drawn metal")

    kit_names = set()
    for path in arguments.cells:
        kit_names |= cell_names(path)

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    blocks = []
    with tempfile.TemporaryDirectory() as folder:
        for path in arguments.block:
            name, prepared = prepared_block(path, kit_names, folder)
            blocks.append(name)
            layout.read(prepared, merge)
        for path in arguments.cells:
            layout.read(path, merge)

    # Cells of the kit's GDS that the design does not use.
    for cell in list(layout.top_cells()):
        if cell.name != design_name:
            layout.delete_cell_rec(cell.cell_index())

    allowed = re.compile(arguments.allow_empty)
    top = layout.cell(design_name)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0 and not allowed.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"error: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")
    for name in blocks:
        if layout.cell(name) is None or layout.cell(name).is_empty():
            sys.exit(f"error: block {name} has no layout")

    layout.write(arguments.out)
    print(f"GDS: {arguments.out}, top {design_name}, {len(list(top.each_inst()))} instances, blocks {' '.join(blocks) or 'none'}")


if __name__ == "__main__":
    main()
