"""Stream a routed DEF to GDS with the layouts of its cells and blocks.

The DEF is read with the platform's layer map. Every cell that the kit's GDS
holds is then filled from there, and every hardened block from its own
routed GDS, whose via cells are renamed first so that they can never meet
the top's cells of the same name.
"""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

PIN_DATATYPE = 251
METAL_LAYERS = (19, 20, 30, 40, 50, 60, 70, 80, 90)


def read_def(args):
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # The reader takes LEF paths relative to the DEF's folder, and one that
    # it can't find costs the vias or turns a macro into a dummy with only a
    # warning, so every LEF goes by its full path.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def fill_cells(layout, top_name, cell_gds):
    kit = set()
    for path in cell_gds:
        source = db.Layout()
        source.read(path)
        kit.update(cell.name for cell in source.each_cell())
    for cell in layout.each_cell():
        if cell.name != top_name and cell.name in kit:
            cell.clear()
    for path in cell_gds:
        layout.read(path)
    return kit


def insert_block(layout, name, path, kit):
    if layout.cell(name) is None:
        return
    source = db.Layout()
    source.read(path)
    if source.cell(name) is None:
        sys.exit(f"{path} has no cell {name}")
    for cell in source.each_cell():
        if cell.name != name and cell.name not in kit:
            cell.name = f"{name}_{cell.name}"
    # Cells of the same name are overwritten: the kit's cells by the same
    # layouts, and the block's abstract by the block itself
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, f"{name}.gds")
        source.write(renamed)
        layout.read(renamed, options)


def copy_pins_to_metal(layout, top):
    # Pin shapes stream to the pin datatype only. The level above routes to
    # the whole pin, so the shapes are drawn in metal as well.
    for number in METAL_LAYERS:
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        top.shapes(layout.layer(number, 0)).insert(top.shapes(pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="NAME=GDS")
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args)
    kit = fill_cells(layout, args.top, args.gds)
    for entry in args.block:
        name, path = entry.split("=", 1)
        insert_block(layout, name, path, kit)
    top = layout.cell(args.top)
    copy_pins_to_metal(layout, top)

    # Only what the top uses is written
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in result.each_cell()
             if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))]
    if empty:
        sys.exit(f"cells without a layout: {' '.join(sorted(empty))}")

    # Without time stamps the same layout always streams to the same file,
    # which the level above checks against the block's sign-off run
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    print(f"wrote {args.out}: {result.cells()} cells")


if __name__ == "__main__":
    main()
