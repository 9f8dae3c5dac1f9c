# Top level hand-off views, one corner a run

source flow/common/setup.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Read the routed design with this corner's cells and partition view
# alone, since with several corners loaded every view takes the slow
# clock-to-output
define_corners $corner
read_corner_libraries $corner
read_db $build_dir/6_final.odb
layout_settings
set_routing_layers -signal M2-M7 -clock M4-M7
set ::env(SIGNOFF_MODE) func

# Write the functional constraints without their driving cells, whose
# delay would otherwise be counted into every arc from a port
set file [open $::env(SDC_FILE)]
set lines [split [read $file] \n]
close $file
set view_sdc $view_dir/kmb_top_view_$corner.sdc
set file [open $view_sdc w]
puts $file "# Written by flow/kmb_top/handoff.tcl from $::env(SDC_FILE), without set_driving_cell"
foreach line $lines {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $file $line
  }
}
close $file

# Extract the routed wires and time them from the built trees
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $view_dir/kmb_top_$corner.spef
read_spef $view_dir/kmb_top_$corner.spef
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]

# Write this corner's timing view
write_timing_model -library_name kmb_top_$corner -cell_name kmb_top $view_dir/kmb_top_$corner.lib
puts "$level: wrote kmb_top_$corner.lib"

# Write the abstract and the netlist once, in the slow corner's run
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/kmb_top.lef
  write_verilog $view_dir/kmb_top.v
  puts "$level: wrote kmb_top.lef and kmb_top.v"
}
