#!/usr/bin/env python3
# Four-state reset check of the RTL and a netlist

import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_support import (CLOCK_GATE_MODEL, REPO, CheckError, Tally, cell_models, define_sources, design_path,
                         macro_models, make_variable, read_design, read_netlist, run, run_check)

SCENARIOS = ["both", "core", "cfg"]
VERDICT = re.compile(r"^CHECK (\S+) (\S+) (PASS|FAIL) (.*)$")


def rtl_files(design, replacements):
    """Return the design's sources, with any file swapped for a replacement of the same name."""
    files = design["files"]
    by_name = {os.path.basename(path): path for path in replacements}
    for name, path in by_name.items():
        if name not in {os.path.basename(source) for source in files}:
            raise CheckError(f"{path} replaces no file of the design")
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")
    return [by_name.get(os.path.basename(source), source) for source in files]


def simulate(tally, label, files, work, timeout):
    """Run every scenario on one design and count its verdicts."""
    simulator = shlex.split(make_variable("FOUR_STATE_SIM")) + ["reset_x_tb"]
    for scenario in SCENARIOS:
        log_path = os.path.join(work, f"{label}.{scenario}.log")
        tally.say(f"{label}: {scenario} reset, log in {log_path}")
        command = simulator + files + ["tb/reset_x_tb.sv", f"+reset={scenario}"]
        code, seconds = run(command, log_path, timeout, echo=re.compile(r"^(CHECK .* FAIL|RESET)"))
        if code is None:
            tally.check(f"{label} {scenario} runs", False, f"passed its {timeout} s limit")
            continue
        # Count the scenario's verdicts
        verdicts = []
        with open(log_path) as log:
            for line in log:
                match = VERDICT.match(line.strip())
                if match:
                    verdicts.append(match.groups())
        for _, output, verdict, detail in verdicts:
            tally.check(f"{label} {scenario} reset: {output}", verdict == "PASS", detail)
        if not verdicts or (code != 0 and all(verdict == "PASS" for _, _, verdict, _ in verdicts)):
            tally.check(f"{label} {scenario} runs", False, f"exit code {code}, see {log_path}")
        tally.say(f"{label}: {scenario} reset took {seconds:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Check that no output is unknown once the resets have acted.")
    parser.add_argument("--netlist", default="build/ltm/7_place.v")
    parser.add_argument("--rtl-only", action="store_true", help="leave the netlist out")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use FILE instead of the design's source of the same name")
    parser.add_argument("--work", default="build/checks/reset_x")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each simulation")
    args = parser.parse_args()
    tally = Tally("reset_x")

    def body():
        os.chdir(REPO)
        os.makedirs(args.work, exist_ok=True)

        # Run the RTL with the clock gate and memory models
        tally.say(f"reading {design_path()}")
        design = read_design()
        defines = define_sources(design, args.work)
        files = defines + [CLOCK_GATE_MODEL] + macro_models(design) + rtl_files(design, args.replace)
        simulate(tally, "rtl", files, args.work, args.timeout)

        # Run the netlist with cell models
        if args.rtl_only:
            return
        if not os.path.isfile(args.netlist):
            raise CheckError(f"{args.netlist} not found")
        tally.say(f"reading {args.netlist}")
        cells, _ = read_netlist(args.netlist)
        files = defines + cell_models(cells, args.work, tally, design) + [args.netlist]
        simulate(tally, "netlist", files, args.work, args.timeout)

    run_check(tally, body)


if __name__ == "__main__":
    main()
