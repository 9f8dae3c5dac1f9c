# Frostline-KMB join partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned partition size is 55,000 instances; this ceiling is twice that
cells = 110000

# The 2% static IR-drop limit per rail is shared equally with the top level
[limits]
ir_drop_pct = 1.0

# Core clock at 1.1 GHz in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 6.0 }

# Partition outline fixed at RTL freeze: 195.75 x 134.46 um
[[goal]]
figure = "die_area_um2"
max = 26321
