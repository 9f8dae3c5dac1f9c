# Top level GDS with the partitions merged

import os
import re

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# Leave the cells empty in the DEF read, to be filled from their own GDS
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")
for path in gds_files.split():
    layout.read(path)
    print(f"gds: merged {path}")

# Read the partition's GDS last, overwriting its empty cell. Its standard
# cells come from the same kit files, so overwriting them changes nothing.
# Its other cells, the vias that its own router and grid generator made,
# may share a name with a via of the top whose layers differ (the grid
# generator names a via by its cut array, not by its enclosures), so they
# take the partition's name as a prefix first: overwritten, the top's via
# would take the partition's enclosures.
# The kit's cells, the SRAM's and the partition's own cell keep their names.
shared_cells = {cell.name for cell in layout.each_cell() if not cell.name.startswith("VIA")}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds_files.split():
    block = pya.Layout()
    block.read(path)
    # The block's own cell is the top cell that the DEF left empty
    owners = [cell for cell in block.top_cells()
              if not cell.is_empty() and layout.has_cell(cell.name) and layout.cell(cell.name).is_empty()]
    if len(owners) != 1:
        raise RuntimeError(f"gds: {path} has {len(owners)} top cells that fill an empty cell of the top, not one")
    block_top = owners[0]
    renamed = 0
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index() or cell.name in shared_cells:
            continue
        cell.name = f"{block_top.name}_{cell.name}"
        renamed += 1
    prefixed = f"{out_file}.{block_top.name}.gds"
    block.write(prefixed)
    layout.read(prefixed, merge)
    os.remove(prefixed)
    print(f"gds: merged {path} over its cell, {renamed} of its own cells renamed with its name")

# Drop the kit's cells that the design does not use, which stand as top
# cells of their own
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Report the cells that have no layout, and fail on any not allowed to.
# Errors are raised, since the layout tool ends with status 0 on exit().
allowed = re.compile(allow_empty)
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
for name in empty:
    print(f"gds: no layout for {name}")
missing = [name for name in empty if not allowed.fullmatch(name)]
if missing:
    raise RuntimeError(f"gds: {len(missing)} cells have no layout, such as {missing[0]}")
if len(layout.top_cells()) != 1:
    raise RuntimeError(f"gds: {len(layout.top_cells())} top cells, such as {layout.top_cells()[1].name}")

# Copy the top's pin shapes onto the drawn metal, which the DRC deck
# reads, so that wires that end on a pin are not cut short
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
