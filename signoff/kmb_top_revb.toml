# Top level, revision B
include = ["signoff/kmb_top.limits.toml", "signoff/kmb_top.common.toml"]
design = "build/revb/kmb_top.json"
patience = 3

[files]
synth = "build/kmb_top_revb/synth.v"
def = "build/kmb_top_revb/final.def"
gds = "build/kmb_top_revb/final.gds"

# The partition's revision B views
[[macro]]
name = "kmb_join"
lef = "build/kmb_join_revb/views/kmb_join.lef"
gds = "build/kmb_join_revb/final.gds"
lib = { slow = "build/kmb_join_revb/views/kmb_join_slow.lib", typical = "build/kmb_join_revb/views/kmb_join_typical.lib", fast = "build/kmb_join_revb/views/kmb_join_fast.lib" }

# Overflow status: four-phase request and acknowledge between spare flops
[[crossing]]
scheme = "synchroniser"
from = ["revb_overflow_request_n", "revb_overflow_acknowledge"]
reason = "four-phase handshake of revision B, each direction a single spare flop taken through two spare flops"

# A metal-only change of revision A's routed top: spare cells already
# placed take the overflow status, and only wires and vias change
[frozen]
start = "build/kmb_top/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "revision B may change wires and vias alone"
