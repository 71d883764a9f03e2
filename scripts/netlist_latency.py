#!/usr/bin/env python3
# Pixel latency of a netlist against the RTL

import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_support import (CLOCK_GATE_MODEL, REPO, CheckError, Tally, cell_models, define_sources, design_path,
                         macro_models, make_variable, read_design, read_netlist, run, run_check)

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)")
PROGRESS = re.compile(r"(frame \d+|BENCH|FIGURE|ERROR)")


def bench_run(tally, label, files, bench, plusargs, work, timeout):
    """Replay one case; return its figures, or None when the bench did not pass."""
    log_path = os.path.join(work, f"{label}.log")
    command = shlex.split(make_variable("FOUR_STATE_SIM")) + [bench["top"]]
    command += files + bench["files"] + plusargs
    tally.say(f"{label}: replaying {' '.join(plusargs)}, log in {log_path}")
    code, seconds = run(command, log_path, timeout, echo=PROGRESS)
    if code is None:
        tally.check(f"{label} bench passes", False, f"passed its {timeout} s limit")
        return None, seconds

    figures = {}
    lines = []
    with open(log_path) as log:
        for line in log:
            line = line.strip()
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = match.group(2)
            elif line and not line.startswith("#"):
                lines.append(line)
    passed = code == 0 and not any("BENCH FAIL" in line for line in lines) and "BENCH PASS" in lines
    failure = next((line for line in lines if "BENCH FAIL" in line), f"exit code {code}")
    tally.check(f"{label} bench passes", passed, f"{seconds:.1f} s" if passed else failure)
    return (figures if passed else None), seconds


def main():
    parser = argparse.ArgumentParser(description="Compare a netlist's pixel latency with the RTL's.")
    parser.add_argument("--netlist", default="build/ltm/7_place.v")
    parser.add_argument("--case", default="workload")
    parser.add_argument("--bench-extra", action="append", default=[],
                        help="another bench file, such as the clock gate checks")
    parser.add_argument("--work", default="build/checks/netlist_latency")
    parser.add_argument("--rtl-timeout", type=int, default=300, help="seconds for the RTL run")
    parser.add_argument("--netlist-timeout", type=int, default=1800, help="seconds for the netlist run")
    args = parser.parse_args()
    tally = Tally("netlist_latency")

    def body():
        os.chdir(REPO)
        os.makedirs(args.work, exist_ok=True)
        if not os.path.isfile(args.netlist):
            raise CheckError(f"{args.netlist} not found")
        tally.say(f"reading {design_path()}")
        design = read_design()
        bench = design.get("bench") or {}
        if not bench.get("top") or not bench.get("files"):
            raise CheckError(f"{design_path()} names no bench")
        for extra in args.bench_extra:
            if not os.path.isfile(extra):
                raise CheckError(f"{extra} not found")
        bench = dict(bench, files=bench["files"] + args.bench_extra)

        # Take the case's plusargs from the design's runs and the first clock's period
        plusargs = [f"+case={args.case}"]
        for entry in bench.get("plusargs") or []:
            if f"+case={args.case}" in entry.split():
                plusargs = entry.split()
        plusargs.append(f"+period_ns={design['clocks'][0]['period_ns']}")
        if not os.path.isdir(os.path.join("tests/cases", args.case)):
            raise CheckError(f"no case tests/cases/{args.case}")

        # Replay the case on the RTL and on the netlist
        defines = define_sources(design, args.work)
        rtl_files = defines + [CLOCK_GATE_MODEL] + macro_models(design) + design["files"]
        rtl, _ = bench_run(tally, "rtl", rtl_files, bench, plusargs, args.work, args.rtl_timeout)
        tally.say(f"reading {args.netlist}")
        cells, _ = read_netlist(args.netlist)
        files = defines + cell_models(cells, args.work, tally, design) + [args.netlist]
        netlist, _ = bench_run(tally, "netlist", files, bench, plusargs, args.work, args.netlist_timeout)

        # Compare the latencies, which the bench prints only when they were constant
        rtl_latency = (rtl or {}).get("latency_cycles")
        netlist_latency = (netlist or {}).get("latency_cycles")
        tally.check("rtl latency constant across frames", rtl_latency is not None,
                    f"{rtl_latency} cycles" if rtl_latency else "no latency figure")
        tally.check("netlist latency constant across frames", netlist_latency is not None,
                    f"{netlist_latency} cycles" if netlist_latency else "no latency figure")
        tally.check("netlist latency equals the rtl's", rtl_latency is not None and rtl_latency == netlist_latency,
                    f"rtl {rtl_latency}, netlist {netlist_latency}")

    run_check(tally, body)


if __name__ == "__main__":
    main()
