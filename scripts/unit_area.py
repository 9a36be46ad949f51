#!/usr/bin/env python3
"""Standard-cell area of a synthesized netlist by unit, with every flop at its scan flop's area.

Give two netlists to see each unit's growth from the first to the second.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s+(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s+\(")
FLOP = re.compile(r"^sky130_fd_sc_hd__(e?df\w+)$")


def cell_areas(liberty):
    areas = {}
    name = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            name = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and name is not None and name not in areas:
            areas[name] = float(match.group(1))
    if not areas:
        sys.exit(f"unit_area: no cell areas in {liberty}")
    return areas


def unit_areas(netlist, areas):
    totals = defaultdict(float)
    flops = defaultdict(int)
    seen = 0
    for line in open(netlist):
        match = INSTANCE.match(line)
        if not match:
            continue
        master, name = match.groups()
        name = name.lstrip("\\")
        unit = name.split(".")[0] if "." in name else "(top level)"
        flop = FLOP.match(master)
        if flop:
            master = "sky130_fd_sc_hd__s" + flop.group(1)
            flops[unit] += 1
        if master not in areas:
            sys.exit(f"unit_area: {netlist}: no area for {master}")
        totals[unit] += areas[master]
        seen += 1
    if seen == 0:
        sys.exit(f"unit_area: no standard cells in {netlist}")
    return totals, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", default=os.path.expandvars(
        "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"))
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    if len(args.netlists) > 2:
        sys.exit("unit_area: give one or two netlists")
    areas = cell_areas(args.liberty)
    print(f"unit_area: reading {len(args.netlists)} netlist(s)", file=sys.stderr)
    results = [unit_areas(path, areas) for path in args.netlists]
    units = sorted(set().union(*(r[0].keys() for r in results)))
    if len(results) == 1:
        totals, flops = results[0]
        print(f"{'unit':32} {'area_um2':>11} {'flops':>6}")
        for unit in units:
            print(f"{unit:32} {totals[unit]:11.1f} {flops[unit]:6d}")
        print(f"{'total':32} {sum(totals.values()):11.1f} {sum(flops.values()):6d}")
        return
    (before, before_flops), (after, after_flops) = results
    print(f"{'unit':32} {'before_um2':>11} {'after_um2':>11} {'growth_um2':>11} {'flops':>7}")
    for unit in units:
        print(f"{unit:32} {before[unit]:11.1f} {after[unit]:11.1f} {after[unit] - before[unit]:11.1f} "
              f"{after_flops[unit] - before_flops[unit]:+7d}")
    print(f"{'total':32} {sum(before.values()):11.1f} {sum(after.values()):11.1f} "
          f"{sum(after.values()) - sum(before.values()):11.1f} {sum(after_flops.values()) - sum(before_flops.values()):+7d}")


if __name__ == "__main__":
    main()
