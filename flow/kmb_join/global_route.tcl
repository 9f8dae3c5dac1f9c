# Join partition global route

source flow/common/setup.tcl
source flow/common/report_placed.tcl
set ::clock_tree_built 1
open_step_corners 4_cts {slow fast}
set_propagated_clock [all_clocks]
clock_wire_settings
set block [ord::get_db_block]

# Route on a grid, judging overflow before any layer is eased
global_route -congestion_report_file $build_dir/global_route_congestion.rpt -verbose

# Repair timing on the routes' parasitics, then route the changes. The
# constraints are read again so that the port budgets count from the
# register nearest the mean arrival on these wires.
estimate_parasitics -global_routing
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6 -max_buffer_percent 10
detailed_placement
global_connect
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# Check antennas. The kit's technology LEF has no antenna rules and the
# library no diode, so a violation here stops the flow.
set antennas [check_antennas -report_file $build_dir/global_route_antennas.rpt]

# Report timing on the global routes
set report [open $build_dir/global_route_summary.txt w]
foreach corner {slow fast} {
  dict for {name value} [corner_figures $corner] {
    puts $report [format "%s_%s %.1f" $corner $name $value]
  }
}
foreach kind {max_slew max_capacitance max_fanout} {
  puts $report "${kind}_violations [sta::${kind}_violation_count]"
}
puts $report "antenna_violations $antennas"
puts $report [format "standard_cell_area_um2 %.1f" [standard_cell_area]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/global_route_hold.rpt
puts [read [set file [open $build_dir/global_route_summary.txt]]]
close $file
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes"
}

save_step 5_1_global_route
