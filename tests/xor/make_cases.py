# Small GDS files for the comparison's tests

import os

import pya


# Write a top cell with one shape on M2 (20/0) and one on the fin layer (2/0)
def write(path, metal_x, base_x):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kmb_join")
    top.shapes(layout.layer(20, 0)).insert(pya.Box(metal_x, 0, metal_x + 500, 100))
    top.shapes(layout.layer(2, 0)).insert(pya.Box(base_x, 1000, base_x + 500, 1100))
    layout.write(path)
    print(f"xor cases: wrote {path}")


os.makedirs(out_dir, exist_ok=True)
write(f"{out_dir}/base.gds", 0, 0)
write(f"{out_dir}/metal_moved.gds", 200, 0)
write(f"{out_dir}/base_moved.gds", 0, 200)
