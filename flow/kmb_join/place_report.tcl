# Join partition placed report

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/report_placed.tcl
open_step 3_place
estimate_parasitics -placement

# Report timing, supplies, spares and thresholds
report_placed [ord::get_db_block] $build_dir *u_revb_tie*
