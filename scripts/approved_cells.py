#!/usr/bin/env python3
# Approved cells of sky130_fd_sc_hd

import argparse
import os
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
DIRECTIONS = {"input", "output", "inout", "internal"}
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
DELAY_FAMILIES = ("dlygate", "dlymetal", "clkdly")
REMOVED_STRENGTHS = ("12", "16")
MAX_COMBINATIONAL_INPUTS = 4

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.children = []


def tokenize(text):
    # Drop comments and line continuations before splitting into tokens
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    if "/*" in text:
        raise LibertyError("unterminated comment")
    text = text.replace("\\\r\n", " ").replace("\\\n", " ")
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        tokens.append((match.group(0), line))
    return tokens


def unquote(word):
    if word.startswith('"'):
        return word[1:-1]
    return word


def parse(tokens, source):
    index = 0
    count = len(tokens)

    def fail(message, at=None):
        at = index if at is None else at
        line = tokens[min(at, count - 1)][1] if count else 0
        raise LibertyError(f"{source}:{line}: {message}")

    def expect(word):
        nonlocal index
        if index >= count or tokens[index][0] != word:
            found = tokens[index][0] if index < count else "end of file"
            fail(f"expected '{word}', found '{found}'")
        index += 1

    def name_token():
        nonlocal index
        if index >= count:
            fail("unexpected end of file")
        word = tokens[index][0]
        if word in "(){}:;," or word.startswith('"'):
            fail(f"expected a name, found '{word}'")
        index += 1
        return word

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while index < count and tokens[index][0] != ")":
            word = tokens[index][0]
            if word in "(){}:;":
                fail(f"unexpected '{word}' in an argument list")
            if word != ",":
                values.append(unquote(word))
            index += 1
        expect(")")
        return values

    def statements(group):
        nonlocal index
        while True:
            if index >= count:
                fail(f"group '{group.kind}' from line {group.line} is not closed", count - 1)
            if tokens[index][0] == "}":
                index += 1
                return
            start = index
            name = name_token()
            if index >= count:
                fail("unexpected end of file")
            word = tokens[index][0]
            if word == ":":
                index += 1
                if index >= count or tokens[index][0] in "(){}:;,":
                    fail(f"attribute '{name}' has no value")
                group.attributes[name] = unquote(tokens[index][0])
                index += 1
                expect(";")
            elif word == "(":
                values = arguments()
                if index < count and tokens[index][0] == "{":
                    index += 1
                    child = Group(name, values, tokens[start][1])
                    group.children.append(child)
                    statements(child)
                else:
                    expect(";")
            else:
                fail(f"cannot read the statement that starts with '{name}'")

    if not tokens:
        raise LibertyError(f"{source}: the file is empty")
    kind = name_token()
    if kind != "library":
        fail(f"expected a library group, found '{kind}'", 0)
    root = Group(kind, arguments(), tokens[0][1])
    expect("{")
    statements(root)
    if index != count:
        fail("text after the end of the library group")
    return root


def pins_of(cell):
    # Collect the signal pins of a cell, also those inside buses and bundles
    pins = []
    for child in cell.children:
        if child.kind == "pin":
            pins.append(child)
        elif child.kind in ("bus", "bundle"):
            pins.extend(grandchild for grandchild in child.children if grandchild.kind == "pin")
    return pins


def describe_cell(cell, source):
    if len(cell.args) != 1:
        raise LibertyError(f"{source}:{cell.line}: a cell needs exactly one name")
    name = cell.args[0]
    if not name.startswith(PREFIX):
        raise LibertyError(f"{source}:{cell.line}: cell '{name}' is not part of sky130_fd_sc_hd")
    inputs = 0
    outputs = 0
    for pin in pins_of(cell):
        direction = pin.attributes.get("direction")
        if direction not in DIRECTIONS:
            raise LibertyError(f"{source}:{pin.line}: pin {pin.args} of {name} has direction '{direction}'")
        width = len(pin.args)
        if direction == "input":
            inputs += width
        elif direction in ("output", "inout"):
            outputs += width
    sequential = "clock_gating_integrated_cell" in cell.attributes or any(
        child.kind in SEQUENTIAL_GROUPS for child in cell.children)
    return name, {"inputs": inputs, "outputs": outputs, "sequential": sequential}


def read_liberty(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path}: cannot read: {error}")
    if not text.strip():
        raise LibertyError(f"{path}: the file is empty")
    root = parse(tokenize(text), path)
    cells = {}
    for child in root.children:
        if child.kind != "cell":
            continue
        name, info = describe_cell(child, path)
        if name in cells:
            raise LibertyError(f"{path}:{child.line}: cell '{name}' is defined twice")
        cells[name] = info
    if not cells:
        raise LibertyError(f"{path}: no cells found")
    return cells


def read_lef_cells(path):
    # Return {macro: set of signal pin names} of the cell LEF
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path}: cannot read: {error}")
    macros = {}
    macro = None
    pin = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
            macros[macro] = set()
        elif macro and words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            macros[macro].add(pin)
        elif macro and pin and words[0] == "USE" and len(words) >= 2 and words[1] in ("POWER", "GROUND"):
            macros[macro].discard(pin)
        elif macro and words[0] == "END" and len(words) == 2:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None
    if macro is not None:
        raise LibertyError(f"{path}: macro '{macro}' is not closed")
    if not macros:
        raise LibertyError(f"{path}: no macros found")
    return macros


def removal_reason(name, info):
    # A name without a number at its end (macro_sparecell) has no drive strength
    base = name[len(PREFIX):]
    match = re.fullmatch(r"([a-z0-9_]+?)_(\d+)", base)
    family, strength = match.groups() if match else (base, None)
    if strength in REMOVED_STRENGTHS:
        return f"drive strength {strength}"
    if family.startswith(DELAY_FAMILIES):
        return "delay cell"
    if info is not None and not info["sequential"] and info["inputs"] > MAX_COMBINATIONAL_INPUTS:
        return f"combinational, {info['inputs']} inputs"
    return None


def write_list(path, names):
    temporary = path + ".part"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.writelines(name + "\n" for name in names)
    os.replace(temporary, path)


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
    parser = argparse.ArgumentParser(description="Derive the approved subset of sky130_fd_sc_hd.")
    parser.add_argument("--lib", action="append", help="Liberty file; the first is the reference corner")
    parser.add_argument("--lef", help="cell LEF")
    parser.add_argument("--out", default="build/cells", help="output folder")
    options = parser.parse_args()

    libraries = options.lib or [os.path.join(kit, "lib", f"{PREFIX}{corner}.lib") for corner in CORNERS]
    lef = options.lef or os.path.join(kit, "lef", "sky130_fd_sc_hd.lef")
    os.makedirs(options.out, exist_ok=True)
    approved_path = os.path.join(options.out, "approved.txt")
    dont_use_path = os.path.join(options.out, "dont_use.txt")
    reasons_path = os.path.join(options.out, "removed.tsv")

    # Remove old results so that a failed run leaves none behind
    for path in (approved_path, dont_use_path, reasons_path):
        if os.path.exists(path):
            os.remove(path)

    try:
        reference = None
        for path in libraries:
            print(f"approved_cells: reading {path}", flush=True)
            cells = read_liberty(path)
            print(f"approved_cells:   {len(cells)} cells", flush=True)
            if reference is None:
                reference = cells
            elif cells != reference:
                differing = sorted(set(cells) ^ set(reference)) or sorted(
                    name for name in cells if cells[name] != reference[name])
                raise LibertyError(f"{path}: cells differ from {libraries[0]}: {' '.join(differing[:8])}")

        print(f"approved_cells: reading {lef}", flush=True)
        macros = read_lef_cells(lef)
        missing = sorted(set(reference) - set(macros))
        if missing:
            raise LibertyError(f"{lef}: no layout for {' '.join(missing[:8])}")
        physical = sorted(set(macros) - set(reference))
        for name in physical:
            if not name.startswith(PREFIX):
                raise LibertyError(f"{lef}: macro '{name}' is not part of sky130_fd_sc_hd")
            if macros[name]:
                raise LibertyError(f"{lef}: '{name}' has signal pins but no timing view")

        approved = []
        removed = []
        for name in sorted(set(reference) | set(physical)):
            reason = removal_reason(name, reference.get(name))
            if reason:
                removed.append((name, reason))
            else:
                approved.append(name)
        if not approved or not removed:
            raise LibertyError("the approved list came out empty or whole")
    except LibertyError as error:
        print(f"approved_cells: ERROR: {error}", file=sys.stderr)
        return 1

    write_list(approved_path, approved)
    write_list(dont_use_path, [name for name, _ in removed])
    write_list(reasons_path, [f"{name}\t{reason}" for name, reason in removed])
    groups = {}
    for _, reason in removed:
        key = reason.split(",")[0]
        groups[key] = groups.get(key, 0) + 1
    summary = ", ".join(f"{count} {key}" for key, count in sorted(groups.items()))
    print(f"approved_cells: {len(approved)} approved, {len(removed)} removed ({summary})")
    print(f"approved_cells: wrote {approved_path} and {dont_use_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
