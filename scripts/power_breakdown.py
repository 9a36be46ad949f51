#!/usr/bin/env python3
# Workload power by group

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

TOLERANCE_MW = 0.01

# SRAM clock pins left clocked in every cycle in the gated estimate
KEEP_CLOCKED = ("u_fft_bank0.u_macro.clk0", "u_fft_bank1.u_macro.clk0")

# Clock trunk and tree names
TRUNK_ITEMS = (
    ("pad buffers (clk_*_pad_*)", r"^clk_\w*pad_"),
    ("cfg_clk pad buffers (cfg_clk_pad_*)", r"^cfg_clk_pad_"),
    ("cfg_clk gate buffers (cfg_gate_clock_*)", r"^cfg_gate_clock_"),
    ("trunk (clk_trunk_*)", r"^clk_trunk_"),
    ("trunk taps (clk_tap_*)", r"^clk_tap_"),
    ("branch heads (clk_branch_*)", r"^clk_branch_"),
    ("macro clock buffers (macro_clock_*)", r"^macro_clock_"),
)
TREE_CELL = re.compile(r"^clkbuf_(?:leaf_\d+_|\d+_\d+__f_|\d+_\d+_\d+_|\d+_)(?P<net>[A-Za-z].*)$")

# Flow cells, charged to the unit they drive
FLOW_CELLS = (
    ("antenna diodes", r"^ANTENNA_"),
    ("antenna repeaters", r"^ant(buf|load)\d+$"),
    ("hold buffers", r"^hold\d+$"),
    ("repair buffers", r"^(load_slew|fanout|wire|rebuffer|split|max_cap|max_length|eco_slew_buf)\d+$"),
    ("restructured logic", r"^(remap|clone|gate_clone)\d+$"),
    ("port buffers", r"^(input|output)\d+$|^(scan_en|test_mode)_buffer\d*$|^scan_(in|out)_buffer_\d+$"),
    ("scan lock-up latches", r"^scan_lockup_\d+_\d+$"),
    ("scan_en and test_mode trees", r"^(scan_en|test_mode)_tree_\d+_\d+$"),
    ("spare cells", r"^spare_"),
)
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAP|PHY|DECAP|WELLTAP)_")
TOP_LOGIC = re.compile(r"^_\d+_$")


class PowerError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.sequential = None
        self.clock_gate = False
        self.memory = False
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.clock = False
        self.gate_clock = False
        self.internal = []


LIBERTY_STATEMENT = re.compile(r"""\s*(?:
    (?P<close>\})
  | (?P<name>[A-Za-z_]\w*)\s*
    (?: \((?P<args>(?:"[^"]*"|[^()"])*)\)\s*(?P<open>\{)?
      | :\s*(?P<value>"[^"]*"|[^;\n]*) )
    \s*;?
)""", re.X | re.S)


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


# Read a Liberty file
def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise PowerError("cannot read %s: %s" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    cells = {}
    units = {"capacitance": None, "voltage": None}
    stack = []
    cell = pin = entry = None
    position = 0
    while True:
        match = LIBERTY_STATEMENT.match(text, position)
        if not match:
            if text[position:].strip():
                raise PowerError("%s, line %d: cannot parse" % (path, text.count("\n", 0, position) + 1))
            break
        position = match.end()
        if match.group("close"):
            if not stack:
                raise PowerError("%s, line %d: unbalanced }" % (path, text.count("\n", 0, position) + 1))
            group, _ = stack.pop()
            if group == "cell":
                cell = None
            elif group in ("pin", "bus") and pin is not None and not any(group in ("pin", "bus") for group, _ in stack):
                pin = None
            elif group == "internal_power" and entry is not None:
                if pin is not None:
                    pin.internal.append(entry)
                entry = None
            continue
        name = match.group("name")
        if match.group("open"):
            args = unquote(match.group("args"))
            stack.append((name, args))
            if any(group == "test_cell" for group, _ in stack):
                continue
            if name == "cell":
                cell = cells.setdefault(args, Cell(args))
            elif cell is not None and name == "memory":
                cell.memory = True
            elif cell is not None and name in ("ff", "ff_bank"):
                cell.sequential = "flip-flop"
            elif cell is not None and name in ("latch", "latch_bank"):
                cell.sequential = cell.sequential or "latch"
            elif cell is not None and name in ("pin", "bus") and pin is None:
                pin = cell.pins.setdefault(args, Pin(args))
            elif pin is not None and name == "internal_power":
                entry = {"when": None, "rise": None, "fall": None}
            continue
        if match.group("args") is not None:
            args = match.group("args")
            if len(stack) == 1 and name == "capacitive_load_unit":
                number, unit = [unquote(part) for part in args.split(",")]
                scale = {"pf": 1e-12, "ff": 1e-15}.get(unit.lower())
                if scale is None:
                    raise PowerError("%s: capacitive_load_unit %s not understood" % (path, args))
                units["capacitance"] = float(number) * scale
            elif name == "values" and entry is not None and stack[-1][0] in ("rise_power", "fall_power"):
                numbers = re.findall(r"[-+0-9.eE]+", args.replace("\\", " "))
                entry["rise" if stack[-1][0] == "rise_power" else "fall"] = \
                    float(numbers[0]) if len(numbers) == 1 and stack[-1][1] == "scalar" else "table"
            continue
        value = unquote(match.group("value"))
        if any(group == "test_cell" for group, _ in stack):
            continue
        if len(stack) == 1 and name == "voltage_unit":
            found = re.fullmatch(r"([0-9.]+)\s*(m?)V", value)
            if not found:
                raise PowerError("%s: voltage_unit %s not understood" % (path, value))
            units["voltage"] = float(found.group(1)) * (1e-3 if found.group(2) else 1.0)
        elif cell is not None and name == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif entry is not None and name == "when":
            entry["when"] = value
        elif pin is not None and name == "direction":
            pin.direction = value
        elif pin is not None and name == "clock":
            pin.clock = value == "true"
        elif pin is not None and name == "clock_gate_clock_pin":
            pin.gate_clock = value == "true"
    if stack:
        raise PowerError("%s ends inside %s" % (path, stack[-1][0]))
    if not cells:
        raise PowerError("no cell in %s" % path)
    energy = None
    if units["capacitance"] and units["voltage"]:
        energy = units["capacitance"] * units["voltage"] ** 2
    return cells, energy


# List the run's Liberty files
# Files in the power script's own folder are taken from the run folder given, so that a copy of a run
# reads its own views.
def read_power_script(run):
    path = os.path.join(run, "power", "power.tcl")
    try:
        text = open(path).read()
    except OSError as error:
        raise PowerError("cannot read %s: %s" % (path, error.strerror))
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    here = re.search(r'^set ::so::here "([^"]*)"$', text, re.M)
    if not libraries or not here:
        raise PowerError("%s names no Liberty list or no folder" % path)
    paths = []
    for library in re.findall(r'"([^"]*)"', libraries.group(1)):
        if os.path.dirname(library) == here.group(1):
            library = os.path.join(run, "power", os.path.basename(library))
        paths.append(library)
    return paths


# Read the instance power table
def read_instances(path):
    rows = []
    faults = []
    try:
        handle = open(path)
    except OSError as error:
        raise PowerError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise PowerError("%s: header not understood: %s" % (path, " ".join(header)))
        seen = set()
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                faults.append("%s, line %d: cannot parse: %s" % (path, number, line.strip()[:100]))
                continue
            if fields[0] in seen:
                faults.append("%s, line %d: %s is listed twice" % (path, number, fields[0]))
            seen.add(fields[0])
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                faults.append("%s, line %d: %s: internal, switching and leakage add up to %.6g W, total says %.6g W"
                              % (path, number, fields[0], internal + switching + leakage, total))
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    return rows, faults


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>.*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


# Read pin activity
def read_activity(path):
    activity = {}
    applier = []
    try:
        handle = open(path)
    except OSError as error:
        raise PowerError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            if applier or line.startswith("foreach "):
                applier.append(line)
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                rate, duty = float(match.group("rate")), float(match.group("duty"))
                if rate < 0 or not 0 <= duty <= 1:
                    raise ValueError
            except ValueError:
                raise PowerError("%s, line %d: cannot parse: %s" % (path, number, line.strip()[:100]))
            activity[re.sub(r"\\(.)", r"\1", match.group("name"))] = (rate, duty)
    if not any("set_power_pin_activity" in line for line in applier):
        raise PowerError("%s does not apply its figures with set_power_pin_activity" % path)
    return activity


NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\d+(?::\d+)?\]|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;:]|\S")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}


# Read a flat netlist
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise PowerError("cannot read %s: %s" % (path, error.strerror))
    tokens = NETLIST_TOKEN.findall(text)
    netlist = Netlist()
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise PowerError("%s ends early" % path)
        token = tokens[index]
        index += 1
        if expected is not None and token != expected:
            raise PowerError("%s: expected %s, found %s near token %d" % (path, expected, token, index))
        return token

    def net_name():
        token = take()
        if token.startswith("\\"):
            return token[1:]
        if index < len(tokens) and re.fullmatch(r"\[\d+\]", tokens[index]):
            return token + take()
        return token

    take("module")
    take()
    while take() != ";":
        pass
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout"):
            width = None
            if re.fullmatch(r"\[\d+:\d+\]", tokens[index]):
                high, low = (int(part) for part in take()[1:-1].split(":"))
                width = range(min(high, low), max(high, low) + 1)
            while True:
                name = take().lstrip("\\")
                for bit in (width if width is not None else [None]):
                    netlist.ports[name if bit is None else "%s[%d]" % (name, bit)] = token
                if take() == ";":
                    break
        elif token == "wire":
            while take() != ";":
                pass
        elif token in ("assign", "module"):
            raise PowerError("%s: '%s' is not handled, the netlist must be flat and without assignments" % (path, token))
        else:
            cell = token
            instance = take().lstrip("\\")
            connections = []
            take("(")
            while tokens[index] != ")":
                take(".")
                pin = take()
                take("(")
                nets = []
                while tokens[index] != ")":
                    if tokens[index] in ("{", "}", ","):
                        take()
                    elif "'" in tokens[index]:
                        take()
                    else:
                        nets.append(net_name())
                take(")")
                connections.append((pin, nets))
                if tokens[index] == ",":
                    take()
            take(")")
            take(";")
            if instance in netlist.instances:
                raise PowerError("%s: instance %s is declared twice" % (path, instance))
            netlist.instances[instance] = (cell, connections)
    return netlist


# Count the DEF's components
def read_component_count(path):
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS "):
                    return int(line.split()[1])
    except OSError as error:
        raise PowerError("cannot read %s: %s" % (path, error.strerror))
    except ValueError:
        raise PowerError("%s: COMPONENTS line not understood" % path)
    raise PowerError("%s has no COMPONENTS" % path)


# Connect drivers and loads
def connect(netlist, cells):
    drivers = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    faults = []
    for port, direction in netlist.ports.items():
        if direction == "input":
            drivers[port] = (None, port)
        else:
            loads[port].append((None, port))
    for instance, (cell_name, connections) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            faults.append("netlist: %s is a %s, which no Liberty file holds" % (instance, cell_name))
            continue
        for pin_name, nets in connections:
            pin = cell.pins.get(pin_name)
            if pin is None or pin.direction not in ("input", "output", "inout"):
                faults.append("netlist: %s has no pin %s with a direction in Liberty" % (cell_name, pin_name))
                continue
            for net in nets:
                if pin.direction == "output":
                    drivers[net] = (instance, pin_name)
                    outputs[instance].append(net)
                else:
                    loads[net].append((instance, pin_name))
    return drivers, loads, outputs, faults


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def milliwatts(watts, digits=3):
    text = "%.*f" % (digits, watts * 1e3)
    return text.lstrip("-") if float(text) == 0 else text


def new_item():
    return {"instances": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "clocked": [],
            "active": [0.0, 0.0]}


def new_summary():
    return {"count": 0, "total": 0.0, "clocked": [], "edges": 0.0, "changes": 0.0, "sources": defaultdict(int)}


class Breakdown:
    def __init__(self, depth, cells, energy_units, netlist, activity, rows):
        self.depth = depth
        self.cells = cells
        self.energy_units = energy_units
        self.netlist = netlist
        self.activity = activity
        self.rows = rows
        self.listed = {row[0] for row in rows}
        self.drivers, self.loads, self.outputs, self.faults = connect(netlist, cells)
        self.items = defaultdict(new_item)
        self.registers = defaultdict(new_summary)
        self.owners = {}
        self.roots = {}
        self.ports = []
        self.gate_copies = {}
        self.macros = []
        self.flow_rows = []
        self.flow_loads = {}
        self.unattributed = defaultdict(int)
        self.mixed = defaultdict(float)

    def rate(self, name):
        found = self.activity.get(name)
        if found is None:
            raise PowerError("the activity file gives no figure for %s" % name)
        return found[0]

    def charge(self, key, row):
        item = self.items[key]
        item["instances"] += 1
        item["internal"] += row[2]
        item["switching"] += row[3]
        item["leakage"] += row[4]
        item["total"] += row[5]
        return item

    # Trace a clock to its port
    # The walk passes buffers, inverters and clock gates, and returns the nearest gate with the port.
    def clock_root(self, net, depth=0):
        if net in self.roots:
            return self.roots[net]
        found = (None, None)
        driver = self.drivers.get(net)
        if driver is not None and driver[0] is None:
            found = (driver[1], None)
        elif driver is not None and depth < 200:
            instance = driver[0]
            cell = self.cells.get(self.netlist.instances[instance][0])
            pins = cell.pins if cell else {}
            inputs = [(pin, nets[0]) for pin, nets in self.netlist.instances[instance][1]
                      if pin in pins and pins[pin].direction == "input" and nets]
            if cell and cell.clock_gate:
                inputs = [(pin, each) for pin, each in inputs if pins[pin].gate_clock or pins[pin].clock]
            if len(inputs) == 1:
                root, gate = self.clock_root(inputs[0][1], depth + 1)
                found = (root, instance if cell.clock_gate else gate)
        self.roots[net] = found
        return found

    def sort(self):
        for row in self.rows:
            name, cell_name = row[0], row[1]
            cell = self.cells.get(cell_name)
            parts = name.split(".")
            top = parts[0] if len(parts) > 1 else None
            if name not in self.netlist.instances and not PHYSICAL_CELLS.match(name):
                self.faults.append("%s (%s): not in the netlist, so its connections are unknown" % (name, cell_name))
            elif top is None and not TOP_LOGIC.match(name):
                self.add_top_cell(row)
            elif cell is None:
                self.faults.append("%s: its cell %s is in no Liberty file" % (name, cell_name))
            elif cell.memory:
                self.macros.append((row, cell, top))
            elif top is not None and top.endswith("_gate"):
                self.add_gate_cell(row, cell, top)
            else:
                unit = ".".join(parts[:max(1, min(self.depth, len(parts) - 1))]) if top else "mtse"
                self.add_unit_cell(row, cell, unit)

    # Sort a top-level cell
    def add_top_cell(self, row):
        name, cell_name = row[0], row[1]
        trunk = next((label for label, pattern in TRUNK_ITEMS if re.search(pattern, name)), None)
        tree = TREE_CELL.match(name)
        flow = next((label for label, pattern in FLOW_CELLS if re.search(pattern, name)), None)
        if trunk:
            self.charge(("clock", "trunk and branch heads", trunk), row)
        elif tree:
            self.charge(self.tree_group(name, tree.group("net")), row)
        elif PHYSICAL_CELLS.match(name) and name not in self.netlist.instances:
            if row[5] != 0.0:
                self.faults.append("%s: a tap or fill cell that draws %.3g W" % (name, row[5]))
            self.charge(("physical", "taps and fill", cell_name), row)
        elif flow:
            self.flow_rows.append((row, flow))
        else:
            self.faults.append("%s (%s): no group for a top-level cell of this name" % (name, cell_name))

    # Name the tree's source
    # The tree builder names each cell after the net at the tree's root, and that net's driver tells a unit
    # gate, an ungated branch head or a clock port apart.
    def tree_group(self, name, net):
        driver = self.drivers.get(net)
        if driver is None:
            # The tree builder writes a hierarchical net's dots as underscores in its cells' names
            driver = next((found for known, found in self.drivers.items() if known.replace(".", "_") == net), None)
        if driver is None:
            self.faults.append("%s: the netlist has no driver of %s, the net that its name gives" % (name, net))
            return ("clock", "tree of unknown source", net)
        if driver[0] is None:
            return ("clock", "%s tree" % driver[1], driver[1])
        cell = self.cells.get(self.netlist.instances[driver[0]][0])
        top = driver[0].split(".")[0]
        if cell is not None and cell.clock_gate:
            return ("clock", "tree below unit gates" if top.endswith("_gate") else "tree below other clock gates", top)
        if re.search(r"^clk_branch_", driver[0]):
            return ("clock", "tree below ungated branches", driver[0])
        self.faults.append("%s: its tree hangs from %s, which is no clock gate, branch head or port" % (name, driver[0]))
        return ("clock", "tree of unknown source", net)

    # Measure a gate copy's open share
    def add_gate_cell(self, row, cell, top):
        name = row[0]
        self.owners[name] = ("gates", top)
        if not cell.clock_gate:
            self.charge(("gates", top, "logic"), row)
            return
        clock_pins = [pin.name for pin in cell.pins.values() if pin.gate_clock]
        out_pins = [pin.name for pin in cell.pins.values() if pin.direction == "output"]
        if len(clock_pins) != 1 or len(out_pins) != 1:
            self.faults.append("%s: clock gate %s has no single clock and output pin" % (name, row[1]))
            return
        clock_rate = self.rate("%s.%s" % (name, clock_pins[0]))
        share = self.rate("%s.%s" % (name, out_pins[0])) / clock_rate if clock_rate else 0.0
        self.gate_copies[name] = share
        self.charge(("gates", top, name.split(".")[-1]), row)["clocked"].append(share)

    # Charge a unit's cell
    def add_unit_cell(self, row, cell, unit):
        name = row[0]
        self.owners[name] = ("unit", unit)
        if cell.clock_gate:
            self.charge(("unit", unit, "clock gates " + row[1]), row)
            return
        if not cell.sequential:
            self.charge(("unit", unit, "logic"), row)
            return
        item = self.charge(("unit", unit, "registers " + row[1]), row)
        summary = self.registers[unit]
        summary["count"] += 1
        summary["total"] += row[5]
        connected = dict(self.netlist.instances[name][1])
        clock_pins = [pin.name for pin in cell.pins.values() if pin.clock and connected.get(pin.name)]
        if len(clock_pins) != 1:
            summary["sources"]["no single clock pin"] += 1
            return
        root, gate = self.clock_root(connected[clock_pins[0]][0])
        summary["sources"][gate.split(".")[0] if gate else (root or "no port found")] += 1
        edges = self.rate("%s.%s" % (name, clock_pins[0]))
        root_rate = self.rate(root) if root else 0.0
        if root_rate > 0:
            item["clocked"].append(edges / root_rate)
            summary["clocked"].append(edges / root_rate)
        changes = max([self.rate("%s.%s" % (name, pin.name)) for pin in cell.pins.values()
                       if pin.direction == "output" and connected.get(pin.name)] or [0.0])
        item["active"][0] += changes
        item["active"][1] += edges / 2
        summary["changes"] += changes
        summary["edges"] += edges / 2

    # Split macros into ports
    # A port's clock power is its pin's toggle rate times the Liberty's energy per edge. The rest of the
    # macro's power stays beside it.
    def split_macros(self):
        for row, cell, top in self.macros:
            name = row[0]
            if self.energy_units.get(row[1]) is None:
                raise PowerError("%s: its Liberty gives no capacitance or voltage unit" % row[1])
            connected = dict(self.netlist.instances[name][1])
            clocked = 0.0
            for pin in sorted((pin for pin in cell.pins.values() if pin.clock), key=lambda pin: pin.name):
                pin_rate = self.rate("%s.%s" % (name, pin.name))
                per_edge = edge_energy(cell, pin, name, self.activity) * self.energy_units[row[1]]
                power = pin_rate * per_edge
                clocked += power
                root = self.clock_root(connected[pin.name][0])[0] if connected.get(pin.name) else None
                root_rate = self.rate(root if root else "clk")
                select = "csb" + pin.name[len("clk"):] if pin.name.startswith("clk") else None
                select_figure = self.activity.get("%s.%s" % (name, select)) if select else None
                acts = None if select_figure is None else 1.0 - select_figure[1]
                item = self.items[("sram", top, "%s clock" % pin.name)]
                item["internal"] += power
                item["total"] += power
                item["clocked"].append(pin_rate / root_rate if root_rate else 0.0)
                if acts is not None:
                    item["active"] = [acts, 1.0]
                self.ports.append({"macro": top, "pin": "%s.%s" % (name, pin.name), "port": pin.name,
                                   "energy": per_edge, "clocked": item["clocked"][-1], "acts": acts,
                                   "power": power, "root_rate": root_rate})
            if clocked > row[2] * (1 + 1e-3) + 1e-12:
                self.faults.append("%s: its clock pins draw %.4f mW by the Liberty's energy, more than its internal "
                                   "power of %.4f mW" % (name, clocked * 1e3, row[2] * 1e3))
            rest = self.items[("sram", top, "rest (leakage, pins)")]
            rest["instances"] += 1
            rest["internal"] += row[2] - clocked
            rest["switching"] += row[3]
            rest["leakage"] += row[4]
            rest["total"] += row[5] - clocked

    # Find what a flow cell drives
    # Chains of flow cells are followed to the units at their ends.
    def loads_of(self, instance, visiting):
        if instance in self.flow_loads:
            return self.flow_loads[instance]
        if instance in visiting:
            return set()
        visiting.add(instance)
        cell = self.cells[self.netlist.instances[instance][0]]
        nets = self.outputs.get(instance, [])
        if not nets:
            nets = [net for pin, connected in self.netlist.instances[instance][1] for net in connected
                    if cell.pins[pin].direction != "output"]
        found = set()
        for net in nets:
            for load, pin in self.loads.get(net, []):
                if load == instance:
                    continue
                if load is None:
                    found.add(("output ports",))
                elif load in self.flow_kinds:
                    if self.outputs.get(load):
                        found |= self.loads_of(load, visiting)
                elif load in self.owners:
                    found.add(self.owners[load])
                elif "." in load:
                    found.add(("unit", load.split(".")[0]))
                else:
                    found.add(("clock tree",))
        visiting.discard(instance)
        self.flow_loads[instance] = found
        return found

    # Charge flow cells to units
    # A cell that drives pins of exactly one unit is charged to it, and any other stays in its own group.
    def attribute_flow_cells(self):
        # Raise the recursion limit, because chains of repair buffers and restructured logic can be long.
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
        self.flow_kinds = {row[0]: category for row, category in self.flow_rows}
        for row, category in self.flow_rows:
            found = self.loads_of(row[0], set())
            owner = next(iter(found)) if len(found) == 1 else None
            if owner and owner[0] in ("unit", "gates"):
                self.charge((owner[0], owner[1], "flow: " + category), row)
                continue
            reason = ("no load" if not found else "output ports only" if owner == ("output ports",)
                      else "clock tree only" if owner == ("clock tree",) else "several units")
            self.charge(("flow", category, reason), row)
            self.unattributed[reason] += 1
            if reason == "several units":
                self.mixed[" and ".join(sorted(each[-1] for each in found))] += row[5]


# Weigh a clock pin's energy
# Where the Liberty's energy per edge depends on the state, each state is weighed by the duty of its pins,
# which are taken as independent.
def edge_energy(cell, pin, instance, activity):
    entries = [entry for entry in pin.internal if entry["rise"] is not None or entry["fall"] is not None]
    if not entries:
        raise PowerError("%s: pin %s of %s has no internal power in Liberty" % (instance, pin.name, cell.name))
    for entry in entries:
        for edge in ("rise", "fall"):
            if not isinstance(entry[edge], float):
                raise PowerError("%s: pin %s of %s has no scalar %s energy" % (instance, pin.name, cell.name, edge))
    energies = {(entry["rise"], entry["fall"]) for entry in entries}
    if len(energies) == 1:
        rise, fall = energies.pop()
        return (rise + fall) / 2
    weighed = 0.0
    weight = 0.0
    for entry in entries:
        if not entry["when"] or not re.fullmatch(r"\s*!?\w+(\s*&\s*!?\w+)*\s*", entry["when"]):
            raise PowerError("%s: cannot weigh the energies of %s by the condition %s" % (instance, pin.name, entry["when"]))
        chance = 1.0
        for literal in entry["when"].split("&"):
            literal = literal.strip()
            figure = activity.get("%s.%s" % (instance, literal.lstrip("!")))
            if figure is None:
                raise PowerError("%s: the activity file gives no duty for %s" % (instance, literal.lstrip("!")))
            chance *= 1 - figure[1] if literal.startswith("!") else figure[1]
        weighed += chance * (entry["rise"] + entry["fall"]) / 2
        weight += chance
    if abs(weight - 1) > 1e-3:
        raise PowerError("%s: the conditions of %s cover %.3f of the time, not all of it" % (instance, pin.name, weight))
    return weighed / weight


def print_ports(breakdown, keep_clocked, power_mw):
    print()
    print("SRAM ports (clocked and acts as shares of clk cycles, energy from the run's Liberty)")
    print("%-16s %-5s %9s %8s %8s %10s %10s" % ("macro", "port", "pJ/edge", "clocked", "acts", "clock mW", "gated mW"))
    saving = 0.0
    for port in breakdown.ports:
        if port["power"] == 0.0:
            gated = "unclocked"
        elif port["pin"] in keep_clocked:
            gated = "kept"
        elif port["acts"] is None:
            gated = "unknown"
        else:
            gated_power = port["energy"] * port["root_rate"] * port["acts"]
            saving += max(0.0, port["power"] - gated_power)
            gated = milliwatts(gated_power)
        acts = "unknown" if port["acts"] is None else "%.1f%%" % (100 * port["acts"])
        print("%-16s %-5s %9.2f %7.1f%% %8s %10s %10s" % (port["macro"], port["port"], port["energy"] * 1e12,
                                                         100 * port["clocked"], acts, milliwatts(port["power"]), gated))
    unknown = [port["pin"] for port in breakdown.ports if port["acts"] is None]
    if unknown:
        print("power: the activity file gives no select figure for %s, so when these ports act is unknown"
              % ", ".join(unknown))
    print("power: SRAM clock pins draw %s mW; clocked only in the cycles that they act, %s kept clocked, they would "
          "draw %s mW less, and power_mw would be %.2f instead of %.2f"
          % (milliwatts(sum(port["power"] for port in breakdown.ports)), " and ".join(sorted(keep_clocked)),
             milliwatts(saving), power_mw - saving * 1e3, power_mw))


def print_groups(keys, items, group_totals, power_mw):
    print()
    print("%-10s %-28s %-40s %9s %9s %7s %8s %8s" % ("section", "group", "item", "instances", "mW", "share",
                                                    "clocked", "active"))
    for index, key in enumerate(keys):
        item = items[key]
        clocked = "%.1f%%" % (100 * sum(item["clocked"]) / len(item["clocked"])) if item["clocked"] else ""
        active = "%.1f%%" % percent(*item["active"]) if item["active"][1] else ""
        print("%-10s %-28s %-40s %9d %9s %6.2f%% %8s %8s" % (key[0], key[1], key[2].replace("sky130_fd_sc_hd__", ""),
                                                            item["instances"], milliwatts(item["total"]),
                                                            percent(item["total"] * 1e3, power_mw), clocked, active))
        if index + 1 == len(keys) or keys[index + 1][:2] != key[:2]:
            print("%-10s %-28s %-40s %9s %9s %6.2f%%" % ("", "", "subtotal", "", milliwatts(group_totals[key[:2]]),
                                                        percent(group_totals[key[:2]] * 1e3, power_mw)))


def print_units(breakdown, group_totals):
    print()
    print("%-30s %6s %8s %8s %7s %8s %8s %8s  %s" % ("unit", "regs", "regs mW", "clocked", "active", "logic mW",
                                                    "flow mW", "total mW", "register clocks"))
    units = sorted({key[1] for key in breakdown.items if key[0] == "unit"}, key=lambda unit: -group_totals[("unit", unit)])
    for unit in units:
        mine = [(key[2], item) for key, item in breakdown.items.items() if key[:2] == ("unit", unit)]
        logic = sum(item["total"] for label, item in mine if label == "logic")
        flow = sum(item["total"] for label, item in mine if label.startswith("flow:"))
        summary = breakdown.registers.get(unit) or new_summary()
        clocked = "%.1f%%" % (100 * sum(summary["clocked"]) / len(summary["clocked"])) if summary["clocked"] else ""
        active = "%.1f%%" % percent(summary["changes"], summary["edges"]) if summary["edges"] else ""
        sources = ", ".join("%s %d" % pair for pair in sorted(summary["sources"].items(), key=lambda pair: -pair[1]))
        print("%-30s %6d %8s %8s %7s %8s %8s %8s  %s" % (unit, summary["count"], milliwatts(summary["total"]), clocked,
                                                        active, milliwatts(logic), milliwatts(flow),
                                                        milliwatts(group_totals[("unit", unit)]), sources))


def write_csv(path, keys, items, power_mw, rows, whole):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("section", "group", "item", "instances", "internal_mw", "switching_mw", "leakage_mw",
                         "power_mw", "share_pct", "clocked_pct", "active_pct"))
        for key in keys:
            item = items[key]
            split = [milliwatts(item[part], 6) if key[0] != "allowance" else "" for part in ("internal", "switching", "leakage")]
            writer.writerow(key + (item["instances"], *split, milliwatts(item["total"], 6),
                                   "%.4f" % percent(item["total"] * 1e3, power_mw),
                                   "%.4f" % (100 * sum(item["clocked"]) / len(item["clocked"])) if item["clocked"] else "",
                                   "%.4f" % percent(*item["active"]) if item["active"][1] else ""))
        writer.writerow(("total", "", "", len(rows), "", "", "", "%.6f" % whole, "%.4f" % percent(whole, power_mw), "", ""))
    print("power: wrote %s" % path)


def main():
    parser = argparse.ArgumentParser(
        description="Break the workload power of a sign-off run down into SRAM ports, clock tree, unit clock gates, "
                    "units and the flow's cells. In the CSV, clocked_pct is the share of its root clock's cycles in "
                    "which an item is clocked, and active_pct is, for an SRAM port, the share of cycles in which its "
                    "select is low, and for registers the share of clocked edges at which their output changes.")
    parser.add_argument("--run", default="build/signoff/mtse", help="the sign-off run folder")
    parser.add_argument("--limits", default="signoff/mtse.limits.toml", help="limits file with [power] macro_mw")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit (default 1)")
    parser.add_argument("--keep-clocked", action="append",
                        help="SRAM clock pin left clocked in every cycle in the gated estimate (default: %s)"
                             % " and ".join(KEEP_CLOCKED))
    parser.add_argument("--csv", help="write the breakdown to this CSV file")
    arguments = parser.parse_args()
    keep_clocked = set(arguments.keep_clocked or KEEP_CLOCKED)
    run = arguments.run

    # Read the run
    try:
        print("power: reading %s" % run)
        report_path = os.path.join(run, "report.json")
        try:
            figures = json.load(open(report_path)).get("figures") or {}
        except (OSError, ValueError) as error:
            raise PowerError("cannot read %s: %s" % (report_path, error))
        for key in ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
            if not isinstance(figures.get(key), (int, float)):
                raise PowerError("%s has no figure %s" % (report_path, key))
        try:
            limits = tomllib.load(open(arguments.limits, "rb"))
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise PowerError("cannot read %s: %s" % (arguments.limits, error))
        allowance_mw = (limits.get("power") or {}).get("macro_mw") or {}
        rows, row_faults = read_instances(os.path.join(run, "power", "instances.tsv"))
        print("power: %d instances in power/instances.tsv" % len(rows))
        activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
        print("power: %d pins and ports in activity/activity.tcl" % len(activity))
        cells = {}
        energy_units = {}
        for path in read_power_script(run):
            library, energy = read_liberty(path)
            print("power: %d cells in %s" % (len(library), path))
            for name, cell in library.items():
                cells[name] = cell
                energy_units[name] = energy
        netlist = read_netlist(os.path.join(run, "layout", "final.v"))
        print("power: %d instances and %d port bits in layout/final.v" % (len(netlist.instances), len(netlist.ports)))
        components = read_component_count(os.path.join(run, "layout", "final.def"))

        # Sort every instance
        breakdown = Breakdown(arguments.depth, cells, energy_units, netlist, activity, rows)
        breakdown.faults[:0] = row_faults
        if breakdown.rate("clk") <= 0:
            raise PowerError("the activity file gives clk no toggles")
        breakdown.sort()
        breakdown.split_macros()
        breakdown.attribute_flow_cells()
    except PowerError as error:
        print("power: cannot break down: %s" % error)
        print("power: FAIL")
        return 1
    faults = breakdown.faults
    items = breakdown.items

    # Match the layout's instances
    if components != len(rows):
        faults.append("layout/final.def holds %d components, power/instances.tsv lists %d" % (components, len(rows)))
    missing = [name for name in netlist.instances if name not in breakdown.listed]
    if missing:
        faults.append("%d instances of the netlist have no line in power/instances.tsv, such as %s"
                      % (len(missing), ", ".join(missing[:5])))

    # Add the fixed macro power
    allowance = 0.0
    counted = defaultdict(int)
    for row, cell, top in breakdown.macros:
        if row[1] not in allowance_mw:
            faults.append("%s: no [power] macro_mw for %s in %s" % (row[0], row[1], arguments.limits))
            continue
        allowance += allowance_mw[row[1]] / 1e3
        counted[allowance_mw[row[1]]] += 1
    if counted:
        label = ", ".join("%d macros at %.1f mW" % (count, each) for each, count in sorted(counted.items()))
        items[("allowance", "fixed SRAM power", label)]["total"] += allowance

    # Print ports, groups and units
    power_mw = figures["power_mw"]
    print_ports(breakdown, keep_clocked, power_mw)
    order = {"sram": 0, "allowance": 1, "clock": 2, "gates": 3, "unit": 4, "flow": 5, "physical": 6}
    group_totals = defaultdict(float)
    for key, item in items.items():
        group_totals[key[:2]] += item["total"]
    for key in [key for key in items if key[:2] in (("clock", "tree below unit gates"), ("clock", "tree below other clock gates"))]:
        items[key]["clocked"] = [share for copy, share in breakdown.gate_copies.items() if copy.split(".")[0] == key[2]]
    keys = sorted(items, key=lambda key: (order[key[0]], -group_totals[key[:2]] if key[0] in ("unit", "clock") else 0,
                                          key[1], -items[key]["total"], key[2]))
    print_groups(keys, items, group_totals, power_mw)
    print_units(breakdown, group_totals)

    # Print gates and left-over cells
    print()
    by_gate = defaultdict(list)
    for name, share in breakdown.gate_copies.items():
        by_gate[name.split(".")[0]].append(share)
    for gate, shares in sorted(by_gate.items()):
        print("power: %s open in %.1f%% of clk cycles (%d copies, %.1f%% to %.1f%%)"
              % (gate, 100 * sum(shares) / len(shares), len(shares), 100 * min(shares), 100 * max(shares)))
    for reason, count in sorted(breakdown.unattributed.items()):
        print("power: %d flow cells stay in their own group, with %s" % (count, reason))
    for owners, watts in sorted(breakdown.mixed.items(), key=lambda pair: -pair[1])[:5]:
        print("power:   %s mW of them drive %s" % (milliwatts(watts), owners))

    # Reconcile with the report
    instance_total = sum(row[5] for row in rows) * 1e3
    grouped = sum(item["total"] for key, item in items.items() if key[0] != "allowance") * 1e3
    whole = grouped + allowance * 1e3
    checks = (
        ("groups against the instances' total", grouped, instance_total),
        ("groups and allowance against power_mw", whole, power_mw),
        ("macros and allowance against macro_power_mw",
         sum(row[5] for row, cell, top in breakdown.macros) * 1e3 + allowance * 1e3, figures["macro_power_mw"]),
        ("internal power against internal_power_mw", sum(row[2] for row in rows) * 1e3, figures["internal_power_mw"]),
        ("switching power against switching_power_mw", sum(row[3] for row in rows) * 1e3, figures["switching_power_mw"]),
        ("leakage power against leakage_power_mw", sum(row[4] for row in rows) * 1e3, figures["leakage_power_mw"]),
    )
    if arguments.csv:
        write_csv(arguments.csv, keys, items, power_mw, rows, whole)
    print()
    for label, ours, theirs in checks:
        state = "ok" if abs(ours - theirs) <= TOLERANCE_MW else "off"
        print("power: %-46s %10.4f mW against %10.4f mW, %s" % (label, ours, theirs, state))
        if state != "ok":
            faults.append("%s: %.4f mW against %.4f mW, more than %.2f mW apart" % (label, ours, theirs, TOLERANCE_MW))
    for fault in faults[:40]:
        print("power: %s" % fault)
    if len(faults) > 40:
        print("power: and %d more faults" % (len(faults) - 40))
    print("power: FAIL" if faults else "power: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
