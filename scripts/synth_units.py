#!/usr/bin/env python3
# Cells of a synthesized netlist by unit

import argparse
import collections
import glob
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
SEQUENTIAL = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(")


def read_liberty(paths):
    """Pin directions and the sequential cells of the libraries."""
    outputs = collections.defaultdict(set)
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = PIN.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = DIRECTION.match(line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                    continue
                if cell and SEQUENTIAL.match(line):
                    sequential.add(cell)
    return outputs, sequential


def read_netlist(path):
    """Instances of the top module with their pin connections."""
    instances = []
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    current = (match.group(1), match.group(2).lstrip("\\"), {})
                continue
            match = CONNECTION.match(line)
            if match:
                current[2][match.group(1)] = match.group(2).strip()
            elif line.strip().startswith(");"):
                instances.append(current)
                current = None
    return instances


def unit_of(name, depth):
    path = name.split("$")[0]
    parts = re.split(r"\.(?![^\[]*\])", path)
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser(description="Share the cells of a flat netlist out to the units whose registers,"
                                     " memories or outputs they feed.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, once for each column")
    parser.add_argument("--name", action="append", required=True, help="column title, once for each netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file or glob")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy in a unit name")
    args = parser.parse_args()
    if len(args.name) != len(args.netlist):
        sys.exit("synth_units: give one --name for each --netlist")

    paths = sorted({path for pattern in args.lib for path in glob.glob(pattern)})
    if not paths:
        sys.exit("synth_units: no Liberty file found")
    outputs, sequential = read_liberty(paths)

    columns = []
    for path in args.netlist:
        instances = read_netlist(path)
        if not instances:
            sys.exit(f"synth_units: no instance in {path}")
        unknown = sorted({master for master, _, _ in instances if master not in outputs})
        if unknown:
            sys.exit(f"synth_units: {path} uses cells without Liberty: {unknown[:5]}")

        # Drivers and readers of each net
        driver = {}
        readers = collections.defaultdict(list)
        for index, (master, name, pins) in enumerate(instances):
            for pin, net in pins.items():
                if pin in outputs[master]:
                    driver[net] = index
                else:
                    readers[net].append(index)

        # Walk back from each endpoint through the logic
        owners = collections.defaultdict(set)
        for index, (master, name, pins) in enumerate(instances):
            if master not in sequential and outputs[master]:
                continue
            unit = unit_of(name, args.depth)
            owners[index].add(unit)
            stack = [pins[pin] for pin in pins if pin not in outputs[master]]
            seen = set()
            while stack:
                net = stack.pop()
                source = driver.get(net)
                if source is None or source in seen:
                    continue
                source_master, _, source_pins = instances[source]
                if source_master in sequential:
                    continue
                seen.add(source)
                owners[source].add(unit)
                stack.extend(source_pins[pin] for pin in source_pins if pin not in outputs[source_master])

        # Top outputs: logic that reaches no register stays with (outputs)
        counts = collections.Counter()
        shared = collections.Counter()
        registers = collections.Counter()
        for index, (master, name, pins) in enumerate(instances):
            units = owners.get(index) or {"(outputs)"}
            for unit in units:
                counts[unit] += 1.0 / len(units)
            if len(units) > 1:
                shared["(shared)"] += 1
            if master in sequential:
                registers[unit_of(name, args.depth)] += 1
        columns.append((len(instances), counts, registers, shared["(shared)"]))
        print(f"synth_units: {path}: {len(instances)} cells", file=sys.stderr)

    # Table
    units = sorted(set().union(*(set(counts) for _, counts, _, _ in columns)),
                   key=lambda unit: -columns[0][1].get(unit, 0))
    header = f"{'unit':32s}" + "".join(f"{title:>14s}" for title in args.name)
    if len(columns) == 2:
        header += f"{'change':>10s}"
    print(header)
    for unit in units:
        values = [counts.get(unit, 0.0) for _, counts, _, _ in columns]
        row = f"{unit:32s}" + "".join(f"{value:14.1f}" for value in values)
        if len(columns) == 2:
            row += f"{values[1] - values[0]:+10.1f}"
        print(row)
    totals = [total for total, _, _, _ in columns]
    row = f"{'all cells':32s}" + "".join(f"{total:14d}" for total in totals)
    if len(columns) == 2:
        row += f"{totals[1] - totals[0]:+10d}"
    print(row)
    print(f"{'cells shared by units':32s}" + "".join(f"{value:14d}" for _, _, _, value in columns))
    print("A cell that feeds registers of several units counts a share to each.")


if __name__ == "__main__":
    main()
