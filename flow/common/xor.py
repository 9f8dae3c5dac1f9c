# Layer-by-layer comparison of two GDS files

import re
import time

import pya

# Errors are raised, since the layout tool ends with status 0 on exit()
# with a message

# Name the kit's layers from the layer map of its technology file, and
# take metal and via layers (their drawing, label and pin purposes) as
# those that a metal-only change may touch
with open(lyt) as handle:
    text = handle.read()
names = {}
for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
    names[(int(number), int(datatype))] = name
if not names:
    raise RuntimeError(f"xor: no layer map in {lyt}")
metal_numbers = {number for (number, datatype), name in names.items() if re.fullmatch(r"[MV]\d(\.\w+)?", name)}


def layer_name(number, datatype):
    return names.get((number, datatype), f"{number}/{datatype}")


def read(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise RuntimeError(f"xor: {path} has no cell {top}")
    print(f"xor: read {path}, top cell {top}")
    return layout, cell


before, before_top = read(gds_a)
after, after_top = read(gds_b)
if abs(before.dbu - after.dbu) > 1e-12:
    raise RuntimeError("xor: the two files have different database units")

# Every layer of either file
layers = set()
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))

# XOR each layer in tiles, on a pinned number of threads
rows = []
failed = []
started = time.time()
for number, datatype in sorted(layers):
    name = layer_name(number, datatype)
    index_a = before.find_layer(number, datatype)
    index_b = after.find_layer(number, datatype)
    if index_a is None:
        index_a = before.layer(number, datatype)
    if index_b is None:
        index_b = after.layer(number, datatype)

    processor = pya.TilingProcessor()
    processor.input("a", before, before_top.cell_index(), index_a)
    processor.input("b", after, after_top.cell_index(), index_b)
    processor.dbu = before.dbu
    processor.tile_size(float(tile_um), float(tile_um))
    processor.threads = int(threads)
    difference = pya.Region()
    processor.output("o", difference)
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"xor {name}")

    count = difference.merged().count()
    area = difference.merged().area() * before.dbu * before.dbu
    allowed = number in metal_numbers
    verdict = "same" if count == 0 else ("changed" if allowed else "CHANGED, not a metal or via layer")
    rows.append((name, number, datatype, count, area, verdict))
    print(f"xor: {name:10s} {number:3d}/{datatype:<3d} {count:7d} shapes {area:12.4f} um2 {verdict}")
    if count and not allowed:
        failed.append(name)

with open(report, "w") as handle:
    handle.write(f"{gds_a} against {gds_b}, tiles of {tile_um} um\n")
    handle.write("layer number/datatype differing_shapes area_um2 verdict\n")
    for name, number, datatype, count, area, verdict in rows:
        handle.write(f"{name} {number}/{datatype} {count} {area:.4f} {verdict}\n")
    handle.write(f"layers {len(rows)} changed {sum(1 for row in rows if row[3])} base_layers_changed {len(failed)}\n")
print(f"xor: {len(rows)} layers in {time.time() - started:.0f} s, wrote {report}")
if failed:
    raise RuntimeError(f"xor: layers other than metal and via differ: {', '.join(failed)}")
