#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the cells' own GDS merged in.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-missing", nargs="*", default=[],
                        help="masters that may stay without layout, such as a macro that has no GDS")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                       "platforms/asap7/KLayout/asap7.lyt"))
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lefs + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"ERROR {path} is missing")

    # LEF paths are given whole, because the platform's layer properties
    # name them relative to the DEF's folder, and a DEF streamed from elsewhere
    # would silently lose its vias.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lefs]
    options.lefdef_config.paths_relative_to_cwd = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_name = layout.top_cell().name
    top_index = layout.top_cell().cell_index()

    # CELL LAYOUT
    # Cells made from LEF abstracts are emptied and filled from the GDS.
    # Vias keep their DEF geometry.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))

    errors = 0
    allowed = [re.compile(pattern) for pattern in args.allow_missing]
    for cell in merged.each_cell():
        if not cell.is_empty():
            continue
        if any(pattern.fullmatch(cell.name) for pattern in allowed):
            print(f"note: {cell.name} has no layout and stays empty")
        else:
            print(f"ERROR {cell.name} has no GDS")
            errors += 1
    for cell in merged.each_cell():
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"ERROR orphan cell {cell.name}")
            errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
    if vias == 0:
        print("ERROR the layout has no via cells")
        errors += 1
    if errors:
        sys.exit(f"{errors} errors, {args.out} not written")

    merged.write(args.out)
    print(f"{args.out}: top {top_name}, {sum(1 for _ in merged.each_cell())} cells, {vias} via cells")


if __name__ == "__main__":
    main()
