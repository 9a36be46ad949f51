#!/usr/bin/env python3
# Standard-cell area by cause

import argparse
import csv
import glob
import json
import os
import re
import sys
from collections import defaultdict

STAGES = ("floorplan", "pdn", "taps", "scan_swap", "spares", "global_place", "scan_stitch", "place", "cts",
          "post_cts", "route", "final", "eco")
OPTIONAL_STAGES = {"spares"}
SUPPLY_USES = {"POWER", "GROUND"}
TOLERANCE = 0.001
CAUSES = ("synthesized netlist", "scan flops", "taps", "port buffers", "scan lock-up latches", "scan_en and test_mode trees",
          "tie cells", "clock tree", "repair buffers", "restructured logic", "hold buffers", "antenna diodes",
          "antenna repeaters", "upsized cells", "downsized cells", "same-size swaps", "removed cells", "spare cells",
          "decaps", "fill", "other physical cells", "unclassified")
LEFT_OUT = {"taps", "decaps", "fill", "other physical cells"}

# Cell functions, from the master's name without its library prefix and drive strength
BUFFERS = {"buf", "clkbuf", "bufbuf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s", "dlymetal6s4s",
           "dlymetal6s6s", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25", "clkdlybuf4s50"}
INVERTERS = {"inv", "clkinv", "clkinvlp", "bufinv"}
CLOCK_GATES = {"dlclkp", "sdlclkp"}
LATCHES = {"dlxtn", "dlxtp", "dlxbn", "dlxbp"}
TIES = {"conb"}
DIODES = {"diode"}


class AreaError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.area = None
        self.uses = {}

    @property
    def function(self):
        base = self.name.split("__", 1)[-1]
        return re.sub(r"_[0-9]+$", "", base)

    # The sign-off counts every cell of the rows that has a pin other than a supply
    @property
    def counted(self):
        return self.kind.startswith("CORE") and any(use not in SUPPLY_USES for use in self.uses.values())

    @property
    def physical(self):
        if not self.kind.startswith("CORE"):
            return "macro"
        if "WELLTAP" in self.kind:
            return "taps"
        if "SPACER" in self.kind or self.function == "fill":
            return "fill"
        if "decap" in self.function:
            return "decaps"
        if not self.counted:
            return "other physical cells"
        return None


# Class, size and pin uses of every macro in the LEF files; a pin without USE is a signal
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        try:
            handle = open(path)
        except OSError as error:
            raise AreaError("cannot read %s: %s" % (path, error.strerror))
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if master is None:
                    if words[0] == "MACRO" and len(words) >= 2:
                        master = Master(words[1])
                        masters[master.name] = master
                    continue
                if pin is None and words[0] == "END" and words[1:2] == [master.name]:
                    if master.area is None or master.kind is None:
                        raise AreaError("%s, line %d: %s has no CLASS or SIZE" % (path, number, master.name))
                    master = None
                elif pin is None and words[0] == "CLASS":
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise AreaError("%s, line %d: SIZE not understood" % (path, number))
                    master.area = float(words[1]) * float(words[3])
                elif pin is None and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    master.uses[pin] = "SIGNAL"
                elif pin is not None and words[0] == "USE":
                    master.uses[pin] = words[1]
                elif pin is not None and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
        if master is not None:
            raise AreaError("%s ends inside MACRO %s" % (path, master.name))
    if not masters:
        raise AreaError("no MACRO in %s" % " ".join(paths))
    return masters


# Instance names and masters of a DEF's COMPONENTS section
def read_components(path, masters):
    components = {}
    declared = None
    statement = []
    unknown = []
    try:
        handle = open(path)
    except OSError as error:
        raise AreaError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            if declared is None:
                words = line.split()
                if words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        raise AreaError("%s, line %d: COMPONENTS not understood" % (path, number))
                    declared = int(words[1])
                continue
            words = line.split()
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise AreaError("%s, line %d: component not understood: %s" % (path, number, " ".join(statement)))
            name, master = statement[1], statement[2]
            if name in components:
                raise AreaError("%s, line %d: %s is declared twice" % (path, number, name))
            if master not in masters:
                unknown.append("%s (%s)" % (name, master))
            components[name] = master
            statement = []
        else:
            raise AreaError("%s has no END COMPONENTS" % path if declared is not None else "%s has no COMPONENTS" % path)
    if statement:
        raise AreaError("%s: component not ended: %s" % (path, " ".join(statement)))
    if len(components) != declared:
        raise AreaError("%s declares %d components and lists %d" % (path, declared, len(components)))
    if unknown:
        raise AreaError("%s: %d instances of an unknown master, such as %s" % (path, len(unknown), ", ".join(unknown[:5])))
    return components


def read_synthesis_area(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise AreaError("cannot read %s: %s" % (path, error.strerror))
    figures = {}
    for key, label in (("synthesized", "standard cells as synthesized"), ("scan", "standard cells, flops at scan area")):
        found = re.search(r"^%s\s+([0-9.]+) um2" % re.escape(label), text, re.M)
        if not found:
            raise AreaError("%s: no line '%s'" % (path, label))
        figures[key] = float(found.group(1))
    return figures


def read_signoff_figures(path):
    try:
        report = json.load(open(path))
    except OSError as error:
        raise AreaError("cannot read %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise AreaError("%s is not JSON: %s" % (path, error))
    figures = report.get("figures") or {}
    if not isinstance(figures.get("cell_area_um2"), (int, float)):
        raise AreaError("%s has no figure cell_area_um2" % path)
    return figures


# Cause of an instance that a stage adds, from the flow's naming and the master's function
NEW_CELL_RULES = (
    ("tie cells", None, TIES),
    ("antenna diodes", r"^ANTENNA_[0-9]+$", DIODES),
    ("antenna repeaters", r"^ant(buf|load)[0-9]+$", BUFFERS | INVERTERS),
    ("hold buffers", r"^hold[0-9]+$", BUFFERS),
    ("port buffers", r"^(input|output)[0-9]+$|^(scan_en|test_mode)_buffer[0-9]*$|^scan_(in|out)_buffer_[0-9]+$", BUFFERS),
    ("scan lock-up latches", r"^scan_lockup_[0-9]+_[0-9]+$", LATCHES),
    ("scan_en and test_mode trees", r"^(scan_en|test_mode)_tree_[0-9]+_[0-9]+$", BUFFERS | INVERTERS),
    ("clock tree", r"^(clk_trunk_|clk_tap_|clk_branch_|clkbuf_|macro_clock_|cfg_clk_pad_|cfg_gate_clock_|clk_leaf_pad_)", BUFFERS | INVERTERS),
    ("clock tree", r"^u_[a-z_]+_gate\.u_gate_[a-z0-9_]+$", CLOCK_GATES),
    ("clock tree", r"^u_[a-z0-9_]+\.g_register_gate\.u_register_gate\.u_gate_[a-z0-9_]+$", CLOCK_GATES),
    ("repair buffers", r"^(load_slew|fanout|wire|rebuffer|split|max_cap|max_length|eco_slew_buf)[0-9]+$", BUFFERS | INVERTERS),
    ("restructured logic", r"^(remap|clone|gate_clone)[0-9]+$", None),
)


def new_cell_cause(name, master, first_stage):
    if name.startswith("spare_"):
        return "spare cells", None
    if master.physical:
        return master.physical, None
    if first_stage:
        return "synthesized netlist", None
    for cause, pattern, functions in NEW_CELL_RULES:
        if pattern and not re.search(pattern, name):
            continue
        if functions is not None and master.function not in functions:
            if pattern is None:
                continue
            return "unclassified", "named as %s but is a %s" % (cause, master.name)
        return cause, None
    return "unclassified", "no rule for its name (%s)" % master.name


def removed_cell_cause(name, master):
    if name.startswith("spare_"):
        return "spare cells"
    if master.physical:
        return master.physical
    if master.function in TIES:
        return "tie cells"
    if master.function in CLOCK_GATES:
        return "clock tree"
    return "removed cells"


def resized_cell_cause(old, new):
    if old.physical and old.physical == new.physical:
        return old.physical, None
    if new.function == "s" + old.function:
        return "scan flops", None
    if same_function(old, new):
        change = new.area - old.area
        return ("upsized cells" if change > 0 else "downsized cells" if change < 0 else "same-size swaps"), None
    return "unclassified", "changed from %s to %s" % (old.name, new.name)


def same_function(old, new):
    def family(master):
        if master.function in BUFFERS:
            return "buffer"
        if master.function in INVERTERS:
            return "inverter"
        return master.function
    return family(old) == family(new)


class Ledger:
    def __init__(self):
        self.rows = {}
        self.unclassified = []
        self.origin = {}

    def add(self, stage, cause, cells, resized, master_area, counted):
        row = self.rows.setdefault((stage, cause), {"cells": 0, "resized": 0, "counted": 0.0, "left_out": 0.0})
        row["cells"] += cells
        row["resized"] += resized
        row["counted" if counted else "left_out"] += master_area


# Follow every instance by name from stage to stage
def build_ledger(layout_dir, stages, masters):
    ledger = Ledger()
    previous = {}
    stage_areas = []
    for stage in stages:
        path = os.path.join(layout_dir, stage + ".def")
        if stage in OPTIONAL_STAGES and not os.path.exists(path):
            print("area: %-12s no %s, a stage that older layouts lack" % (stage, os.path.basename(path)))
            continue
        components = read_components(path, masters)
        added = removed = resized = 0
        for name, master_name in components.items():
            master = masters[master_name]
            if master.physical == "macro":
                continue
            old_master_name = previous.get(name)
            if old_master_name is None:
                cause, why = new_cell_cause(name, master, not stage_areas)
                ledger.add(stage, cause, 1, 0, master.area, master.counted)
                ledger.origin[name] = cause
                if why:
                    ledger.unclassified.append((stage, name, why))
                added += 1
            elif old_master_name != master_name:
                old = masters[old_master_name]
                cause, why = resized_cell_cause(old, master)
                if old.counted != master.counted:
                    ledger.add(stage, cause, -1, 0, -old.area, old.counted)
                    ledger.add(stage, cause, 1, 1, master.area, master.counted)
                else:
                    ledger.add(stage, cause, 0, 1, master.area - old.area, master.counted)
                if why:
                    ledger.unclassified.append((stage, name, why))
                resized += 1
        for name, master_name in previous.items():
            if name in components:
                continue
            master = masters[master_name]
            if master.physical == "macro":
                continue
            ledger.add(stage, removed_cell_cause(name, master), -1, 0, -master.area, master.counted)
            del ledger.origin[name]
            removed += 1
        counted = [masters[master_name] for master_name in components.values() if masters[master_name].counted]
        stage_areas.append((stage, len(counted), sum(master.area for master in counted)))
        print("area: %-12s %6d components, %5d added, %5d removed, %5d resized, %10.1f um2 counted"
              % (stage, len(components), added, removed, resized, stage_areas[-1][2]))
        previous = components
    macros = [masters[master_name] for master_name in previous.values() if masters[master_name].physical == "macro"]
    standing = defaultdict(float)
    for name, master_name in previous.items():
        if masters[master_name].counted:
            standing[ledger.origin[name]] += masters[master_name].area
    return ledger, stage_areas, macros, standing


def number(value, digits=1):
    if digits and abs(value) < 0.5 * 10 ** -digits:
        value = 0.0
    return "{:,.{}f}".format(value, digits)


def percent(value, digits=2):
    return number(value, digits) + "%"


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Break the standard-cell area down by cause from stage to stage")
    parser.add_argument("--layout", default="build/layout", help="folder of the stage DEFs")
    parser.add_argument("--stages", default=",".join(STAGES), help="stages in flow order, comma separated")
    parser.add_argument("--synth-area", default="build/synth/area.txt", help="synthesis area report")
    parser.add_argument("--report", default="build/signoff/mtse/report.json", help="the sign-off's report.json")
    parser.add_argument("--lef", action="append", help="LEF with cell or macro sizes (default: the kit's cells and the views' SRAMs)")
    parser.add_argument("--views", default="build/views", help="folder of the SRAM LEFs")
    parser.add_argument("--csv", help="write the table to this CSV file")
    arguments = parser.parse_args()

    try:
        lefs = arguments.lef or [os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")] \
            + sorted(glob.glob(os.path.join(arguments.views, "sky130_sram_*.lef")))
        if len(lefs) < 2:
            raise AreaError("no SRAM LEF in %s" % arguments.views)
        masters = read_lef(lefs)
        synthesis = read_synthesis_area(arguments.synth_area)
        signoff = read_signoff_figures(arguments.report)
        stages = [stage for stage in arguments.stages.split(",") if stage]
        ledger, stage_areas, macros, standing = build_ledger(arguments.layout, stages, masters)
    except AreaError as error:
        print("area: cannot break down: %s" % error)
        print("area: FAIL")
        return 1

    # Tabulate the counted and left-out rows, in flow order
    total = stage_areas[-1][2]
    signed = signoff["cell_area_um2"]
    order = {stage: index for index, stage in enumerate(stages)}
    for cause in ("spare cells", "decaps"):
        if not any(key[1] == cause for key in ledger.rows):
            ledger.rows[("any", cause)] = {"cells": 0, "resized": 0, "counted": 0.0, "left_out": 0.0}
    keys = sorted(ledger.rows, key=lambda key: (order.get(key[0], len(order)), CAUSES.index(key[1])))
    table = []
    for key in keys:
        row = ledger.rows[key]
        if row["counted"] or key[1] not in LEFT_OUT:
            table.append((key[0], key[1], "yes", row["cells"], row["resized"], row["counted"], 100 * row["counted"] / signed))
    for key in keys:
        row = ledger.rows[key]
        if row["left_out"] or key[1] in LEFT_OUT:
            table.append((key[0], key[1], "no", row["cells"], row["resized"], row["left_out"], None))
    counted_rows = [row for row in table if row[2] == "yes"]

    print()
    print("%-13s %-28s %8s %8s %12s %8s" % ("stage", "cause", "cells", "resized", "area um2", "share"))
    for stage, cause, counted, cells, resized, area, share in counted_rows:
        print("%-13s %-28s %8s %8s %12s %8s" % (stage, cause, number(cells, 0), number(resized, 0), number(area), percent(share)))
    print("%-13s %-28s %8s %8s %12s %8s" % ("", "total counted", number(sum(row[3] for row in counted_rows), 0), "",
                                          number(sum(row[5] for row in counted_rows)),
                                          percent(sum(row[6] for row in counted_rows))))
    print()
    print("left out by the sign-off")
    for stage, cause, counted, cells, resized, area, share in table:
        if counted == "no":
            print("%-13s %-28s %8s %8s %12s" % (stage, cause, number(cells, 0), number(resized, 0), number(area)))

    # Totals by cause over every stage, and the final layout's cells under the cause that added them
    by_cause = defaultdict(float)
    for stage, cause, counted, cells, resized, area, share in counted_rows:
        by_cause[cause] += area
    print()
    print("%-30s %12s %8s %14s %8s" % ("cause, all stages", "added um2", "share", "standing um2", "share"))
    for cause in CAUSES:
        if cause in by_cause or cause in standing:
            print("%-30s %12s %8s %14s %8s" % (cause, number(by_cause[cause]), percent(100 * by_cause[cause] / signed),
                                              number(standing[cause]), percent(100 * standing[cause] / signed)))

    # Growth from stage to stage
    print()
    print("%-13s %8s %12s %12s" % ("stage", "cells", "area um2", "change"))
    before = 0.0
    for stage, cells, area in stage_areas:
        print("%-13s %8s %12s %12s" % (stage, number(cells, 0), number(area), number(area - before)))
        before = area

    # Reconcile with synthesis and with the sign-off
    faults = []
    placed = stage_areas[0][2]
    scanned = placed + sum(row["counted"] for key, row in ledger.rows.items() if key[1] == "scan flops")
    ledger_total = sum(row["counted"] for row in ledger.rows.values())
    print()
    print("synthesis: %s um2 as synthesized, %s um2 as placed at %s (%s off)"
          % (number(synthesis["synthesized"]), number(placed), stages[0], percent(100 * (placed / synthesis["synthesized"] - 1), 3)))
    print("synthesis: %s um2 with flops at scan area, %s um2 after the scan swap (%s off)"
          % (number(synthesis["scan"]), number(scanned), percent(100 * (scanned / synthesis["scan"] - 1), 3)))
    print("macros: %d in %s, %s um2, not standard cells" % (len(macros), stages[-1], number(sum(m.area for m in macros))))
    print("sign-off: cell_area_um2 %s um2 in %s cells, this table %s um2 in %s cells of %s (%s off)"
          % (number(signed), number(signoff.get("placed_cells", float("nan")), 0), number(ledger_total),
             number(stage_areas[-1][1], 0), stages[-1], percent(100 * (ledger_total / signed - 1), 4)))
    if abs(placed - synthesis["synthesized"]) > TOLERANCE * synthesis["synthesized"]:
        faults.append("the %s DEF does not hold the synthesized netlist of %s" % (stages[0], arguments.synth_area))
    if abs(scanned - synthesis["scan"]) > TOLERANCE * synthesis["scan"]:
        faults.append("the scan swap does not give the synthesis report's area at scan area")
    if abs(ledger_total - total) > 1e-6 * max(total, 1.0):
        faults.append("the rows add up to %.1f um2, the %s DEF holds %.1f um2" % (ledger_total, stages[-1], total))
    if abs(ledger_total - signed) > TOLERANCE * signed:
        faults.append("the table does not reconcile with the sign-off's cell_area_um2 within %.1f%%" % (100 * TOLERANCE))
    if signoff.get("placed_cells") is not None and signoff["placed_cells"] != stage_areas[-1][1]:
        print("sign-off: note that it counts %d cells, this table %d" % (signoff["placed_cells"], stage_areas[-1][1]))

    # List what no rule explains
    if ledger.unclassified:
        print("unclassified: %d instances" % len(ledger.unclassified))
        for stage, name, why in ledger.unclassified[:40]:
            print("  %-12s %-50s %s" % (stage, name, why))
        if len(ledger.unclassified) > 40:
            print("  and %d more" % (len(ledger.unclassified) - 40))
    else:
        print("unclassified: none")

    if arguments.csv:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.csv)), exist_ok=True)
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("stage", "cause", "counted_by_signoff", "cells", "resized", "area_um2", "share_pct"))
            for stage, cause, counted, cells, resized, area, share in table:
                writer.writerow((stage, cause, counted, cells, resized, "%.4f" % area, "" if share is None else "%.4f" % share))
        print("area: wrote %s" % arguments.csv)

    for fault in faults:
        print("area: %s" % fault)
    if faults:
        print("area: FAIL")
    elif ledger.unclassified:
        print("area: PASS, with %d instances unclassified" % len(ledger.unclassified))
    else:
        print("area: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
