#!/usr/bin/env python3
"""Hand-off GDS check."""

import argparse
import re
import sys

import klayout.db as db


def log(message):
    print(f"handoff check: {message}", flush=True)


def lef_size(lef_file, macro):
    """Width and height of a macro in a LEF file, in um."""
    with open(lef_file) as stream:
        text = stream.read()
    match = re.search(rf"MACRO {re.escape(macro)}\b.*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S)
    if not match:
        return None
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    failures = []

    # Read the layout
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, expected {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        for failure in failures:
            log(f"FAIL: {failure}")
        return 1

    # Compare the outline with the abstract
    box = top.dbbox()
    size = lef_size(args.lef, args.top)
    if size is None:
        failures.append(f"{args.lef} gives no size for {args.top}")
    elif abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
        failures.append(f"outline {box.width():.3f} x {box.height():.3f} um, abstract {size[0]:.3f} x {size[1]:.3f} um")
    log(f"{args.gds}, top {args.top}, {box.width():.3f} x {box.height():.3f} um at "
        f"({box.left:.3f}, {box.bottom:.3f}), {layout.cells()} cells, {layout.layers()} layers")

    # Name the cells without layout
    # The kit ships no layout for its memories, so they stay empty.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        log(f"{args.gds}, cells without layout: {', '.join(empty)}")

    for failure in failures:
        log(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
