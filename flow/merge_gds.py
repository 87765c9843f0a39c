#!/usr/bin/env python3
# GDS of the routed block

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--abstract", action="append", default=[],
                        help="cells kept as their LEF abstract, having no GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map, from the DEF's own folder,
    # since the technology finds its LEF files from there and vias go missing
    # without a warning that stops the run otherwise
    technology = db.Technology()
    technology.load(os.path.abspath(args.lyt))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    out_file = os.path.abspath(args.out)
    gds_files = [os.path.abspath(path) for path in args.gds]
    os.chdir(os.path.dirname(os.path.abspath(args.def_file)))
    layout = db.Layout()
    layout.read(os.path.basename(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")
    print(f"merge_gds: read {args.def_file} with {len(args.lef)} LEF files")

    # Empty the cells that came from LEF, keeping vias and the abstracts
    cleared = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or cell.name in args.abstract:
            continue
        cell.clear()
        cleared.add(cell.name)

    # Read the cells' layout
    for path in gds_files:
        layout.read(path)
        print(f"merge_gds: read {path}")

    # Copy the block's tree alone and check that every used cell has layout
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)
    empty = sorted(cell.name for cell in result.each_cell()
                   if cell.name in cleared and cell.is_empty() and cell.name not in args.abstract)
    if empty:
        sys.exit(f"merge_gds: cells without layout: {empty[:10]} ({len(empty)} in all)")
    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
    if vias == 0:
        sys.exit("merge_gds: the block has no via cells, so the LEF vias were lost")
    result.write(out_file)
    print(f"merge_gds: wrote {out_file} with {result.cells()} cells, {vias} via cells, "
          f"abstracts kept for {sorted(set(args.abstract))}")


if __name__ == "__main__":
    main()
