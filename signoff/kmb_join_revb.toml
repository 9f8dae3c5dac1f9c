# Join partition, revision B
include = ["signoff/kmb_join.limits.toml", "signoff/kmb_join.common.toml"]
design = "build/revb/kmb_join.json"
patience = 3

[files]
synth = "build/kmb_join_revb/synth.v"
def = "build/kmb_join_revb/final.def"
gds = "build/kmb_join_revb/final.gds"
