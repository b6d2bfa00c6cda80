#!/usr/bin/env python3
# ============================================================================
# merge_gds.py
# Routed DEF and cell layouts merged into one GDS
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black-box", action="append", default=[],
                        help="macro that has no layout and stays an empty cell")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the platform's layer map
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, so the
    # full list is given here; otherwise the vias are lost with a warning only.
    config.lef_files = args.lef
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no top cell {args.top} in {args.def_file}")

    # Cell layouts fill the empty cells that the DEF left
    for path in args.gds:
        layout.read(path)

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in args.black_box:
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    # Only the top and what it instantiates
    keep = {top.cell_index()} | set(top.called_cells())
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in keep:
            layout.delete_cell(cell.cell_index())

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}, {len(keep)} cells")


if __name__ == "__main__":
    main()
