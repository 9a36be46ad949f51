#!/usr/bin/env python3
# Abstract against the routed layout

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}
SUPPLY_USES = ("POWER", "GROUND")


class ViewError(Exception):
    pass


def um(value, dbu):
    return "%.3f" % (value / dbu)


def box_text(layer, rect, dbu):
    return "%s (%s)" % (layer, " ".join(um(value, dbu) for value in rect))


# LEF

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s;]+|;')

# Blocks that end with END and their name, and those that end with a bare END or END and their keyword
NAMED_BLOCKS = {
    "library": {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"},
    "MACRO": {"PIN"},
    "NONDEFAULTRULE": {"LAYER", "VIA"},
}
KEYWORD_BLOCKS = {"library": {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}}
BARE_BLOCKS = {"MACRO": {"OBS"}, "PIN": {"PORT"}}


class LefBlock:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.statements = []
        self.children = []


def read_lef(path):
    with open(path) as handle:
        tokens = [token for token in LEF_TOKEN.findall(handle.read()) if not token.startswith("#")]
    position = 0

    def fail(message):
        raise ViewError("%s: %s, near token %d" % (path, message, position))

    def block(kind, name):
        nonlocal position
        node = LefBlock(kind, name)
        while True:
            if position >= len(tokens):
                if kind == "library":
                    return node
                fail("%s %s has no END" % (kind, name or ""))
            word = tokens[position]
            if word == "END":
                following = tokens[position + 1] if position + 1 < len(tokens) else None
                if kind in ("OBS", "PORT"):
                    position += 1
                    return node
                if kind == "library" and following == "LIBRARY":
                    position += 2
                    return node
                if following != (name if name is not None else kind):
                    fail("END %s inside %s %s" % (following, kind, name or ""))
                position += 2
                return node
            if word in NAMED_BLOCKS.get(kind, ()) and position + 2 < len(tokens) and tokens[position + 2] != ";" \
                    or word in ("VIA", "VIARULE") and kind == "library":
                child_name = tokens[position + 1]
                position += 2
                while tokens[position] in ("DEFAULT", "GENERATE"):
                    position += 1
                node.children.append(block(word, child_name))
            elif word in KEYWORD_BLOCKS.get(kind, ()) or word in BARE_BLOCKS.get(kind, ()):
                position += 1
                node.children.append(block(word, None))
            else:
                start = position
                while position < len(tokens) and tokens[position] != ";":
                    position += 1
                if position >= len(tokens):
                    fail("statement '%s' has no ';'" % " ".join(tokens[start:start + 6]))
                node.statements.append(tokens[start:position])
                position += 1

    return block("library", None)


def lef_dbu(words, dbu):
    try:
        values = [Decimal(word) * dbu for word in words]
    except InvalidOperation:
        raise ViewError("not a number in '%s'" % " ".join(words))
    for word, value in zip(words, values):
        if value != value.to_integral_value():
            raise ViewError("%s um is off the %d-per-um database grid" % (word, dbu))
    return [int(value) for value in values]


# Shapes of a PORT or OBS block: (layer, rect) with rect in database units, or (layer, None) for a
# shape that is not a rectangle
def lef_geometry(node, dbu, vias):
    shapes = []
    layer = None
    for words in node.statements:
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = words[3:] if words[1] == "MASK" else words[1:]
            if layer is None or len(values) != 4:
                raise ViewError("RECT without a layer or with %d values" % len(values))
            x0, y0, x1, y1 = lef_dbu(values, dbu)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif keyword in ("POLYGON", "PATH"):
            shapes.append((layer, None))
        elif keyword == "VIA":
            name = words[-1]
            if name not in vias:
                raise ViewError("via %s is not defined" % name)
            shapes.extend((via_layer, None) for via_layer in vias[name])
    return shapes


class Macro:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.pins = {}
        self.obstructions = []


class Library:
    def __init__(self):
        self.routing_layers = []
        self.vias = {}
        self.macros = {}


def lef_library(paths, dbu, library=None):
    library = library or Library()
    for path in paths:
        try:
            top = read_lef(path)
            for node in top.children:
                if node.kind == "LAYER":
                    types = [words[1] for words in node.statements if words[0] == "TYPE"]
                    if types == ["ROUTING"] and node.name not in library.routing_layers:
                        library.routing_layers.append(node.name)
                elif node.kind == "VIA":
                    library.vias[node.name] = [words[1] for words in node.statements if words[0] == "LAYER"]
            for node in top.children:
                if node.kind != "MACRO":
                    continue
                macro = Macro(node.name)
                for words in node.statements:
                    macro.attributes[words[0]] = words[1:]
                for child in node.children:
                    if child.kind == "OBS":
                        macro.obstructions.extend(lef_geometry(child, dbu, library.vias))
                    elif child.kind == "PIN":
                        attributes = {words[0]: words[1:] for words in child.statements}
                        shapes = []
                        for port in child.children:
                            shapes.extend(lef_geometry(port, dbu, library.vias))
                        macro.pins[child.name] = {
                            "direction": (attributes.get("DIRECTION") or ["INPUT"])[0],
                            "use": (attributes.get("USE") or ["SIGNAL"])[0],
                            "shapes": shapes,
                        }
                library.macros[macro.name] = macro
        except OSError as error:
            raise ViewError("cannot read %s: %s" % (path, error.strerror))
        except ViewError as error:
            raise ViewError("%s: %s" % (path, error) if not str(error).startswith(path) else str(error))
    return library


# DEF

DEF_TOKEN = re.compile(r'"[^"]*"|[^\s;]+|;')


def def_section(text, name, path, required=True):
    match = re.search(r"^%s\b[^\n]*\n(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        if required:
            raise ViewError("%s has no %s section" % (path, name))
        return ""
    return match.group(1)


def def_statements(section):
    statement = []
    for token in DEF_TOKEN.findall(section):
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise ViewError("statement '%s' has no ';'" % " ".join(statement[:6]))


def points_of(words, start):
    # Points '( x y [ext] )' from words[start]; '*' repeats the previous coordinate
    points = []
    position = start
    while position < len(words) and words[position] == "(":
        end = words.index(")", position)
        values = words[position + 1:end]
        if len(values) not in (2, 3):
            raise ViewError("point '%s' not understood" % " ".join(words[position:end + 1]))
        previous = points[-1] if points else None
        point = []
        for index, value in enumerate(values):
            if value == "*":
                if previous is None or index >= len(previous):
                    raise ViewError("'*' without a previous point")
                point.append(previous[index] if index < 2 else 0)
            else:
                point.append(int(value))
        points.append(tuple(point))
        position = end + 1
    return points, position


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.pins = {}
        self.supply_wires = {}
        self.wire_layers = set()
        self.via_names = set()
        self.vias = {}
        self.masters = set()


def read_pins(section, design):
    for words in def_statements(section):
        if words[0] != "-":
            raise ViewError("pin statement '%s' not understood" % " ".join(words[:6]))
        name = words[1]
        clauses = []
        for word in words[2:]:
            if word == "+":
                clauses.append([])
            elif clauses:
                clauses[-1].append(word)
            else:
                raise ViewError("pin %s: '%s' not understood" % (name, word))
        pin = {"direction": "INPUT", "use": "SIGNAL", "net": name, "shapes": []}
        ports = []
        for clause in clauses:
            keyword = clause[0]
            if keyword == "PORT":
                ports.append({"boxes": [], "place": None})
            elif keyword == "LAYER":
                if not ports:
                    ports.append({"boxes": [], "place": None})
                rest = clause[2:]
                while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rest = rest[2:]
                points, end = points_of(rest, 0)
                if len(points) != 2 or end != len(rest):
                    raise ViewError("pin %s: LAYER clause '%s' not understood" % (name, " ".join(clause)))
                ports[-1]["boxes"].append((clause[1], points[0][:2], points[1][:2]))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"boxes": [], "place": None})
                points, end = points_of(clause, 1)
                if len(points) != 1 or end + 1 != len(clause) or clause[end] not in ORIENTATIONS:
                    raise ViewError("pin %s: placement '%s' not understood" % (name, " ".join(clause)))
                ports[-1]["place"] = (points[0][:2], clause[end])
            elif keyword in ("POLYGON", "VIA"):
                raise ViewError("pin %s has a %s shape, which this check does not compare" % (name, keyword))
            elif keyword == "DIRECTION":
                pin["direction"] = clause[1]
            elif keyword == "USE":
                pin["use"] = clause[1]
            elif keyword == "NET":
                pin["net"] = clause[1]
        for port in ports:
            if port["boxes"] and port["place"] is None:
                raise ViewError("pin %s has a shape but no placement" % name)
            for layer, low, high in port["boxes"]:
                (x, y), orientation = port["place"]
                corners = [ORIENTATIONS[orientation](*low), ORIENTATIONS[orientation](*high)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        design.pins[name] = pin


def read_special_nets(section, design):
    for words in def_statements(section):
        if words[0] != "-":
            raise ViewError("special net statement '%s' not understood" % " ".join(words[:6]))
        name = words[1]
        use = None
        wires = []
        layer = None
        points = []
        position = 2
        while position < len(words) and words[position] != "+":
            position += 1
        while position < len(words):
            word = words[position]

            # Options: a wire's own shape and style, or another clause, which ends the wire
            if word == "+":
                keyword = words[position + 1]
                if keyword in ("SHAPE", "STYLE") and layer is not None:
                    position += 3
                    continue
                layer = None
                if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    position += 2 if keyword == "SHIELD" else 1
                    word = "NEW"
                else:
                    if keyword == "USE":
                        use = words[position + 2]
                    elif keyword == "RECT":
                        rest = words[position + 3:]
                        if rest[:1] == ["MASK"]:
                            rest = rest[2:]
                        corners, _ = points_of(rest, 0)
                        box = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
                        wires.append((words[position + 2], box))
                        design.wire_layers.add(words[position + 2])
                    elif keyword in ("POLYGON", "VIA"):
                        raise ViewError("special net %s has a %s, which this check does not read" % (name, keyword))
                    position += 2
                    while position < len(words) and words[position] != "+":
                        position += 1
                    continue

            # A new wire: layer and width
            if word == "NEW":
                layer = words[position + 1]
                width = int(words[position + 2])
                design.wire_layers.add(layer)
                points = []
                position += 3
                continue

            # Points of a path, cut into rectangles that end flush unless extended
            if word == "(" and layer is not None:
                new_points, position = points_of(words, position)
                path = points[-1:] + new_points
                for start, end in zip(path, path[1:]):
                    if start[0] != end[0] and start[1] != end[1]:
                        raise ViewError("special net %s has a diagonal wire" % name)
                    low, high = sorted([start, end])
                    low_extension = low[2] if len(low) > 2 else 0
                    high_extension = high[2] if len(high) > 2 else 0
                    half = width // 2
                    if start[1] == end[1]:
                        box = (low[0] - low_extension, low[1] - half, high[0] + high_extension, low[1] + width - half)
                    else:
                        box = (low[0] - half, low[1] - low_extension, low[0] + width - half, high[1] + high_extension)
                    wires.append((layer, box))
                points += new_points
                continue

            # A via at the last point, which ends the path
            if layer is not None and points and re.match(r"[A-Za-z_]", word):
                design.via_names.add(word)
                position += 1
                if position < len(words) and words[position] in ORIENTATIONS:
                    position += 1
                if position < len(words) and words[position] == "(":
                    raise ViewError("special net %s continues a path after via %s" % (name, word))
                layer = None
                continue
            raise ViewError("special net %s: '%s' not understood" % (name, word))
        if use in SUPPLY_USES:
            design.supply_wires[name] = {"use": use, "wires": wires}


def read_def(path, wiring=True):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError("cannot read %s: %s" % (path, error.strerror))
    design = Design()
    try:
        match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        if not match:
            raise ViewError("no DESIGN statement")
        design.name = match.group(1)
        match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not match:
            raise ViewError("no UNITS DISTANCE MICRONS statement")
        design.dbu = int(match.group(1))
        match = re.search(r"^DIEAREA\s+([^;]*);", text, re.M)
        if not match:
            raise ViewError("no DIEAREA statement")
        corners, end = points_of(match.group(1).split(), 0)
        xs = sorted({point[0] for point in corners})
        ys = sorted({point[1] for point in corners})
        if end != len(match.group(1).split()) or len(corners) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
            raise ViewError("DIEAREA '%s' is not a rectangle" % match.group(1).strip())
        design.die = (xs[0], ys[0], xs[1], ys[1])

        read_pins(def_section(text, "PINS", path), design)
        if not wiring:
            read_special_nets(def_section(text, "SPECIALNETS", path), design)
            return design

        # Vias that the DEF defines, with their layers
        for words in def_statements(def_section(text, "VIAS", path, required=False)):
            layers = []
            for index, word in enumerate(words):
                if word == "LAYERS" and words[index - 1] == "+":
                    layers.extend(words[index + 1:index + 4])
                elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                    layers.append(words[index + 1])
            if not layers:
                raise ViewError("via %s: no layers found" % words[1])
            design.vias[words[1]] = layers

        components = def_section(text, "COMPONENTS", path)
        design.masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
        if not design.masters:
            raise ViewError("no components")
        read_special_nets(def_section(text, "SPECIALNETS", path), design)

        # Layers and vias of the signal wiring
        nets = def_section(text, "NETS", path)
        design.wire_layers.update(re.findall(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+([A-Za-z_]\w*)", nets))
        for name in re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)", nets):
            if name not in ("NEW", "RECT", "VIRTUAL", "MASK"):
                design.via_names.add(name)
        design.wire_layers.update(re.findall(r"\bRECT\s+([A-Za-z_]\w*)", nets))
    except (ViewError, ValueError, IndexError) as error:
        raise ViewError("%s: %s" % (path, error))
    return design


# Coverage of the outline by rectangles, as the uncovered area and one uncovered point
def uncovered(outline, boxes):
    x0, y0, x1, y1 = outline
    clipped = [(max(b[0], x0), max(b[1], y0), min(b[2], x1), min(b[3], y1)) for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    edges = sorted({x0, x1} | {b[0] for b in clipped} | {b[2] for b in clipped})
    area = 0
    first = None
    for left, right in zip(edges, edges[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and b[2] >= right)
        reach = y0
        gaps = []
        for low, high in spans:
            if low > reach:
                gaps.append((reach, low))
            reach = max(reach, high)
        if reach < y1:
            gaps.append((reach, y1))
        for low, high in gaps:
            area += (right - left) * (high - low)
            if first is None:
                first = (left, low)
    return area, first


def compare(lef_path, def_path, library_paths, tech_lef):
    faults = []

    def fault(text):
        faults.append(text)
        print("FAIL: %s" % text)

    print("check_abstract: reading %s" % def_path, flush=True)
    design = read_def(def_path)
    dbu = design.dbu
    library = lef_library([tech_lef] + library_paths, dbu)
    if not library.routing_layers:
        raise ViewError("%s defines no routing layer" % tech_lef)
    print("check_abstract: reading %s" % lef_path, flush=True)
    abstract = lef_library([lef_path], dbu, Library())
    if design.name not in abstract.macros:
        raise ViewError("%s has no macro %s, only %s" % (lef_path, design.name, " ".join(abstract.macros) or "none"))
    macro = abstract.macros[design.name]

    # Outline: SIZE and ORIGIN against DIEAREA, with the foreign cell at the layout's origin
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    size = macro.attributes.get("SIZE")
    if not size or len(size) != 3 or size[1] != "BY":
        raise ViewError("%s: macro %s has no SIZE" % (lef_path, macro.name))
    size = lef_dbu([size[0], size[2]], dbu)
    origin = lef_dbu(macro.attributes.get("ORIGIN", ["0", "0"])[:2], dbu)
    foreign = macro.attributes.get("FOREIGN", [])
    outline_text = "SIZE %s by %s, ORIGIN %s %s against DIEAREA %s" % (
        um(size[0], dbu), um(size[1], dbu), um(origin[0], dbu), um(origin[1], dbu),
        " ".join(um(value, dbu) for value in die))
    outline_faults = len(faults)
    if size != [width, height]:
        fault("outline: %s, which is %s by %s" % (outline_text, um(width, dbu), um(height, dbu)))
    if (macro.attributes.get("CLASS") or [""])[0] != "BLOCK":
        fault("macro %s is of CLASS %s, not BLOCK" % (macro.name, " ".join(macro.attributes.get("CLASS", ["none"]))))
    if not foreign or foreign[0] != design.name:
        fault("macro %s names foreign cell %s, not %s" % (macro.name, foreign[0] if foreign else "none", design.name))
    else:
        offset = lef_dbu(foreign[1:3], dbu) if len(foreign) >= 3 else [0, 0]
        expected = [-die[0] - origin[0], -die[1] - origin[1]]
        if offset != expected or len(foreign) > 3 and foreign[3] != "N":
            fault("foreign cell %s at %s, but the layout's origin falls at %s %s" % (
                design.name, " ".join(foreign[1:]), um(expected[0], dbu), um(expected[1], dbu)))
    if len(faults) == outline_faults:
        print("ok: outline %s" % outline_text)

    # LEF shapes in the layout's coordinates
    def placed(shapes):
        moved = []
        for layer, rect in shapes:
            if rect is None:
                fault("a shape on %s is not a rectangle, which this check cannot compare" % layer)
                continue
            moved.append((layer, (rect[0] + origin[0] + die[0], rect[1] + origin[1] + die[1],
                                  rect[2] + origin[0] + die[0], rect[3] + origin[1] + die[1])))
        return moved

    # Pins: names, direction, use and every shape
    lef_pins = {name: dict(pin, shapes=placed(pin["shapes"])) for name, pin in macro.pins.items()}
    pin_faults = len(faults)
    for name in sorted(set(design.pins) - set(lef_pins)):
        fault("pin %s of the layout is missing from the abstract" % name)
    for name in sorted(set(lef_pins) - set(design.pins)):
        fault("pin %s of the abstract is not in the layout" % name)
    shape_count = 0
    for name in sorted(set(design.pins) & set(lef_pins)):
        ours, theirs = design.pins[name], lef_pins[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                fault("pin %s: %s %s in the abstract, %s in the layout" % (name, key, theirs[key], ours[key]))
        missing = sorted(set(ours["shapes"]) - set(theirs["shapes"]))
        extra = sorted(set(theirs["shapes"]) - set(ours["shapes"]))
        if len(ours["shapes"]) != len(set(ours["shapes"])) or len(theirs["shapes"]) != len(set(theirs["shapes"])):
            fault("pin %s repeats a shape" % name)
        for layer, rect in missing[:3]:
            fault("pin %s: the layout's %s is not in the abstract" % (name, box_text(layer, rect, dbu)))
        for layer, rect in extra[:3]:
            fault("pin %s: the abstract's %s is not in the layout" % (name, box_text(layer, rect, dbu)))
        if len(missing) + len(extra) > 6:
            fault("pin %s: %d shapes differ in all" % (name, len(missing) + len(extra)))
        if not ours["shapes"]:
            fault("pin %s has no shape in the layout" % name)
        shape_count += len(ours["shapes"])
    if len(faults) == pin_faults:
        print("ok: %d pins with %d shapes, each of the same name, direction, use, layer and rectangle" % (
            len(design.pins), shape_count))

    # Supply pins: every strap on the top layer lies inside the abstract's pin of its net
    top_layer = library.routing_layers[-1]
    supply_faults = len(faults)
    if not design.supply_wires:
        fault("the layout has no power or ground net")
    summary = []
    for net, supply in sorted(design.supply_wires.items()):
        straps = [rect for layer, rect in supply["wires"] if layer == top_layer]
        pin = lef_pins.get(net)
        if pin is None:
            fault("supply net %s has no pin in the abstract" % net)
            continue
        if pin["use"] != supply["use"]:
            fault("pin %s has USE %s, but its net is %s" % (net, pin["use"], supply["use"]))
        if not straps:
            fault("supply net %s has no %s strap" % (net, top_layer))
        pin_boxes = [rect for layer, rect in pin["shapes"] if layer == top_layer]
        for rect in straps:
            area, point = uncovered(rect, pin_boxes)
            if area:
                fault("the strap %s of %s is not covered by its pin, first at (%s, %s)" % (
                    box_text(top_layer, rect, dbu), net, um(point[0], dbu), um(point[1], dbu)))
                break
        summary.append("%d %s straps of %s" % (len(straps), top_layer, net))
    if len(faults) == supply_faults:
        print("ok: %s, each inside its pin" % ", ".join(summary))

    # Obstructions: every routing layer that the layout uses is covered over the outline, by
    # obstructions together with the pins on that layer
    used = set(design.wire_layers)
    for pin in design.pins.values():
        used.update(layer for layer, _ in pin["shapes"])
    for name in design.via_names:
        layers = design.vias.get(name) or library.vias.get(name)
        if layers is None:
            raise ViewError("%s: via %s is defined neither in the DEF nor in %s" % (def_path, name, tech_lef))
        used.update(layers)
    for master in sorted(design.masters):
        if master not in library.macros:
            raise ViewError("%s: no LEF for cell %s among %s" % (def_path, master, " ".join(library_paths)))
        cell = library.macros[master]
        used.update(layer for layer, _ in cell.obstructions)
        for pin in cell.pins.values():
            used.update(layer for layer, _ in pin["shapes"])
    unknown = sorted(layer for layer in design.wire_layers if layer not in library.routing_layers
                     and not any(layer in layers for layers in library.vias.values()))
    if unknown:
        raise ViewError("%s: wires on %s, which %s does not define" % (def_path, " ".join(unknown), tech_lef))
    used = [layer for layer in library.routing_layers if layer in used]
    obstruction_faults = len(faults)
    obstructions = placed(macro.obstructions)
    outline = die
    for layer, rect in obstructions:
        if rect[0] < outline[0] or rect[1] < outline[1] or rect[2] > outline[2] or rect[3] > outline[3]:
            fault("an obstruction %s reaches outside the outline" % box_text(layer, rect, dbu))
    overlapped = []
    for layer in used:
        boxes = [rect for obstruction_layer, rect in obstructions if obstruction_layer == layer]
        if not boxes:
            fault("no obstruction on %s, which the layout uses" % layer)
            continue
        pins = [rect for pin in lef_pins.values() for pin_layer, rect in pin["shapes"] if pin_layer == layer]
        area, point = uncovered(outline, boxes + pins)
        if area:
            fault("obstructions and pins on %s leave %.3f um2 of the outline open, first at (%s, %s)" % (
                layer, area / dbu / dbu, um(point[0], dbu), um(point[1], dbu)))
        if pins and any(uncovered(pin, boxes)[0] == 0 for pin in pins):
            overlapped.append(layer)
    if len(faults) == obstruction_faults:
        print("ok: obstructions cover the outline on %s, every routing layer that the layout uses" % " ".join(used))
    if overlapped:
        print("note: obstructions also cover pin shapes on %s" % " ".join(overlapped))
    other = sorted({layer for layer, _ in obstructions} - set(used))
    if other:
        print("note: obstructions on %s too" % " ".join(other))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare a block's LEF abstract with its routed DEF")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the routing layers and vias")
    parser.add_argument("--library-lef", action="append", default=[],
                        help="LEF of the cells and macros that the layout instantiates")
    arguments = parser.parse_args()
    try:
        faults = compare(arguments.lef, arguments.def_file, arguments.library_lef, arguments.tech_lef)
    except ViewError as error:
        print("check_abstract: cannot check: %s" % error)
        print("check_abstract: FAIL")
        return 1
    if faults:
        print("check_abstract: FAIL, %d difference%s" % (len(faults), "" if len(faults) == 1 else "s"))
        return 1
    print("check_abstract: PASS, the abstract matches the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
