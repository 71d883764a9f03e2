#!/usr/bin/env python3
"""Threshold voltage mix of a gate netlist"""
import collections
import re
import sys

SLVT_LIMIT = 0.35
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL|R)\s+\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def main(path):
    # Count logic cells by flavour, leaving out taps and fill
    counts = collections.Counter()
    with open(path) as netlist:
        for cell, flavour in CELL.findall(netlist.read()):
            if not cell.startswith(PHYSICAL):
                counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: no ASAP7 cells in {path}")
        return 1

    # Report and hold SLVT to its share
    mix = ", ".join(f"{NAMES[f]} {counts[f]} ({counts[f] / total:.1%})" for f in ("L", "SL", "R"))
    print(f"vt_share: {total} cells in {path}: {mix}")
    share = counts["SL"] / total
    if share > SLVT_LIMIT:
        print(f"vt_share: FAIL, SLVT is {share:.1%} of cells, above {SLVT_LIMIT:.0%}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
