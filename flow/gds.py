# GDS of the SAFT engine, from its DEF and the kit's cell and SRAM layouts

import os
import sys

import klayout.db as db

# Take the files from the command line's variables
names = ("def_file", "tech_file", "lef_files", "gds_files", "output")
missing = [name for name in names if name not in globals()]
if missing:
    sys.exit(f"gds: missing variables {missing}")

# The DEF reader looks for relative LEF paths beside the DEF, and drops those it misses with a
# warning only, so every path is made absolute and checked here.
lefs = [os.path.abspath(path) for path in lef_files.split()]
layouts = [os.path.abspath(path) for path in gds_files.split()]
absent = [path for path in lefs + layouts + [def_file, tech_file] if not os.path.exists(path)]
if absent:
    sys.exit(f"gds: missing files {absent}")
print(f"gds: reading {def_file} with {len(lefs)} LEF and {len(layouts)} GDS files", flush=True)

# Read the DEF with the kit's layer map, taking every macro from its GDS
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_layout_files = layouts
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Stop where a macro found no layout
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, first {empty[0]}")

# Copy the pin shapes of the top cell to the drawing datatype
# The DEF's pins land on datatype 16 only, which the checks and the level above do not
# count as metal.
for number in range(67, 73):
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(top.shapes(pins))
    print(f"gds: copied {top.shapes(pins).size()} pin shapes on layer {number}", flush=True)

layout.write(output)
print(f"gds: wrote {output}, top cell {top.name}, {layout.cells()} cells", flush=True)
