# Frostline-KMB top level: the specification's limits
kind = "block"
kit = "asap7"

# Planned top-level size is 35,000 instances; this ceiling is twice that
cells = 70000

# The 2% static IR-drop limit per rail is shared equally with the partition
[limits]
ir_drop_pct = 1.0

# Core clock at 1.1 GHz in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Fabric clock at 400 MHz in functional mode
[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ingest stream, 40% of the core period
[[timing.port]]
name = ["ingest_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# AHB-Lite and its interrupt, 50% of the fabric period
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Egress stream, 591 ps outside the block in both directions
[[timing.port]]
name = ["egress_*"]
modes = ["func"]
input_ns = [0, 0.591]
output_ns = [0, 0.591]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 6.0 }

# Sustained throughput at ten neighbours per voxel
[[goal]]
figure = "bench_chunk_cycles"
max = 4096

# Outline fixed at RTL freeze: 323.19 x 646.38 um, a 2:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 208904
