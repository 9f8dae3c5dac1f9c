# Top level global route

source flow/common/setup.tcl
source flow/common/report_placed.tcl
source flow/kmb_top/procs.tcl
set ::clock_tree_built 1
open_step_corners 4_cts {slow fast}
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
clock_wire_settings
set block [ord::get_db_block]

# The router writes the report only when some edge is crowded, so the
# file is removed before each route and its absence after a route that
# ended without an error means no crowded edge
proc congested_edges {file_name} {
  if {![file exists $file_name]} {
    return 0
  }
  set count 0
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*congestion" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# Route on a grid, and count the crowded grid edges that are left
file delete -force $build_dir/global_route_congestion.rpt
global_route -congestion_report_file $build_dir/global_route_congestion.rpt -verbose -allow_congestion
set first_overflow [congested_edges $build_dir/global_route_congestion.rpt]
puts "$level: $first_overflow crowded grid edges after the first global route"

# Repair timing on the routes' parasitics, then route the changes. The
# constraints are read again so that the port budgets count from the
# mean arrival on these wires.
estimate_parasitics -global_routing
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6 -max_buffer_percent 10
global_connect
settle_regions $block
detailed_placement
check_placement -verbose
global_route -start_incremental
file delete -force $build_dir/global_route_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/global_route_congestion.rpt
set overflow [congested_edges $build_dir/global_route_congestion.rpt]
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
puts $report "congested_edges_first $first_overflow"
puts $report "congested_edges $overflow"
puts $report [format "standard_cell_area_um2 %.1f" [standard_cell_area]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/global_route_hold.rpt
puts [read [set file [open $build_dir/global_route_summary.txt]]]
close $file
save_step 5_1_global_route
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes"
}
if {$overflow > 0 && !$::env(ALLOW_OVERFLOW)} {
  error "$overflow grid edges are still crowded after global route"
}
