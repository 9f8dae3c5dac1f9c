# Join partition, revision A
include = ["signoff/kmb_join.limits.toml", "signoff/kmb_join.common.toml"]
design = "designs/kmb_join.json"
patience = 3

[files]
synth = "build/kmb_join/synth.v"
def = "build/kmb_join/final.def"
gds = "build/kmb_join/final.gds"
