#!/usr/bin/env python3
# Pin order of the routed block

import argparse
import os
import re
import sys

from check_abstract import ViewError, read_def

DIRECTIONS = {"in": "INPUT", "out": "OUTPUT", "inout": "INOUT"}
SUPPLY_LAYER = "met5"
COLUMNS = ("kind", "index", "name", "group", "direction", "layer", "x_centre_um", "y_centre_um", "width_um", "length_um")


# Rows of the first table in a section of a reStructuredText document, header row first. The table
# may be a list-table or a simple table.
def section_table(path, section):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ViewError("cannot read %s: %s" % (path, error.strerror))
    heading = next((index for index in range(len(lines) - 1) if lines[index].strip() == section
                    and re.fullmatch(r"([-=~^])\1{2,}", lines[index + 1]) and len(lines[index + 1]) >= len(section)), None)
    if heading is None:
        raise ViewError("%s has no section '%s'" % (path, section))
    body = []
    for index in range(heading + 2, len(lines)):
        if index + 1 < len(lines) and lines[index].strip() and re.fullmatch(r"([-=~^])\1{2,}", lines[index + 1]):
            break
        body.append(lines[index])

    # Find the table's first line
    start = next((index for index, line in enumerate(body)
                  if line.strip().startswith(".. list-table::") or re.fullmatch(r"=+( +=+)+", line)), None)
    if start is None:
        raise ViewError("%s: no table in section '%s'" % (path, section))
    rows = []
    if body[start].startswith("="):
        columns = [match.start() for match in re.finditer(r"=+", body[start])]
        borders = 0
        for line in body[start:]:
            if re.fullmatch(r"=+( +=+)+", line):
                borders += 1
                if borders == 3:
                    break
                continue
            if not line.strip():
                continue
            cells = [line[low:high].strip() for low, high in zip(columns, columns[1:] + [len(line)])]
            if cells[0] or not rows:
                rows.append(cells)
            else:
                rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
        if borders != 3:
            raise ViewError("%s: the table in section '%s' has no end" % (path, section))
    else:
        for index in range(start + 1, len(body)):
            line = body[index]
            row = re.match(r"\s+\* -(?: (.*))?$", line)
            cell = re.match(r"\s+-(?: (.*))?$", line)
            if row:
                rows.append([(row.group(1) or "").strip()])
            elif cell and rows:
                rows[-1].append((cell.group(1) or "").strip())
            elif line.strip() and rows and line.startswith(" "):
                rows[-1][-1] += " " + line.strip()
            elif line.strip() and rows:
                break
    if len(rows) < 2:
        raise ViewError("%s: no table rows in section '%s'" % (path, section))
    for row in rows:
        if len(row) != len(rows[0]):
            raise ViewError("%s: row '%s' of the %s table has %d cells, not %d" % (path, row[0], section, len(row), len(rows[0])))
    return rows


# Bit names of a port entry, in the order written: name[15:0] is name[15] first
def expand(entry):
    match = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+):(\d+)\]", entry)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (base, bit) for bit in range(high, low + step, step)]
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", entry):
        return [entry]
    raise ViewError("port entry '%s' not understood" % entry)


def specified_order(interface, integration):
    # Ports and their directions from the interface description
    rows = section_table(interface, "Ports")
    header = [cell.lower() for cell in rows[0]]
    if header[:2] != ["port", "direction"]:
        raise ViewError("%s: the Ports table begins with %s, not Port and Direction" % (interface, ", ".join(rows[0][:2])))
    ports = []
    directions = {}
    for row in rows[1:]:
        entries = [entry.strip() for entry in row[0].split(",")]
        kinds = [kind.strip() for kind in row[1].split("/")]
        if len(kinds) not in (1, len(entries)) or any(kind not in DIRECTIONS for kind in kinds):
            raise ViewError("%s: direction '%s' of %s not understood" % (interface, row[1], row[0]))
        for position, entry in enumerate(entries):
            kind = kinds[position if len(kinds) > 1 else 0]
            for bit in expand(entry):
                ports.append(bit)
                directions[bit] = DIRECTIONS[kind]

    # Groups from the integration notes, which must list the same ports in the same order
    rows = section_table(integration, "Ports")
    header = [cell.lower() for cell in rows[0]]
    if header[:2] != ["group", "ports, west to east"]:
        raise ViewError("%s: the Ports table begins with %s, not Group and Ports" % (integration, ", ".join(rows[0][:2])))
    groups = []
    for row in rows[1:]:
        bits = [bit for entry in row[1].split(",") for bit in expand(entry.strip())]
        groups.append((row[0].lower(), bits))
    grouped = [bit for _, bits in groups for bit in bits]
    if grouped != ports:
        where = next((index for index, (ours, theirs) in enumerate(zip(ports, grouped)) if ours != theirs),
                     min(len(ports), len(grouped)))
        raise ViewError("the interface description and the integration notes order the ports differently, "
                        "from position %d (%s against %s)" % (where + 1, " ".join(ports[where:where + 2]) or "end",
                                                             " ".join(grouped[where:where + 2]) or "end"))
    if len(set(ports)) != len(ports):
        raise ViewError("%s lists a port twice" % interface)
    return groups, directions


def write_rows(path, rows):
    temporary = path + ".part"
    with open(temporary, "w") as handle:
        handle.write(",".join(COLUMNS) + "\n")
        for row in rows:
            handle.write(",".join(str(value) for value in row) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Write the pin order and supply straps of the routed block, "
                                                 "and fail if the pins are not in the specification's order")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--integration", default="doc/integration.rst")
    parser.add_argument("--out", required=True, help="CSV file to write")
    arguments = parser.parse_args()
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    faults = []

    def fault(text):
        faults.append(text)
        print("FAIL: %s" % text)

    try:
        groups, directions = specified_order(arguments.interface, arguments.integration)
        print("pin_order: %d ports in %d groups from %s" % (len(directions), len(groups), arguments.interface), flush=True)
        print("pin_order: reading %s" % arguments.def_file, flush=True)
        design = read_def(arguments.def_file, wiring=False)
    except ViewError as error:
        print("pin_order: cannot write: %s" % error)
        print("pin_order: FAIL")
        return 1
    dbu = design.dbu
    die = design.die

    def um(value):
        return "%.3f" % (value / dbu)

    # Signal pins: one shape each, on the north edge, west to east in the specified order
    signal = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(directions) - set(signal)):
        fault("port %s is not in the layout" % name)
    for name in sorted(set(signal) - set(directions)):
        fault("pin %s of the layout is not in the specification's order" % name)
    rows = []
    previous = None
    for group, bits in groups:
        group_faults = len(faults)
        placed = []
        for name in bits:
            pin = signal.get(name)
            if pin is None:
                continue
            if len(pin["shapes"]) != 1:
                fault("port %s has %d shapes, not one" % (name, len(pin["shapes"])))
                continue
            layer, (x0, y0, x1, y1) = pin["shapes"][0]
            if y1 != die[3]:
                fault("port %s is not on the north edge" % name)
            if pin["direction"] != directions[name]:
                fault("port %s is an %s, but the interface description makes it an %s" % (
                    name, pin["direction"].lower(), directions[name].lower()))
            centre = (x0 + x1) / 2 - die[0]
            if previous is not None and centre <= previous[1]:
                text = "port %s stands west of %s" % (name, previous[0])
                if previous[2] != group:
                    text += ", so %s does not follow %s" % (group, previous[2])
                fault(text)
            previous = (name, centre, group)
            placed.append(centre)
            rows.append(["pin", len(rows) + 1, name, group, pin["direction"].lower(), layer,
                         um(centre), um((y0 + y1) / 2 - die[1]), um(x1 - x0), um(y1 - y0)])
        if placed and len(faults) == group_faults:
            print("ok: %s, %d pins west to east from x = %s to %s um" % (group, len(placed), um(placed[0]), um(placed[-1])))

    # Supply straps on the top layer, south to north
    if not design.supply_wires:
        fault("the layout has no power or ground net")
    straps = []
    for net, supply in sorted(design.supply_wires.items()):
        boxes = sorted({box for layer, box in supply["wires"] if layer == SUPPLY_LAYER})
        if not boxes:
            fault("supply net %s has no %s strap" % (net, SUPPLY_LAYER))
            continue
        for x0, y0, x1, y1 in boxes:
            if x1 - x0 <= y1 - y0:
                fault("the %s strap of %s at x = %s um runs north to south" % (SUPPLY_LAYER, net, um((x0 + x1) / 2)))
            straps.append((y0 + y1, x0, net, supply["use"].lower(), x1, y1 - y0))
        centres = sorted(box[1] + box[3] for box in boxes)
        pitches = sorted({high - low for low, high in zip(centres, centres[1:])})
        print("pin_order: %d %s straps of %s, the first centred at y = %s um, pitch %s um" % (
            len(boxes), SUPPLY_LAYER, net, um(centres[0] / 2 - die[1]),
            " and ".join(um(pitch / 2) for pitch in pitches) or "none"))
    for index, (centre, x0, net, use, x1, width) in enumerate(sorted(straps), 1):
        rows.append(["strap", index, net, use, "inout", SUPPLY_LAYER,
                     um((x0 + x1) / 2 - die[0]), um(centre / 2 - die[1]), um(width), um(x1 - x0)])

    if faults:
        print("pin_order: FAIL, %d fault%s, %s not written" % (len(faults), "" if len(faults) == 1 else "s", arguments.out))
        return 1
    write_rows(arguments.out, rows)
    print("pin_order: wrote %d pins and %d straps to %s" % (sum(row[0] == "pin" for row in rows), len(straps), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
