#!/usr/bin/env python3
# Outline and pins of a LEF abstract

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

OUTLINE_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE")
SHOWN_DIFFERENCES = 10


class LefError(Exception):
    pass


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                for token in re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0]):
                    self.tokens.append((number, token))
        self.position = 0

    def done(self):
        return self.position >= len(self.tokens)

    def line(self):
        return self.tokens[max(self.position - 1, 0)][0] if self.tokens else 0

    def next(self):
        if self.done():
            raise LefError("%s: ends inside a statement or block" % self.path)
        self.position += 1
        return self.tokens[self.position - 1][1]

    def peek(self):
        return None if self.done() else self.tokens[self.position][1]

    # The words of a statement up to its semicolon
    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def fail(self, message):
        raise LefError("%s line %d: %s" % (self.path, self.line(), message))


def number(token):
    try:
        value = Decimal(token)
    except InvalidOperation:
        return token
    fixed = value.quantize(Decimal("0.001"))
    return "%s" % (fixed if fixed == value else value.normalize())


def numbers(reader, words, count=None):
    values = []
    for word in words:
        try:
            values.append(Decimal(word))
        except InvalidOperation:
            reader.fail("%s is not a number" % word)
    if count is not None and len(values) != count:
        reader.fail("%d numbers where %d belong" % (len(values), count))
    return values


def read_port(reader, pin, lines):
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return
        words = reader.statement()
        if word == "LAYER":
            layer = " ".join(words)
        elif word == "CLASS":
            lines.append("pin %s PORT CLASS %s" % (pin, " ".join(words)))
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                reader.fail("pin %s: %s before any LAYER" % (pin, word))
            mask = words[:2] if words[:1] == ["MASK"] else []
            values = numbers(reader, words[len(mask):], 4 if word == "RECT" else None)
            if word == "RECT":
                x1, y1, x2, y2 = values
                values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            lines.append("pin %s %s %s %s" % (pin, layer, " ".join(mask + [word]), " ".join(number(str(v)) for v in values)))
        elif word == "VIA":
            lines.append("pin %s VIA %s" % (pin, " ".join(number(w) for w in words)))
        else:
            reader.fail("pin %s: port statement %s not understood" % (pin, word))


def read_pin(reader, pin):
    lines = []
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != pin:
                reader.fail("pin %s ends under another name" % pin)
            return lines
        if word == "PORT":
            read_port(reader, pin, lines)
            continue
        words = reader.statement()

        # Antenna figures follow the wiring of the pin's net inside the block
        if word.startswith("ANTENNA"):
            continue
        if word not in PIN_STATEMENTS:
            reader.fail("pin %s: statement %s not understood" % (pin, word))
        lines.append("pin %s %s %s" % (pin, word, " ".join(words)))


def read_macro(reader, name):
    lines = ["macro %s" % name]
    pins = set()
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                reader.fail("macro %s ends under another name" % name)
            break
        if word == "PIN":
            pin = reader.next()
            if pin in pins:
                reader.fail("pin %s is given twice" % pin)
            pins.add(pin)
            lines += read_pin(reader, pin)
        elif word == "OBS":
            while reader.peek() != "END":
                reader.statement()
            reader.next()
        elif word in OUTLINE_STATEMENTS:
            lines.append(" ".join(["outline", word] + [number(w) for w in reader.statement()]))
        else:
            reader.fail("macro %s: statement %s not understood" % (name, word))
    if not pins:
        reader.fail("macro %s has no pins" % name)
    return lines


def read_abstract(path):
    reader = Reader(path)
    macros = []
    while not reader.done():
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            macros.append(read_macro(reader, name))
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while reader.peek() != "END":
                reader.statement()
            reader.next()
            if reader.next() != word:
                reader.fail("%s does not end" % word)
        elif word == "END":
            if reader.next() != "LIBRARY":
                reader.fail("END outside a block")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            reader.statement()
        else:
            reader.fail("statement %s not understood" % word)
    if len(macros) != 1:
        raise LefError("%s: %d macros, where the abstract of one block has one" % (path, len(macros)))
    return sorted(macros[0], key=line_key)


# Order: the macro, its outline, then pins by name with numbers in order, each pin's properties before its shapes
def line_key(line):
    words = line.split()
    if words[0] == "macro":
        return (0,)
    if words[0] == "outline":
        return (1, OUTLINE_STATEMENTS.index(words[1]) if words[1] in OUTLINE_STATEMENTS else 9, line)
    name = [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", words[1])]
    rank = PIN_STATEMENTS.index(words[2]) if words[2] in PIN_STATEMENTS else len(PIN_STATEMENTS)
    return (2, name, rank, [sortable(word) for word in words[2:]])


def sortable(word):
    try:
        return (0, Decimal(word), "")
    except InvalidOperation:
        return (1, Decimal(0), word)


def read_listing(path):
    with open(path, encoding="utf-8") as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    for line in lines:
        if line.split()[0] not in ("macro", "outline", "pin") or len(line.split()) < 2:
            raise LefError("%s: line not understood: %s" % (path, line))
    if not any(line.startswith("pin ") for line in lines):
        raise LefError("%s lists no pins" % path)
    return lines


def compare(lef, reference):
    expected = read_listing(reference)
    listing = read_abstract(lef)
    print("abstract_listing: %s has %d lines, the reference %s has %d" % (lef, len(listing), reference, len(expected)))
    missing = Counter(expected) - Counter(listing)
    extra = Counter(listing) - Counter(expected)
    differences = sorted([(line, "in the reference only") for line in missing.elements()]
                         + [(line, "in %s only" % lef) for line in extra.elements()], key=lambda item: line_key(item[0]))
    if not differences:
        pins = sum(1 for line in listing if re.match(r"pin \S+ DIRECTION ", line))
        print("abstract_listing: PASS, the outline and %d pins equal the reference" % pins)
        return 0
    for line, where in differences[:SHOWN_DIFFERENCES]:
        print("abstract_listing: %s: %s" % (where, line))
    if len(differences) > SHOWN_DIFFERENCES:
        print("abstract_listing: and %d more differences" % (len(differences) - SHOWN_DIFFERENCES))
    pins = sorted({line.split()[1] for line, _ in differences if line.startswith("pin ")}, key=lambda pin: line_key("pin %s ~" % pin))
    parts = ["the outline"] if any(not line.startswith("pin ") for line, _ in differences) else []
    print("abstract_listing: differs in %s" % ", ".join(parts + ["pin " + pin for pin in pins]))
    print("abstract_listing: FAIL, %d lines of %s differ from %s" % (len(differences), lef, reference))
    return 1


def main():
    parser = argparse.ArgumentParser(description="List the outline and pins of a LEF abstract, or compare them with a listing.")
    parser.add_argument("lef")
    parser.add_argument("--reference", help="compare with this listing instead of writing one")
    parser.add_argument("--source", help="the release and commit whose abstract is listed, for the header")
    parser.add_argument("--out", help="write the listing here (default: standard output)")
    options = parser.parse_args()

    try:
        if options.reference:
            return compare(options.lef, options.reference)
        listing = read_abstract(options.lef)
    except (OSError, LefError) as error:
        print("abstract_listing: FAIL, cannot read: %s" % error)
        return 2

    source = options.source or options.lef
    header = ["# Generated by scripts/abstract_listing.py from the LEF abstract (make lef) of %s; do not edit." % source,
              "# It holds the outline and every pin's direction, use and shapes, without obstructions and antenna figures."]
    text = "\n".join(header + listing) + "\n"
    if options.out:
        with open(options.out, "w", encoding="utf-8") as handle:
            handle.write(text)
        print("abstract_listing: wrote %d lines to %s" % (len(listing), options.out))
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
