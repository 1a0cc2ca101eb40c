#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import os
import sys

SRAM = "fakeregfile_128x64"


class ViewError(Exception):
    pass


def expected_views(level, corners, modes, stage="final", extraction="extraction"):
    """(file, view, corner or mode, step, signature) of every view of one level"""
    views = [
        (f"{level}.gds", "GDS, merged", "", f"{stage}, GDS merge", None),
        (f"{level}.lef", "LEF abstract", "", f"{stage}, abstract", f"MACRO {level}"),
    ]
    views += [(f"{level}_{corner}.lib", "Liberty", corner.upper(), f"{stage}, timing model of one corner",
               f"library ({level}_{corner})") for corner in corners]
    views += [
        (f"{level}.v", "netlist, logic only", "", f"{stage}, netlist without taps and fill", f"module {level}"),
        (f"{level}_physical.v", "netlist with taps and fill", "", f"{stage}, netlist", f"module {level}"),
    ]
    views += [(f"{level}_{corner}.spef", "SPEF", corner.upper(), f"{stage}, {extraction}",
               f'*DESIGN "{level}"') for corner in corners]
    views += [(f"{level}_{mode}.sdc", "SDC", mode, f"{stage}, constraints as read",
               "create_clock") for mode in modes]
    views += [(f"{level}_virus.saif", "SAIF activity", "virus window", f"{stage}, virus simulation",
               "(SAIFILE")]
    return views


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_view(path, signature):
    """Stop on a missing or empty view, or one without the line that marks its kind"""
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise ViewError(f"{path} is empty")
    if signature is None:
        return
    with open(path, errors="replace") as stream:
        for line in stream:
            if signature in line:
                return
    raise ViewError(f"{path} has no line with {signature}")


def empty_cells(path, level):
    """Shapes of the SRAM cell in a GDS, whose top cell must be the level"""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise ViewError(f"{path} has top cells {tops}, not {level}")
    cell = layout.cell(SRAM)
    if cell is None:
        raise ViewError(f"{path} has no cell {SRAM}")
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances()


def table(header, rows):
    """A reStructuredText simple table"""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell or "..").ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--level", action="append", required=True, help="NAME=RUN of a level and its layout's run")
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--scope", action="append", default=[], help="NAME=PATH of a level in the virus run")
    parser.add_argument("--workload", required=True, help="the virus run and its window")
    parser.add_argument("--target", default="make handoff", help="the command that writes the folder")
    parser.add_argument("--title", default="Hand-off views")
    parser.add_argument("--stage", default="final", help="the stage whose layouts the views come from")
    parser.add_argument("--note", action="append", default=[], help="a further note on the views")
    parser.add_argument("--extraction", action="append", default=[],
                        help="LEVEL=STEP of a level whose SPEF is not the flow's extraction")
    args = parser.parse_args()

    corners = args.corners.split(",")
    modes = args.modes.split(",")
    scopes = dict(scope.split("=", 1) for scope in args.scope)
    extractions = dict(extraction.split("=", 1) for extraction in args.extraction)
    unknown = set(extractions) - {level_run.split("=", 1)[0] for level_run in args.level}
    if unknown:
        print(f"manifest: FAIL, --extraction names no level of the views: {', '.join(sorted(unknown))}")
        sys.exit(1)
    rows = []
    notes = []
    try:
        for level_run in args.level:
            level, run = level_run.split("=", 1)
            spefs = set()
            views = expected_views(level, corners, modes, args.stage, extractions.get(level, "extraction"))
            for name, view, setting, step, signature in views:
                path = os.path.join(args.folder, name)
                check_view(path, signature)
                digest = checksum(path)
                if name.endswith(".spef"):
                    spefs.add(digest)
                rows.append((name, level, view, setting, step, run, digest))
                print(f"manifest: {name} {os.path.getsize(path)} bytes, sha256 {digest[:16]}")

            # Say what the SRAM cell of the GDS holds
            shapes, children = empty_cells(os.path.join(args.folder, f"{level}.gds"), level)
            print(f"manifest: {level}.gds: {SRAM} holds {shapes} shapes and {children} instances")
            if shapes or children:
                raise ViewError(f"{SRAM} in {level}.gds is not empty; say what it holds")
            notes.append(f"``{SRAM}`` in ``{level}.gds`` is an empty cell of that name, with no shape: the kit "
                         f"ships no layout for it, and the GDS merge allows it empty by name. The SRAM's "
                         f"own layout must replace it before tape-out.")

            # Say which corners share their parasitics
            if len(spefs) == 1:
                names = [corner.upper() for corner in corners]
                notes.append(f"The {', '.join(names[:-1])} and {names[-1]} SPEF files of {level} are "
                             f"the same file: the kit has one set of extraction rules, which serves every corner.")
            if level in scopes:
                notes.append(f"``{level}_virus.saif`` is the activity of ``{scopes[level]}`` in {args.workload}, "
                             f"read with ``read_saif -scope {scopes[level]}``.")
    except ViewError as error:
        print(f"manifest: FAIL, {error}")
        sys.exit(1)

    # Write the manifest
    path = os.path.join(args.folder, "MANIFEST.rst")
    lines = [args.title, "=" * len(args.title), "",
             f"Generated by scripts/handoff_manifest.py ({args.target}) at commit ``{args.commit}``. Each view "
             "comes from the final layout of its level, made by the run named beside it, and ``..`` marks a view "
             "that serves every corner and mode.", ""]
    lines += table(("File", "Level", "View", "Corner or mode", "Stage and step", "Run", "SHA-256"), rows)
    lines += ["", "Notes", "-----", ""]
    for note in notes + args.note:
        lines += [f"* {note}"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"manifest: wrote {path} with {len(rows)} views")


if __name__ == "__main__":
    main()
