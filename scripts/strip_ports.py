#!/usr/bin/env python3
"""Output ports taken off a gate netlist's top module"""
import re
import sys


def strip(text, names):
    for name in names:
        # Drop the name from the port list of the module header
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        if header is None:
            sys.exit("strip_ports: no module header")
        ports = [p.strip() for p in header.group(1).split(",")]
        if name not in ports:
            sys.exit(f"strip_ports: no port {name}")
        kept = ",\n    ".join(p for p in ports if p != name)
        text = text[:header.start(1)] + kept + text[header.end(1):]

        # Keep the net as a plain wire
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"strip_ports: {name} is no output")
    return text


if __name__ == "__main__":
    sys.stdout.write(strip(sys.stdin.read(), sys.argv[1:]))
