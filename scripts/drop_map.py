"""Static drop map from the sign-off drop check"""

import argparse
import csv
from collections import defaultdict
from pathlib import Path


def read_drops(path, supply):
    drops = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if supply else volts
            drops.append((drop * 1e3, row["Instance"].replace("\\", ""), float(row["X location"]),
                          float(row["Y location"])))
    return drops


def read_via_currents(path, window):
    x0, y0, x1, y1 = window
    currents = defaultdict(float)
    counts = defaultdict(int)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer0, x, y, layer1, _, _, current in reader:
            if layer0 == layer1:
                continue
            if not (x0 <= float(x) <= x1 and y0 <= float(y) <= y1):
                continue
            pair = "-".join(sorted((layer0, layer1)))
            currents[pair] += abs(float(current)) * 1e3
            counts[pair] += 1
    return currents, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="the ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the power net in V")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size of the map in um")
    parser.add_argument("--points", type=int, default=5, help="worst points to list")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um for the via currents by layer pair")
    args = parser.parse_args()

    for net in ("VDD", "VSS"):
        voltage_file = Path(args.ir_dir) / f"{net}.voltage.csv"
        print(f"drop map: reading {voltage_file}")
        drops = read_drops(voltage_file, args.supply if net == "VDD" else 0.0)
        drops.sort(reverse=True)
        print(f"{net}: worst {drops[0][0]:.2f} mV, {len(drops)} pins")
        for drop, name, x, y in drops[:args.points]:
            print(f"  {drop:6.2f} mV  {name:<40} ({x:.2f}, {y:.2f})")

        # Worst drop of each bin, north row first
        worst = defaultdict(float)
        for drop, _, x, y in drops:
            key = (int(x // args.bin), int(y // args.bin))
            worst[key] = max(worst[key], drop)
        columns = max(key[0] for key in worst) + 1
        rows = max(key[1] for key in worst) + 1
        print(f"{net}: worst drop in mV of each {args.bin:g} um bin, by the y of its south edge")
        for row in range(rows - 1, -1, -1):
            cells = " ".join(f"{worst[(column, row)]:4.1f}" if (column, row) in worst else "   -"
                             for column in range(columns))
            print(f"  {row * args.bin:5.0f}  {cells}")

        # Currents through the vias of the window
        if args.window:
            currents, counts = read_via_currents(Path(args.ir_dir) / f"{net}.current.csv", args.window)
            print(f"{net}: via current in x {args.window[0]:g} to {args.window[2]:g}, "
                  f"y {args.window[1]:g} to {args.window[3]:g} um")
            for pair in sorted(currents):
                print(f"  {pair:<7} {counts[pair]:6d} resistors  {currents[pair]:7.3f} mA")


if __name__ == "__main__":
    main()
