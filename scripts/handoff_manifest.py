#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import json
import os
import sys
import tomllib

SRAM = "fakeregfile_128x64"


class ViewError(Exception):
    pass


def expected_views(level, corners, modes, stage="final", extraction="extraction", signed=False):
    """(file, view, corner or mode, step, signature) of every view of one level; a level handed off
    from its sign-off run has its DEF too, from which its netlists are written"""
    views = [
        (f"{level}.gds", "GDS, merged", "", f"{stage}, GDS merge", None),
        (f"{level}.lef", "LEF abstract", "", f"{stage}, abstract", f"MACRO {level}"),
    ]
    if signed:
        views += [(f"{level}.def", "DEF", "", f"{stage}, layout as signed off", f"DESIGN {level} ;")]
    views += [(f"{level}_{corner}.lib", "Liberty", corner.upper(), f"{stage}, timing model of one corner",
               f"library ({level}_{corner})") for corner in corners]
    views += [
        (f"{level}.v", "netlist, logic only", "", f"{stage}, netlist without taps and fill", f"module {level}"),
        (f"{level}_physical.v", "netlist with taps and fill", "",
         f"{stage}, netlist{f' of {level}.def' if signed else ''}", f"module {level}"),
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


def signed_off(folder, level, config_path, run_folder, corners, shas):
    """Stop unless the level's DEF, GDS and SPEF are the files of its sign-off run, which must have
    passed, and, where the run read macro views of another handed-off level, those views too.
    Returns the lines that the manifest gives on it."""
    report_path = os.path.join(run_folder, "report.json")
    if not os.path.isfile(report_path):
        raise ViewError(f"no sign-off report {report_path} for {level}")
    with open(report_path) as stream:
        report = json.load(stream)
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    name = os.path.splitext(os.path.basename(config_path))[0]
    if report.get("name") != name or report.get("top") != level:
        raise ViewError(f"{report_path} is a run of {report.get('name')} with top {report.get('top')}, "
                        f"not of {name} with top {level}")
    if report.get("verdict") != "PASS":
        raise ViewError(f"{report_path} ends in {report.get('verdict')}, not PASS")
    inputs = report.get("inputs", {})
    files = config.get("files", {})
    named = [(f"{level}.def", files.get("def")), (f"{level}.gds", files.get("gds"))]
    for macro in config.get("macro", []):
        if os.path.isfile(os.path.join(folder, f"{macro['name']}.lef")):
            named.append((f"{macro['name']}.lef", macro.get("lef")))
            named.append((f"{macro['name']}.gds", macro.get("gds")))
            libs = macro.get("lib", {})
            for corner, key in (("ss", "slow"), ("tt", "typical"), ("ff", "fast")):
                if corner in corners:
                    named.append((f"{macro['name']}_{corner}.lib", libs.get(key) if isinstance(libs, dict) else None))
    for view, path in named:
        if not path:
            raise ViewError(f"{config_path} names no file for {view}")
        if path not in inputs:
            raise ViewError(f"{report_path} does not name {path}, the file of {view}")
        if shas[view] != inputs[path]:
            raise ViewError(f"{view} is not {path} as {report_path} names it (sha256 {shas[view][:16]} "
                            f"against {inputs[path][:16]})")
        print(f"manifest: {view} is {path} as the sign-off report names it")
    for corner in corners:
        spef = os.path.join(run_folder, "parasitics", f"{corner.upper()}.spef")
        if not os.path.isfile(spef):
            raise ViewError(f"no sign-off extraction {spef}")
        if shas[f"{level}_{corner}.spef"] != checksum(spef):
            raise ViewError(f"{level}_{corner}.spef differs from the sign-off extraction {spef}")
        print(f"manifest: {level}_{corner}.spef is the sign-off extraction {spef}")
    release = " with its release bars" if report.get("release") else ""
    return [f"{level}: ``{level}.def``, ``{level}.gds`` and the SPEF of each corner are the files of the sign-off "
            f"run of ``{config_path}`` in ``{run_folder}``, which ended in SIGNOFF PASS{release}; the report "
            f"names the DEF and GDS by their SHA-256 and the SPEF are its extraction. The netlists were written "
            f"from ``{level}.def``."] + \
           ([f"{level}: the run timed and merged the handed-off "
             + ", ".join(f"``{view}``" for view, _ in others) + ", as its report names them."]
            if (others := [(view, path) for view, path in named if not view.startswith(f"{level}.")]) else [])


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
    parser.add_argument("--signoff", action="append", default=[],
                        help="LEVEL=CONFIG,RUN_FOLDER of a level handed off from its sign-off run")
    args = parser.parse_args()

    corners = args.corners.split(",")
    modes = args.modes.split(",")
    scopes = dict(scope.split("=", 1) for scope in args.scope)
    extractions = dict(extraction.split("=", 1) for extraction in args.extraction)
    signoffs = {}
    for entry in args.signoff:
        level, _, paths = entry.partition("=")
        config, _, run_folder = paths.partition(",")
        if not config or not run_folder:
            print(f"manifest: FAIL, --signoff {entry} is not LEVEL=CONFIG,RUN_FOLDER")
            sys.exit(1)
        signoffs[level] = (config, run_folder)
        extractions.setdefault(level, "sign-off extraction")
    levels = {level_run.split("=", 1)[0] for level_run in args.level}
    unknown = (set(extractions) | set(signoffs)) - levels
    if unknown:
        print(f"manifest: FAIL, --extraction or --signoff names no level of the views: {', '.join(sorted(unknown))}")
        sys.exit(1)
    rows = []
    notes = []
    shas = {}
    try:
        for level_run in args.level:
            level, run = level_run.split("=", 1)
            spefs = set()
            views = expected_views(level, corners, modes, args.stage, extractions.get(level, "extraction"),
                                   level in signoffs)
            for name, view, setting, step, signature in views:
                path = os.path.join(args.folder, name)
                check_view(path, signature)
                digest = checksum(path)
                shas[name] = digest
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
        # Each level handed off from its sign-off run, once every level's views are read
        for level_run in args.level:
            level = level_run.split("=", 1)[0]
            if level in signoffs:
                notes += signed_off(args.folder, level, *signoffs[level], corners, shas)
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
