# Top level, settings of both revisions

[[mode]]
name = "func"
sdc = ["constraints/kmb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kmb_top_shift.sdc"]

# Budgets of the ports that the locked limits leave to the specification.
# The scan ports and test_mode run at half the period of their clock in
# both modes, fabric_rst_n as AHB-Lite's other inputs, and in shift mode
# every other port keeps 40% of the 10 ns period for the tester.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["fabric_rst_n"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and functional mode holds scan_en and test_mode low"

# Fabric to core: CTRL.halt, a level that software changes rarely
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_halt"]
reason = "CTRL.halt is a level taken into the core through kmb_sync"

# Core to fabric: STATUS.busy and STATUS.halted, levels
[[crossing]]
scheme = "synchroniser"
from = ["u_status.status_busy", "u_status.status_halted"]
reason = "status levels taken into the fabric domain through kmb_sync"

# Chunk completions: a Gray-coded count and the core's reset flag
[[crossing]]
scheme = "synchroniser"
from = ["u_status.done_gray", "u_status.reset_flag"]
reason = "the completion count changes by one a core cycle in Gray code, and the reset flag is a level; each bit is taken into the fabric through kmb_sync"

# Core reset: asynchronous assertion, released through kmb_reset_sync
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "an outside reset, asserted at any time and released through kmb_reset_sync"

# In shift mode test_mode bypasses the reset synchronizer, so the port drives the resets directly
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses kmb_reset_sync in shift mode, and the tester holds core_rst_n high while shifting"

# Input bits that the interface ignores: bits 7, 15 and 31:22 of each
# coordinate lane, the lane qualifiers other than tkeep[4k], the byte
# offset of the AHB-Lite address, htrans[0] (only NONSEQ or SEQ matters),
# and the write data above the widest register field (STATUS uses bits
# 3:0 in revision B)
[[allow]]
what = "unread_input"
names = [
  "ingest_tdata[7]", "ingest_tdata[15]", "ingest_tdata[22]", "ingest_tdata[23]",
  "ingest_tdata[24]", "ingest_tdata[25]", "ingest_tdata[26]", "ingest_tdata[27]",
  "ingest_tdata[28]", "ingest_tdata[29]", "ingest_tdata[30]", "ingest_tdata[31]",
  "ingest_tdata[39]", "ingest_tdata[47]", "ingest_tdata[54]", "ingest_tdata[55]",
  "ingest_tdata[56]", "ingest_tdata[57]", "ingest_tdata[58]", "ingest_tdata[59]",
  "ingest_tdata[60]", "ingest_tdata[61]", "ingest_tdata[62]", "ingest_tdata[63]",
  "ingest_tdata[71]", "ingest_tdata[79]", "ingest_tdata[86]", "ingest_tdata[87]",
  "ingest_tdata[88]", "ingest_tdata[89]", "ingest_tdata[90]", "ingest_tdata[91]",
  "ingest_tdata[92]", "ingest_tdata[93]", "ingest_tdata[94]", "ingest_tdata[95]",
  "ingest_tdata[103]", "ingest_tdata[111]", "ingest_tdata[118]", "ingest_tdata[119]",
  "ingest_tdata[120]", "ingest_tdata[121]", "ingest_tdata[122]", "ingest_tdata[123]",
  "ingest_tdata[124]", "ingest_tdata[125]", "ingest_tdata[126]", "ingest_tdata[127]",
  "ingest_tkeep[1]", "ingest_tkeep[2]", "ingest_tkeep[3]", "ingest_tkeep[5]", "ingest_tkeep[6]",
  "ingest_tkeep[7]", "ingest_tkeep[9]", "ingest_tkeep[10]", "ingest_tkeep[11]", "ingest_tkeep[13]",
  "ingest_tkeep[14]", "ingest_tkeep[15]", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
  "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
  "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]",
  "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]",
  "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
  "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the coordinate lane, AHB-Lite address, transfer type and register fields that the interface specification leaves unused"

# Outputs that the interface fixes: the read-data bits that are zero in
# every register (the zeros of the ID word above bit 16, where no counter
# reaches), hreadyout always high and hresp always OKAY
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[17]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[26]", "ahb_hrdata[28]",
  "ahb_hrdata[29]", "ahb_hrdata[31]", "ahb_hreadyout", "ahb_hresp"]
reason = "the register map reads these bits as zero in every register, and the slave never inserts wait states or errors"

# The first arm of compaction's column wrap cannot be reached. The write
# column stays below the lane count, one cycle stores at most a lane count of
# couples, and a chunk end brings only its pad of up to four, because it
# arrives one cycle after the last window has left the match array.
[[coverage.exclude]]
module = "kmb_join_compact"
text = ["if (column_sum >= (COLUMN_BITS+2)'(2 * LANES)) begin"]
reason = "unreachable: the write column plus the couples of one cycle stay below twice the lane count, because a chunk end arrives with no hits"
