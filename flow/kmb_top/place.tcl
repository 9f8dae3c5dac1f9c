# Top level placement

source flow/common/setup.tcl
source flow/kmb_top/procs.tcl
open_step 3_1_scan
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Place again from the stitched netlist, driven by timing, with the
# columns' groups freed and each cell's column kept aside
set column_of [free_columns $block]
set partition_box [[$block findInst u_join0] getBBox]
set halo [ord::microns_to_dbu 1.0]
set west_x [expr {[$partition_box xMin] - $halo}]
set east_x [expr {[$partition_box xMax] + $halo}]
set channels [add_sram_channels $block $::env(SRAM_CHANNEL) $::env(CHANNEL_DENSITY)]

# Hold the egress block to a low density, so that its cells spread over
# the whole block instead of gathering at the partitions' pair pins,
# where the pair beats and the output multiplexer left no track free
foreach name {egress_block egress_output} {
  foreach egress_box [[$block findRegion $name] getBoundaries] {
    set egress_blockage [odb::dbBlockage_create $block [$egress_box xMin] [$egress_box yMin] [$egress_box xMax] [$egress_box yMax]]
    $egress_blockage setMaxDensity $::env(EGRESS_PLACE_DENSITY)
    lappend channels $egress_blockage
  }
}
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW)
remove_sram_channels $channels
return_to_columns $block $column_of $west_x $east_x

# Give every switching port a buffer of its own at the pin
buffer_ports -inputs -outputs

# Repair slew, capacitance and fan-out, scan_en's tree among them
estimate_parasitics -placement
repair_design

# Repair setup, the reset and broadcast trees above all
repair_timing -setup

# Legalize, with the new buffers on the supplies, in their regions and
# off the partitions
global_connect
return_to_columns $block $column_of $west_x $east_x
settle_regions $block
detailed_placement
check_placement -verbose

save_step 3_place
write_def $build_dir/3_place.def
