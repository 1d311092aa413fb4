#!/usr/bin/env python3
"""Stream a DEF to GDS with KLayout, the kit's cell and SRAM layouts in place of their abstracts."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def fail(message):
    sys.exit(f"def_to_gds: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--layers", required=True, help="KLayout technology with the kit's layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--picture", help="PNG of the streamed layout")
    parser.add_argument("--colors", help="KLayout layer properties for the picture")
    args = parser.parse_args()
    if args.picture and not args.colors:
        fail("--picture needs --colors")

    for path in [args.def_file, args.layers, *args.lef, *args.gds] + ([args.colors] if args.picture else []):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    # The LEF files are named with full paths, because the technology would look for them beside the DEF.
    technology = db.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [str(Path(path).resolve()) for path in args.gds]
    # The SRAMs' LEF names no FOREIGN cell, so every macro is taken from the layouts by its name.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"the DEF has no cell {args.top}")

    # every cell that the top uses must have come with its layout
    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0})
    if empty:
        fail(f"{len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

    # Pins go on the drawing datatype as well, so that wires of the chip that end on them are connected.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        target = layout.layer(info.layer, DRAWING_DATATYPE)
        for shape in top.shapes(index).each():
            top.shapes(target).insert(shape)
            copied += 1
    if copied == 0:
        fail("no pin shape on datatype 16 in the top cell")

    # the format is named, because make writes to a temporary name first
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"def_to_gds: {args.out}, {len(list(top.each_inst()))} instances, {copied} pin shapes copied to datatype "
          f"{DRAWING_DATATYPE}")

    if args.picture:
        draw(args.out, args.colors, args.top, args.picture)


def draw(gds, colors, top_name, picture):
    # the viewer is loaded only here, so that streaming alone needs no more than the database module
    import klayout.lay as lay

    view = lay.LayoutView()
    view.load_layout(gds, False)
    view.load_layer_props(colors)
    view.select_cell(view.active_cellview().layout().cell(top_name).cell_index(), 0)
    # Cells are drawn as boxes below the top, so that the wiring and the macros' outlines stay readable at this size.
    view.max_hier_levels = 1
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("min-inst-label-size", "100000")
    view.zoom_fit()
    Path(picture).unlink(missing_ok=True)
    view.save_image(picture, 800, 500)
    if not Path(picture).is_file():
        fail(f"no picture written to {picture}")
    print(f"def_to_gds: {picture}")


if __name__ == "__main__":
    main()
