#!/usr/bin/env python3
# Hold buffer share of the cell area

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_cells import NetlistError, read_netlist  # noqa: E402

# Hold repair names each buffer that it inserts hold<number>; spare cells are spare_<cluster>_<role>
HOLD_NAME = r"^hold[0-9]+$"
SPARE_NAME = re.compile(r"^spare_[0-9]+_[a-z0-9_]+$")
BUFFER_CELL = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP"}


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.subclass = None
        self.area = None
        self.pins = {}


# Class, size and pin directions of every macro in the LEF files
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "END" and words[1:2] == [master.name]:
                    if master.area is None or master.kind is None:
                        raise NetlistError("%s, line %d: %s has no CLASS or SIZE" % (path, number, master.name))
                    master = None
                elif pin is None and words[0] == "CLASS":
                    master.kind = words[1]
                    master.subclass = words[2] if len(words) > 2 and words[2] != ";" else None
                elif pin is None and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise NetlistError("%s, line %d: SIZE not understood" % (path, number))
                    master.area = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    master.pins[pin] = None
                elif pin is not None and words[0] == "DIRECTION":
                    master.pins[pin] = words[1]
                elif pin is not None and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
        if master is not None:
            raise NetlistError("%s ends inside MACRO %s" % (path, master.name))
    if not masters:
        raise NetlistError("no MACRO in %s" % " ".join(paths))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Fail when hold buffers take the given share of the cell area or more")
    parser.add_argument("--netlist", default="build/layout/final.v")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes")
    parser.add_argument("--limit", type=float, default=0.08)
    parser.add_argument("--pattern", default=HOLD_NAME, help="name of a hold buffer")
    parser.add_argument("--inserted", type=int, help="hold buffers that the flow reports inserting")
    arguments = parser.parse_args()
    hold_name = re.compile(arguments.pattern)

    try:
        masters = read_lef(arguments.lef)
        modules = read_netlist(arguments.netlist)
    except (OSError, ValueError, NetlistError) as error:
        print("check_hold_buffers: cannot check: %s" % error)
        print("check_hold_buffers: FAIL")
        return 1

    # Sum the standard cells, leaving out macros, fill, decap and tap cells, and the spares, which are reported apart
    total = 0.0
    spare_area = 0.0
    spare_count = 0
    hold_area = defaultdict(float)
    hold_count = defaultdict(int)
    faults = []
    for module in modules.values():
        for instance in module.instances:
            if instance.cell in modules:
                continue
            master = masters.get(instance.cell)
            if master is None:
                faults.append("%s (%s) has no size in the LEF" % (instance.name, instance.cell))
                continue
            if master.kind != "CORE" or master.subclass in PHYSICAL_CLASSES or "decap" in master.name:
                continue
            if SPARE_NAME.match(instance.name):
                spare_area += master.area
                spare_count += 1
                continue
            total += master.area
            if hold_name.match(instance.name):
                if not BUFFER_CELL.match(instance.cell):
                    faults.append("%s is named as a hold buffer but is a %s" % (instance.name, instance.cell))
                hold_area[instance.cell] += master.area
                hold_count[instance.cell] += 1

    count = sum(hold_count.values())
    if arguments.inserted is not None:
        print("check_hold_buffers: the flow reports %d hold buffers inserted, %d are found by name"
              % (arguments.inserted, count))
        if count > arguments.inserted:
            faults.append("more cells carry a hold buffer's name than hold repair inserted")
        elif count == 0 and arguments.inserted > 0:
            faults.append("no cell carries a hold buffer's name, so hold buffers cannot be told apart")
    if total <= 0:
        faults.append("no standard cell area in %s" % arguments.netlist)
    if faults:
        for fault in faults[:20]:
            print("check_hold_buffers: %s" % fault)
        print("check_hold_buffers: FAIL, the share cannot be computed")
        return 1

    # Report by cell and judge
    for cell in sorted(hold_count):
        print("check_hold_buffers: %-28s %5d cells %9.1f um2" % (cell, hold_count[cell], hold_area[cell]))
    share = sum(hold_area.values()) / total
    print("check_hold_buffers: %d spare cells, %.1f um2, left out of the standard cells below" % (spare_count, spare_area))
    print("check_hold_buffers: %d hold buffers, %.1f um2 of %.1f um2 of standard cells, %.2f%% (limit under %.0f%%)"
          % (count, sum(hold_area.values()), total, 100 * share, 100 * arguments.limit))
    if share >= arguments.limit:
        print("check_hold_buffers: FAIL")
        return 1
    print("check_hold_buffers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
