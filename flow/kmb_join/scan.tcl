# Join partition scan chains and spare cells

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/channels.tcl
open_step 2_pdn
set block [ord::get_db_block]

# Spread the cells once, without timing, to see where the flops lie
set channels [add_graded_pin_channels $block $::env(SRAM_CHANNEL) $::env(CHANNEL_DENSITY)]
global_placement -density $::env(PLACE_DENSITY)
remove_pin_channels $channels

# Stitch the sixteen chains, all on the core clock
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chains $chain
}
scan_stitch $block [dict create core_clk $chains] {} $build_dir/scan_chains.txt

# Add spare clusters on a 30 um grid, clear of the SRAMs. Channels may take
# them, since their buffers need spares within reach too.
insert_spare_clusters $block 30.0 0.025 1.5

# Connect the new cells' supplies
global_connect

# Legalize, then hold the spares where they are
detailed_placement
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

save_step 3_1_scan
