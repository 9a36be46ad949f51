# GDS merge of the routed layout

import sys

import pya


def setting(name):
    value = globals().get(name)
    if not value:
        raise SystemExit(f"stream_gds: ERROR: no value for {name}")
    return value


def report(text):
    print(f"stream_gds: {text}", flush=True)


def fail(text):
    print(f"stream_gds: ERROR: {text}", flush=True)
    sys.exit(1)


def_file = setting("def_file")
gds_file = setting("gds_file")
lef_files = [setting("tech_lef"), setting("cell_lef")] + setting("macro_lefs").split()
source_gds = [setting("cell_gds")] + setting("macro_gds").split()

# Read the DEF with the kit's layer map; name the LEFs outright, since the map's own LEF paths count
# from the DEF's folder and a miss there drops the vias with only a warning
technology = pya.Technology()
technology.load(setting("layer_map"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{def_file} gives {len(tops)} top cells")
top = tops[0]
report(f"read {def_file}: top cell {top.name}, {top.child_instances()} instances")

# Check that every via of the routes came with its geometry
empty_vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_") and cell.bbox().empty()]
if empty_vias:
    fail(f"{len(empty_vias)} vias without geometry, such as {empty_vias[0]}")

# Replace each abstract cell by its layout from the kit's GDS files
sources = {}
libraries = []
for path in source_gds:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        sources.setdefault(cell.name, cell)
    report(f"read {path}: {library.cells()} cells")
placed = [layout.cell(index) for index in top.each_child_cell()]
missing = []
for cell in placed:
    if cell.name.startswith("VIA_"):
        continue
    source = sources.get(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    fail(f"{len(missing)} cells have no layout, such as {missing[0]}")
empty = [cell.name for cell in placed if cell.bbox().empty()]
if empty:
    fail(f"{len(empty)} cells are empty after the merge, such as {empty[0]}")
report(f"merged {len(placed)} cells from {len(source_gds)} GDS files")

# Hold every memory to its DEF box. The DEF reader turns a macro without an ORIGIN about its placement
# point as if it had no size, which puts a mirrored or rotated memory off its place by its own width
# or height.
sizes = {}
for path in lef_files[2:]:
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
boxes = {}
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if len(words) >= 11 and words[0] == "-" and words[2] in sizes and words[4] in ("PLACED", "FIXED"):
            width, height = sizes[words[2]]
            x, y = int(words[6]) / 1000.0, int(words[7]) / 1000.0
            if words[9] not in ("N", "S", "FN", "FS"):
                fail(f"memory {words[1]} is turned {words[9]}")
            boxes[words[1]] = pya.DBox(x, y, x + width, y + height)
moved = 0
held = 0
for instance in top.each_inst():
    if instance.cell.name not in sizes:
        continue
    name = instance.property(1)
    if name not in boxes:
        fail(f"memory instance {name} of {instance.cell.name} is not in the DEF")
    want = boxes[name]
    have = instance.dbbox()
    if abs(have.left - want.left) > 1e-3 or abs(have.bottom - want.bottom) > 1e-3:
        instance.transform(pya.DTrans(want.left - have.left, want.bottom - have.bottom))
        moved += 1
    have = instance.dbbox()
    if abs(have.width() - want.width()) > 1e-3 or abs(have.height() - want.height()) > 1e-3 or \
            abs(have.left - want.left) > 1e-3 or abs(have.bottom - want.bottom) > 1e-3:
        fail(f"memory {name} lies at {have}, not at its DEF box {want}")
    held += 1
if held != len(boxes):
    fail(f"found {held} memories in the layout and {len(boxes)} in the DEF")
report(f"held {held} memories to their DEF boxes, {moved} moved onto them")

# Copy the block's pin shapes from the pin datatype to the drawing one, so that wires reach them as metal
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 16 or not 67 <= info.layer <= 72:
        continue
    source_layer = layout.layer(info)
    target_layer = layout.layer(pya.LayerInfo(info.layer, 20))
    for shape in top.shapes(source_layer).each():
        top.shapes(target_layer).insert(shape)
        copied += 1
report(f"copied {copied} pin shapes of {top.name} to the drawing datatype")

# Write only the tree below the top cell
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
result.write(gds_file)
report(f"wrote {gds_file}: {result.cells()} cells, box {result_top.dbbox()}")
