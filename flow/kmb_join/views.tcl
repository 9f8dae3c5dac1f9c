# Join partition views for the top

source flow/common/setup.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# Read the routed design with this corner's cells alone, since with
# several corners loaded every view takes the slow clock-to-output
read_corner_libraries $corner
read_db $build_dir/6_final.odb

# Write the constraints without their driving cells, whose delay would
# otherwise be counted into every arc from a port
set file [open $::env(SDC_FILE)]
set lines [split [read $file] \n]
close $file
set view_sdc $view_dir/kmb_join_${corner}.sdc
set file [open $view_sdc w]
puts $file "# Written by flow/kmb_join/views.tcl from $::env(SDC_FILE), without set_driving_cell"
foreach line $lines {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $file $line
  }
}
close $file

# Extract the routed wires, which the timer takes from the SPEF alone,
# then time them from the built tree
layout_settings
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $view_dir/kmb_join_$corner.spef
read_spef $view_dir/kmb_join_$corner.spef
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]

# Write this corner's timing view
write_timing_model -library_name kmb_join_$corner -cell_name kmb_join $view_dir/kmb_join_$corner.lib
puts "$level: wrote kmb_join_$corner.lib"

# Write the abstract once, in the slow corner's run
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/kmb_join.lef
  puts "$level: wrote kmb_join.lef"
}
