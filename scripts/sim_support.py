# Shared parts of the simulation checks

import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
import traceback

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_GATE_MODEL = "tb/ICGx1_ASAP7_75t_L.v"
MACRO_MODELS = [
    "rtl/macro_models/fakeram_256x128.v",
    "rtl/macro_models/fakeregfile_64x64.v",
    "rtl/macro_models/fakeregfile_128x64.v",
]


class CheckError(Exception):
    """Raised when a check cannot run."""


class Tally:
    """Counts and prints the verdicts of one check script."""

    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def say(self, message):
        print(f"{self.name}: {message}", flush=True)

    def check(self, label, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        suffix = f"  ({detail})" if detail else ""
        print(f"{'PASS' if ok else 'FAIL'}  {label}{suffix}", flush=True)
        return ok

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 0 if self.failed == 0 and self.passed > 0 else 1


def make_variable(name):
    """Return a tool command line from the environment, else from make."""
    if os.environ.get(name):
        return os.environ[name]
    query = f"print-variable:\n\t@echo $({name})\n"
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", "Makefile", "-f", "-", "print-variable"],
        input=query, capture_output=True, text=True, cwd=REPO)
    value = result.stdout.strip()
    if result.returncode != 0 or not value:
        raise CheckError(f"make defines no {name}: {result.stderr.strip()[:200]}")
    return value


def run(command, log_path, timeout, echo=None, cwd=REPO):
    """Run a command into a log and return its exit code (None on timeout) and seconds."""
    start = time.time()
    with open(log_path, "w") as log:
        log.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", cwd=cwd, start_new_session=True)

        # Copy the output from a thread, so that a silent hang still times out
        def copy():
            for line in process.stdout:
                log.write(line)
                if echo and echo.search(line):
                    print("  " + line.rstrip(), flush=True)

        reader = threading.Thread(target=copy, daemon=True)
        reader.start()
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
            process.wait()
            code = None
        reader.join(timeout=10)
    return code, time.time() - start


def read_netlist(path):
    """Return {instance: (master, {pin: net})} and {port bit: direction} of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, a flat netlist has one")

    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text, flags=re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    cells = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin] = net.strip()
        cells[name.lstrip("\\")] = (master, pins)
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, flags=re.M):
        cells[f"assign {target}"] = ("assign", {"A": source, "Y": target})
    if not cells:
        raise CheckError(f"{path} holds no cells")
    return cells, ports


def cell_models(netlist_cells, work_dir, tally):
    """Write the cell models that a netlist needs and return the files to compile with it."""
    models_path = os.path.join(work_dir, "cells.v")
    command = shlex.split(make_variable("CELL_MODELS")) + [models_path]
    tally.say("writing cell models from Liberty")
    code, _ = run(command, models_path + ".log", 300)
    if code != 0:
        raise CheckError(f"cell models failed, see {models_path}.log")
    with open(models_path) as handle:
        modelled = set(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))

    # Add empty modules for the physical cells, which have no pins
    files = [models_path, os.path.join(REPO, CLOCK_GATE_MODEL)]
    files += [os.path.join(REPO, path) for path in MACRO_MODELS]
    for path in files[1:]:
        with open(path) as handle:
            modelled |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    physical = set()
    missing = set()
    clock_gates = set()
    for master, pins in netlist_cells.values():
        if master in modelled or master == "assign":
            continue
        if re.fullmatch(r"ICGx\w+_ASAP7_75t_(L|R|SL)", master):
            clock_gates.add(master)
        elif pins:
            missing.add(master)
        else:
            physical.add(master)
    if missing:
        raise CheckError("no simulation model for " + ", ".join(sorted(missing)))

    # Give the resized clock gates the function of the modelled one
    gates_path = os.path.join(work_dir, "clock_gates.v")
    with open(gates_path, "w") as handle:
        handle.write("// generated by scripts/sim_support.py: resized clock gates\n")
        for master in sorted(clock_gates):
            handle.write(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                         "  ICGx1_ASAP7_75t_L u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                         "endmodule\n")
    files.append(gates_path)
    physical_path = os.path.join(work_dir, "physical_cells.v")
    with open(physical_path, "w") as handle:
        handle.write("// generated by scripts/sim_support.py: empty physical cells\n")
        for master in sorted(physical):
            handle.write(f"module {master};\nendmodule\n")
    return files + [physical_path]


def run_check(tally, body):
    """Run a check's body and exit with its verdict; a check that cannot run fails."""
    try:
        body()
    except CheckError as error:
        tally.check("check runs", False, str(error))
    except KeyboardInterrupt:
        tally.check("check runs", False, "interrupted")
    except Exception as error:
        traceback.print_exc()
        tally.check("check runs", False, f"{type(error).__name__}: {error}")
    sys.exit(tally.finish())
