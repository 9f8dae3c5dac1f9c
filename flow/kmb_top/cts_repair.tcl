# Top level timing repair behind the clock tree

source flow/common/setup.tcl
source flow/common/clock.tcl
source flow/common/report_placed.tcl
source flow/kmb_top/procs.tcl
set ::clock_tree_built 1
open_step_corners 4_1_tree {slow fast}
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
clock_wire_settings

# Read the constraints again, so that the port budgets count from the
# registers' mean arrival through the built tree
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair slew and load, then setup, then hold at both corners. Setup
# repair closes every end within reach, since the front end's deepest
# paths cannot meet at this netlist. The SRAM inputs need 50 ps of hold,
# which their Liberty asks for, and the gated branches of the tree leave
# scan links between neighbours with up to 80 ps of skew at the fast
# corner, so hold takes more buffers than the usual tenth.
repair_design
close_reachable_ends
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6 -max_buffer_percent 25

# Legalize with the new cells in the regions they stand in
global_connect
settle_regions $block
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the trees, the port registers and the repaired timing
set report [open $build_dir/cts_summary.txt w]
foreach corner {slow fast} {
  report_clock_figures $report $corner
  dict for {name value} [corner_figures $corner] {
    puts $report [format "%s_%s %.1f" $corner $name $value]
  }
}
foreach kind {max_slew max_capacitance max_fanout} {
  puts $report "${kind}_violations [sta::${kind}_violation_count]"
}
puts $report [format "standard_cell_area_um2 %.1f" [standard_cell_area]]
close $report
report_clock_skew -digits 1 > $build_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/cts_hold.rpt
puts [read [set file [open $build_dir/cts_summary.txt]]]
close $file

save_step 4_cts
