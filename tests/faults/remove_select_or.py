#!/usr/bin/env python3
# Netlist copy without one chip select OR

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_cells import NetlistError, read_netlist  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM", "dout0", "dout1"}
SELECT_PINS = ("csb0", "csb1")


class Fault(Exception):
    pass


def kind(instance):
    match = re.match(r"sky130_fd_sc_hd__([a-z0-9]+?)(_[0-9]+)?$", instance.cell)
    return match.group(1) if match else instance.cell


def connections(module):
    drivers = {}
    readers = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            for bit in bits:
                if pin in OUTPUT_PINS:
                    drivers[bit] = (instance, pin)
                else:
                    readers.setdefault(bit, []).append((instance, pin))
    return drivers, readers


# Follow buffers back from a net to the top input that feeds it, if any
def source_port(net, drivers, module):
    seen = set()
    while net not in seen:
        seen.add(net)
        if module.ports.get(net) == "input":
            return net
        driver = drivers.get(net)
        if driver is None or kind(driver[0]) not in ("buf", "clkbuf") or driver[1] != "X":
            return None
        net = driver[0].pins["A"][0]
    return None


def tied_high(net, drivers):
    driver = drivers.get(net)
    return driver is not None and kind(driver[0]) == "conb" and driver[1] == "HI"


# The cells of an OR that drives a select net, and its two input pins, or None
def select_or(net, drivers, readers):
    driver = drivers.get(net)
    if driver is None:
        return None
    cell, pin = driver
    if kind(cell) == "a21o" and pin == "X":
        if tied_high(cell.pins["A2"][0], drivers):
            return [cell], [(cell, "A1"), (cell, "B1")]
        if tied_high(cell.pins["A1"][0], drivers):
            return [cell], [(cell, "A2"), (cell, "B1")]
        return None
    if kind(cell) in ("inv", "clkinv") and pin == "Y":
        inner = drivers.get(cell.pins["A"][0])
        if inner is None or kind(inner[0]) != "nor2" or inner[1] != "Y":
            return None
        if len(readers.get(cell.pins["A"][0], [])) != 1:
            return None
        return [inner[0], cell], [(inner[0], "A"), (inner[0], "B")]
    return None


def statement_span(text, instance):
    start = text.rindex("\n", 0, instance.position) + 1
    end = text.index(";", instance.position) + 1
    if text[end:end + 1] == "\n":
        end += 1
    return start, end


def pin_text(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.search(r"\.%s\(([^()]*)\)" % re.escape(pin), text[start:end])
    if not match or not match.group(1).strip() or re.search(r"[{},]", match.group(1)):
        raise Fault("%s: pin %s is not a single-bit connection" % (instance.name, pin))
    return start + match.start(1), start + match.end(1), match.group(1)


def remove(text, module, macro_name):
    drivers, readers = connections(module)
    macros = [instance for instance in module.instances if instance.cell.startswith("sky130_sram_")]
    if macro_name:
        macros = [instance for instance in macros if instance.name == macro_name]
        if not macros:
            raise Fault("no SRAM instance %s" % macro_name)

    # Find the first select pin driven by an OR of the ECO's spare cells
    for macro in macros:
        for pin in SELECT_PINS:
            bits = macro.pins.get(pin) or []
            if len(bits) != 1:
                continue
            found = select_or(bits[0], drivers, readers)
            if found is None:
                continue
            cells, inputs = found
            if not all(cell.name.startswith("spare_") for cell in cells):
                continue
            ports = [source_port(instance.pins[input_pin][0], drivers, module) for instance, input_pin in inputs]
            if ports.count("test_mode") != 1:
                continue
            select = inputs[1 - ports.index("test_mode")]
            return macro, pin, bits[0], cells, select
    raise Fault("no SRAM select pin is driven by a spare cell OR with test_mode")


def main():
    parser = argparse.ArgumentParser(description="Copy a routed netlist with one SRAM select OR taken out.")
    parser.add_argument("--top", default="mtse")
    parser.add_argument("--macro", help="the SRAM instance to change (default: the first with a select OR)")
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()

    print("remove_select_or: reading %s" % options.source)
    try:
        with open(options.source, encoding="utf-8") as handle:
            text = handle.read()
        modules = read_netlist(options.source)
        if options.top not in modules:
            raise Fault("module %s not found" % options.top)
        module = modules[options.top]
        macro, pin, net, cells, (select_cell, select_pin) = remove(text, module, options.macro)

        # Connect every reader of the OR's output to the select register, then delete the OR
        select_text = pin_text(text, select_cell, select_pin)[2]
        edits = []
        for reader, reader_pin in connections(module)[1].get(net, []):
            start, end, _ = pin_text(text, reader, reader_pin)
            edits.append((start, end, select_text))
        for cell in cells:
            start, end = statement_span(text, cell)
            edits.append((start, end, ""))
        for start, end, replacement in sorted(edits, reverse=True):
            text = text[:start] + replacement + text[end:]
    except (OSError, NetlistError, Fault) as error:
        print("remove_select_or: ERROR: %s" % error, file=sys.stderr)
        return 1

    with open(options.target, "w", encoding="utf-8") as handle:
        handle.write(text)
    for cell in cells:
        print("remove_select_or: removed %s (%s)" % (cell.name, cell.cell))
    print("remove_select_or: %s %s now reads %s in place of %s, the wiring of release 1.0"
          % (macro.name, pin, select_text.strip(), net))
    print("remove_select_or: wrote %s" % options.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
