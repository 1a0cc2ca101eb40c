#!/usr/bin/env python3
"""Stream a routed DEF to GDS and merge in the kit's cell layouts."""

import argparse
import fnmatch
import glob
import os
import sys

import klayout.db as db


def lef_macros(lef):
    with open(lef) as stream:
        return {line.split()[1] for line in stream if line.startswith("MACRO ")}


def cell_names(gds):
    library = db.Layout()
    library.read(gds)
    return {cell.name for cell in library.each_cell()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", required=True, help="platform folder of the kit")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, repeatable")
    parser.add_argument("--gds", action="append", default=[],
                        help="layout of a hardened block, repeatable; it must exist")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="pattern of cells that may stay without a layout")
    args = parser.parse_args()

    # Stop before any work when a block's layout is missing
    for gds in args.gds:
        if not os.path.isfile(gds):
            print(f"gds: block layout {gds} is missing", file=sys.stderr)
            return 1

    # Take the layer map from the platform, but give every LEF by its full path,
    # because the platform's paths count from the DEF's folder
    technology = db.Technology()
    technology.load(os.path.join(args.kit, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options.dup()
    lefdef = options.lefdef_config
    lefs = [os.path.join(args.kit, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(args.kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += args.lef
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    # Take no geometry from the LEF abstracts, which would put each SRAM pin 24 nm from its own
    # supply bar in the GDS. Cells stay empty until a layout fills them.
    lefdef.macro_resolution_mode = 2

    # Read the routed layout
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}")

    # Fill the cells from the kit's layouts, noting which cells they bring
    drawn = set()
    for gds in sorted(glob.glob(os.path.join(args.kit, "gds", "*.gds"))):
        drawn.update(cell_names(gds))
        layout.read(gds)
        print(f"gds: merged {os.path.basename(gds)}")

    # Fill the hardened blocks from their own layouts
    for gds in args.gds:
        if not os.path.isfile(gds):
            print(f"gds: block layout {gds} is missing", file=sys.stderr)
            return 1
        drawn.update(cell_names(gds))
        layout.read(gds)
        print(f"gds: merged {gds}")

    # Stop on a used LEF macro that no layout brings, except the allowed black boxes
    macros = set()
    for lef in lefs:
        macros.update(lef_macros(lef))
    used = set()
    for index in top.each_child_cell():
        used.add(index)
    empty = []
    for index in used:
        cell = layout.cell(index)
        if cell.name in macros and cell.name not in drawn and not any(fnmatch.fnmatch(cell.name, p) for p in args.allow_empty):
            empty.append(cell.name)
    if empty:
        print(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}", file=sys.stderr)
        return 1

    # Drop cells that the kit's files bring but the layout does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    layout.write(args.out)
    print(f"gds: wrote {args.out} with {len(used)} cells in use")
    return 0


if __name__ == "__main__":
    sys.exit(main())
