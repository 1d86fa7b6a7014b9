#!/usr/bin/env python3
# ==============================================================================
# merge_gds.py
# Final DEF and the kit's cell layouts into one GDS
# ==============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cell layouts by name, the first file that holds a name wins
    sources = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        sources.append(layout)

    # Macros come from the cell layouts alone, never from LEF abstracts
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = args.lef
    config.map_file = args.map
    config.macro_resolution_mode = 2
    config.macro_layouts = sources

    layout = db.Layout()
    layout.read(args.def_file, options)

    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        sys.exit(f"merge_gds: top cells {[cell.name for cell in tops]}, expected {args.top}")
    top = tops[0]

    # A placed cell without a layout would stream as an empty box. Some of
    # the SRAM's own subcells are empty in the kit too, so only the cells
    # that the DEF places are checked.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

    instances = sum(1 for _ in top.each_inst())
    shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    # Dates stay out of the stream, so that the same layout gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"merge_gds: {args.out}: {instances} instances, {shapes} shapes in {args.top}, "
          f"{len(list(top.called_cells()))} cells below it")


if __name__ == "__main__":
    main()
