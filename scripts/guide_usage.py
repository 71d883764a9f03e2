#!/usr/bin/env python3
"""Routing guide usage in a window of a globally routed layout."""

import argparse
import collections
import sys

# Track pitch of each routing layer in um
PITCH = {"M2": 0.0386, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}


def log(message):
    print(f"guide_usage: {message}", flush=True)


def read_guides(path, dbu):
    """Return the guide boxes of every net, in um, by layer."""
    boxes = collections.defaultdict(list)
    with open(path) as guides:
        inside = False
        for number, line in enumerate(guides, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                inside = True
            elif words[0] == ")":
                inside = False
            elif inside:
                if len(words) != 5:
                    sys.exit(f"guide_usage: {path}:{number}: unparsed line: {line.strip()}")
                x1, y1, x2, y2 = (int(word) / dbu for word in words[:4])
                boxes[words[4]].append((x1, y1, x2, y2))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--window", required=True, nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    log(f"reading {args.guides}")
    boxes = read_guides(args.guides, args.dbu)
    if not boxes:
        sys.exit(f"guide_usage: no guides in {args.guides}")
    x1, y1, x2, y2 = args.window
    columns = max(1, round((x2 - x1) / args.gcell))
    rows = max(1, round((y2 - y1) / args.gcell))

    # Count the guides over each gcell of the window
    print(f"window ({x1}, {y1}) to ({x2}, {y2}) um, {columns} x {rows} gcells of {args.gcell} um")
    print(f"{'layer':6} {'tracks':>7} {'mean':>6} {'max':>6} {'over 80%':>9}")
    for layer in sorted(PITCH):
        counts = collections.Counter()
        for bx1, by1, bx2, by2 in boxes.get(layer, []):
            if bx2 <= x1 or bx1 >= x2 or by2 <= y1 or by1 >= y2:
                continue
            for column in range(max(0, int((bx1 - x1) / args.gcell)), min(columns, int((bx2 - x1) / args.gcell) + 1)):
                for row in range(max(0, int((by1 - y1) / args.gcell)), min(rows, int((by2 - y1) / args.gcell) + 1)):
                    counts[column, row] += 1
        tracks = args.gcell / PITCH[layer]
        values = [counts[column, row] for column in range(columns) for row in range(rows)]
        busy = sum(1 for value in values if value > 0.8 * tracks)
        print(f"{layer:6} {tracks:7.1f} {sum(values) / len(values):6.2f} {max(values):6d} {busy:9d}")


if __name__ == "__main__":
    main()
