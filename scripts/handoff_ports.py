#!/usr/bin/env python3
"""Hand-off port check."""

import argparse
import os
import re
import sys

from handoff_lef import LefError, bus_name, read_macro


def log(message):
    print(f"handoff check: {message}", flush=True)


class ViewError(Exception):
    pass


def group_bits(bits, source):
    """Ports of {bit name: direction}, as {name: (direction, (msb, lsb) or None)}."""
    groups = {}
    for bit, direction in bits.items():
        name, index = bus_name(bit)
        groups.setdefault(name, {})[index] = direction
    ports = {}
    for name, members in groups.items():
        directions = set(members.values())
        if len(directions) != 1:
            raise ViewError(f"{source}: the bits of {name} differ in direction")
        indices = [index for index in members if index is not None]
        if indices and len(indices) != len(members):
            raise ViewError(f"{source}: {name} is both a bus and a single pin")
        if not indices:
            ports[name] = (directions.pop(), None)
            continue
        if len(indices) != max(indices) - min(indices) + 1:
            raise ViewError(f"{source}: bus {name} has gaps in its bits")
        ports[name] = (directions.pop(), (max(indices), min(indices)))
    return ports


def lef_ports(path, top, supplies):
    """Ports of the abstract, with or without its supply pins."""
    macro = read_macro(path, top)
    bits = {}
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND") and not supplies:
            continue
        if not pin.direction:
            raise ViewError(f"{path}: pin {pin.name} has no direction")
        bits[pin.name] = pin.direction.lower()
    return group_bits(bits, path)


def verilog_ports(path, top):
    """Ports of the top module of a netlist, from its declarations."""
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    ports = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*endmodule\b", line) or re.match(r"\s*\w+\s+\S+\s*\(\.", line):
                break
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports[name] = (direction, (int(msb), int(lsb)) if msb is not None else None)
    if not inside:
        raise ViewError(f"{path} has no module {top}")
    return ports


def liberty_ports(path, top):
    """Ports of the cell of a Liberty view, its buses taken from their types."""
    with open(path) as stream:
        text = stream.read()
    cell = re.search(rf'\bcell\s*\(\s*"?{re.escape(top)}"?\s*\)', text)
    if cell is None:
        raise ViewError(f"{path} has no cell {top}")
    types = {}
    for match in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text[:cell.start()], re.S):
        fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
        if "bit_from" not in fields or "bit_to" not in fields:
            raise ViewError(f"{path}: type {match.group(1)} gives no bit range")
        types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
    body = text[cell.end():]
    bits = {}
    for match in re.finditer(r'(?<![\w])pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', body):
        bits[match.group(1)] = match.group(2)
    if not bits:
        raise ViewError(f"{path}: cell {top} has no pins")
    ports = group_bits(bits, path)
    for match in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;', body):
        name, bus_type = match.groups()
        if bus_type not in types:
            raise ViewError(f"{path}: bus {name} has the unknown type {bus_type}")
        if name not in ports or ports[name][1] != types[bus_type]:
            raise ViewError(f"{path}: the bits of bus {name} do not fill its type {bus_type}")
    return ports


def describe(port):
    direction, bits = port
    return direction if bits is None else f"{direction} [{bits[0]}:{bits[1]}]"


def compare(reference, ports, reference_name, name):
    """Differences between two port lists."""
    differences = []
    for port in sorted(set(reference) | set(ports)):
        if port not in ports:
            differences.append(f"{port} is in {reference_name} only ({describe(reference[port])})")
        elif port not in reference:
            differences.append(f"{port} is in {name} only ({describe(ports[port])})")
        elif reference[port] != ports[port]:
            differences.append(f"{port} is {describe(reference[port])} in {reference_name} "
                               f"and {describe(ports[port])} in {name}")
    return differences


def bit_count(ports):
    return sum(1 if bits is None else bits[0] - bits[1] + 1 for _, bits in ports.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", action="append", default=[], help="logical netlist")
    parser.add_argument("--physical", action="append", default=[], help="netlist with supply ports")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    failures = 0

    # Check that every view is there
    files = [args.lef] + args.netlist + args.physical + args.liberty
    empty = [path for path in files if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if empty:
        for path in empty:
            log(f"FAIL: {path} is missing or empty")
        return 1

    # Read the abstract
    try:
        signals = lef_ports(args.lef, args.top, supplies=False)
        everything = lef_ports(args.lef, args.top, supplies=True)
    except (LefError, ViewError) as error:
        log(f"FAIL: {error}")
        return 1
    lef_name = os.path.basename(args.lef)
    log(f"{lef_name}, {len(signals)} signal ports of {bit_count(signals)} bits, "
        f"supplies {', '.join(sorted(set(everything) - set(signals)))}")

    # Compare each view's ports with the abstract's
    views = [(path, verilog_ports, signals) for path in args.netlist]
    views += [(path, verilog_ports, everything) for path in args.physical]
    views += [(path, liberty_ports, signals) for path in args.liberty]
    for path, reader, reference in views:
        name = os.path.basename(path)
        try:
            ports = reader(path, args.top)
        except ViewError as error:
            log(f"FAIL: {error}")
            failures += 1
            continue
        differences = compare(reference, ports, lef_name, name)
        for difference in differences:
            log(f"FAIL: {difference}")
        failures += len(differences)
        verdict = "differ" if differences else "agree"
        log(f"{name} against {lef_name}: {len(ports)} ports of {bit_count(ports)} bits, "
            f"names, directions and widths {verdict}")

    if failures:
        log(f"ports: {failures} failures")
        return 1
    log(f"ports: {len(views)} views agree with {lef_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
