#!/usr/bin/env python3
"""Merge of several blocks' hand-off GDS."""

import argparse
import os
import sys
import time

import klayout.db as db

from gds_cells import cell_summary, same_content


def log(message):
    print(f"handoff merge: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+", help="a block's hand-off GDS")
    parser.add_argument("--out", help="merged GDS to write")
    args = parser.parse_args()
    start = time.time()

    # Read every block
    if len(args.gds) < 2:
        log(f"FAIL: {len(args.gds)} layout given, a merge needs two or more")
        return 1
    missing = [path for path in args.gds if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in missing:
        log(f"FAIL: {path} is missing or empty")
    if missing:
        return 1
    blocks = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        log(f"{path}: top {', '.join(tops)}, {layout.cells()} cells")
        blocks.append((path, layout))

    # Compare the cells that more than one block defines
    owners = {}
    for path, layout in blocks:
        for cell in layout.each_cell():
            owners.setdefault(cell.name, []).append((path, layout, cell))
    shared = {name: entries for name, entries in owners.items() if len(entries) > 1}
    clashes = []
    for name in sorted(shared):
        first_path, first_layout, first = shared[name][0]
        for path, layout, cell in shared[name][1:]:
            if not same_content(first_layout, first, layout, cell):
                clashes.append(f"cell {name} is defined in {first_path} and in {path} with different content")
    log(f"{len(owners)} cell names, {len(shared)} defined in more than one block, {len(clashes)} of them with "
        f"different content")

    # Merge the blocks into one layout
    # A cell already read keeps its content, so a clash above leaves the
    # later block with the earlier block's cell.
    merged = db.Layout()
    merged.dbu = blocks[0][1].dbu
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path, _ in blocks:
        merged.read(path, options)
    merged_tops = sorted(cell.name for cell in merged.top_cells())
    log(f"merged layout: {len(list(merged.each_cell()))} cells, tops {', '.join(merged_tops)}")

    # Check that every cell of every block keeps its shapes in the merge
    lost = []
    for path, layout in blocks:
        for top in layout.top_cells():
            cells = [top] + [layout.cell(index) for index in top.called_cells()]
            changed = 0
            for cell in cells:
                merged_cell = merged.cell(cell.name)
                if merged_cell is None or cell_summary(layout, cell) != cell_summary(merged, merged_cell):
                    changed += 1
            if changed:
                lost.append(f"{changed} of the {len(cells)} cells under top {top.name} of {path} are missing or hold other "
                            f"shapes in the merged layout")
    if args.out:
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.gds2_write_timestamps = False
        merged.write(args.out, options)
        log(f"wrote {args.out}")

    failures = clashes + lost
    for failure in failures[:20]:
        log(f"FAIL: {failure}")
    if len(failures) > 20:
        log(f"FAIL: {len(failures) - 20} more")
    if failures:
        log(f"{len(failures)} failures after {time.time() - start:.0f} s, these layouts cannot share one library")
        return 1
    log(f"{len(blocks)} blocks merge without a clash, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
