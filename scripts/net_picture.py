# Picture of some nets over the macros
#
# Run by klayout -zz -r with -rd def_file, nets (file of net names), lefs (macro LEFs, space separated)
# and png. Draws the die, the macros, the listed nets' wires and the spare cells that they join, tie nets aside.

import re
import sys

import pya

def_file = globals().get("def_file")
nets_file = globals().get("nets")
lef_files = (globals().get("lefs") or "").split()
png_file = globals().get("png")
width = int(globals().get("width") or 1200)
for name, value in (("def_file", def_file), ("nets", nets_file), ("png", png_file)):
    if not value:
        sys.exit(f"net_picture: no {name} given")

# Read the macro sizes
sizes = {}
for lef in lef_files:
    macro = None
    for line in open(lef):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))
if not sizes:
    sys.exit("net_picture: no macro sizes in the LEFs")

# Read the die, the components and the listed nets
names = {line.strip() for line in open(nets_file) if line.strip()}
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)(?: \+ \w+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
    components[match.group(1)] = (match.group(2), float(match.group(3)) / units, float(match.group(4)) / units, match.group(5))
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
wires = []
spares = set()
drawn = 0
for entry in re.split(r"\n(?=\s*- )", section):
    match = re.match(r"\s*- (\S+)", entry)
    if not match or match.group(1).replace("\\", "") not in names:
        continue
    drawn += 1
    tie = re.match(r"spare_\d+_tie_", match.group(1))
    for instance, _ in [] if tie else re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0]):
        if instance.startswith("spare_"):
            spares.add(instance)
    for part in re.split(r"\+ ROUTED|NEW", entry)[1:]:
        points = []
        x = y = None
        for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            x = float(px) / units if px != "*" else x
            y = float(py) / units if py != "*" else y
            points.append((x, y))
        if len(points) > 1:
            wires.append(points)
print(f"net_picture: {drawn} of {len(names)} nets, {len(wires)} wires, {len(spares)} spare cells")
if drawn != len(names):
    sys.exit("net_picture: some listed nets are not in the DEF")

# Draw
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
wire_layer = layout.layer(3, 0)
spare_layer = layout.layer(4, 0)
top.shapes(die_layer).insert(pya.DBox(*die))
for name, (master, x, y, orient) in components.items():
    if master in sizes:
        w, h = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
        top.shapes(macro_layer).insert(pya.DBox(x, y, x + w, y + h))
for points in wires:
    top.shapes(wire_layer).insert(pya.DPath([pya.DPoint(x, y) for x, y in points], 4.0))
for name in spares:
    _, x, y, _ = components[name]
    top.shapes(spare_layer).insert(pya.DBox(x - 6, y - 6, x + 6, y + 6))

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
for layer, (frame, fill, pattern) in {1: (0x808080, 0x000000, 1), 2: (0x4a6fa5, 0x1c2b40, 0),
                                      3: (0xffd000, 0xffd000, 0), 4: (0xff3030, 0xff3030, 0)}.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(png_file, width, height)
print(f"net_picture: wrote {png_file}")
