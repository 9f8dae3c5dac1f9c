# Join partition placement

source flow/common/setup.tcl
source flow/common/channels.tcl
open_step 3_1_scan
set block [ord::get_db_block]

# Place again from the stitched netlist, driven by timing
set channels [add_graded_pin_channels $block $::env(SRAM_CHANNEL) $::env(CHANNEL_DENSITY)]
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
remove_pin_channels $channels

# Repair slew, capacitance and fan-out, scan_en's tree among them
estimate_parasitics -placement
repair_design

# Legalize, and connect the new buffers' supplies
detailed_placement
global_connect
check_placement -verbose

save_step 3_place
write_def $build_dir/3_place.def
