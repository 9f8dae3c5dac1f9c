# Join partition placed report, shift mode

source flow/common/setup.tcl
source flow/common/report_placed.tcl
open_step 3_place
estimate_parasitics -placement
set summary [open $build_dir/place_shift_summary.txt w]

# Find gaps in the shift constraints, spare flops aside
set gaps [constraint_gaps]
set file [open $build_dir/place_shift_check_setup.rpt w]
puts $file $gaps
close $file
puts $summary "check_setup [expr {$gaps eq "" ? "clean" : "FAILED"}]"

# Report the chains and every other path at the shift rate
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/place_shift_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/place_shift_hold.rpt
lassign [setup_figures] worst total
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" \
  [expr {min(0, $worst)}] $total [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

if {$gaps ne ""} {
  puts $gaps
  error "check_setup found gaps in the shift constraints"
}
