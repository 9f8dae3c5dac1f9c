# Stream a routed level to GDS

import re

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# Leave the cells empty in the DEF read, to be filled from their own GDS
options.lefdef_config.macro_resolution_mode = 2

# Read the layout and the cells
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")
for path in gds_files.split():
    layout.read(path)
    print(f"gds: merged {path}")

# Report the cells that have no layout, and fail on any not allowed to
allowed = re.compile(allow_empty)
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
for name in empty:
    print(f"gds: no layout for {name}")
missing = [name for name in empty if not allowed.fullmatch(name)]

# Raise errors, since the layout tool ends with status 0 on exit() with a message
if missing:
    raise RuntimeError(f"gds: {len(missing)} cells have no layout, such as {missing[0]}")

# Copy the pin shapes onto the drawn metal, which the DRC deck reads, so
# that wires that end on a pin are not cut short
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != int(pin_datatype):
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    top.shapes(drawn).insert(shapes)
    copied += shapes.size()
print(f"gds: copied {copied} pin shapes to the drawn layers")

layout.write(out_file)
print(f"gds: wrote {out_file}")
