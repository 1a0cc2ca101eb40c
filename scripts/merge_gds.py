#!/usr/bin/env python3
"""Stream a routed DEF to GDS and merge in the kit's cell layouts."""

import argparse
import fnmatch
import glob
import os
import re
import sys

import klayout.db as db


def lef_macros(lef):
    with open(lef) as stream:
        return {line.split()[1] for line in stream if line.startswith("MACRO ")}


def lef_sizes(lef):
    sizes = {}
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_components(def_file):
    """Master, place and orientation of each DEF component, in microns."""
    with open(def_file) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for record in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+)", record)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
        if place:
            components.append((match.group(2), int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)))
        else:
            components.append((match.group(2), None, None, None))
    return components


def block_outlines(components, sizes):
    """Outline of each placed instance of the hardened blocks."""
    outlines = []
    for master, x, y, orient in components:
        if master not in sizes or x is None:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines.append((master, round(x, 3), round(y, 3), round(x + width, 3), round(y + height, 3)))
    return sorted(outlines)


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
    lefs += [os.path.abspath(lef) for lef in args.lef]
    for lef in lefs:
        if not os.path.isfile(lef):
            print(f"gds: LEF {lef} is missing", file=sys.stderr)
            return 1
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

    # Stop unless every hardened block stands at its DEF place and orientation, which needs its
    # LEF size. A block that the reader finds in no LEF is mirrored about its origin instead.
    blocks = {}
    for lef in args.lef:
        blocks.update(lef_sizes(lef))
    macros = set()
    for lef in lefs:
        macros.update(lef_macros(lef))
    components = def_components(args.def_file)
    unknown = sorted({master for master, *_ in components} - macros)
    if unknown:
        print(f"gds: {len(unknown)} masters of the DEF are in no LEF: {' '.join(unknown[:10])}", file=sys.stderr)
        return 1
    expected = block_outlines(components, blocks)
    placed = []
    for inst in top.each_inst():
        name = inst.cell.name
        if name in blocks:
            width, height = blocks[name]
            box = inst.dcplx_trans * db.DBox(0, 0, width, height)
            placed.append((name, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
    placed.sort()
    if placed != expected:
        wrong = [outline for outline in placed if outline not in expected]
        print(f"gds: {len(wrong)} of {len(expected)} blocks are not at their DEF place: {wrong[:4]}", file=sys.stderr)
        return 1
    print(f"gds: {len(placed)} blocks at their DEF places")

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
    # Write no time stamps, so that the same layout always gives the same file, whose checksum
    # the sign-off runs and the hand-off manifest record
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: wrote {args.out} with {len(used)} cells in use")
    return 0


if __name__ == "__main__":
    sys.exit(main())
