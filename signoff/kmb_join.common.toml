# Join partition, settings of both revisions

[[mode]]
name = "func"
sdc = ["constraints/kmb_join_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kmb_join_shift.sdc"]

# Port budgets from the top floorplan: every input comes from a top-level
# register stage beside the partition and every output goes to a register
# slice beside it, so each side of the boundary gets about 200 ps
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0, 0.2]
output_ns = [0, 0.2]

# Drive and load as at the top's ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"

# Scan is stitched by the layout flow; the RTL has the ports with the outputs tied low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and functional mode holds scan_en and test_mode low"

# Unused bits of the pair format: bit 31 of every slot, and bit 30 of
# every slot but slot 0, which alone can carry the end-record flag
[[allow]]
what = "constant_output"
names = ["pair_data[31]", "pair_data[63]", "pair_data[95]", "pair_data[127]", "pair_data[159]", "pair_data[191]", "pair_data[223]", "pair_data[255]",
  "pair_data[62]", "pair_data[94]", "pair_data[126]", "pair_data[158]", "pair_data[190]", "pair_data[222]", "pair_data[254]"]
reason = "the pair format leaves bit 31 of each slot zero and uses bit 30 only in slot 0, for the end record"

# The partition's core reset arrives already synchronized and bypassed in
# test mode by the top, so the partition keeps test_mode only to match the
# scan interface that every level has
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top's reset synchronizer is bypassed in test mode; the partition has no reset synchronizer of its own and keeps the port for the common scan interface"

# The first arm of compaction's column wrap cannot be reached. The write
# column stays below the lane count, one cycle stores at most a lane count of
# couples, and a chunk end brings only its pad of up to four, because it
# arrives one cycle after the last window has left the match array.
[[coverage.exclude]]
module = "kmb_join_compact"
text = ["if (column_sum >= (COLUMN_BITS+2)'(2 * LANES)) begin"]
reason = "unreachable: the write column plus the couples of one cycle stay below twice the lane count, because a chunk end arrives with no hits"
