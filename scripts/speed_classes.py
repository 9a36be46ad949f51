#!/usr/bin/env python3
"""Group the setup paths that scripts/speed_paths.tcl wrote into classes.

A class is the pair (start unit, end unit), where a unit is the instance path of a register without
its own name, and lists the register names, the number of failing endpoints, the worst slack, the
logic depth (cells on the path, buffers that placement added counted apart) and the data arrival.
The named sections (gate enables, SRAM reads, ports) are listed path by path. Every path of the
report must parse, or the script fails.
"""
import argparse
import re
import sys
from collections import defaultdict

REGISTER_SUFFIX = re.compile(r"(\[\d+\])*(\$_[A-Z0-9_]+_)?$")
BIT = re.compile(r"\[\d+\]")
CELL_LINE = re.compile(r"^\s*(\d+)?\s+(-?[\d.]+)\s+(-?[\d.]+) [v^] (\S+) \((\S+)\)")
INSERTED = re.compile(r"^(load_slew|rebuffer|split|wire|max_length|hold|input|output)\d+/")


def split_name(name):
    """Return (unit, register) of a start or end instance name."""
    name = name.split("/")[0]
    base = REGISTER_SUFFIX.sub("", name)
    base = BIT.sub("[*]", base) if "." not in base else base
    if "." in base:
        unit, register = base.rsplit(".", 1)
    else:
        unit, register = "(top)", base
    register = BIT.sub("[]", register)
    return unit, register


def parse(text):
    sections = {}
    current = None
    for line in text.splitlines():
        if line.startswith("### "):
            current = line[4:].strip()
            sections[current] = []
            continue
        if current is not None:
            sections[current].append(line)
    paths = {}
    for name, lines in sections.items():
        items = []
        path = None
        for line in lines:
            if line.startswith("Startpoint: "):
                path = {"start": line.split()[1], "cells": 0, "inserted": 0, "arrival": None,
                        "slack": None, "launch": "rise"}
                continue
            if path is None:
                continue
            if line.startswith("Endpoint: "):
                path["end"] = line.split()[1]
            elif "(falling edge-triggered" in line and "end" not in path:
                path["launch"] = "fall"
            elif line.strip().endswith("data arrival time") and path["arrival"] is None:
                path["arrival"] = float(line.split()[0])
            elif "slack (" in line:
                path["slack"] = float(line.split()[0])
                items.append(path)
                path = None
            else:
                match = CELL_LINE.match(line)
                if match and match.group(1) is not None and path["arrival"] is None:
                    pin = match.group(4)
                    if pin.split("/")[0] == path["start"]:
                        continue
                    path["cells"] += 1
                    if INSERTED.match(pin):
                        path["inserted"] += 1
        if path is not None:
            sys.exit(f"speed_classes: a path in section {name} has no slack line")
        paths[name] = items
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--top", type=int, default=40, help="classes to list")
    args = parser.parse_args()
    text = open(args.report).read()
    header = text.splitlines()[0]
    paths = parse(text)
    for needed in ("failing", "gate_enables", "sram_reads", "inputs", "outputs"):
        if needed not in paths:
            sys.exit(f"speed_classes: section {needed} is missing from {args.report}")
    for name in ("gate_enables", "sram_reads", "inputs", "outputs"):
        if not paths[name]:
            sys.exit(f"speed_classes: section {name} holds no path")
    failing = paths["failing"]
    # A path that misses by less than the printed digits shows as 0.000 (VIOLATED)
    if any(p["slack"] > 0 for p in failing):
        sys.exit("speed_classes: a path of the failing section does not fail")
    print(header)
    print(f"failing endpoints: {len(failing)}")
    classes = defaultdict(list)
    for path in failing:
        start_unit, start_register = split_name(path["start"])
        end_unit, end_register = split_name(path["end"])
        classes[(start_unit, end_unit)].append((path, start_register, end_register))
    rows = sorted(classes.items(), key=lambda item: min(p["slack"] for p, _, _ in item[1]))
    print()
    print(f"{'slack':>7} {'ends':>5} {'cells':>5} {'added':>5} {'arrival':>7}  start unit -> end unit: start registers -> end registers")
    for (start_unit, end_unit), members in rows[:args.top]:
        worst = min(members, key=lambda m: m[0]["slack"])[0]
        starts = sorted({m[1] for m in members})
        ends = sorted({m[2] for m in members})
        print(f"{worst['slack']:7.3f} {len(members):5d} {worst['cells']:5d} {worst['inserted']:5d} {worst['arrival']:7.3f}  "
              f"{start_unit} -> {end_unit}: {', '.join(starts[:4])}{' ...' if len(starts) > 4 else ''} -> "
              f"{', '.join(ends[:4])}{' ...' if len(ends) > 4 else ''}")
    if len(rows) > args.top:
        print(f"... {len(rows) - args.top} more classes")
    for name, title in (("gate_enables", "clock gate enables"), ("sram_reads", "SRAM read data (launched at the falling edge)"),
                        ("inputs", "from input ports"), ("outputs", "to output ports")):
        items = sorted(paths[name], key=lambda p: p["slack"])
        print()
        print(f"{title}: {len(items)} paths listed, {sum(p['slack'] < 0 for p in items)} failing, worst {min(p['slack'] for p in items):.3f} ns")
        for path in items[:8]:
            print(f"  {path['slack']:7.3f} {path['cells']:3d} cells  {path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
