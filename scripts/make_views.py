#!/usr/bin/env python3
# Run-time SRAM views

import argparse
import os
import re
import sys

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
CORNER = "TT_1p8V_25C"
ANTENNA = "ANTENNAGATEAREA 0.06 ;"
BARE_LI1_PINS = {(f"sky130_fd_sc_hd__sdfstp_{size}", "SET_B") for size in (1, 2, 4)}
SLEW_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")


class ViewError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"{path}: cannot read: {error}")
    if not lines:
        raise ViewError(f"{path}: the file is empty")
    return lines


def write_lines(path, lines):
    temporary = path + ".part"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.writelines(lines)
    os.replace(temporary, path)


def antenna_lef(source, target):
    # Give every input pin a gate area, since the kit's LEF has none and the router then leaves antennas unrepaired
    lines = read_lines(source)
    result = [f"# Run-time copy of {source} with {ANTENNA!r} on each input pin, written by scripts/make_views.py\n"]
    pin = None
    inputs = 0
    added = 0
    for line in lines:
        words = line.split()
        if "ANTENNA" in line:
            raise ViewError(f"{source}: already holds antenna data")
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        result.append(line)
        if pin and words == ["DIRECTION", "INPUT", ";"]:
            inputs += 1
            indent = line[:len(line) - len(line.lstrip())]
            result.append(f"{indent}{ANTENNA}\n")
            added += 1
    if inputs == 0 or added != inputs:
        raise ViewError(f"{source}: found {inputs} input pins and marked {added}")
    write_lines(target, result)
    return added


def relaxed_liberty(source, target):
    # Drop the 0.04 ns input slew limit, which no cell meets; the SDC sets the limit on these pins instead
    lines = read_lines(source)
    result = [f"/* Run-time copy of {source} without its 0.04 ns max_transition, written by scripts/make_views.py */\n"]
    removed = 0
    for line in lines:
        if SLEW_LIMIT.match(line):
            removed += 1
            continue
        if "max_transition" in line and "default_max_transition" not in line:
            raise ViewError(f"{source}: unexpected slew limit: {line.strip()}")
        result.append(line)
    if removed == 0:
        raise ViewError(f"{source}: no 0.04 ns slew limit found")
    if not any(line.lstrip().startswith("library") for line in lines):
        raise ViewError(f"{source}: no library group")
    write_lines(target, result)
    return removed


def bare_li1_ports_lef(source, target, pins):
    # Turn each pin port that holds li1 alone into an li1 obstruction, for the given cell pins. The
    # cell draws an mcon on such a port that the LEF leaves out, and an mcon of the router's beside
    # it broke the DRC deck's rule ct.1_b (maximum mcon length); the pin keeps its other ports.
    lines = read_lines(source)
    result = [f"# Run-time copy of {source} with bare li1 ports of {' '.join(sorted(c + '/' + n for c, n in pins))} made obstructions, "
              f"written by scripts/make_views.py\n"]
    macro = None
    pin = None
    port = None
    moved = {}
    changed = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
            moved = {}
        elif words[:1] == ["PIN"] and macro is not None:
            pin = words[1]
        elif words[:2] == ["END", pin] and pin is not None:
            pin = None
        elif pin is not None and (macro, pin) in pins and words[:1] == ["PORT"]:
            port = [line]
            continue
        if port is not None:
            if words[:1] != ["END"] or len(words) != 1:
                if words[:1] != ["PORT"]:
                    port.append(line)
                continue
            layers = {port_line.split()[1] for port_line in port[1:] if port_line.split()[:1] == ["LAYER"]}
            if layers == {"li1"}:
                moved.setdefault(macro, []).extend(port_line for port_line in port[1:] if port_line.split()[:1] == ["RECT"])
                changed += 1
            else:
                result.extend(port)
                result.append(line)
            port = None
            continue
        if words[:1] == ["OBS"] and macro in moved:
            result.append(line)
            result.append("      LAYER li1 ;\n")
            result.extend(moved.pop(macro))
            continue
        result.append(line)
    if port is not None or moved:
        raise ViewError(f"{source}: a port or an obstruction was left open")
    if changed == 0:
        raise ViewError(f"{source}: no bare li1 port of {' '.join(sorted(c + '/' + n for c, n in pins))} found")
    write_lines(target, result)
    return changed


def main():
    macros = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros")
    parser = argparse.ArgumentParser(description="Write run-time copies of the SRAM views.")
    parser.add_argument("--kit", default=macros, help="sky130_sram_macros folder")
    parser.add_argument("--out", default="build/views", help="output folder")
    parser.add_argument("--cell-lef", help="the platform's merged cell LEF, for a run-time copy")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    try:
        for macro in MACROS:
            lef = os.path.join(options.kit, "lef", f"{macro}.lef")
            lef_copy = os.path.join(options.out, f"{macro}.lef")
            count = antenna_lef(lef, lef_copy)
            print(f"make_views: {lef_copy}: {count} input pins given a gate area", flush=True)

            lib = os.path.join(options.kit, "lib", f"{macro}_{CORNER}.lib")
            lib_copy = os.path.join(options.out, f"{macro}_{CORNER}.lib")
            count = relaxed_liberty(lib, lib_copy)
            print(f"make_views: {lib_copy}: {count} slew limits removed", flush=True)
        if options.cell_lef:
            cell_copy = os.path.join(options.out, os.path.basename(options.cell_lef))
            count = bare_li1_ports_lef(options.cell_lef, cell_copy, BARE_LI1_PINS)
            print(f"make_views: {cell_copy}: {count} bare li1 ports made obstructions", flush=True)
    except ViewError as error:
        print(f"make_views: ERROR: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
