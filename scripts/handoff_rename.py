#!/usr/bin/env python3
"""Hand-off view renaming."""

import argparse
import os
import re
import sys

import klayout.db as db


def log(message):
    print(f"handoff rename: {message}", flush=True)


class RenameError(Exception):
    pass


def name_lines(kind, old):
    """Patterns of the lines that carry the design's name, each with the text before and after it."""
    patterns = {
        "lef": [r"^(MACRO )NAME()$", r"^(\s*FOREIGN )NAME( .*)$", r"^(END )NAME()$"],
        "verilog": [r"^(module )NAME( \(.*)$"],
        "liberty": [r"^(library \()NAME(_\w+\) \{)$", r'^(\s*cell \(")NAME("\) \{)$'],
        "spef": [r'^(\*DESIGN ")NAME(")$'],
        "sdc": [r"^(current_design )NAME()$"],
    }
    return [re.compile(pattern.replace("NAME", re.escape(old))) for pattern in patterns[kind]]


def view_kind(path):
    for suffix, kind in ((".lef", "lef"), (".v", "verilog"), (".lib", "liberty"), (".spef", "spef"),
                         (".sdc", "sdc"), (".gds", "gds")):
        if path.endswith(suffix):
            return kind
    raise RenameError(f"{path} is no view that carries the design's name")


def rename_text(source, target, kind, old, new):
    """Copy a text view with its design name lines renamed, each pattern found exactly once."""
    patterns = name_lines(kind, old)
    found = [0] * len(patterns)
    # Keep every byte and line ending of the signed-off view.
    with open(source, encoding="latin-1", newline="") as stream:
        lines = stream.readlines()
    for number, line in enumerate(lines):
        if old not in line:
            continue
        body = line.rstrip("\r\n")
        for position, pattern in enumerate(patterns):
            match = pattern.match(body)
            if match:
                found[position] += 1
                lines[number] = match.group(1) + new + match.group(2) + line[len(body):]
                break
    missing = [patterns[position].pattern for position, count in enumerate(found) if count != 1]
    if missing:
        raise RenameError(f"{source}: expected one line of each of {', '.join(missing)}, found "
                          f"{', '.join(str(count) for count in found)}")
    with open(target, "w", encoding="latin-1", newline="") as stream:
        stream.writelines(lines)
    return sum(found)


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.M))
    return names


def rename_gds(source, target, old, new, kit_gds, kit_lef):
    """Rename the top cell and prefix every cell that is not the kit's own."""
    # Collect the kit's cell names
    kit_cells = set()
    for path in kit_gds:
        kit = db.Layout()
        kit.read(path)
        kit_cells.update(cell.name for cell in kit.each_cell())
    black_boxes = lef_macros(kit_lef)
    if not kit_cells:
        raise RenameError("no kit layout given")

    # Read the signed-off layout
    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        raise RenameError(f"{source}: top cells {tops}, expected {old} alone")

    # Choose each cell's name
    # The memories stay empty cells named after the kit's masters, so that
    # the chip's memory layouts fill them.
    names = {}
    kept = {"kit": 0, "black box": 0}
    for cell in layout.each_cell():
        if cell.name == old:
            names[cell.cell_index()] = new
        elif cell.name in kit_cells:
            kept["kit"] += 1
        elif cell.name in black_boxes and cell.is_empty():
            kept["black box"] += 1
        else:
            names[cell.cell_index()] = f"{new}_{cell.name}"
    taken = {cell.name for cell in layout.each_cell()}
    clashes = sorted(name for name in names.values() if name in taken)
    if clashes:
        raise RenameError(f"{source} already holds cells named {', '.join(clashes[:5])}")
    for index, name in names.items():
        layout.cell(index).name = name

    # Write the renamed layout
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(target, options)
    log(f"{os.path.basename(target)}: top {old} renamed {new}, {len(names) - 1} cells prefixed {new}_, "
        f"{kept['kit']} kit cells and {kept['black box']} empty memory cells keep their names")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="view as signed off")
    parser.add_argument("--out", required=True, help="renamed view")
    parser.add_argument("--from", dest="old", required=True, help="name of the signed-off design")
    parser.add_argument("--to", dest="new", required=True, help="name of the block")
    parser.add_argument("--kit-gds", action="append", default=[], help="the kit's cell layouts")
    parser.add_argument("--kit-lef", action="append", default=[], help="the kit's macro abstracts")
    args = parser.parse_args()

    if not os.path.isfile(args.source) or os.path.getsize(args.source) == 0:
        log(f"FAIL: {args.source} is missing or empty")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    try:
        kind = view_kind(args.out)
        if kind == "gds":
            rename_gds(args.source, args.out, args.old, args.new, args.kit_gds, args.kit_lef)
        else:
            count = rename_text(args.source, args.out, kind, args.old, args.new)
            log(f"{os.path.basename(args.out)}: {count} lines renamed from {os.path.basename(args.source)}")
    except RenameError as error:
        log(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
