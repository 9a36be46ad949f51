#!/usr/bin/env python3
# Approved cells in the final netlist

import argparse
import bisect
import re
import sys
from collections import defaultdict

MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
CELL_NAME = re.compile(r"^sky130_fd_sc_hd__[a-z0-9_]+$")

# Escaped names first, so that nothing inside one is read as a comment or a separator
TOKEN = re.compile(
    r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
    re.S,
)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins, position):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.position = position


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.assigns = []
        self.instances = []


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = [
            (match.group(0), match.start())
            for match in TOKEN.finditer(self.text)
            if not match.group(0).startswith(("//", "/*"))
        ]
        self.index = 0
        self.newlines = None

    def line_of(self, position):
        if self.newlines is None:
            self.newlines = [match.start() for match in re.finditer("\n", self.text)]
        return bisect.bisect_left(self.newlines, position) + 1

    def fail(self, message):
        if self.index < len(self.tokens):
            where = "line %d" % self.line_of(self.tokens[self.index][1])
        else:
            where = "end of file"
        raise NetlistError("%s, %s: not understood: %s" % (self.path, where, message))

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            self.fail("unexpected end of file")
        if expected is not None and word != expected:
            self.fail("expected '%s', found '%s'" % (expected, word))
        self.index += 1
        return word

    def identifier(self):
        word = self.take()
        if not (word.startswith("\\") or re.match(r"[A-Za-z_]", word)):
            self.index -= 1
            self.fail("expected a name, found '%s'" % word)
        return plain(word)

    def number(self):
        word = self.take()
        if not word.isdigit():
            self.index -= 1
            self.fail("expected a number, found '%s'" % word)
        return int(word)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    # One bit or a whole bus, as a list of bit names
    def operand(self, module):
        word = self.peek()
        if word == "{":
            self.take()
            bits = self.operand(module)
            while self.peek() == ",":
                self.take()
                bits += self.operand(module)
            self.take("}")
            return bits
        if word is not None and "'" in word:
            self.take()
            match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", word)
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
            digits = match.group(3).replace("_", "")
            width = int(match.group(1)) if match.group(1) else 32
            if re.search(r"[xXzZ?]", digits):
                return ["1'bx"] * width
            value = int(digits, base)
            return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, high)]
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def declaration(self, module, kind):
        width = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if width is not None:
                module.widths[name] = width
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            word = self.take()
            if word == ";":
                return
            if word != ",":
                self.index -= 1
                self.fail("expected ',' or ';' in a declaration, found '%s'" % word)

    def instance(self, module, cell):
        start = self.tokens[self.index - 1][1]
        if self.peek() == "#":
            self.fail("parameter overrides are not expected in a cell netlist")
        name = self.identifier()
        self.take("(")
        pins = {}
        if self.peek() != ")":
            while True:
                self.take(".")
                pin = self.identifier()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.operand(module)
                self.take(")")
                if self.peek() != ",":
                    break
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(plain(cell), name, pins, start))

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            depth = 0
            while True:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
                if depth == 0:
                    break
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.fail("module %s has no endmodule" % module.name)
            if word == "endmodule":
                self.take()
                return module
            self.take()
            if word in DECLARATIONS:
                self.declaration(module, word)
            elif word == "assign":
                left = self.operand(module)
                self.take("=")
                right = self.operand(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assignment of %d bits to %d" % (len(right), len(left)))
                module.assigns.extend(zip(left, right))
            elif word.startswith("\\") or re.match(r"[A-Za-z_]", word):
                self.instance(module, word)
            else:
                self.index -= 1
                self.fail("a statement begins with '%s'" % word)

    def read(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            modules[module.name] = module
        if not modules:
            raise NetlistError("%s holds no module" % self.path)
        return modules


def read_netlist(path):
    return Reader(path).read()


def read_approved(path):
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            name = line.strip()
            if not name:
                continue
            if not CELL_NAME.match(name):
                raise NetlistError("%s, line %d: not a cell name: %s" % (path, number, name))
            names.add(name)
    if not names:
        raise NetlistError("%s lists no cell" % path)
    return names


# Components of a DEF file, which also hold fill, decap and tap cells
def read_def_components(path):
    cells = defaultdict(list)
    declared = None
    statement = []
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise NetlistError("%s, line %d: not understood: %s" % (path, number, line.strip()))
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement and statement[-1] == ";":
                if len(statement) < 4 or statement[0] != "-":
                    raise NetlistError("%s, line %d: component not understood: %s" % (path, number, " ".join(statement)))
                cells[plain(statement[2])].append(plain(statement[1]))
                statement = []
    if declared is None:
        raise NetlistError("%s has no COMPONENTS section" % path)
    found = sum(len(names) for names in cells.values())
    if statement or found != declared:
        raise NetlistError("%s declares %d components and holds %d" % (path, declared, found))
    return cells


def offenders(cells, approved, macros):
    return {cell: names for cell, names in cells.items() if cell not in approved and cell not in macros}


def report(source, cells, approved, macros):
    bad = offenders(cells, approved, macros)
    total = sum(len(names) for names in cells.values())
    macro_count = sum(len(cells.get(name, [])) for name in macros)
    print("check_cells: %s holds %d instances of %d cell types, %d of them SRAM macros"
          % (source, total, len(cells), macro_count))
    for cell in sorted(bad):
        names = bad[cell]
        print("check_cells: not approved: %s, %d instances, such as %s" % (cell, len(names), ", ".join(names[:3])))
    return sum(len(names) for names in bad.values()), total


def main():
    parser = argparse.ArgumentParser(description="Fail on any instance outside the approved cell list")
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--netlist", default="build/layout/final.v")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, for the fill, decap and tap cells")
    parser.add_argument("--macro", action="append", help="an allowed macro (default: the two SRAMs)")
    arguments = parser.parse_args()
    macros = set(arguments.macro or MACROS)

    try:
        approved = read_approved(arguments.approved)
        print("check_cells: %d approved cells in %s" % (len(approved), arguments.approved))

        # Collect the cells of every module, leaving out instances of modules that the file defines
        modules = read_netlist(arguments.netlist)
        cells = defaultdict(list)
        for module in modules.values():
            for instance in module.instances:
                if instance.cell not in modules:
                    cells[instance.cell].append(instance.name)
        if not cells:
            raise NetlistError("%s holds no cell instance" % arguments.netlist)
        bad, _ = report(arguments.netlist, cells, approved, macros)

        # Check the layout's components too
        if arguments.def_file:
            bad_components, _ = report(arguments.def_file, read_def_components(arguments.def_file), approved, macros)
            bad += bad_components
    except (OSError, NetlistError) as error:
        print("check_cells: cannot check: %s" % error)
        print("check_cells: FAIL")
        return 1

    if bad:
        print("check_cells: FAIL, %d instances outside the approved list" % bad)
        return 1
    print("check_cells: PASS, every instance is approved or an SRAM macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
