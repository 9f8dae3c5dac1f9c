# Top level: repair slew and load on the nets that the modes hold
# constant, on the routed design.
#
# Each mode holds test_mode (and the functional mode scan_en) by case
# analysis, and the timer then leaves the nets behind them out of its
# slew and load counts. Sign-off's electrical check counts every net:
# test_mode's inverter, an INVx1, drove two slew buffers and a bypass
# cell of the reset synchronizer over a long wire at 0.41 ns of slew at
# SS against the limit of 0.32 ns, while the flow's own report counted
# no miss. This stage reads the functional constraints without the case
# analysis, repairs slew and load at SS, routes the changes, and writes
# the misses before and after to slew.txt.

source flow/common/setup.tcl

read_corner_libraries slow
read_db $build_dir/$::env(SLEW_FROM).odb
layout_settings
set_routing_layers -signal M2-M7 -clock M4-M7
clock_wire_settings
set block [ord::get_db_block]
remove_fillers

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$::env(SLEW_TO).spef
read_spef $build_dir/$::env(SLEW_TO).spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

set report [open $build_dir/slew.txt w]
set before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $report [format "before: %d slew and %d load misses at SS with no case analysis" {*}$before]
puts [format "$level: before: %d slew and %d load misses at SS with no case analysis" {*}$before]
if {[lindex $before 0] || [lindex $before 1]} {
  global_route -start_incremental
  repair_design
  detailed_placement
  global_connect
  global_route -end_incremental
  set fillers {}
  foreach vt {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${size}_ASAP7_75t_$vt
    }
  }
  unset_dont_use $fillers
  filler_placement $fillers
  global_connect
  check_placement -verbose
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $build_dir/route_drc.rpt -verbose 1
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$::env(SLEW_TO).spef
read_spef $build_dir/$::env(SLEW_TO).spef
set after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts $report [format "after: %d slew and %d load misses at SS with no case analysis" {*}$after]
puts [format "$level: after: %d slew and %d load misses at SS with no case analysis" {*}$after]
close $report
if {[lindex $after 0] || [lindex $after 1]} {
  error "$level: slew or load misses remain with no case analysis"
}
save_step $::env(SLEW_TO)
