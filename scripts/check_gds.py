# Read-back of the hand-off GDS

import re
import sys

import klayout.db as db

# Take the files from the command line's variables
names = ("gds_file", "lef_file", "netlist_file", "macros")
missing = [name for name in names if name not in globals()]
if missing:
    sys.exit(f"check gds: missing variables {missing}")
problems = []

# Read the outline and the pins of the abstract
lef = open(lef_file).read()
design = re.search(r"^MACRO\s+(\S+)", lef, re.M)[1]
size = [float(value) for value in re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M).groups()]
pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.M))
print(f"check gds: abstract {design}, {size[0]} x {size[1]} um, {len(pins)} pins", flush=True)

# Read the layout and find its one top cell
layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != design:
    sys.exit(f"check gds: top cells {[cell.name for cell in tops]}, expected {design} alone")
top = tops[0]
box = top.dbbox()
print(f"check gds: {gds_file}, top cell {top.name}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells", flush=True)
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - size[0]) > 1e-3 or abs(box.height() - size[1]) > 1e-3:
    problems.append(f"the top cell spans {box}, the abstract 0,0 to {size[0]},{size[1]}")

# Hold the macros to the netlist: each one has a layout, and as many copies as instances
netlist = open(netlist_file).read()
for macro in macros.split():
    instances = len(re.findall(rf"^\s*{re.escape(macro)}\s", netlist, re.M))
    cell = layout.cell(macro)
    if cell is None:
        problems.append(f"{macro} has no cell in the layout")
        continue
    shapes = sum(1 for layer in layout.layer_indexes() for _ in cell.begin_shapes_rec(layer))
    copies = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index()
                 for _ in range(instance.size()))
    print(f"check gds: {macro}, {shapes} shapes, {copies} copies, {instances} in the netlist", flush=True)
    if shapes == 0:
        problems.append(f"{macro} has an empty layout")
    if copies != instances or copies == 0:
        problems.append(f"{macro} is placed {copies} times, the netlist has {instances}")

# Find a label for every pin, each on drawn metal of its layer
# The kit's labels are on datatype 5 and its drawn metal on 20.
labelled = set()
unbacked = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 5:
        continue
    drawn = layout.find_layer(info.layer, 20)
    for shape in top.shapes(index).each():
        if not shape.is_text():
            continue
        labelled.add(shape.text_string)
        point = shape.text_pos
        probe = db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1)
        if drawn is None or not any(True for _ in top.shapes(drawn).each_touching(probe)):
            unbacked.append(shape.text_string)
unlabelled = sorted(pins - labelled)
print(f"check gds: {len(labelled & pins)} of {len(pins)} pins labelled, {len(unbacked)} labels off drawn metal", flush=True)
if unlabelled:
    problems.append(f"{len(unlabelled)} pins have no label, first {unlabelled[0]}")
if unbacked:
    problems.append(f"{len(unbacked)} labels lie off drawn metal, first {unbacked[0]}")

for problem in problems:
    print(f"check gds: FAIL {problem}", flush=True)
if problems:
    sys.exit(f"GDS FAIL: {len(problems)} problems")
print("GDS PASS", flush=True)
