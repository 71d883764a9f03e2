"""Power by group from the sign-off power table"""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

GROUPS = [
    ("sram", "SRAMs"),
    ("register_file", "register files"),
    ("macro", "other macros"),
    ("flip_flop", "flip-flops"),
    ("clock_buffer", "clock buffers"),
    ("clock_gate", "clock gates"),
    ("hold_buffer", "hold buffers"),
    ("logic", "logic"),
    ("physical", "tie, filler, tap"),
    ("missing", "not in database"),
]
MEMORY_GROUPS = ("sram", "register_file", "macro")
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOLERANCE_MW = 0.01


class Verdict:
    def __init__(self):
        self.passed = 0
        self.problems = []

    def check(self, ok, message):
        if ok:
            self.passed += 1
        else:
            self.problems.append(message)
            print(f"power groups: FAIL: {message}")
        return ok

    def lines(self):
        lines = [f"FAIL: {problem}" for problem in self.problems]
        lines.append(f"power groups: {self.passed} passed, {len(self.problems)} failed")
        return lines


def read_classes(path):
    classes = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            classes[row["instance"]] = row
    return classes


def read_table(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != TABLE_COLUMNS:
            raise ValueError(f"header is {header}, not {TABLE_COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(TABLE_COLUMNS):
                raise ValueError(f"line {number} has {len(fields)} fields")
            rows[fields[0]] = {
                "cell": fields[1],
                "internal": float(fields[2]) * 1e3,
                "switching": float(fields[3]) * 1e3,
                "leakage": float(fields[4]) * 1e3,
                "total": float(fields[5]) * 1e3,
            }
    return rows


# Toggle rate of every pin, without the loader code at the end of the file
def read_activity(path):
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise ValueError(f"line {number} does not parse: {line.strip()[:80]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            rates[name] = float(match.group(2))
    return rates


def add(total, row):
    for field in ("internal", "switching", "leakage", "total"):
        total[field] += row[field]
    total["cells"] += 1


def new_sum():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--classes", required=True, help="instance classes from the database")
    parser.add_argument("--table", required=True, help="sign-off power table by instance")
    parser.add_argument("--activity", required=True, help="sign-off activity of every pin")
    parser.add_argument("--summary", required=True, help="sign-off report.json")
    parser.add_argument("--limits", required=True, help="sign-off limits with the assumed macro power")
    parser.add_argument("--database", default="", help="database name for the title")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    verdict = Verdict()
    report = open(args.report, "w")

    def finish():
        if report.tell() > 0:
            print(file=report)
        print("\n".join(verdict.lines()), file=report)
        report.close()
        print(verdict.lines()[-1])
        sys.exit(1 if verdict.problems else 0)

    # Read the inputs
    inputs = {}
    readers = [
        ("classes", args.classes, read_classes),
        ("table", args.table, read_table),
        ("activity", args.activity, read_activity),
        ("summary", args.summary, lambda path: json.loads(Path(path).read_text())),
        ("limits", args.limits, lambda path: tomllib.loads(Path(path).read_text())),
    ]
    for key, path, reader in readers:
        print(f"power groups: reading {path}")
        if not verdict.check(Path(path).is_file(), f"no {key} file at {path}"):
            continue
        try:
            inputs[key] = reader(path)
        except (ValueError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
            verdict.check(False, f"{path} does not parse: {error}")
    if len(inputs) < len(readers):
        finish()
    classes = inputs["classes"]
    table = inputs["table"]
    rates = inputs["activity"]
    power_mw = inputs["summary"].get("figures", {}).get("power_mw")
    macro_mw = inputs["limits"].get("power", {}).get("macro_mw", {})
    if not verdict.check(isinstance(power_mw, (int, float)), f"{args.summary} has no figure power_mw"):
        finish()

    # Match the table with the database
    not_in_database = sorted(set(table) - set(classes))
    not_in_table = sorted(set(classes) - set(table))
    verdict.check(not not_in_database, f"{len(not_in_database)} instances of the table are not in the database, "
                  f"such as {', '.join(not_in_database[:3])}")
    verdict.check(not not_in_table, f"{len(not_in_table)} instances of the database are not in the table, "
                  f"such as {', '.join(not_in_table[:3])}")
    changed = sorted(name for name in set(table) & set(classes) if table[name]["cell"] != classes[name]["master"])
    verdict.check(not changed, f"{len(changed)} instances have another cell in the table than in the database, "
                  f"such as {', '.join(changed[:3])}")

    # Sum the table by group
    group_sum = defaultdict(new_sum)
    memory_rows = []
    for name, row in table.items():
        group = classes[name]["group"] if name in classes else "missing"
        add(group_sum[group], row)
        if group in MEMORY_GROUPS:
            memory_rows.append(name)
    table_sum = new_sum()
    for row in table.values():
        add(table_sum, row)

    # Add the assumed macro power
    assumed = {}
    for name in sorted(memory_rows):
        master = classes[name]["master"]
        if verdict.check(master in macro_mw, f"{args.limits} gives no assumed power for {master} ({name})"):
            assumed[name] = float(macro_mw[master])
    assumed_mw = sum(assumed.values())
    total_mw = table_sum["total"] + assumed_mw
    difference = total_mw - power_mw
    verdict.check(abs(difference) <= TOLERANCE_MW,
                  f"table plus assumed macro power is {total_mw:.3f} mW, sign-off power_mw is {power_mw:.3f} mW")

    # Write the main table
    print(f"power groups: writing {args.report}")
    title = f"Power by group of {args.database}" if args.database else "Power by group"
    print(title, file=report)
    print(f"Table: {args.table}", file=report)
    print(f"Activity: {args.activity}", file=report)
    print(file=report)
    print("Each instance is classed from the routed database and its row of the", file=report)
    print("sign-off power table is added to its group. The total adds the power", file=report)
    print("that the limits assume for each memory.", file=report)
    print(file=report)
    row_format = "{:<22} {:>7} {:>12} {:>12} {:>12} {:>10} {:>7}"
    header = row_format.format("group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share")
    print(header, file=report)

    def table_line(label, values, share=True):
        share_text = f"{100 * values['total'] / table_sum['total']:6.1f}%" if share and table_sum["total"] else ""
        return row_format.format(label, values["cells"], f"{values['internal']:.3f}", f"{values['switching']:.3f}",
                                 f"{values['leakage']:.3f}", f"{values['total']:.3f}", share_text)

    for group, label in GROUPS:
        if group not in group_sum and group in ("macro", "missing"):
            continue
        print(table_line(label, group_sum[group]), file=report)
        if group in MEMORY_GROUPS:
            for name in sorted(name for name in memory_rows if classes[name]["group"] == group):
                print(table_line(f"  {name}", dict(table[name], cells=1)), file=report)
    print(table_line("table", table_sum), file=report)
    print(row_format.format("assumed macro power", len(assumed), "", "", "", f"{assumed_mw:.3f}", ""), file=report)
    print(row_format.format("total", "", "", "", "", f"{total_mw:.3f}", ""), file=report)
    print(row_format.format("sign-off power_mw", "", "", "", "", f"{power_mw:.3f}", ""), file=report)
    print(row_format.format("difference", "", "", "", "", f"{difference:+.3f}", ""), file=report)
    print(file=report)

    # Clock duty of each memory
    clock_rate = rates.get("clk")
    verdict.check(clock_rate is not None and clock_rate > 0, f"{args.activity} gives no toggle rate for clk")
    print("Memories. The duty cycle is the toggle rate of the clock pin over that of", file=report)
    print("clk, the share of cycles in which the memory is clocked. Source is the", file=report)
    print("clock gate or port that the pin is traced back to.", file=report)
    memory_format = "{:<14} {:<19} {:<5} {:<9} {:>12} {:>6} {:>12} {:>11}"
    print(memory_format.format("memory", "master", "pin", "source", "toggles/ns", "duty", "internal mW",
                               "assumed mW"), file=report)
    for name in sorted(memory_rows):
        pins = [entry.split(":", 1) for entry in classes[name]["clock"].split(",") if entry]
        verdict.check(bool(pins), f"{name} has no clock pin in the database")
        for index, (pin, source) in enumerate(pins):
            rate = rates.get(f"{name}.{pin}")
            if verdict.check(rate is not None, f"{args.activity} gives no toggle rate for {name}.{pin}"):
                duty = f"{rate / clock_rate:.3f}" if clock_rate else "-"
                rate_text = f"{rate * 1e-9:.4f}"
            else:
                duty = rate_text = "-"
            first = index == 0
            print(memory_format.format(name if first else "", classes[name]["master"] if first else "", pin,
                                       source.replace("port:", ""), rate_text, duty,
                                       f"{table[name]['internal']:.3f}" if first else "",
                                       f"{assumed.get(name, 0):.3f}" if first else ""), file=report)
    if clock_rate:
        print(f"clk toggles {clock_rate * 1e-9:.4f} times per ns.", file=report)
    print(file=report)

    # Clock gating of the flip-flops by unit
    print("Flip-flops by unit and by what their clock pin is traced back to through", file=report)
    print("buffers and inverters: a clock gate, a clock port, or anything else.", file=report)
    unit_format = "{:<12} {:>10} {:>7} {:>6} {:>6} {:>7} {:>6} {:>9}"
    print(unit_format.format("unit", "flip-flops", "gated", "port", "other", "gated", "gates", "total mW"), file=report)
    unit_count = defaultdict(lambda: {"flops": 0, "gate": 0, "port": 0, "other": 0, "power": 0.0, "gates": set()})
    for name, entry in classes.items():
        if entry["group"] != "flip_flop":
            continue
        for key in (entry["unit"], "all"):
            counts = unit_count[key]
            counts["flops"] += 1
            counts["power"] += table.get(name, {}).get("total", 0.0)
            kind, _, source = entry["clock"].partition(":")
            counts[kind if kind in ("gate", "port") else "other"] += 1
            if kind == "gate":
                counts["gates"].add(source)
    for unit in sorted(unit_count, key=lambda unit: (unit == "all", unit)):
        counts = unit_count[unit]
        print(unit_format.format(unit, counts["flops"], counts["gate"], counts["port"], counts["other"],
                                 f"{100 * counts['gate'] / counts['flops']:.1f}%", len(counts["gates"]),
                                 f"{counts['power']:.3f}"), file=report)
    print(file=report)

    # Clock buffers by master
    print("Clock buffers and inverters by master. A cell is one when its output net", file=report)
    print("lies on the tree traced from clk and cfg_clk through buffers, inverters", file=report)
    print("and clock gates.", file=report)
    buffer_format = "{:<22} {:>6} {:>6} {:>8} {:>12} {:>12} {:>11} {:>9}"
    print(buffer_format.format("master", "clk", "cfg_clk", "cells", "internal mW", "switching mW", "leakage mW",
                               "total mW"), file=report)
    buffer_sum = defaultdict(new_sum)
    buffer_roots = defaultdict(lambda: defaultdict(int))
    for name, entry in classes.items():
        if entry["group"] == "clock_buffer" and name in table:
            add(buffer_sum[entry["master"]], table[name])
            buffer_roots[entry["master"]][entry["clock"]] += 1
    for master in sorted(buffer_sum, key=lambda master: -buffer_sum[master]["total"]):
        values = buffer_sum[master]
        print(buffer_format.format(master, buffer_roots[master]["clk"], buffer_roots[master]["cfg_clk"],
                                   values["cells"], f"{values['internal']:.3f}", f"{values['switching']:.3f}",
                                   f"{values['leakage']:.3f}", f"{values['total']:.3f}"), file=report)
    print(file=report)

    # Clock network
    network_mw = group_sum["clock_buffer"]["total"] + group_sum["clock_gate"]["total"]
    print(f"Clock network: {network_mw:.3f} mW in all", file=report)
    print(f"  buffers and inverters: {group_sum['clock_buffer']['total']:.3f} mW in "
          f"{group_sum['clock_buffer']['cells']} cells", file=report)
    print(f"  clock gates: {group_sum['clock_gate']['total']:.3f} mW in {group_sum['clock_gate']['cells']} cells",
          file=report)
    print("The internal power of the flip-flops' clock pins is not in it, because the", file=report)
    print("table gives one internal figure per instance, for every pin together. The", file=report)
    print(f"flip-flops' whole internal power, {group_sum['flip_flop']['internal']:.3f} mW, bounds it from above.",
          file=report)

    finish()


if __name__ == "__main__":
    main()
