#!/usr/bin/env python3
"""GDS of a routed block from its DEF and the kit's cell layouts."""

import argparse
import re
import sys

import klayout.db as db

GDS_UNIT_UM = 0.00025
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def log(message):
    print(f"gds_merge: {message}", flush=True)


def reader_options(technology_file, lef_files):
    """LEF/DEF reader options of the platform's technology, with the LEF files given in full."""
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # Name every LEF in full, since the technology's relative paths would be
    # taken from the DEF's folder and the vias lost with only a warning.
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.dbu = GDS_UNIT_UM
    options.lefdef_config = lefdef
    return options


def lef_macros(paths):
    """Names of the macros that the LEF files define."""
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file of the kit's cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # Read the routed design
    log(f"reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, reader_options(args.technology, args.lef))
    top = layout.cell(args.top)
    if top is None:
        log(f"FAIL: no cell {args.top} in {args.def_file}")
        return 1

    # Empty the cells drawn from LEF, so the kit's layouts fill them by name
    macros = lef_macros(args.lef)
    used = [index for index in top.called_cells() if layout.cell(index).name in macros]
    for index in used:
        layout.cell(index).clear()
    log(f"{len(used)} cell masters used by {args.top}")

    # Merge the kit's cell layouts
    for path in args.gds:
        log(f"merging {path}")
        layout.read(path)

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    used = [index for index in top.called_cells() if layout.cell(index).name in macros]

    # Check that every cell has a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
    black_boxes = [name for name in empty if allowed and allowed.fullmatch(name)]
    missing = [name for name in empty if name not in black_boxes]
    if black_boxes:
        log(f"left without layout: {', '.join(black_boxes)}")
    if missing:
        log(f"FAIL: no layout for {', '.join(missing)}")
        return 1

    # Copy the port shapes to the drawn layers
    # The DEF reader puts pins on the pin datatype alone, which the DRC deck
    # does not read, so a wire that ends on a port would look cut short.
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != PIN_DATATYPE:
            continue
        source = layout.layer(info)
        target = layout.layer(info.layer, DRAWN_DATATYPE)
        pins = db.Region(top.shapes(source))
        if not pins.is_empty():
            top.shapes(target).insert(pins)
            copied += pins.count()
    log(f"{copied} port shapes copied to the drawn layers")

    # Write the merged layout
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    log(f"wrote {args.out}, {len(used)} cells under {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
