#!/usr/bin/env python3
# Scan shift simulation of every chain

import argparse
import collections
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_support import REPO, CheckError, Tally, cell_models, make_variable, read_design, read_netlist, run, run_check

CHAIN_COUNT = 9
STITCH_REPORT = re.compile(r"scan stitch: chain (\d+) on \S+\s+(\d+) flip-flops")
CHAIN_VERDICT = re.compile(r"^CHAIN (\d+) (PASS|FAIL) (.*)$")


def buffer_polarity(models_path):
    """Map each one-input cell that copies or inverts its input to True when it inverts."""
    with open(models_path) as handle:
        text = handle.read()
    polarity = {}
    for name, body in re.findall(r"module\s+(\w+)\s*\(Y, A\);(.*?)endmodule", text, flags=re.S):
        if re.search(r"assign\s+Y\s*=\s*A\s*;", body):
            polarity[name] = False
        elif re.search(r"assign\s+Y\s*=\s*[~!]\s*A\s*;", body):
            polarity[name] = True
    polarity["assign"] = False
    return polarity


def trace_chains(cells, polarity, tally):
    """Follow each chain from scan_in to scan_out; return its flip-flops and inversions."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    scan_flops = {name for name, (master, pins) in cells.items() if {"SI", "SE", "QN"} <= set(pins)}

    # Find the scan inputs and the scan_out port behind a net, through buffers and inverters
    def sinks(net, inverted):
        found = []
        stack = [(net, inverted)]
        visited = set()
        while stack:
            net, inverted = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                if pin == "SI" and name in scan_flops:
                    found.append((name, inverted))
                elif pin == "A" and master in polarity and "Y" in pins:
                    stack.append((pins["Y"], inverted ^ polarity[master]))
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append((net, inverted))
        return found

    chains = {}
    on_chain = collections.Counter()
    for index in range(CHAIN_COUNT):
        flops = []
        inversions = 0
        net = f"scan_in[{index}]"
        problem = ""
        while True:
            targets = sinks(net, False)
            if len(targets) != 1:
                names = ", ".join(target for target, _ in targets[:3]) or "nothing"
                problem = f"{net} reaches {len(targets)} scan inputs or outputs ({names}) after {len(flops)} flip-flops"
                break
            target, inverted = targets[0]
            inversions += inverted
            if target.startswith("scan_out"):
                if target != f"scan_out[{index}]":
                    problem = f"ends at {target}"
                break
            if target in flops:
                problem = f"loops at {target}"
                break
            flops.append(target)
            inversions += 1
            net = cells[target][1]["QN"]
        on_chain.update(flops)
        chains[index] = (flops, inversions % 2 == 1, problem)
        tally.check(f"chain {index} traced from scan_in to scan_out", not problem,
                    problem or f"{len(flops)} flip-flops, {'inverting' if inversions % 2 else 'non-inverting'}")

    off_chain = sorted(scan_flops - set(on_chain))
    twice = sorted(name for name, count in on_chain.items() if count > 1)
    tally.check("every scan flip-flop on exactly one chain", not off_chain and not twice,
                f"{len(scan_flops)} scan flip-flops" if not off_chain and not twice
                else f"{len(off_chain)} on no chain, {len(twice)} on several; first {(off_chain + twice)[0]}")
    return chains


def stitch_lengths(path):
    """Return the chain lengths that the stitch step reported, if its log is there."""
    lengths = {}
    if os.path.isfile(path):
        with open(path) as log:
            for line in log:
                match = STITCH_REPORT.search(line)
                if match:
                    lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", default="build/ltm/7_place.v")
    parser.add_argument("--stitch-log", default="build/ltm/logs/6_scan_stitch.log",
                        help="log of the stitch step, whose chain lengths are compared when it exists")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()
    tally = Tally("scan_shift")

    def body():
        os.chdir(REPO)
        if not os.path.isfile(args.netlist):
            raise CheckError(f"{args.netlist} not found")
        os.makedirs(args.work, exist_ok=True)

        # Read and trace the netlist
        tally.say(f"reading {args.netlist}")
        cells, ports = read_netlist(args.netlist)
        for index in range(CHAIN_COUNT):
            for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
                if port not in ports:
                    raise CheckError(f"{args.netlist} has no port {port}")
        files = cell_models(cells, args.work, tally, read_design())
        tally.say(f"{len(cells)} cells; tracing the chains")
        chains = trace_chains(cells, buffer_polarity(files[0]), tally)

        # Compare with the stitch step's report
        reported = stitch_lengths(args.stitch_log)
        if reported:
            for index, (flops, _, _) in chains.items():
                tally.check(f"chain {index} length as stitched", reported.get(index) == len(flops),
                            f"traced {len(flops)}, stitched {reported.get(index)}")
        else:
            tally.say(f"no chain lengths in {args.stitch_log}; using the traced lengths alone")

        # Shift a pattern through all chains at once
        # A chain that did not trace is still simulated, with the stitched
        # length where there is one, so that the run shows where the pattern went.
        plusargs = []
        for index, (flops, inverting, problem) in chains.items():
            length = reported.get(index, len(flops)) if problem else len(flops)
            if problem:
                inverting = length % 2 == 1
            plusargs += [f"+length{index}={length}", f"+invert{index}={int(inverting)}"]
        command = shlex.split(make_variable("FOUR_STATE_SIM")) + ["scan_tb"]
        command += files + [args.netlist, "tb/scan_tb.sv"] + plusargs
        log_path = os.path.join(args.work, "scan_tb.log")
        tally.say(f"simulating, log in {log_path}")
        code, seconds = run(command, log_path, args.timeout, echo=re.compile(r"^(shift|CHAIN|SCAN)"))
        if code is None:
            raise CheckError(f"simulation passed its {args.timeout} s limit")
        tally.say(f"simulation ended with code {code} after {seconds:.1f} s")

        # Count the chains' verdicts
        verdicts = {}
        with open(log_path) as log:
            for line in log:
                match = CHAIN_VERDICT.match(line.strip())
                if match:
                    verdicts[int(match.group(1))] = (match.group(2) == "PASS", match.group(3))
        for index in range(CHAIN_COUNT):
            ok, detail = verdicts.get(index, (False, "no verdict from the simulation"))
            tally.check(f"chain {index} shifts", ok, detail)
        if code != 0 and all(ok for ok, _ in verdicts.values()):
            tally.check("simulation ends cleanly", False, f"exit code {code}, see {log_path}")

    run_check(tally, body)


if __name__ == "__main__":
    main()
