#!/usr/bin/env python3
"""Tag each register of a flat netlist with its unit clock gate"""

import argparse
import re
import sys

REGISTER = re.compile(r"sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+$")
PASSING = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$")
GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_[0-9]+$")
UNITS = {"u_engine_gate": "engine", "u_weighting_gate": "weighting", "u_capture_gate": "capture",
         "u_register_gate": "wrapper", "u_port_gate": "port"}
TAGS = ("engine", "weighting", "capture", "wrapper", "port", "none")
INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = []
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append((match, cell, name, pins))
        for out_pin in ("X", "Y", "GCLK"):
            if out_pin in pins:
                driver[pins[out_pin]] = (cell, name, pins)
    print(f"tag_registers: {len(instances)} cell instances read from {args.netlist}")

    # Trace each register's clock up through buffers and inverters to a clock gate or a port
    tags = {}
    counts = {}
    for match, cell, name, pins in instances:
        if not REGISTER.match(cell):
            continue
        net = pins.get("CLK")
        if net is None:
            sys.exit(f"tag_registers: {name} ({cell}) has no clock pin")
        tag = None
        for _ in range(200):
            if net not in driver:
                tag = "none"
                break
            source_cell, source_name, source_pins = driver[net]
            if GATE.match(source_cell):
                tag = next((unit for key, unit in UNITS.items() if key in source_name), None)
                if tag is None:
                    sys.exit(f"tag_registers: {name} is clocked by {source_name}, which is no unit gate")
                break
            if not PASSING.match(source_cell):
                sys.exit(f"tag_registers: {name}'s clock passes {source_name} ({source_cell}), not a buffer or gate")
            net = source_pins.get("A")
        if tag is None:
            sys.exit(f"tag_registers: {name}'s clock could not be traced")
        tags[match.start(2)] = (match.end(2), name, tag)
        counts[tag] = counts.get(tag, 0) + 1

    # Append the gate to each register's name, so that a watch bound to the cell reads it from %m
    pieces = []
    last = 0
    for start in sorted(tags):
        end, name, tag = tags[start]
        renamed = f"\\{name.lstrip(chr(92))}@gate_{tag} "
        pieces.append(text[last:start])
        pieces.append(renamed)
        last = end
    pieces.append(text[last:])
    open(args.out, "w").write("".join(pieces))
    summary = ", ".join(f"{counts.get(tag, 0)} {tag}" for tag in TAGS)
    print(f"tag_registers: {sum(counts.values())} registers tagged ({summary}), written to {args.out}")
    if not all(counts.get(tag, 0) for tag in TAGS):
        sys.exit("tag_registers: some gate feeds no register")


if __name__ == "__main__":
    main()
