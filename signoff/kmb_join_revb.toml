# Join partition, revision B
include = ["signoff/kmb_join.limits.toml", "signoff/kmb_join.common.toml"]
design = "build/revb/kmb_join.json"
patience = 3

[files]
synth = "build/kmb_join_revb/synth.v"
def = "build/kmb_join_revb/final.def"
gds = "build/kmb_join_revb/final.gds"

# A metal-only change of revision A's routed partition: the window
# decode's enable net moves from its kept tie-low cell to a spare tie-high
[frozen]
start = "build/kmb_join/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "revision B may change wires and vias alone"
