#!/usr/bin/env python3
"""Stream a routed DEF out to GDS, with each cell's own layout from the kit's GDS files.

The technology file's LEF paths count from the DEF's folder, so the LEF list is given here with
full paths instead.  Cells that no GDS holds stay empty, which only the names matched by
--allow-empty may do (the SRAM abstracts, which the kit ships without a layout).
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout .lyt with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # Cells come from the GDS files, so the LEF shapes that the DEF reader drew are removed.
    # Vias that the DEF defines keep theirs.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != args.top]
    refused = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in sorted(empty):
        print(f"{'error' if name in refused else 'note'}: cell {name} has no layout")
    orphans = [cell.name for cell in merged.each_cell()
               if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0]
    for name in orphans:
        print(f"error: cell {name} is placed nowhere")
    if refused or orphans:
        sys.exit(1)

    merged.write(args.out)
    print(f"{args.out}: {merged.cells()} cells, {len(empty)} of them empty")


if __name__ == "__main__":
    main()
