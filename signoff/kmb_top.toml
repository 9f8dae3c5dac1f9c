# Top level, revision A
include = ["signoff/kmb_top.limits.toml", "signoff/kmb_top.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/kmb_top/synth.v"
def = "build/kmb_top/final.def"
gds = "build/kmb_top/final.gds"

# The partition is hardened and built on its own views
[[macro]]
name = "kmb_join"
lef = "build/kmb_join/views/kmb_join.lef"
gds = "build/kmb_join/final.gds"
lib = { slow = "build/kmb_join/views/kmb_join_slow.lib", typical = "build/kmb_join/views/kmb_join_typical.lib", fast = "build/kmb_join/views/kmb_join_fast.lib" }

# STATUS bit 3 is reserved in revision A, so its write data bit is unread
[[allow]]
what = "unread_input"
names = ["ahb_hwdata[3]"]
reason = "STATUS bit 3 is reserved in revision A and takes no write"
